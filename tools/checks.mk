# simulator of the project's own checks
# The file list of the run is appended to each command, and the scan bench's plusargs after it.
# The build of a run takes every core unless --build-threads caps it.
FOUR_STATE_SIM = poppy sim --threads $(THREADS) --build-threads $(THREADS) --seed 1 -nospecify --timescale 1ns/1ps --top fourstate_tb -f
SCAN_SIM = poppy sim --threads $(THREADS) --build-threads $(THREADS) --seed 1 -nospecify --timescale 1ns/1ps --top scan_tb -f

# cell models written by synthesis from Liberty
# The output file and then the Liberty files are appended.
CELL_MODEL_WRITER = gatesyn tools/cell_models.tcl
