source flow/scripts/route_settings.tcl

set start_db [expr {[info exists ::env(CTS_START_DB)] ? $::env(CTS_START_DB) : "$place_dir/place_repair.odb"}]
puts "clock tree from $start_db"
read_db $start_db
read_timing_libraries
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_dbu [expr {round($row_height * $dbu)}]
set pix_net [[$block findBTerm clk_pix] getNet]

# IDEAL CLOCK TIMING
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1

# MACRO BAND
set band_floor 1e18
set macro_pins {}
foreach iterm [$pix_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend macro_pins $iterm
    set band_floor [expr {min($band_floor, [[$inst getBBox] yMin])}]
  }
}

# CHANNEL REGISTERS
# Registers that placement left up the macro pin channels are moved down to
# the channel mouth, beside the macro clock pins. Their read data has slack,
# so the data runs down the channel instead of the clock running up it.
set mouth_y [expr {$band_floor - round($macro_halo * $dbu) - 2 * $row_dbu}]
set moved 0
foreach iterm [$pix_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  if {$y > $band_floor} {
    $inst setLocation $x $mouth_y
    incr moved
  }
}
puts "channel registers moved to the mouths: $moved"
detailed_placement
check_placement -verbose

# TREE WALK
# Nets and sinks below a clock net, through the buffers and inverters of the
# tree. Clock gates and macros count as sinks.
proc walk_tree {net} {
  set nets [list $net]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    set output [[$iterm getInst] findITerm Y]
    if {![$master isBlock] && [regexp {^(BUF|INV|CKINV)} [$master getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lassign [walk_tree [$output getNet]] below_nets below_sinks
      lappend nets {*}$below_nets
      lappend sinks {*}$below_sinks
    } else {
      lappend sinks $iterm
    }
  }
  return [list $nets $sinks]
}

proc arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# PLACED GROUPS
# Pins are merged into groups, nearest first, while a group stays within
# span_um (half perimeter) and size pins.
proc group_by_place {iterms span_um size} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set groups {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend groups [list [list $iterm] $x $y $x $y]
  }
  while {1} {
    set best_span 1e18
    set best_pair {}
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [lindex $groups $i] members_i xmin_i ymin_i xmax_i ymax_i
      for {set j [expr {$i + 1}]} {$j < [llength $groups]} {incr j} {
        lassign [lindex $groups $j] members_j xmin_j ymin_j xmax_j ymax_j
        if {[llength $members_i] + [llength $members_j] > $size} continue
        set span [expr {(max($xmax_i, $xmax_j) - min($xmin_i, $xmin_j) \
          + max($ymax_i, $ymax_j) - min($ymin_i, $ymin_j)) / double($dbu)}]
        if {$span <= $span_um && $span < $best_span} {
          set best_span $span
          set best_pair [list $i $j]
        }
      }
    }
    if {![llength $best_pair]} break
    lassign $best_pair i j
    lassign [lindex $groups $i] members_i xmin_i ymin_i xmax_i ymax_i
    lassign [lindex $groups $j] members_j xmin_j ymin_j xmax_j ymax_j
    set merged [list [concat $members_i $members_j] [expr {min($xmin_i, $xmin_j)}] [expr {min($ymin_i, $ymin_j)}] \
      [expr {max($xmax_i, $xmax_j)}] [expr {max($ymax_i, $ymax_j)}]]
    set groups [lreplace [lreplace $groups $j $j] $i $i $merged]
  }
  set result {}
  foreach group $groups {
    lappend result [lindex $group 0]
  }
  return $result
}

# A buffer at the centre of its loads, which it drives on a net of its own.
# Returns the buffer's input.
proc add_buffer {master_name name loads} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] clkbuf_$name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation [expr {round($sum_x / [llength $loads])}] [expr {round($sum_y / [llength $loads])}]
  $buffer setPlacementStatus PLACED
  return [$buffer findITerm A]
}

# MACRO CLOCK PINS
# The tree builder would put the macros on a macro tree of their own, clocked
# well before the registers, so their clock pins are taken off here and hung
# on the register tree once it is built.
foreach iterm $macro_pins {
  $iterm disconnect
}
puts "macro clock pins taken off clk_pix: [llength $macro_pins]"

set gate_pins {}
foreach iterm [$pix_net getITerms] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend gate_pins $iterm
  }
}

set gate_nets {}
foreach iterm $gate_pins {
  lappend gate_nets [[[$iterm getInst] findITerm GCLK] getNet]
}

# TRUNK
# The trunk runs from the SW pin towards the centre of the registers and gates,
# with one buffer at the pin and the rest spaced evenly. Its last stage ends
# at the tree builder's root buffer, so it has no buffer of its own there.
set sum_x 0.0
set sum_y 0.0
set sinks 0
foreach iterm [$pix_net getITerms] {
  lassign [$iterm getAvgXY] found x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  incr sinks
}
set tap_x [expr {$sum_x / $sinks / $dbu}]
set tap_y [expr {$sum_y / $sinks / $dbu}]
set pin_box [[lindex [[$block findBTerm clk_pix] getBPins] 0] getBBox]
set pin_x [expr {[$pin_box xCenter] / double($dbu)}]
set pin_y [expr {[$pin_box yMax] / double($dbu)}]

set trunk_length [expr {abs($tap_x - $pin_x) + abs($tap_y - $pin_y)}]
set trunk_stages [expr {int(ceil($trunk_length / $trunk_stage_um))}]
puts [format "trunk: pin (%.1f, %.1f) to tap (%.1f, %.1f), %.0f um in %d stages" \
  $pin_x $pin_y $tap_x $tap_y $trunk_length $trunk_stages]

set loads [$pix_net getITerms]
set trunk_master [[ord::get_db] findMaster $trunk_buffer]
set feed $pix_net
set trunk_nets [list $pix_net]
for {set stage 0} {$stage < $trunk_stages} {incr stage} {
  set fraction [expr {double($stage) / $trunk_stages}]
  set x [expr {$pin_x + $fraction * ($tap_x - $pin_x)}]
  set y [expr {max($pin_y + 2.0, $pin_y + $fraction * ($tap_y - $pin_y))}]
  set buffer [odb::dbInst_create $block $trunk_master clkbuf_pix_trunk_$stage]
  set net [odb::dbNet_create $block clknet_pix_trunk_$stage]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  set feed $net
  lappend trunk_nets $net
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $feed
}
set tap_net $feed
puts "trunk tap net: [$tap_net getName]"

# GATES OFF THE TAP
# On the tap net the tree builder treats the gates like macros, gives them a
# tree of their own and hangs the registers one buffer below its root. The
# gates are taken off here and get their own feed once the trees are built.
foreach iterm $gate_pins {
  $iterm disconnect
}

# SCATTERED GATES
# A gate whose registers spread over more than scatter_um is kept from the
# tree builder, whose H-tree for the line-grid word registers was four levels
# deep with leaves up to 160 um across. The gate moves to the centre of its
# registers, as the builder moves the others, and drives a root buffer beside
# it, region buffers halfway out to their leaves, and leaf buffers.
set scatter_um 150.0
set built_gate_nets {}
set index 0
foreach net $gate_nets {
  set sinks {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend sinks $iterm
    lappend xs $x
    lappend ys $y
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {$span <= $scatter_um} {
    lappend built_gate_nets $net
    continue
  }
  set gate [[$net getFirstOutput] getInst]
  set gate_x [expr {round(([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2)}]
  set gate_y [expr {round(([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2)}]
  $gate setLocation $gate_x $gate_y
  set leaf_inputs {}
  foreach group [group_by_place $sinks 30.0 16] {
    lappend leaf_inputs [add_buffer $trunk_buffer pix_scatter_$index $group]
    incr index
  }
  set region_inputs {}
  foreach group [group_by_place $leaf_inputs 150.0 8] {
    set input [add_buffer $trunk_buffer pix_scatter_$index $group]
    lassign [[$input getInst] getLocation] x y
    [$input getInst] setLocation [expr {($x + $gate_x) / 2}] [expr {($y + $gate_y) / 2}]
    lappend region_inputs $input
    incr index
  }
  set root_input [add_buffer $trunk_buffer pix_scatter_$index $region_inputs]
  incr index
  [$root_input getInst] setLocation [expr {$gate_x + [[$gate getMaster] getWidth]}] $gate_y
  $root_input connect $net
  puts [format "%s: registers over %.0f um, %d leaves, %d regions" [$net getName] $span \
    [llength $leaf_inputs] [llength $region_inputs]]
}

# TREES
# The gate output nets are listed, or the registers behind the gates get no
# tree. Dummy loads are left out, since the balancing is done below.
set cts_started [clock seconds]
set roots [list [$tap_net getName] clk_cfg]
foreach net $built_gate_nets {
  lappend roots [$net getName]
}
clock_tree_synthesis -clk_nets $roots \
  -root_buf $trunk_buffer -buf_list $tree_buffers \
  -sink_clustering_enable -dont_use_dummy_load
puts "clock_tree_synthesis: [expr {[clock seconds] - $cts_started}] s"

# LEAF REACH
# Where a gate's registers are scattered over the core, the builder can hang
# some on a leaf buffer far away, and the long wire then gives a slow clock
# edge at the register. A register more than reach_um from its leaf buffer is
# moved to the nearest leaf buffer of the same tree within that reach. The
# rest are grouped under new buffers, each fed from the net of the same tree
# with a pin nearest to it.
set reach_um 30.0
set reach_size 16
set moved 0
set stranded 0
set added 0
foreach root [concat [list $tap_net] $built_gate_nets] {
  lassign [walk_tree $root] nets sinks
  set leaves {}
  set branch_pins {}
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} continue
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[lsearch -exact $sinks $iterm] >= 0} {
        set leaf 1
      } else {
        lappend branch_pins $net $iterm
      }
    }
    if {$leaf} {
      lassign [$driver getAvgXY] found x y
      lappend leaves $net $x $y
    }
  }
  set far {}
  foreach iterm $sinks {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} continue
    lassign [$iterm getAvgXY] found x y
    lassign [$driver getAvgXY] found driver_x driver_y
    if {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu) <= $reach_um} continue
    set best ""
    set best_distance $reach_um
    foreach {net leaf_x leaf_y} $leaves {
      set distance [expr {(abs($x - $leaf_x) + abs($y - $leaf_y)) / double($dbu)}]
      if {$distance <= $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      $iterm disconnect
      $iterm connect $best
      incr moved
    } else {
      lappend far $iterm
    }
  }
  foreach group [group_by_place $far $reach_um $reach_size] {
    set input [add_buffer $trunk_buffer pix_reach_$added $group]
    lassign [$input getAvgXY] found x y
    set best ""
    set best_distance 1e18
    foreach {net pin} $branch_pins {
      lassign [$pin getAvgXY] found pin_x pin_y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    $input connect $best
    incr added
    incr stranded [llength $group]
  }
}
puts "registers beyond $reach_um um of their leaf buffer: $moved moved, $stranded on $added new buffers"

# GATE FEED
# A gated register sits two stages lower than a plain one, behind its gate and
# the gate's root buffer, so the gates branch off the trunk one stage before
# its end. A buffer for each region of gates stands beside the last trunk
# buffer and drives a buffer beside each group of gates. No register net
# carries a gate branch.
set gate_group_um 30.0
set gate_group_size 8
set gate_region_um 100.0
set gate_region_size 6
set index 0
set group_inputs {}
foreach group [group_by_place $gate_pins $gate_group_um $gate_group_size] {
  lappend group_inputs [add_buffer $trunk_buffer pix_gates_$index $group]
  incr index
}
set last_trunk [$block findInst clkbuf_pix_trunk_[expr {$trunk_stages - 1}]]
set region_inputs {}
foreach group [group_by_place $group_inputs $gate_region_um $gate_region_size] {
  set input [add_buffer $trunk_buffer pix_gates_$index $group]
  [$input getInst] setLocation {*}[$last_trunk getLocation]
  $input connect [lindex $trunk_nets end-1]
  lappend region_inputs $input
  incr index
}
set feed_nets {}
foreach input [concat $group_inputs $region_inputs] {
  lappend feed_nets [[[$input getInst] findITerm Y] getNet]
}
puts "gate feed: [llength $gate_pins] gates, [llength $group_inputs] groups, [llength $region_inputs] regions"

# MACRO BRANCH BUFFERS
# Each macro clock pin gets its own buffer beside the pin, so that a long
# branch wire sees one buffer's input and not the SRAM pin.
set macro_master [[ord::get_db] findMaster $macro_buffer]
set macro_feeds {}
set index 0
foreach iterm $macro_pins {
  lassign [$iterm getAvgXY] found x y
  set buffer [odb::dbInst_create $block $macro_master clkbuf_macro_$index]
  set branch [odb::dbNet_create $block clknet_macro_$index]
  $branch setSigType CLOCK
  [$buffer findITerm Y] connect $branch
  $iterm connect $branch
  $buffer setLocation [expr {int($x)}] [expr {$mouth_y + $row_dbu}]
  $buffer setPlacementStatus PLACED
  lappend macro_feeds [$buffer findITerm A]
  incr index
}

# MACRO BRANCHES
# Each macro buffer first hangs on the register tree net with the nearest pin.
lassign [walk_tree $tap_net] tree_nets tree_sinks
foreach iterm $macro_feeds {
  lassign [$iterm getAvgXY] found x y
  set nearest $tap_net
  set nearest_distance 1e18
  foreach net $tree_nets {
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      lassign [$load getAvgXY] found load_x load_y
      set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
      if {$distance < $nearest_distance} {
        set nearest_distance $distance
        set nearest $net
      }
    }
  }
  $iterm connect $nearest
}
detailed_placement
set_propagated_clock [all_clocks]

# PLAIN REGISTER MEAN
proc plain_mean {tap_net} {
  estimate_parasitics -placement
  lassign [walk_tree $tap_net] nets sinks
  set plain {}
  foreach iterm $sinks {
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend plain [arrival $iterm]
    }
  }
  puts [format "plain registers: %d, %.1f to %.1f ps, mean %.1f ps" [llength $plain] \
    [tcl::mathfunc::min {*}$plain] [tcl::mathfunc::max {*}$plain] [mean $plain]]
  return [mean $plain]
}

# MACRO ATTACHMENT
# Each macro buffer is moved to the register tree net whose arrival, with the
# buffer's own delay and about 0.1 ps a micron of new wire from the nearest
# pin, comes closest to the plain registers' mean. Only nets with a pin within
# 40 um are candidates, so no branch hangs on a long wire. A second pass moves
# again the buffers that the first left more than 15 ps off.
proc attach_macros {tap_net feeds tolerance} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set reach_um 40.0
  set wire_ps_per_um 0.1
  set target [plain_mean $tap_net]

  set candidates {}
  foreach net [lindex [walk_tree $tap_net] 0] {
    set points {}
    foreach iterm [$net getITerms] {
      if {[lsearch -exact $feeds $iterm] >= 0 || [[[$iterm getInst] getMaster] isBlock]} continue
      lassign [$iterm getAvgXY] found x y
      lappend points $x $y [arrival $iterm]
    }
    if {[llength $points]} {
      lappend candidates $net $points
    }
  }

  foreach iterm $feeds {
    set macro_pin [lindex [walk_tree [[[$iterm getInst] findITerm Y] getNet]] 1 0]
    set depth [expr {[arrival $macro_pin] - [arrival $iterm]}]
    if {abs([arrival $macro_pin] - $target) <= $tolerance} continue
    set want [expr {$target - $depth}]
    lassign [$iterm getAvgXY] found x y
    set best [$iterm getNet]
    set best_error 1e18
    foreach {net points} $candidates {
      set distance 1e18
      set time 0.0
      foreach {point_x point_y point_time} $points {
        set point_distance [expr {(abs($point_x - $x) + abs($point_y - $y)) / double($dbu)}]
        if {$point_distance < $distance} {
          set distance $point_distance
          set time $point_time
        }
      }
      if {$distance > $reach_um && $net ne [$iterm getNet]} continue
      set error [expr {abs($time + $wire_ps_per_um * $distance - $want)}]
      if {$error < $best_error} {
        set best_error $error
        set best $net
      }
    }
    $iterm disconnect
    $iterm connect $best
    puts [format "%s: depth %.1f ps, wants %.1f ps, on %s" [[$iterm getInst] getName] $depth $want [$best getName]]
  }
}

attach_macros $tap_net $macro_feeds 0.0
attach_macros $tap_net $macro_feeds 15.0

# GATE BALANCE
# A gate whose registers arrive more than 15 ps after the plain registers'
# mean is lifted from its group buffer to its region buffer. The trunk takes
# no gate, since a gate's pin and wire there would delay every register below
# it. A gate whose registers arrive more than 30 ps early gets a buffer of its
# own in front, which adds about 25 ps.
set target [plain_mean $tap_net]
set index 0
foreach iterm $gate_pins {
  lassign [walk_tree [[[$iterm getInst] findITerm GCLK] getNet]] nets sinks
  set times {}
  foreach sink $sinks {
    lappend times [arrival $sink]
  }
  set late [expr {[mean $times] - $target}]
  set name [[$iterm getInst] getName]
  set net [$iterm getNet]
  if {$late > 15.0} {
    set up [[[$net getFirstOutput] getInst] findITerm A]
    if {$up eq "NULL" || [lsearch -exact $feed_nets [$up getNet]] < 0} continue
    $iterm disconnect
    $iterm connect [$up getNet]
    puts [format "%s: %.1f ps late, lifted to %s" $name $late [[$up getNet] getName]]
  } elseif {$late < -30.0} {
    [add_buffer $trunk_buffer pix_gate_delay_$index [list $iterm]] connect $net
    incr index
    puts [format "%s: %.1f ps early, one buffer added" $name [expr {-$late}]]
  }
}

# EMPTY BUFFERS
# Buffers that the moves above left without loads are removed.
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 1} {
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      odb::dbInst_destroy $inst
      set removed 1
    }
  }
}

# LEGALIZATION
detailed_placement
check_placement -verbose

# PROPAGATED CLOCK TIMING
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_latency -clocks {clk_pix clk_cfg} -digits 1
report_clock_skew -setup -digits 1
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

write_db $cts_dir/clock_tree.odb
puts "saved $cts_dir/clock_tree.odb"
