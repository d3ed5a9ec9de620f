source flow/scripts/route_settings.tcl
source flow/scripts/hold_repair.tcl

read_db $route_dir/detail_route.odb
read_corner_libraries
set block [ord::get_db_block]

# WIRES BEFORE
# Entries, shapes and length of each net's wire, to count the nets that the
# route below changes.
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  return [list [$wire length] [$wire count] [$wire getLength]]
}
set wires_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set wires_before [$net getName] [wire_signature $net]
  }
}

# EXTRACTION
# The kit has one set of extraction rules, so one SPEF serves both corners.
# It is read before the constraints, because the port budgets take their
# reference register from the clock arrivals as the SDC is read. Extraction
# drops the router's patch wires, and this database keeps its wires, so the
# routed database is extracted in a session of its own.
set rcx_rules $platform_dir/rcx_patterns.rules
exec openroad -no_init -no_splash -threads [ord::thread_count] -exit -log $route_dir/eco_extract.log \
  flow/scripts/eco_extract.tcl > $route_dir/eco_extract.out 2>@1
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
# Master, place and signal pins of every cell, to find the nets that the
# repair changes
proc signal_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return $pins
}
set masters_before {}
set places_before {}
set pins_before {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set masters_before $name [[$inst getMaster] getName]
  dict set places_before $name [list {*}[$inst getLocation] [$inst getOrient]]
  dict set pins_before $name [signal_pins $inst]
}

# REPAIR ON EXTRACTED PARASITICS
# After routing only three kinds of change are made: slew repair with its
# buffers and sizes, setup repair by Vt swaps alone, which keep each cell's
# footprint and pins, and hold repair with the hold cells in two passes. The
# repair times new nets on incremental global routes, which the router
# follows below, so setup keeps a margin of its own and hold the flow's.
set eco_setup_margin 3.0   ;# ps
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $layer_adjustment
global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup -sequence vt_swap -match_cell_footprint -setup_margin $eco_setup_margin \
  -repair_tns 100 -max_passes $setup_passes
repair_hold $eco_setup_margin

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

# CHANGED NETS
# Every signal net of a new, resized or moved cell, and every net that
# gained or lost a pin, including the nets of removed cells
set changed {}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set pins [signal_pins $inst]
  if {![dict exists $masters_before $name]} {
    set nets [dict values $pins]
  } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]
            || [dict get $places_before $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    if {[dict get $places_before $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      incr moved
    }
    set nets [concat [dict values $pins] [dict values [dict get $pins_before $name]]]
  } else {
    set nets {}
    set before [dict get $pins_before $name]
    foreach {pin net} [concat $pins $before] {
      if {![dict exists $pins $pin] || ![dict exists $before $pin] || [dict get $pins $pin] ne [dict get $before $pin]} {
        lappend nets $net
      }
    }
  }
  foreach net $nets {
    dict set changed $net 1
  }
}
dict for {name pins} $pins_before {
  if {[$block findInst $name] eq "NULL"} {
    foreach net [dict values $pins] {
      dict set changed $net 1
    }
  }
}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    dict unset changed $name
  }
}
set output [open $route_dir/eco_changed_nets.txt w]
puts $output [join [lsort [dict keys $changed]] \n]
close $output
puts "eco: [dict size $changed] nets changed, $resized cells resized, $moved moved"

# The repaired database before any wire is touched, for diagnosis of the
# route
write_db $route_dir/eco_patched.odb

# ROUTE
source flow/scripts/eco_route.tcl

puts "eco: [dict size $changed] nets changed, $rerouted nets rerouted, $violations routing violations"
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
define_process_corner -ext_model_index 0 X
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
