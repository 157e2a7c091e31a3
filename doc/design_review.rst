Design review
=============

The plan was reviewed against the requirements before design work, and the
decisions taken beyond the plan were reviewed again. Each finding below was
shown with a failing case.
Findings R1 to R11 come from the first review and S1 to S3 from the second.
Every fix is in the specification. E1 to E6 come from the review of the
urgent-hold ECO plan of release 1.1, before the first ECO run, and their fixes
are in that plan and its layout script. G1 to G3 come from the review of the
1.0 GHz grade's plan, after its timing study and before its layout of run r15.
L1 and L2 come from the review of the low-power part's plan, RTL patch and
threshold-voltage stage, after its first layout and before its sign-off run
r18; that review found no skipped load that mattered, and each enable term
that it removed in a copy of the RTL failed the bench. T1 to T3 come from the
review of the tests added after release 1.3 (the part's clock-enable test, the
ECO's hand mutants, the counter-wrap test, the urgent-hold reference, the
memory-test monitor and the mended own checks), before their closing run r20.
C1 to C4 come from the review of the compact part's plan and its first trial
layouts, before its sign-off; the review found no failing case in the IR drop
(1.73% at the virus power on the trial layout), the tie cells' loads (23 pins
and 10.6 fF at most, no electrical violation), the spares' survival through
repair and recovery, or hold on the regrouped chains. C5 to C8 come from the
review of the issue unit's clock gate (the RTL patch, its proof and the plan's
section), before the part's second sign-off; the review found no port that
differs from the low-power part's in a four-state run of 20,000 cycles with
resets, back-to-back and mixed direct records and a random test enable, and
no other reader of the gated flops.
F1 to F4 come from the review of the gate defeature fix (the specification
section, the plan and the layout stage), before its first layout run r27; on
a copy of the stage with F1 mended, the review found setup and hold met on
every new path, the bit's reset value, revision 3 and both first writes after
the resets right in a gate-level run, the tie cells' loads down to 14 pins at
most, no cell moved and no filler changed.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 27 18

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Both parts of a divergent outcome hash to one set with way 1 free. The
       taken part allocates way 1 in L, and the not-taken part, one cycle
       behind, still sees way 1 free and overwrites it, so the taken threads
       never issue.
     - high
     - Way, PC, live bit and mask of every merge not yet visible in the flops
       or macros are forwarded into L.
     - ``+test=merge``
   * - R2
     - With one credit, pools commit in cycles c, c + 1 and c + 2 while the
       credit is spent only at ``iss_valid`` in c + 3. Four warps leave on one
       credit and the counter underflows.
     - high
     - The credit is spent at commit, where it is checked.
     - ``+test=credit``
   * - R3
     - With the set full, a partial warp in L matches the candidate's PC with
       disjoint lanes. A commit of the candidate forces a direct issue, which
       outranks the candidate and so cancels the commit, which allows the
       join. No value is stable, and the path from the macro read to the tree
       drop is about 1,340 ps.
     - high
     - A one-entry direct-issue register ends L. L never joins the pool in the
       selector's last register, and commit reads flops only.
     - ``+test=merge``, placed timing at SS (no path from a macro output to
       commit)
   * - R4
     - A burst of full-mask outcomes to a full set makes a direct issue every
       cycle, which passes over the tree's pick without bound. Ranking urgent
       pools above direct issues held an accepted outcome about 20 cycles
       against the limit of 7.
     - high
     - Direct issue first, then the tree's pick with urgency in its key.
       ``br_ready`` is low while an urgent pool waits, and an aging limit of 0
       acts as 63. Selection is the commit choice, three cycles from the
       port.
     - ``+test=urgent``, ``+test=order``
   * - R5
     - Multiply and shift kept neighbouring PCs in one set, so a loop's
       targets filled one or two sets and went out unpooled. The four pools of
       a set were adjacent leaves and drained at a quarter of the issue rate.
     - medium
     - The folded PC is scrambled by an odd multiply before range reduction,
       and the pool index is way x ``SETS`` + set.
     - ``+test=throughput``
   * - R6
     - Behind a release synchronizer the bridge was still in reset when the
       first address phase after ``hresetn`` arrived, and it completed the
       transfer with OKAY and no effect.
     - high
     - ``hresetn`` resets the bridge directly and is timed with an input delay
       on ``hclk``.
     - ``+test=ahb``, ``+test=reset``
   * - R7
     - The credit counter reset to zero and restarted two cycles after
       ``rst_n``. Credits returned in those cycles were lost, and with two
       credits the unit hung.
     - high
     - The counter resets to ``CREDITS``, so no credit is returned at reset.
     - ``+test=reset``
   * - R8
     - The sign-off's cell figure of 100,000 reads as the planned size, so a
       netlist of 150,000 cells could pass as planned.
     - medium
     - None. The figure is a ceiling, because synthesis settings alone move
       the count by half. ``SETS`` is set to come nearest 50,000 cells, and
       the count is reported against 50,000.
     - first synthesis
   * - R9
     - At 96 to 128 pools the tree has seven levels. With three register
       stages one stage holds three compare-and-select levels, about 1,135 ps
       against 1,111, and SLVT on that stage alone would exceed the 25% cap.
     - high
     - Four register stages of two, two, two and one levels, about 820 ps a
       stage.
     - placed timing at SS
   * - R10
     - An ``ICGx1_ASAP7_75t_R`` driving a pool's 36 flops gives about 190 ps
       of clock slew against the 60 ps limit, and its 150 ps of delay at SS brings the
       gated flops near 400 ps of insertion.
     - medium
     - ``ICGx4_ASAP7_75t_L`` or larger, placed among its flops, with about
       280 ps to the gate pins.
     - first clock tree
   * - R11
     - With both directory macros of a pair flush north in one orientation,
       the outer macro's 152 pins face the inner macro's pinless edge, and
       its inputs with hold buffers and BIST multiplexers need a channel of at
       least 6 um.
     - low
     - Each pair is stacked north to south beside the lookup logic, with
       every pin edge facing it.
     - floorplan picture and global-route overflow
   * - S1
     - A partial warp in S gathers the live bit of a pool committed in the
       same cycle and joins that pool in L one cycle later, after its lane
       records were read. Its threads are lost.
     - high
     - The index of each committed pool is registered and clears the live
       bits that L uses, gathered and forwarded. No pool can be committed
       while L holds, because the direct issue that L waits for goes first,
       and an assertion checks this.
     - ``+test=merge``
   * - S2
     - The power-virus run can settle into direct issues with every pool
       live, which leaves the selector and PC array idle during the IR
       sign-off.
     - high
     - The virus run picks fresh PCs that hash to sets with a way just freed,
       and it checks that direct issues stay near zero over the power window.
     - ``+test=virus``
   * - S3
     - Four credits cannot cover the credit loop (commit in c, port in c + 3,
       credit back in c + 4 at the earliest, usable in c + 5), so issue ran at
       0.8 warps a cycle.
     - medium
     - The default ``CREDITS`` is 8. Full rate needs ``CREDITS`` of at least
       4 plus the cycles from ``iss_valid`` to ``iss_credit``.
     - ``+test=credit``, ``+test=throughput``
   * - E1
     - ``urgent_q`` and ``event_q[10]`` on the leaf net of ``event_q[9]``
       (driver at x 13.9, y 47.8 um) while they are placed near the intake
       (x 53, y 94 um) add a branch of 70 to 85 um, about 11 fF, which raises
       that leaf buffer's delay at SS from 31.5 to 40.3 ps and its slew from
       26.4 to 45.3 ps on release flops outside the clock-tree exception.
     - medium
     - Each new sink joins the nearest net of the ``clk`` tree that clocks its
       own kind of sink (flops or clock gates), after placement.
     - run r12 (frozen ``clock_tree``, clock check)
   * - E2
     - One ICGx4 driving all 32 counter flops gives 45.5 to 61.2 ps of clock
       slew at TT for 6.6 to 15 fF of wire, against the 60 ps limit. No
       release gate drives more than 11 flops directly.
     - medium
     - The new gate drives its flops through three BUFx6f leaf buffers, the
       cell and number of counter 9's gate, each amid a third of the flops.
     - run r12 (clock check, sign-off ``clocks`` and ``electrical``)
   * - E3
     - Synthesis of the added logic alone names the event flop ``event_q``,
       while the patched netlist has ``u_regs.event_q[10]``, so the proofs
       cannot pair that register by name.
     - medium
     - The layout script gives the flop its index.
     - run r12 (sign-off ``equiv`` and ``rtl``)
   * - E4
     - The added logic holds 34 DFFHQNx1 flops, and the scan-shift check
       counted only cells with an SI pin, so unswapped flops would have been
       left off every chain with the check passing.
     - medium
     - The script creates each new flop as its scan twin SDFHx1, and the
       scan-shift check fails on any flop without a scan input other than the
       two reset-synchronizer flops.
     - scan-shift simulation on the ECO netlist (run r12)
   * - E5
     - The scan output of ``g_counter[9].value[0]`` reaches the next flop's SI
       only through a hold buffer (``hold4502``), and counter 9's flops use
       five scan-enable nets, so "between that flop and the flop its scan
       output fed" and "the scan-enable net of counter 9's flops" are not
       defined.
     - low
     - The new flops are stitched ahead of ``g_counter[9].value[0]``, from the
       net that drove its SI, and take that flop's scan-enable net.
     - run r12 (chain lengths, scan-shift simulation)
   * - E6
     - Tapping the ``br_valid`` and ``br_ready`` port nets puts gate inputs
       and a long wire on the pins, beside their single port buffers.
     - low
     - The added logic reads the core side of each port buffer.
     - run r12 (frozen ``ports`` and ``pins``, sign-off timing)
   * - G1
     - At 1.000 ns the throughput run fails: in the window from cycle 18,746
       the ``URGENT_HOLD`` reference is 447 to 448 where the run requires it
       exact. Stall 20,243 is open because the intake buffer is full then, a
       pool may or may not have turned urgent at the tick of 20,241, and the
       model lets a commit in 20,242 end urgency although that commit's pool
       cannot be urgent before 20,260.
     - high
     - The grade's model lets a commit end urgency only where the committed
       pool may be urgent then (``grades/1ghz/model.patch``, and since
       release 1.3 release 1.1's model patch, for every build); the bench is
       unchanged.
     - the grade's bench runs (run r15); by hand, all twelve runs with the
       grade's model at 1.111 ns, and an RTL copy with ``URGENT_HOLD`` one
       higher, which failed nine runs at each period
   * - G2
     - A call of ``make paths`` on ``build/wfu_1ghz`` without the grade's
       settings laid the design out again on the default floorplan: 221 of
       512 signal pins moved off the committed abstract (``scan_en`` at
       y 65.184 um instead of 99.264 um), and the views and GDS no longer
       matched the database that a running sign-off read.
     - high
     - ``grade.mk`` stops any call on ``build/wfu_1ghz`` whose settings are not
       the grade's; the grade was built again and signed off in one run.
     - run r15 (``rebuilt`` LEF, pin comparison with ``views/wfu.lef``)
   * - G3
     - The stage table of the plan did not match the logs of that re-laid-out
       build (placed +34.9 ps against +41.8 ps).
     - low
     - The table is the grade build's, which run r15 reproduced.
     - run r15 logs
   * - L1
     - The threshold-voltage stage kept XNOR2x1, XNOR2x2 and XOR2x2 in their
       flavour on the grounds that their RVT FF view lacks an arc. The FF view
       has an extra non-unate arc that SS and TT lack, and seven cells differ
       (HAxp5, XNOR2x1, XNOR2x2, XNOR2xp5, XOR2x1, XOR2x2, XOR2xp5), so a
       later netlist with XOR2x1 in RVT would stop the constraints' reading.
     - low
     - The stage keeps all seven in their flavour, with the right reason.
     - run r18 (``recover.log``, no timer warning; views written)
   * - L2
     - The plan said setup at SS stays at +20 ps through the threshold-voltage
       stage, but the stage lowered its margin to 1 ps under any routed slack
       below that, so a routed design at +10.5 ps could be recovered to
       +9.5 ps and pass the ECO stage unchanged.
     - medium
     - The stage never lowers setup at SS below +10 ps, the part's target, and
       the plan states the rule.
     - run r18 (``recover.log`` margins, sign-off ``slack``)
   * - T1
     - Four enable faults of the low-power part pass its clock-enable test and
       the bench: every commit opening all 42 stage gates, every allocation
       opening all 128 pool gates, node 42 also opened by pools 36 to 39, and
       a stage's registers clocked by ``clk`` instead of their gated clock.
       The test judged only idle windows, all pools live or one fixed sparse
       set, and watched the gates' enable pins alone.
     - medium
     - The test adds 26 windows with a single commit and 32 with a single
       allocation, in which only the named pool's gate may open outside ticks
       and only its ancestors load, within the tree's depth; two sparse
       windows whose live pools sit in every even and every odd group of
       four; and a marker deposited into a closed stage node that must hold.
       The four faults are in ``lowpower/faults/``.
     - ``make lp-enable-faults`` (run r20)
   * - T2
     - The reset run read ``URGENT_HOLD`` in traffic without judging it, so a
       counter that counts two for its 41st event, or stops at 40, passed
       that run on release 1.1, the grade and the part.
     - medium
     - Each such read is judged against the stall cycles up to the first and
       the last cycle of its transfer, since the ports do not show the cycle
       that the counter is sampled in (about 12 counts wide). The count
       stopped at 40 now fails the run; the double count stays inside the
       span there and fails the random, credit, urgent, ahb and throughput
       runs. Both are hand mutants of ``make eco-mutants``.
     - ``make eco-mutants`` (run r20)
   * - T3
     - A bridge that reads bit 41 of one lane-record register file as bit 39
       passes the memory-test monitor: the memory test writes only solid and
       alternating backgrounds, in which the two bits always agree. The bist
       run fails only later, on wrong traffic.
     - low
     - None: the memory test is frozen RTL. The fault stays as a listed miss
       (``tb/faults/regfile_bridge_41_39.patch``).
     - none (listed in Releases and parts, section Known weaknesses)

   * - C1
     - The compact part's pin order script gave every north place out again
       in release 1.1's order, which moved ``rst_n`` to x 72.01 um and
       ``clk`` to 74.22 um, off the north centre (71.82 um).
     - medium
     - ``clk`` and ``rst_n`` keep the floorplan's places, and the intake pins
       are spread in release 1.1's order on either side and between them,
       clear of the directory stacks.
     - ``make floorplan-routed`` on the part (clock pin at 71.82 um)
   * - C2
     - 60 west pins, ``hclk`` and ``hresetn`` among them, stood in front of
       lane register file 0, which is flush with the west core edge, and
       ``hclk`` ran inside the 2.16 um margin to get past it. Release 1.1 has
       no such pin.
     - medium
     - The west pins are spread in order from 1 um above that register file's
       halo to 1 um below the top core edge.
     - the part's floorplan (lowest west pin at y 38.07 um) and its routing
       check
   * - C3
     - Global routing ended with gcell edges over the derated capacity (10
       edges by one track each) near the north-west corners of lane register
       files 1 and 2, while the plan said that detailed routing starts only
       without overflow. The route stage stops only on slack.
     - low
     - Each such edge still has free tracks below the 25% reserve, and
       detailed routing left no marker. The stage is not changed, because the
       other builds route with the same one-track excess. The plan says so.
     - the part's route log and the sign-off's routing check
   * - C4
     - The 30 spare flops have a scan input, so the scan-shift simulation and
       the floorplan check counted them as scan flops on no chain and
       failed.
     - medium
     - Both checks leave out a scan flop whose clock pin is on a tie cell, as
       a spare flop is until a fix uses it.
     - ``make scan-sim`` and ``make floorplan-routed`` on the part
   * - C5
     - The assertion ``skipped_port_load`` depends only on ``port_valid`` and
       outputs forced to zero while it is clear, so a copy whose port gate
       never opens passes it, and the plan listed it as a proof of the gate.
     - medium
     - The assertion ``port_loaded`` checks that a cycle with ``o_valid``
       loads every port flop. The copy with the gate held shut fails it in
       the first random run.
     - every testbench run
   * - C6
     - The new ``cg_test`` pin of the issue unit is covered by neither proof:
       a top with ``.cg_test(1'b0)`` passes the sequential proof, and in scan
       shift the 260 port flops would then get a clock only with
       ``o_valid``, which stalls their chains.
     - medium
     - None in the RTL. The scan-shift simulation of the final netlist clocks
       every chain with ``scan_en`` at 1 and fails on such a copy.
     - ``make scan-sim`` on the part, and run r25's copy with the pin tied
       low
   * - C7
     - One ``ICGx4_ASAP7_75t_L`` drives 260 flops, against about 45 at which
       an unbuffered x4 gate meets the 60 ps clock slew limit by the estimate
       of row R10.
     - medium
     - The clock tree builder puts a buffered subtree below the gate, as it
       does below every pool gate. Clock slew at the flops is judged at
       every corner.
     - the sign-off's clock and electrical checks, ``make clock-check``
   * - C8
     - The plan's grid estimate said the power density rises by a sixth, but
       the core shrinks to 0.837 of the low-power part's, a rise of a fifth,
       and its 2.1% at the virus power did not match its own 2.7% at 1.25
       times.
     - low
     - The plan says a fifth and 2.2%.
     - the sign-off's IR check and ``make ir-list`` on the part
   * - F1
     - The spare gates are ``dont_touch``, and the database refuses to
       disconnect a pin of such a cell (``spare_g06_ao22/A1``), so the layout
       stage stopped at its second connection and no fixed database could be
       made.
     - high
     - The stage lifts the mark on the used gates for the change and sets it
       again after it. The plan says so.
     - ``make fix-layout`` (run r27: 12 spares used, no router marker)
   * - F2
     - The specification said that two spare gates near the port's clock gate
       form the enable, where one NAND gate there and a buffer in the bit's
       group 64.5 um away do, and that the fix sets the one ``REVISION`` bit
       that was 0, where revision 1 leaves three bits at 0.
     - low
     - The specification names the NAND gate and the buffer, and bit 25.
     - the specification
   * - F3
     - The four-state check ran reset alone and looked only at ports, so a
       netlist whose bit has no reset (``spare_g06_nor0/B`` on its tie net)
       passed it, with the gate's enable unknown for the whole run.
     - medium
     - The four-state testbench reads ``CTRL`` over AHB after the reset and
       requires 0x7 with no unknown bit, on every build.
     - ``make fourstate``; the copy without the reset fails with ``CTRL reads
       0000000X`` (run r27)
   * - F4
     - The stage reported the bit's path to the gate enable as the scan link
       and never timed the link into the spare flop, and the fixed build's
       scan check did not read the spare table, so the used flop would have
       counted as a free spare.
     - low
     - The stage reports both links by their scan input pins, and the fixed
       build's scan check reads the spare table.
     - the stage's path lines (hold +22.7 and +19.3 ps at FF in run r27) and
       ``make scan-sim`` on the fixed part

Four rules were added without a failing case. Each reset has a minimum width
(eight ``clk`` and four ``hclk`` cycles), so the bridge always sees a core
reset (``+test=reset``). BIST starts only with the merge and issue paths
empty (``+test=bist``). The way-PC gather across the PC array starts in S
(placed timing at SS). Every budget is taken at 128 pools until ``SETS`` is
set (first synthesis).
