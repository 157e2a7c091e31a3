# synthesis of the logic that an ECO adds, alone
SYNTHESIZE_DELTA = gatesyn tools/synth_delta.tcl
