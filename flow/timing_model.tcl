set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set corner $::env(MODEL_CORNER)
set tag [string toupper $corner]

set_thread_count $::env(THREADS)

# libraries of this corner alone
# Each corner's model is written in a session of its own, so that no latency or delay of
# another corner can enter it.
foreach vt $::env(MODEL_VTS) {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_32x46.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

read_db $::env(FINAL_DB)
read_spef $::env(FINAL_SPEF)

# constraints without port drivers
# The design that instantiates the model drives its pins, so the model is timed from ideal
# ports and a driver is never counted twice.
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]

set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(MODEL_LIB)

# first line
# The writer's stamp names the tool and its build, so a line that names the make target takes
# its place.
set channel [open $::env(MODEL_LIB)]
set text [read $channel]
close $channel
regsub {^/\*[^\n]*generated-by:[^\n]*\*/\n} $text {} text
set channel [open $::env(MODEL_LIB) w]
puts -nonewline $channel "/* Written by make views for the $tag corner (flow/timing_model.tcl); do not edit. */\n$text"
close $channel
