source flow/scripts/route_settings.tcl

read_db $route_dir/detail_route.odb
read_corner_libraries
set block [ord::get_db_block]

# EXTRACTION
# The kit has one set of extraction rules, so one SPEF serves both corners.
# It is read before the constraints, because the port budgets take their
# reference register from the clock arrivals as the SDC is read.
set rcx_rules $platform_dir/rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $route_dir/eco_before.spef
foreach corner {slow fast} {
  read_spef -corner $corner $route_dir/eco_before.spef
}
read_tree_constraints

# TIMING BEFORE
proc report_eco_timing {label} {
  set slacks {}
  foreach corner {slow fast} {
    foreach side {max min} {
      set worst [sta::worst_slack -$side -corner $corner]
      set total [sta::total_negative_slack -$side -corner $corner]
      set check [expr {$side eq "max" ? "setup" : "hold"}]
      puts [format "eco %s: %s %s worst %.1f ps, total %.1f ps" $label $corner $check $worst $total]
      dict set slacks "$corner $check" [list $worst $total]
    }
    report_checks -path_delay min_max -corner $corner -group_path_count 1 -format end -digits 1
  }
  return $slacks
}
set before [report_eco_timing before]
report_corner_timing eco_before

# CELLS BEFORE REPAIR
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# REPAIR ON EXTRACTED PARASITICS
# The repair times new and changed nets on incremental global routes, and
# every net is detail-routed again below. Setup therefore keeps a margin of
# its own, and hold the flow's. Slew is repaired first, since the routed
# wires of signoff-3 left one input 8 ps over the SS limit.
set eco_setup_margin 3.0   ;# ps
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $layer_adjustment
global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_passes $setup_passes
repair_timing -hold -setup_margin $eco_setup_margin -hold_margin $hold_margin -max_buffer_percent 20

# LEGALIZATION
# Cells that the repair left alone are locked, so only new and resized
# cells move.
set eco_displacement {20 5}   ;# um
set locked {}
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} continue
  if {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement $eco_displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

global_route -end_incremental -congestion_report_file $route_dir/eco_congestion.rpt

# WIRES
# Routing beside the old wires failed on this block in OpenROAD 26Q2: over a
# million markers on nets that the repair never touched, then a crash. Every
# wire is removed instead, and the whole block is routed again from its
# guides, of which only the changed nets' are new.
foreach net [$block getNets] {
  set wire [$net getWire]
  if {![$net isSpecial] && $wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# DETAILED ROUTE
set_thread_count $route_threads
detailed_route -output_drc $route_dir/eco_drc.rpt \
  -output_maze $route_dir/eco_maze.log \
  -drc_report_iter_step 5 -verbose 1
set_thread_count 4

set violations [detailed_route_num_drvs]
puts "eco: $violations routing violations"
if {![design_is_routed]} {
  utl::error FLW 601 "nets left unrouted"
}
if {$violations > 0} {
  utl::error FLW 602 "$violations routing violations remain, listed in $route_dir/eco_drc.rpt"
}

# ROUTED DATABASE
# Extraction drops the router's patch wires, so the database is written
# before it, and renamed to eco.odb only once the checks below pass. In
# signoff-3 the database written after extraction had lost them, and
# sign-off's routing check found 15,959 M2 minimum-area violations.
file delete $route_dir/eco.odb
write_db $route_dir/eco_unchecked.odb

# TIMING AFTER
extract_parasitics -ext_model_file $rcx_rules
write_spef $route_dir/eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $route_dir/eco.spef
}
set after [report_eco_timing after]
report_corner_timing eco

# CELLS ADDED
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $masters_before [$inst getName]]} {
    dict incr added [[$inst getMaster] getName]
  }
}
set added_total [tcl::mathop::+ 0 {*}[dict values $added]]
puts "eco: $added_total cells added, $resized resized"
dict for {master count} $added {
  puts "  $master $count"
}

# NO WORSE THAN BEFORE
# Only negative slack counts, compared as reported, to 0.1 ps.
set losses {}
dict for {key figures} $before {
  lassign [lmap value $figures {format %.1f [expr {min($value, 0)}]}] worst_before total_before
  lassign [lmap value [dict get $after $key] {format %.1f [expr {min($value, 0)}]}] worst_after total_after
  if {$worst_after < $worst_before || $total_after < $total_before} {
    lappend losses "$key worst $worst_before to $worst_after ps, total $total_before to $total_after ps"
  }
}
if {$losses ne {}} {
  utl::error FLW 603 "timing after the ECO is worse than before:\n[join $losses \n]"
}

file rename -force $route_dir/eco_unchecked.odb $route_dir/eco.odb
puts "saved $route_dir/eco.odb"
