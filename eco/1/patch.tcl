source flow/scripts/route_settings.tcl
package require json

set eco_dir $::env(ECO1_DIR)
file mkdir $eco_dir
read_db $::env(ECO1_START)
set block [ord::get_db_block]
set db [ord::get_db]

set input [open $::env(ECO1_PATCH)]
set patch [json::json2dict [read $input]]
close $input

# The attempt that routes in this session starts the incremental global
# route before any edit, so that it sees every change.
set route_here [expr {[info exists ::env(ECO1_ROUTE)] && $::env(ECO1_ROUTE) eq "incremental"}]
if {$route_here} {
  set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $layer_adjustment
  set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
  global_route -start_incremental
}

# NETS OF THE PATCH
# The database keeps the netlist's escaped names, with a backslash before
# each bracket.
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}
set changed {}
proc patch_net {reference} {
  global block changed
  if {[dict exists $reference old]} {
    set name [dict get $reference old]
    set net [$block findNet [db_name $name]]
    if {$net eq "NULL"} {
      utl::error FLW 801 "net $name of the frozen netlist is not in the database"
    }
  } else {
    set name eco1_net[string trim [dict get $reference new] _]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
    }
  }
  dict set changed [$net getName] 1
  return $net
}

# GATES
set added {}
foreach gate [dict get $patch gates] {
  set master [$db findMaster [dict get $gate master]]
  if {$master eq "NULL"} {
    utl::error FLW 802 "no master [dict get $gate master]"
  }
  set name eco1_[string trim [dict get $gate cell] _]
  set inst [odb::dbInst_create $block $master $name]
  dict for {pin reference} [dict get $gate pins] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 803 "$name has no pin $pin"
    }
    $iterm connect [patch_net $reference]
  }
  lappend added $inst
}

# REGISTERS
set registers {}
foreach item [dict get $patch reconnect] {
  set register [$block findInst [db_name [dict get $item cell]]]
  if {$register eq "NULL"} {
    utl::error FLW 804 "register [dict get $item cell] is not in the database"
  }
  set iterm [$register findITerm [dict get $item pin]]
  set old_net [$iterm getNet]
  dict set changed [$old_net getName] 1
  $iterm disconnect
  $iterm connect [patch_net [dict get $item net]]
  lappend registers $register
}

# DEAD GATES
# A gate whose outputs drive nothing is removed, and so in turn are the
# gates that fed only it. Registers, macros, ties and physical cells stay.
proc net_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}
set swept {}
set pending [dict keys $changed]
while {$pending ne {}} {
  set name [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set net [$block findNet $name]
  if {$net eq "NULL" || [net_loads $net] > 0} continue
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq {}} continue
  set master [$driver getMaster]
  if {[$master isSequential] || [$master getType] ne "CORE" || [string match TIE* [$master getName]]} continue
  set dead 1
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [net_loads [$iterm getNet]] > 0} {
      set dead 0
    }
  }
  if {!$dead} continue
  set inputs {}
  foreach iterm [$driver getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net ne "NULL" && [$iterm isInputSignal]} {
      lappend inputs [$pin_net getName]
    }
  }
  lappend swept [list [$driver getName] [$master getName]]
  odb::dbInst_destroy $driver
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict unset changed $name
    odb::dbNet_destroy $net
  }
  foreach input $inputs {
    dict set changed $input 1
    lappend pending $input
  }
}

# PLACEMENT
# Each new cell goes into the free sites nearest the bucket registers: the
# holes that the sweep left, or a run of fillers, which are removed. A run
# that the cell fills exactly is preferred, since the finish stage fills what
# is left with new fillers. No other cell moves.
set target_x 0
set target_y 0
foreach register $registers {
  lassign [$register getLocation] x y
  set target_x [expr {$target_x + $x / double([llength $registers])}]
  set target_y [expr {$target_y + $y / double([llength $registers])}]
}
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(8.0 * $dbu)}]
set leftover_cost [expr {round(2.0 * $dbu)}]   ;# distance that a site of leftover or of unused hole is worth
set window [list [expr {$target_x - $reach}] [expr {$target_y - $reach}] \
                 [expr {$target_x + $reach}] [expr {$target_y + $reach}]]

proc is_filler {inst} {
  string match FILLER* [[$inst getMaster] getName]
}

# Cells in the window, by row
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < [lindex $window 1] || [$box yMin] > [lindex $window 3]} continue
  dict set rows [$box yMin] [list $row {}]
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] < [lindex $window 0] || [$box xMin] > [lindex $window 2]} continue
  if {![dict exists $rows [$box yMin]]} continue
  lassign [dict get $rows [$box yMin]] row cells
  lappend cells [list [$box xMin] [$box xMax] $inst]
  dict set rows [$box yMin] [list $row $cells]
}

set removed_fillers {}
proc place_beside {inst} {
  global rows dbu target_x target_y leftover_cost removed_fillers window
  set width [[$inst getMaster] getWidth]
  set best {}
  dict for {row_y entry} $rows {
    lassign $entry row cells
    set site [[$row getSite] getWidth]
    set cells [lsort -integer -index 0 $cells]
    # Free spans: fillers and the gaps between cells, in order
    set spans {}
    set edge [lindex $window 0]
    set edge [expr {[[$row getBBox] xMin] + (($edge - [[$row getBBox] xMin]) / $site) * $site}]
    foreach cell $cells {
      lassign $cell low high other
      if {$low > $edge} {
        lappend spans [list $edge $low {}]
      }
      if {[is_filler $other]} {
        lappend spans [list $low $high $other]
      } else {
        lappend spans [list $low $high BUSY]
      }
      set edge [expr {max($edge, $high)}]
    }
    for {set first 0} {$first < [llength $spans]} {incr first} {
      lassign [lindex $spans $first] start high kind
      if {$kind eq "BUSY" || $start < [lindex $window 0]} continue
      set covered {}
      set hole 0
      set end $start
      for {set next $first} {$next < [llength $spans] && $end - $start < $width} {incr next} {
        lassign [lindex $spans $next] low high kind
        if {$low != $end || $kind eq "BUSY"} break
        if {$kind ne {}} {
          lappend covered $kind
        } else {
          incr hole [expr {(min($high, $start + $width) - $low) / $site}]
        }
        set end $high
      }
      if {$end - $start < $width} continue
      set leftover [expr {($end - $start - $width) / $site}]
      set distance [expr {abs($start + $width / 2.0 - $target_x) + abs($row_y - $target_y)}]
      set cost [expr {$distance + ($leftover - $hole) * $leftover_cost}]
      if {$best eq {} || $cost < [lindex $best 0]} {
        set best [list $cost $row $row_y $start $covered $distance]
      }
    }
  }
  if {$best eq {}} {
    utl::error FLW 805 "no free sites for [$inst getName] within 8 um of the bucket registers"
  }
  lassign $best cost row row_y start covered distance
  foreach filler $covered {
    lappend removed_fillers [list [$filler getName] [[$filler getMaster] getName]]
  }
  lassign [dict get $rows $row_y] row cells
  set kept {}
  foreach cell $cells {
    if {[lindex $cell 2] ni $covered} {
      lappend kept $cell
    }
  }
  foreach filler $covered {
    odb::dbInst_destroy $filler
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $start $row_y
  $inst setPlacementStatus PLACED
  lappend kept [list $start [expr {$start + $width}] $inst]
  dict set rows $row_y [list $row $kept]
  puts [format "eco: %s (%s) at %.3f %.3f um, %.1f um from the registers' centre, %d fillers removed" \
    [$inst getName] [[$inst getMaster] getName] [expr {$start / double($dbu)}] \
    [expr {$row_y / double($dbu)}] [expr {$distance / double($dbu)}] [llength $covered]]
}
foreach inst $added {
  place_beside $inst
}

# HOLD
# The sweep takes the hold buffers of the old inputs, and the new gates sit
# beside the registers, so the patched pins are timed at FF on 1.0's
# extracted wires, the new nets without wire. Buffers go in at a pin until
# its hold slack reaches the flow's margin.
read_corner_libraries
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO1_START_SPEF)
}
read_tree_constraints
set hold_buffer BUFx2_ASAP7_75t_R   ;# the flow's hold buffer
set hold_limit 4                    ;# buffers at one pin
set buffers 0
foreach register $registers item [dict get $patch reconnect] {
  set pin [$register getName]/[dict get $item pin]
  set iterm [$register findITerm [dict get $item pin]]
  for {set count 0} {1} {incr count} {
    set slack [get_property [get_pins $pin] slack_min]
    puts [format "eco: hold at %s %.1f ps after %d buffers" $pin $slack $count]
    if {$slack >= $hold_margin} break
    if {$count == $hold_limit} {
      utl::error FLW 806 "hold at $pin still $slack ps after $count buffers"
    }
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block [$db findMaster $hold_buffer] eco1_hold[incr buffers]]
    set buffered [odb::dbNet_create $block eco1_hold_net$buffers]
    $iterm disconnect
    $iterm connect $buffered
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    dict set changed [$buffered getName] 1
    lappend added $buffer
    place_beside $buffer
  }
}
foreach register $registers item [dict get $patch reconnect] {
  set pin [$register getName]/[dict get $item pin]
  puts [format "eco: %s setup %.1f ps at SS, hold %.1f ps at FF" $pin \
    [get_property [get_pins $pin] slack_max] [get_property [get_pins $pin] slack_min]]
}
check_placement -verbose

# WIRES
# Each net whose pins changed loses its wire and is routed again. Every other
# wire stays.
set changed_nets [lsort [dict keys $changed]]
foreach name $changed_nets {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set output [open $eco_dir/changed_nets.txt w]
puts $output [join $changed_nets \n]
close $output

# RECORD
set output [open $eco_dir/patch.txt w]
foreach inst $added {
  puts $output "added [$inst getName] [[$inst getMaster] getName]"
}
foreach item $swept {
  puts $output "swept [join $item { }]"
}
foreach item $removed_fillers {
  puts $output "filler [join $item { }]"
}
close $output
puts "eco: [llength $added] cells added, [llength $swept] gates swept, [llength $removed_fillers] fillers removed, [llength $changed_nets] nets to route"
foreach item $swept {
  puts "eco: swept [join $item { }]"
}

if {$route_here} {
  global_route -end_incremental -congestion_report_file $eco_dir/congestion.rpt
  set guided 0
  foreach name $changed_nets {
    if {[llength [[$block findNet $name] getGuides]] > 0} {
      incr guided
    }
  }
  puts "eco: $guided of [llength $changed_nets] changed nets have guides"
  write_db $eco_dir/patched_incremental.odb
  puts "saved $eco_dir/patched_incremental.odb"
} else {
  write_db $eco_dir/patched.odb
  write_def $eco_dir/patched.def
  puts "saved $eco_dir/patched.odb and patched.def"
}
