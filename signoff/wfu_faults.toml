# The -o options keep make from remaking a layout stage in the copy, whose stage keys follow
# the current sources. Each command also runs in a copy without the fault, so a damaged file is
# written where the check's own rule writes its input (a folder set by CHECKS) or over the built
# file that the check reads.

[[fault]]
name = "scan_enable_tied"
build = "make -o build/wfu/final.odb build/faults/scan/final.odb.v CHECK_DESIGN=build/wfu/final.odb CHECKS=build/faults/scan && python3 tests/cases/tie_scan_enable.py build/faults/scan/final.odb.v"
command = "make -o build/wfu/synth.v -o build/wfu/final.odb scan-sim CHECK_DESIGN=build/wfu/final.odb CHECKS=build/faults/scan"
says = "FAIL scan shift: 1 of 16 chains give a wrong pattern at scan_out"
needs = ["build/wfu/final.odb", "build/wfu/synth.v"]

[[fault]]
name = "core_reset_cut"
build = "make -o build/wfu/final.odb build/faults/fourstate/final.odb.v CHECK_DESIGN=build/wfu/final.odb CHECKS=build/faults/fourstate && python3 tests/cases/drop_core_reset.py build/faults/fourstate/final.odb.v"
command = "make -o build/wfu/synth.v -o build/wfu/final.odb fourstate CHECK_DESIGN=build/wfu/final.odb CHECKS=build/faults/fourstate"
says = "FAIL four-state: 1 of 2 netlists"
needs = ["build/wfu/final.odb", "build/wfu/synth.v"]

[[fault]]
name = "slvt_over_limit"
build = "make -o build/wfu/final.odb build/faults/slvt/final.odb.v CHECK_DESIGN=build/wfu/final.odb CHECKS=build/faults/slvt && python3 tests/cases/swap_to_slvt.py build/faults/slvt/final.odb.v --share 26"
command = "make -o build/wfu/final.odb slvt CHECK_DESIGN=build/wfu/final.odb CHECKS=build/faults/slvt"
says = "FAIL slvt: 26.0% of cells (limit 25%)"
needs = ["build/wfu/final.odb"]

# the check reads the routed parasitics, which a moved buffer would leave unchanged
[[fault]]
name = "weak_clock_buffer"
build = "make -f tests/cases/faults.mk weak-clock-buffer"
command = "make -o build/wfu/final.odb clock-check CHECK_DESIGN=build/wfu/final.odb CHECK_SPEF=build/wfu/final.spef CHECKS=build/faults/clock"
says = "figures over their limits"
needs = ["build/wfu/final.odb", "build/wfu/final.spef"]

# A copy holds no voltage files of a sign-off run, so the check reads the small ones in
# tests/cases/ir_run.
[[fault]]
patch = "tests/cases/ir_hot_flop.patch"
command = "make ir-list IR_RUN=tests/cases/ir_run CHECKS=build/faults/ir"
says = "FAIL ir: 1 rails have instances over 3% at 1.25 x virus power"
needs = ["build/wfu/final.v"]

[[fault]]
name = "lane_macro_turned"
build = "python3 tests/cases/turn_lane_macro.py build/wfu/place.def"
command = "make -o build/wfu/place.def check"
says = "FAIL  lane-record macros"
needs = ["build/wfu/place.def"]

# pins flush with the west core edge, with no channel in front of them
[[fault]]
name = "lane_macro_west_edge"
build = "python3 tests/cases/lane_macro_west_edge.py build/wfu/place.def"
command = "make -o build/wfu/place.def check"
says = "FAIL  pin channels"
needs = ["build/wfu/place.def"]

# a flop that the ECO or the flow leaves off the chains
[[fault]]
name = "flop_off_chains"
build = "make -o build/wfu/final.odb build/faults/plain/final.odb.v CHECK_DESIGN=build/wfu/final.odb CHECKS=build/faults/plain && python3 tests/cases/add_plain_flop.py build/faults/plain/final.odb.v"
command = "make -o build/wfu/synth.v -o build/wfu/final.odb scan-sim CHECK_DESIGN=build/wfu/final.odb CHECKS=build/faults/plain"
says = "FAIL scan shift: flops without a scan input: 1"
needs = ["build/wfu/final.odb", "build/wfu/synth.v"]

# feed points of one bump missing from the data, with the file's comment lines left as they were
[[fault]]
name = "bump_sources_dropped"
build = "python3 tests/cases/drop_bump_sources.py signoff/wfu_bumps.toml"
command = "python3 checks/handoff_check.py --lef views/wfu.lef --macro wfu --bumps signoff/wfu_bumps.toml --sdc views/wfu_func.sdc --sdc views/wfu_shift.sdc"
says = "bump (125, 75) VSS feeds no source point"

# The ECO's layout runs on a tightened clock, so that its new paths miss setup at SS. The layout
# takes about a minute.
[[fault]]
patch = "tests/cases/eco_clock_tight.patch"
command = "make -o build/wfu/final.odb -o build/wfu_eco1/delta.v eco-layout BACKEND_THREADS=1"
says = "FAIL eco setup"
needs = ["build/wfu/final.odb", "build/wfu/final.spef"]
