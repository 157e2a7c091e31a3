# fixed compact part: the compact part of release 1.4 with CTRL.PORT_GATE_OFF and revision 3,
# made from spare cells and metal alone
include = ["signoff/wfu.limits.toml", "signoff/wfu_compact_bumps.toml"]
design = "build/wfu_compact_eco1/src/design.json"
patience = 3

[files]
synth = "build/wfu_compact_eco1/synth.v"
def = "build/wfu_compact_eco1/final.def"
gds = "build/wfu_compact_eco1/final.gds"

# the fix against the compact part's final database, every base layer kept
[frozen]
start = "build/wfu_compact/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]

# the compact part's targets, and the fix's limits from the plan made before the first layout run
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 62

[[goal]]
figure = "die_area_um2"
max = 14089

[[goal]]
figure = "cell_area_um2"
max = 7141.3

[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "power_mw"
max = 59.947

[[goal]]
figure = "macro_power_mw"
min = 51.08

[[goal]]
figure = "leakage_power_mw"
max = 1.078

# the compact part's abstract, unchanged by the fix, and the fix's own timing views
[[rebuilt]]
committed = "views/compact/wfu.lef"
built = "build/wfu_compact_eco1/views/wfu.lef"

[[rebuilt]]
committed = "views/compact_fix/wfu_*.lib"
built = "build/wfu_compact_eco1/views/wfu_*.lib"

[[rebuilt]]
committed = "views/compact_fix/wfu_*.sdc"
built = "build/wfu_compact_eco1/views/wfu_*.sdc"

# The part's clock-enable test, as for the low-power part, whose clock gates the part keeps.
[[extra_bench]]
top = "lp_enable_tb"
files = ["build/wfu_compact_eco1/src/tb/wfu_fault_pkg.sv", "build/wfu_compact_eco1/src/tb/macros/fakeregfile_32x46.sv", "build/wfu_compact_eco1/src/tb/macros/fakeregfile_128x64.sv", "tests/lp_enable_tb.sv"]
plusargs = ["+test=lp_enable"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement, and the fix joins its spare flop to one"

[power]
from_ns = "virus_window_start_ns"
to_ns = "virus_window_end_ns"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "SEQ and NONSEQ are served alike, so only htrans[1] is read, and no register has a writable bit above bit 5 (CTRL.PORT_GATE_OFF is bit 3)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through the two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync.stage[1]"]
reason = "the synchronized core reset reaches the fabric side only through the bridge's two-flop synchronizer, which tells the bridge that the core is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge.req", "u_regs.ack"]
reason = "four-phase request and acknowledge of the AHB bridge, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.addr", "u_ahb_bridge.wdata", "u_ahb_bridge.write"]
reason = "address, write data and direction load no later than the hclk edge that raises the request and hold until the acknowledge returns. The crossing max delay of one core period brings them to the core before the synchronized request can rise, and the core samples them only once it has risen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata", "u_regs.err"]
reason = "read data and error are held in clk flops from before the acknowledge rises until the request falls, and the bridge samples them only when the synchronized acknowledge rises"
