# sequential proof of the fixed issue unit against the low-power part's, with port_gate_off free
ifneq ($(BUILD),$(FIX_BUILD))
.PHONY: fix-issue-proof fix-issue-proof-fault

# The proof must run with the bit connected, so its report line is required as well.
fix-issue-proof: fix-sources lp-sources
	mkdir -p $(FIX_BUILD)/issue_ports
	checks/issue_ports.sh $(LP_SRC)/rtl $(FIX_SRC)/rtl $(FIX_BUILD)/issue_ports/proof | tee $(FIX_BUILD)/issue_ports/proof.log
	grep -q '^issue_ports: port_gate_off found, left free' $(FIX_BUILD)/issue_ports/proof.log

# A copy that reads the bit as turning the enable off must fail the proof. It differs from the
# fixed unit only while the bit is set, so the failure also shows that the proof drives the bit.
fix-issue-proof-fault: fix-issue-proof
	rm -rf $(FIX_BUILD)/issue_ports/fault
	mkdir -p $(FIX_BUILD)/issue_ports/fault
	cp $(FIX_SRC)/rtl/*.sv $(FIX_BUILD)/issue_ports/fault/
	sed -i 's/^    \.enable      (o_valid | port_gate_off),$$/    .enable      (o_valid \& !port_gate_off),/' \
	  $(FIX_BUILD)/issue_ports/fault/wfu_issue.sv
	! cmp -s $(FIX_SRC)/rtl/wfu_issue.sv $(FIX_BUILD)/issue_ports/fault/wfu_issue.sv
	! checks/issue_ports.sh $(LP_SRC)/rtl $(FIX_BUILD)/issue_ports/fault $(FIX_BUILD)/issue_ports/fault_run \
	  > $(FIX_BUILD)/issue_ports/fault.log 2>&1
	cat $(FIX_BUILD)/issue_ports/fault.log
	grep -q '^issue_ports: port_gate_off found, left free' $(FIX_BUILD)/issue_ports/fault.log
	grep -q '^issue_ports: FAIL, counterexample' $(FIX_BUILD)/issue_ports/fault.log

endif
