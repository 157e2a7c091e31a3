set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set tag [string toupper $::env(HANDOFF_CORNER)]
set sdc $::env(HANDOFF_SDC)

# kit libraries of one corner, the port driver's rvt buffer among them
foreach vt $::env(HANDOFF_VTS) {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
if {"RVT" ni $::env(HANDOFF_VTS)} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
}
read_liberty $lib_dir/fakeregfile_32x46.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# hand-off netlist
# Taps, fill and decap cells have no Liberty and are linked as empty boxes, which leaves every
# object that the constraints name in place.
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)

# constraints
# Any message while the file is read, such as a name that matches nothing or a missing
# library, fails the check as an error does.
utl::redirectStringBegin
set failed [catch {read_sdc $sdc} result]
set messages [utl::redirectStringEnd]
puts -nonewline $messages

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
set expected [lsort $::env(HANDOFF_CLOCKS)]
if {$failed} {
  puts "FAIL sdc read $sdc at $tag: [string trim $result]"
} elseif {[regexp {\[(WARNING|ERROR)[^\n]*} $messages message]} {
  puts "FAIL sdc read $sdc at $tag: $message"
  set failed 1
} elseif {$clocks ne $expected} {
  puts "FAIL sdc read $sdc at $tag: clocks {$clocks}, expected {$expected}"
  set failed 1
} else {
  puts "PASS sdc read $sdc at $tag: clocks $clocks, with the hand-off netlist and the kit's Liberty alone"
}
exit $failed
