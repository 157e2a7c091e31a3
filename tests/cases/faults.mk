include tools/tools.mk

.PHONY: weak-clock-buffer
weak-clock-buffer:
	FAULT_DB=build/wfu/final.odb FAULT_MASTER=HB1xp67_ASAP7_75t_L $(LAYOUT) tests/cases/weak_clock_buffer.tcl
