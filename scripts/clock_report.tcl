source flow/scripts/settings.tcl

set cts_dir [expr {[info exists ::env(CTS_DIR)] ? $::env(CTS_DIR) : "build/flow/cts"}]
set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$cts_dir/clock_tree.odb"}]

# LIMITS
# The specification's limits. A run may tighten one to see the check fail.
set limits [dict create insertion 350.0 skew 80.0 port_spread 30.0]
foreach {name variable} {insertion CLOCK_INSERTION_PS skew CLOCK_SKEW_PS port_spread CLOCK_PORT_SPREAD_PS} {
  if {[info exists ::env($variable)]} {
    dict set limits $name $::env($variable)
  }
}
set failures 0

proc figure {name value {limit ""}} {
  global failures
  if {$limit eq ""} {
    puts [format "CLOCK %s %.1f ps" $name $value]
  } elseif {$value <= $limit} {
    puts [format "CLOCK %s %.1f ps limit %.1f PASS" $name $value $limit]
  } else {
    puts [format "CLOCK %s %.1f ps limit %.1f FAIL" $name $value $limit]
    incr failures
  }
}

proc fail {name reason} {
  global failures
  puts "CLOCK $name FAIL $reason"
  incr failures
}

proc finish {} {
  global failures
  if {$failures} {
    puts "CLOCK REPORT FAIL ($failures)"
    exit 1
  }
  puts "CLOCK REPORT PASS"
  exit 0
}

if {![file exists $database]} {
  fail tree "$database not found"
  finish
}
read_db $database
read_timing_libraries
set ::clock_tree_built 1
read_constraints

# PARASITICS
# The routed database is timed on its extracted wires, a placed one on
# estimates.
if {[info exists ::env(CLOCK_SPEF)]} {
  if {![file exists $::env(CLOCK_SPEF)]} {
    fail parasitics "$::env(CLOCK_SPEF) not found"
    finish
  }
  read_spef $::env(CLOCK_SPEF)
  puts "CLOCK parasitics extracted, $::env(CLOCK_SPEF)"
} else {
  estimate_parasitics -placement
  puts "CLOCK parasitics estimated from placement"
}
set block [ord::get_db_block]

# TREE PRESENCE
# A clock pin that drives a register, macro or gate straight from the port
# means the tree was never built.
foreach clock {clk_pix clk_cfg} {
  set direct 0
  foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match {SDF*} [$master getName]] || [string match {ICG*} [$master getName]]} {
      incr direct
    }
  }
  if {$direct} {
    fail $clock.tree "$direct sinks on the port net $clock, no tree"
  }
  if {![get_property [get_clocks $clock] is_propagated]} {
    fail $clock.tree "clock is not propagated"
  }
}
if {$failures} {
  finish
}

# SINK ARRIVALS
# Late arrival of the rising edge at SS, with the SDC's derates. Leaf gates
# are not sinks.
set sinks_file [open $cts_dir/clock_sinks.txt w]
foreach clock {clk_pix clk_cfg} {
  set arrivals($clock) {}
  set registers($clock) {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_register_clock"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      fail $clock.arrival "no arrival at [get_full_name $pin]"
      continue
    }
    set name [get_full_name $cell]
    dict set arrivals($clock) $name $arrival
    if {![string match fakeram* $master]} {
      dict set registers($clock) $name $arrival
    }
    puts $sinks_file [format "%s %s %.1f %s" $clock [get_full_name $pin] $arrival \
      [get_full_name [get_nets -of_objects $pin]]]
  }
}
close $sinks_file

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# PORT REGISTERS
# Registers that capture an input port or launch an output port of the
# clock's interfaces.
proc port_registers {clock ports} {
  set found {}
  set inputs [get_ports -quiet -filter "direction == input" $ports]
  set outputs [get_ports -quiet -filter "direction == output" $ports]
  if {[llength $inputs]} {
    foreach cell [sta::get_fanout -from $inputs -flat -endpoints_only -only_cells] {
      lappend found [get_full_name $cell]
    }
  }
  if {[llength $outputs]} {
    foreach cell [sta::get_fanin -to $outputs -flat -startpoints_only -only_cells] {
      lappend found [get_full_name $cell]
    }
  }
  return [lsort -unique $found]
}

# FIGURES
foreach {clock ports judged} {clk_pix {in_* out_*} 1 clk_cfg {cfg_*} 0} {
  set values [dict values $arrivals($clock)]
  if {![llength $values]} {
    fail $clock.sinks "no register or macro clock pins found"
    continue
  }
  set latest [tcl::mathfunc::max {*}$values]
  set earliest [tcl::mathfunc::min {*}$values]
  set mean_arrival [mean [dict values $registers($clock)]]
  set spread 0.0
  set count 0
  foreach name [port_registers $clock $ports] {
    if {![dict exists $registers($clock) $name]} continue
    set spread [expr {max($spread, abs([dict get $registers($clock) $name] - $mean_arrival))}]
    incr count
  }
  puts "CLOCK $clock.sinks [llength $values] ([dict size $registers($clock)] registers), port registers $count"
  if {!$count} {
    fail $clock.port_registers "no registers found on the ports $ports"
  }
  figure $clock.earliest $earliest
  figure $clock.mean $mean_arrival
  if {$judged} {
    figure $clock.insertion $latest [dict get $limits insertion]
    figure $clock.skew [expr {$latest - $earliest}] [dict get $limits skew]
    figure $clock.port_spread $spread [dict get $limits port_spread]
  } else {
    figure $clock.insertion $latest
    figure $clock.skew [expr {$latest - $earliest}]
    figure $clock.port_spread $spread
  }
}

# CLOCK BUFFERS
set buffers 0
set inverters 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set master [[$driver getInst] getMaster]
  if {[string match BUF* [$master getName]]} {
    incr buffers
  } elseif {[string match *INV* [$master getName]]} {
    incr inverters
  }
}
puts "CLOCK buffers $buffers inverters $inverters"

# PICTURE
if {[gui::enabled]} {
  set die [$block getDieArea]
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/StdCells/Clock tree/*" visible true
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
    -width 1000 $cts_dir/clock_tree.png
  gui::save_clocktree_image $cts_dir/clock_tree_latency.png clk_pix "" 1000 700
}

finish
