# RUN
set_thread_count 4
set design mauchline_sr
set place_dir [expr {[info exists ::env(PLACE_DIR)] ? $::env(PLACE_DIR) : "build/flow/place"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
file mkdir $place_dir

# LIBRARIES
set vt_flavours {L R SL}
set macro_masters {fakeram7_2048x39 fakeram_256x128}
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavours {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
}

# The stages time at SS only, where setup binds. Hold is left to the tree and
# repair stages, which load the FF views as well.
set slow_libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend slow_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
  }
}
foreach master $macro_masters {
  lappend slow_libs $platform_dir/lib/NLDM/$master.lib
}

proc read_timing_libraries {} {
  suppress_message STA 1212
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

proc open_stage {stage} {
  read_db $::place_dir/$stage.odb
  read_timing_libraries
}

proc save_stage {stage} {
  write_db $::place_dir/$stage.odb
  puts "saved $::place_dir/$stage.odb"
}

# FLOORPLAN
set utilization 0.53
set aspect_ratio 1.4                 ;# core height over width
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set core_margin 1.080                ;# die edge to core, four rows
set macro_halo 2.0                   ;# rows kept clear around each macro
set channel_width {8.0 8.0 8.0 16.0} ;# pin channel of each pair, west to east
set min_pair_gap 1.0

# The outline is frozen with the RTL, so no later netlist moves it. It was
# sized for 53% utilization of the 13-tap netlist's placed cells and macros.
set core_width 199.746
set core_height 279.72
set die_width 201.906
set die_height 281.88

# Macro roles, west to east. Instances are matched by master and path.
set macro_roles {
  input_lines  fakeram7_2048x39 *line_in*u_macro   2
  grid_lines   fakeram7_2048x39 *line_grid*u_macro 4
  kernel_banks fakeram_256x128  *kernel*u_macro    2
}
set west_orientation R180   ;# pins east, clock and address at the south end
set east_orientation MX     ;# pins west, clock and address at the south end

# Channel mouths are kept half empty for the macros' hold buffers.
set mouth_depth 12.0
set mouth_density 50.0

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical M5

# ROUTING
set min_signal_layer M2
set max_signal_layer M7
set min_clock_layer M4

# PLACEMENT
set place_density 0.60
set func_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/mauchline_sr_func.sdc"}]
set flow_sdc constraints/mauchline_sr_flow.sdc
# Scan flops are swapped in and stitched by the flow's own stages, and clock
# gates placed by the tree script, so the resizer sizes neither. The low-drive
# gates and the hold cells HB1 to HB4 (the xp and x1p cells) are allowed: the
# detailed route of run recovery-2 reached no pin-access failure with 5,663 of
# them placed (release 1.2's recovery run record).
set dont_use_cells {SDF* ICG*}

# A warning while the SDC is read is mostly a name that matches nothing, and
# the constraint is then silently lost, so it stops the flow.
proc read_constraints {{sdc {}}} {
  if {$sdc eq ""} {
    set sdc $::func_sdc
  }
  tee -variable sdc_log [list read_sdc $sdc]
  set warnings [regexp -all -inline -line {^.*(?:WARNING|Warning|ERROR|Error).*$} $sdc_log]
  if {$warnings ne {}} {
    utl::error FLW 401 "[llength $warnings] warnings reading $sdc:\n[join $warnings \n]"
  }
  source $::platform_dir/setRC.tcl
  # The platform's clock wire is the thin layers' 51 ohm/um. The trunk is
  # planned on M5 and M6, so clock nets are estimated on M5.
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $::min_signal_layer-$::max_signal_layer -clock $::min_clock_layer-$::max_signal_layer
  set_dont_use $::dont_use_cells
}

proc report_stage_timing {stage} {
  estimate_parasitics -placement
  report_tns -digits 1
  report_wns -digits 1
  report_worst_slack -max -digits 1
  report_checks -path_delay max -group_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $::place_dir/${stage}_paths.rpt
}
