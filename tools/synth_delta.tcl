set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

set_thread_count $::env(THREADS)

# the same libraries, cell choice and register policy as the whole design
foreach vt {LVT SLVT} {
  foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
  }
}
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_R SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* DFF*_SL}
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_FILES)
read_sdc $::env(SYNTH_SDC)

synthesize
write_netlist $::env(SYNTH_NETLIST)

report_results > $::env(SYNTH_REPORTS)/delta_results.txt
report_cell_usage -flat > $::env(SYNTH_REPORTS)/delta_cells.txt
report_checks -path_count 5 > $::env(SYNTH_REPORTS)/delta_paths.txt
