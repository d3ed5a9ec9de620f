source flow/scripts/settings.tcl

open_stage place_repair
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK DOMAINS
# Each scan flop belongs to the clock pin that reaches it through clock gates
# and buffers.
set domain [dict create]
foreach clock {clk_pix clk_cfg} {
  set nets [list [$block findNet $clock]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "CLK"} {
        dict set domain [$inst getName] $clock
      } elseif {[string match ICG* $master] && $pin eq "CLK"} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(BUF|INV|HB)} $master] && $pin eq "A"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
    set nets [lsearch -all -inline -not -exact $nets NULL]
  }
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
    if {![dict exists $domain [$inst getName]]} {
      utl::error FLW 501 "scan flop [$inst getName] is clocked by neither clock pin"
    }
  }
}

# Only the register port runs on clk_cfg, so its chain holds nothing else.
foreach {name clock} $domain {
  if {$clock eq "clk_cfg" && ![regexp {^u_(cfg|reset_cfg)\.} $name]} {
    utl::error FLW 502 "$name is on clk_cfg outside the register port"
  }
}

# SYNCHRONIZERS
# A first stage is stitched straight into its own second stage, so no chain
# ends on it and its output reaches no other flop. The second stage is the
# flop whose D follows the first stage's QN through inverters or buffers.
proc second_stage {flop} {
  set nets [list [[$flop findITerm QN] getNet]]
  set found {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "D"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master] && $pin eq "A"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 503 "[$flop getName] feeds [llength $found] flops, not one second stage"
  }
  return [lindex $found 0]
}

set followed_by [dict create]
foreach flop $flops {
  if {[string match *stage_1_reg* [$flop getName]]} {
    dict set followed_by [$flop getName] [second_stage $flop]
  }
}

# UNITS
# A unit is a flop, or a synchronizer's stages in order. Units are ordered
# by the centre of their first flop and left from their last.
set paired {}
foreach second [dict values $followed_by] {
  lappend paired [$second getName]
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set units {clk_pix {} clk_cfg {}}
foreach flop $flops {
  set name [$flop getName]
  if {$name in $paired} {
    continue
  }
  set members [list $flop]
  while {[dict exists $followed_by [[lindex $members end] getName]]} {
    lappend members [dict get $followed_by [[lindex $members end] getName]]
  }
  foreach member $members {
    if {[dict get $domain [$member getName]] ne [dict get $domain $name]} {
      utl::error FLW 504 "synchronizer $name has stages on both clocks"
    }
  }
  dict lappend units [dict get $domain $name] [list {*}[centre $flop] {*}[centre [lindex $members end]] $members]
}

# REGIONS
# The seven clk_pix chains take strips of the die from west to east, cut at
# equal flop counts. Chain 7 is the clk_cfg chain.
set pix_chains 7
set pix_units [lsort -integer -index 0 [lsort -integer -index 1 [dict get $units clk_pix]]]
set pix_total 0
foreach unit $pix_units {
  incr pix_total [llength [lindex $unit 4]]
}
set members_of [dict create]
set count 0
set chain 0
foreach unit $pix_units {
  if {$count >= round(double($chain + 1) * $pix_total / $pix_chains)} {
    incr chain
  }
  dict lappend members_of $chain $unit
  incr count [llength [lindex $unit 4]]
}
dict set members_of $pix_chains [dict get $units clk_cfg]

# ORDER
# Nearest neighbour from the chain's scan_in pin, in Manhattan distance.
proc nearest_order {units x y} {
  set order {}
  while {[llength $units]} {
    set best 0
    set best_distance inf
    set index 0
    foreach unit $units {
      set distance [expr {abs([lindex $unit 0] - $x) + abs([lindex $unit 1] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set unit [lindex $units $best]
    set units [lreplace $units $best $best]
    lappend order {*}[lindex $unit 4]
    lassign [lrange $unit 2 3] x y
  }
  return $order
}

# STITCHING
# SI leaves the flop's own QN for the QN of the flop before it. The scan_out
# pins share the RTL's constant net, so each gets its own net and a buffer
# from the chain's last flop.
set zero [[$block findBTerm {scan_out[0]}] getNet]
if {[string match scan_out* [$zero getName]]} {
  $zero rename tie_lo
}
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
set chains_file [open $place_dir/scan_stitch.chains w]
puts $chains_file "chain\tposition\tflop\tclock"
set wire_total 0
for {set chain 0} {$chain <= $pix_chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  lassign [centre $scan_in] x y
  set order [nearest_order [dict get $members_of $chain] $x $y]

  set previous [$scan_in getNet]
  set wire 0
  set position 0
  foreach flop $order {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
    lassign [centre $flop] flop_x flop_y
    set wire [expr {$wire + abs($flop_x - $x) + abs($flop_y - $y)}]
    lassign [list $flop_x $flop_y] x y
    puts $chains_file "$chain\t$position\t[$flop getName]\t[dict get $domain [$flop getName]]"
    incr position
  }

  set last [lindex $order end]
  set driver [odb::dbInst_create $block $buffer_master "scan_out_driver_$chain"]
  [$driver findITerm A] connect $previous
  $scan_out disconnect
  set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
  if {$out_net eq "NULL"} {
    utl::error FLW 508 "a net named scan_out\[$chain\] is in the way"
  }
  $scan_out connect $out_net
  [$driver findITerm Y] connect $out_net
  $driver setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
  $driver setPlacementStatus PLACED

  set wire_um [expr {$wire / double($dbu)}]
  set wire_total [expr {$wire_total + $wire_um}]
  puts [format "chain %d %s: %d flops, first %s, last %s, %.0f um" $chain \
    [dict get $domain [[lindex $order 0] getName]] [llength $order] \
    [[lindex $order 0] getName] [$last getName] $wire_um]

  if {[string match *stage_1_reg* [$last getName]]} {
    utl::error FLW 505 "chain $chain ends on the synchronizer stage [$last getName]"
  }
  foreach flop [lrange $order 0 end-1] next [lrange $order 1 end] {
    set name [$flop getName]
    if {[dict exists $followed_by $name] && [dict get $followed_by $name] ne $next} {
      utl::error FLW 506 "chain $chain passes from $name into [$next getName]"
    }
    if {[dict get $domain $name] ne [dict get $domain [$next getName]]} {
      utl::error FLW 507 "chain $chain crosses from $name into [$next getName]"
    }
  }
}
close $chains_file

# A tie cell left without loads goes with its net.
if {[llength [$zero getITerms]] == 1 && [llength [$zero getBTerms]] == 0} {
  odb::dbInst_destroy [[lindex [$zero getITerms] 0] getInst]
  odb::dbNet_destroy $zero
}
puts [format "scan stitch: %d flops in %d chains, %.0f um of chain" [llength $flops] [expr {$pix_chains + 1}] $wire_total]

# TIE CELLS
# Synthesis leaves one tie cell for every constant bit in the block, so each
# load gets its own beside it.
repair_tie_fanout -separation 1.0 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]

# PORT BUFFERS
# Every switching port gets a buffer of its own at the pin. The flow's
# constraints are read first, so that the clock pins are left alone while
# the scan enable, free there, is buffered too.
read_constraints $flow_sdc
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R

# LEGALIZATION
detailed_placement -max_displacement {2000 400}
check_placement -verbose
global_connect

save_stage scan_stitch

# NETLIST
# Taps and other physical-only cells are left out of the netlist that the
# scan simulation reads.
set physical {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(CORE_WELLTAP|CORE_SPACER|CORE_ANTENNACELL|ENDCAP)} [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $place_dir/scan_stitch.v
