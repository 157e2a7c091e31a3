set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

set_thread_count $::env(THREADS)

# corners and libraries
# Lvt comes first and sets the units. The rvt buffer is read only as the modelled port
# driver, and the register files have the same typical view at every corner.
define_corners ss tt ff
foreach {corner tag} {ss SS tt TT ff FF} {
  foreach vt {LVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
  read_liberty -corner $corner $lib_dir/fakeregfile_32x46.lib
  read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
}

# physical views, unless the stage starts from a saved database
if {[[ord::get_db] getTech] eq "NULL"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $platform/lef/fakeregfile_32x46.lef
  read_lef $platform/lef/fakeregfile_128x64.lef
}

# rvt views
# A design whose slack was traded for leakage holds rvt cells, which every later stage must
# time. Their Liberty is read only then, so that a design without them is timed as before.
proc read_rvt_views {} {
  global platform lib_dir
  if {[info exists ::rvt_views_read]} return
  set ::rvt_views_read 1
  if {[[ord::get_db] findMaster INVx1_ASAP7_75t_R] eq "NULL"} {
    read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
  }
  foreach {corner tag} {ss SS tt TT ff FF} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_RVT_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_RVT_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_RVT_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_RVT_${tag}_nldm_220123.lib
  }
}

if {[ord::get_db_block] ne "NULL"} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *_ASAP7_75t_R [[$inst getMaster] getName]]} {
      read_rvt_views
      break
    }
  }
}

# cells for repair
# Flops stay lvt scan flops, clock gates come from the RTL only, and rvt is the port driver.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_R DFF* SDFL* SDF*_SL ICG* DHL* DLL* TIE*_SL}

# hold delay cells
# They are barred with the other sub-unit cells above and freed for hold repair alone.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# scan twins of the synthesized flops, alike in pins but for SE and SI
set scan_twin {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}

# synchronizer first stages
# The first list names the first-stage register of every synchronizer instance as synthesis
# flattens it, without escapes or the suffix after the dollar sign. The second matches that
# register in each synchronizer module, so that an instance missing from the first list stops
# the flow rather than go unguarded.
set sync_first_stages {
  u_ahb_bridge.u_sync.meta[0]
  u_ahb_bridge.u_sync.meta[1]
  u_regs.u_req_sync.meta
  u_reset_sync/stage[0]
}
set sync_first_registers {
  {\.meta(\[\d+\])?$}
  {/stage\[0\]$}
}

# wire estimates
# The platform's values serve for M1 to M7. M8 and M9 carry only the grid, and the platform
# gives them no resistance, so they take the extraction rules' figures. Clock wires are estimated on M5, where the tree is routed.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer M5

# routing layers
set signal_layers M2-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5

# stops on constraints and supplies
# Any warning while the constraints are read, such as a query that matches nothing, stops the
# stage rather than leave that port or pin untimed.
proc read_constraints {sdc} {
  utl::redirectStringBegin
  set failed [catch {read_sdc $sdc} result]
  set messages [utl::redirectStringEnd]
  puts -nonewline $messages
  if {$failed} { error $result }
  if {[regexp {\[WARNING} $messages]} { error "$sdc names objects that are not in the design" }
}

proc check_constrained {report} {
  check_setup -verbose -unconstrained_endpoints > $report
  set channel [open $report]
  set found [string trim [read $channel]]
  close $channel
  if {$found ne ""} { error "unconstrained endpoints, listed in $report:\n$found" }
}

proc check_supply {args} {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
      }
    }
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$args
  }
}

# fill
# Decaps and fillers close every row. They go in ahead of detailed routing, so that the router
# sees the decaps' metal and no wire has to move for them afterwards. Each threshold flavour
# has its own implant, so each gets fillers of its own kind. A database that the
# threshold-voltage stage has passed holds rvt cells too, and its fill needs R among the flavours.
proc fill_rows {{flavours {L SL}}} {
  set fillers {}
  foreach flavour $flavours {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fillers ${cell}_ASAP7_75t_$flavour
    }
  }
  filler_placement $fillers
  global_connect
  check_placement
}

# detailed route that stops on any marker the router leaves
proc route_detail {report} {
  detailed_route -output_drc $report -bottom_routing_layer M2 -top_routing_layer M7 \
    -droute_end_iter 64 -verbose 1
  set channel [open $report]
  set markers [regexp -all {violation type:} [read $channel]]
  close $channel
  if {$markers} {
    error "detailed routing left $markers markers, listed in $report"
  }
}
