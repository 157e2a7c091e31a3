# Power of the typical workload with CTRL.PORT_GATE_OFF written to 0: the bench's run
# "+test=random +seed=1 +port_gate_off=0" over its whole length, on the fixed compact part. The
# write shifts the random run's schedule, so this run, and not the plain typical run, has the
# traffic of the run with the bit set. It serves only `signoff run ... --only power` with an
# --out of its own and includes no limits file; its figure is reported, not held to a target.
kind = "block"
kit = "asap7"
design = "$build/src/design.json"
patience = 3

[vars]
build = "build/wfu_compact_eco1"

[files]
synth = "$build/synth.v"
def = "$build/final.def"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.033]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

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
reason = "scan chains are stitched by location after global placement"

# the register files' figures of the specification, as in the sign-off's limits
[power]
workload = "+test=random +seed=1 +port_gate_off=0"
macro_mw.fakeregfile_32x46 = 1.0
macro_mw.fakeregfile_128x64 = 1.8
