source flow/scripts/settings.tcl

set database [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$place_dir/detail_place.odb"}]
if {![file exists $database]} {
  puts "FAIL database: $database not found"
  puts "FLOORPLAN CHECK FAIL"
  exit 1
}
read_db $database

# A case file may change the settings or the design before the checks run.
if {[info exists ::env(FLOORPLAN_CASE)]} {
  puts "case: $::env(FLOORPLAN_CASE)"
  source $::env(FLOORPLAN_CASE)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {name pass detail} {
  global failures
  if {$pass} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

set core [$block getCoreArea]
set core_width_um [um [$core dx]]
set core_height_um [um [$core dy]]

# OUTLINE
# The outline is frozen, so core and die must be exactly the settings' sizes.
set die [$block getDieArea]
set die_width_um [um [$die dx]]
set die_height_um [um [$die dy]]
result outline [expr {abs($core_width_um - $core_width) < 0.001 && abs($core_height_um - $core_height) < 0.001}] \
  [format "core %.3f x %.3f um against %.3f x %.3f" $core_width_um $core_height_um $core_width $core_height]
result die [expr {abs($die_width_um - $die_width) < 0.001 && abs($die_height_um - $die_height) < 0.001}] \
  [format "die %.3f x %.3f um (%.1f um2) against %.3f x %.3f" $die_width_um $die_height_um \
    [expr {$die_width_um * $die_height_um}] $die_width $die_height]

set margins [list [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}] \
  [expr {[$die xMax] - [$core xMax]}] [expr {[$die yMax] - [$core yMax]}]]
set margin_ok 1
foreach margin $margins {
  if {abs([um $margin] - $core_margin) > 0.001} {
    set margin_ok 0
  }
}
result margins $margin_ok "core margins [lmap margin $margins {um $margin}] um"

# UTILIZATION
# Cells, taps, end caps and macros over the core, as the design is placed.
set used 0.0
set macros {}
set cells {}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
result placed [expr {$unplaced == 0}] "$unplaced of [llength [$block getInsts]] instances unplaced"
set utilization_pct [expr {100.0 * $used / ($core_width_um * $core_height_um)}]
result utilization [expr {abs($utilization_pct - 100.0 * $utilization) <= 1.5}] \
  [format "%.2f%% (%.0f um2 of %.0f um2), target %.0f%% +-1.5" $utilization_pct $used \
    [expr {$core_width_um * $core_height_um}] [expr {100.0 * $utilization}]]

# MACRO ROLES AND ORIENTATION
set band {}
foreach {role master pattern count} $macro_roles {
  set found [lmap inst $macros {
    expr {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]] ? $inst : [continue]}
  }]
  result macro_role/$role [expr {[llength $found] == $count}] "[llength $found] of $count $master matching $pattern"
  lappend band {*}$found
}
result macro_count [expr {[llength $band] == [llength $macros]}] "[llength $band] macros in roles, [llength $macros] in the design"

# Pairs are taken west to east. The west macro of each pair must show its
# pins on its east edge and the east one on its west edge, both with the
# clock at the south end.
set band [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $band]
foreach {west east} $band {
  foreach inst [list $west $east] side {east west} orientation [list $west_orientation $east_orientation] {
    set box [$inst getBBox]
    set clock [[$inst findITerm clk] getBBox]
    set clock_x [expr {([$clock xMin] + [$clock xMax]) / 2}]
    set clock_y [expr {([$clock yMin] + [$clock yMax]) / 2}]
    set faces [expr {$side eq "east" ? [$box xMax] - $clock_x < [$box getDX] / 10 : $clock_x - [$box xMin] < [$box getDX] / 10}]
    set south [expr {$clock_y - [$box yMin] < [$box getDY] / 10}]
    result macro_orientation/[$inst getName] \
      [expr {[$inst getOrient] eq $orientation && $faces && $south}] \
      "[$inst getOrient], clock pin [format %.1f [um [expr {$clock_x - [$box xMin]}]]] um from the west edge and [format %.1f [um [expr {$clock_y - [$box yMin]}]]] um from the south edge"
  }
}

# MACRO PLACEMENT AND KEEP-OUTS
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $band {
  set box [$inst getBBox]
  lassign [$inst getOrigin] x y
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {$x % $grid == 0 && $y % $grid == 0 && [$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  result macro_legal/[$inst getName] [expr {$inside && $on_grid && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
    "inside the core $inside, on the grid $on_grid, corner ([um [$box xMin]], [um [$box yMin]]), [$inst getPlacementStatus]"
}
set intruders {}
foreach inst $cells {
  set cell [$inst getBBox]
  foreach macro $band {
    set box [$macro getBBox]
    if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo
        && [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
      lappend intruders "[$inst getName] at [$macro getName]"
    }
  }
}
result macro_keepout [expr {$intruders eq {}}] "[llength $intruders] cells within $macro_halo um of a macro [lrange $intruders 0 4]"
set channel_ok 1
set channel_report {}
foreach {west east} $band width $channel_width {
  set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  lappend channel_report [format %.1f $gap]
  if {abs($gap - $width) > 0.1} {
    set channel_ok 0
  }
}
result macro_channels $channel_ok "channels $channel_report um against $channel_width"

# PIN SIDES
proc pin_box {bterm} {
  set boxes [[lindex [$bterm getBPins] 0] getBoxes]
  return [lindex $boxes 0]
}

set pins {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set box [pin_box $bterm]
  if {$box eq ""} {
    result pin/[$bterm getName] 0 "not placed"
    continue
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set side [expr {$x <= [$die xMin] + $halo ? "west" : $x >= [$die xMax] - $halo ? "east" : $y <= [$die yMin] + $halo ? "south" : $y >= [$die yMax] - $halo ? "north" : "inside"}]
  dict set pins [$bterm getName] [list $side [expr {($x - [$core xMin]) / double([$core dx])}] [expr {($y - [$core yMin]) / double([$core dy])}] [[$box getTechLayer] getName]]
}

proc check_pins {name pattern side low high axis} {
  upvar pins pins
  set bad {}
  set matched 0
  dict for {pin place} $pins {
    if {![string match $pattern $pin]} {
      continue
    }
    incr matched
    lassign $place pin_side x y
    set position [expr {$axis eq "x" ? $x : $y}]
    if {$pin_side ne $side || $position < $low || $position > $high} {
      lappend bad "$pin ($pin_side [format %.2f $position])"
    }
  }
  result pins/$name [expr {$matched > 0 && $bad eq {}}] \
    "$matched pins on the $side edge between [expr {round(100 * $low)}]% and [expr {round(100 * $high)}]% [lrange $bad 0 4]"
}

# Positions are fractions of the core, from its SW corner.
check_pins input in_* west 0.0 0.5 y
check_pins output out_* east 0.0 0.5 y
check_pins pixel_clock clk_pix south 0.0 0.03 x
check_pins pixel_reset rst_pix_n south 0.0 0.05 x
check_pins register_port cfg_* south 0.25 0.75 x
check_pins register_clock clk_cfg south 0.25 0.75 x
check_pins register_reset rst_cfg_n south 0.25 0.75 x
check_pins scan scan_* south 0.25 1.0 x

set register_east 0.0
set scan_west 1.0
dict for {pin place} $pins {
  if {[string match cfg_* $pin]} {
    set register_east [expr {max($register_east, [lindex $place 1])}]
  }
  if {[string match scan_* $pin]} {
    set scan_west [expr {min($scan_west, [lindex $place 1])}]
  }
}
result pins/scan_east_of_register [expr {$scan_west > $register_east}] \
  [format "scan pins from %.2f, register port to %.2f" $scan_west $register_east]
set sided {in_* out_* clk_pix rst_pix_n cfg_* clk_cfg rst_cfg_n scan_*}
set stray {}
foreach pin [dict keys $pins] {
  if {![llength [lmap pattern $sided {expr {[string match $pattern $pin] ? 1 : [continue]}}]]} {
    lappend stray $pin
  }
}
result pins/all_assigned [expr {$stray eq {}}] "ports outside the pin plan: $stray"

# ROUTING LAYERS
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer M7] getRoutingLevel]
result layers/settings [expr {$max_signal_layer eq "M7" && [[$tech findLayer $max_signal_layer] getRoutingLevel] <= $top_level
  && [[$tech findLayer $pin_layer_horizontal] getRoutingLevel] <= $top_level
  && [[$tech findLayer $pin_layer_vertical] getRoutingLevel] <= $top_level}] \
  "signals $min_signal_layer-$max_signal_layer, pins $pin_layer_horizontal and $pin_layer_vertical"
set high {}
dict for {pin place} $pins {
  if {[[$tech findLayer [lindex $place 3]] getRoutingLevel] > $top_level} {
    lappend high "$pin on [lindex $place 3]"
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [odb::getWireShapes $wire] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend high "[$net getName] on [$layer getName]"
        break
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox getTechLayer] ne "NULL" && [[$sbox getTechLayer] getRoutingLevel] > $top_level} {
        lappend high "[$net getName] on [[$sbox getTechLayer] getName]"
      }
    }
  }
}
result layers/signals [expr {$high eq {}}] "[llength $high] signal pins or wires above M7 [lrange $high 0 4]"

# SCAN
set scan_enable [$block findNet scan_en]
set plain {}
set flops 0
set loose {}
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $name]} {
    lappend plain "[$inst getName] $name"
  }
  if {[string match SDF* $name]} {
    incr flops
    if {[[$inst findITerm SE] getNet] ne $scan_enable || [[$inst findITerm SI] getNet] eq "NULL"} {
      lappend loose [$inst getName]
    }
  }
}
result scan/flops [expr {$flops > 0 && $plain eq {}}] "$flops scan flops, [llength $plain] other storage cells [lrange $plain 0 4]"
result scan/pins [expr {$loose eq {}}] "[llength $loose] scan flops with SE off scan_en or SI open [lrange $loose 0 4]"

if {$failures} {
  puts "FLOORPLAN CHECK FAIL ($failures)"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
