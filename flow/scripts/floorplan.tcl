source flow/scripts/settings.tcl

# NETLIST
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
if {abs($core_width + 2 * $core_margin - $die_width) > 0.001 || abs($core_height + 2 * $core_margin - $die_height) > 0.001} {
  utl::error FLW 100 "core $core_width x $core_height um and margin $core_margin um do not give the die $die_width x $die_height um"
}
puts [format "core %.3f x %.3f um (%.0f um2), die %.3f x %.3f um (%.0f um2)" \
  $core_width $core_height [expr {$core_width * $core_height}] $die_width $die_height [expr {$die_width * $die_height}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# MACRO ROLES
set band {}
foreach {role master pattern count} $macro_roles {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != $count} {
    utl::error FLW 101 "macro role $role: expected $count $master matching $pattern, found [llength $found] ($found)"
  }
  foreach name [lsort -dictionary $found] {
    lappend band [$block findInst $name]
    puts "macro $role: $name"
  }
}

# MACRO BAND
# Pairs face each other across their pin channel, and the band is spread over
# the core width with equal gaps between the pairs' backs.
set used 0.0
foreach inst $band {
  set used [expr {$used + [[$inst getMaster] getWidth] / double($dbu)}]
}
foreach channel $channel_width {
  set used [expr {$used + $channel}]
}
set pair_gap [expr {($core_width - $used) / ([llength $channel_width] - 1)}]
if {$pair_gap < $min_pair_gap} {
  utl::error FLW 102 [format "macro band needs %.1f um, core is %.1f um wide" \
    [expr {$used + $min_pair_gap * ([llength $channel_width] - 1)}] $core_width]
}

set band_height [expr {[[[lindex $band 0] getMaster] getHeight] / double($dbu)}]
set band_bottom [expr {$core_top - $band_height}]
# place_macro puts the pins on the M4 tracks (0.048 um) and may round the
# origin upwards, so the band is asked for one track below the core's top.
proc place_in_band {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x [expr {$y - 0.048}]] -orientation $orientation
}

set x $core_left
set channels {}
foreach {west east} $band channel $channel_width {
  place_in_band $west $x $band_bottom $west_orientation
  set x [expr {$x + [[$west getMaster] getWidth] / double($dbu)}]
  lappend channels [list $x [expr {$x + $channel}]]
  set x [expr {$x + $channel}]
  place_in_band $east $x $band_bottom $east_orientation
  set x [expr {$x + [[$east getMaster] getWidth] / double($dbu) + $pair_gap}]
}

# MACRO LEGALITY
set grid [[[ord::get_db] getTech] getManufacturingGrid]
foreach inst $band {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 103 "macro [$inst getName] lies outside the core"
  }
  lassign [$inst getOrigin] origin_x origin_y
  if {$origin_x % $grid || $origin_y % $grid} {
    utl::error FLW 104 "macro [$inst getName] is off the manufacturing grid"
  }
  foreach other $band {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::error FLW 105 "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

# POCKET ABOVE THE KERNEL PAIR
# The area north of the kernel macros is reached only through their channel,
# so its rows are removed and no cell is placed there.
set kernel_west [lindex $band end-1]
set pocket_left [expr {[[$kernel_west getBBox] xMin] - round($macro_halo * $dbu)}]
set row_dbu [expr {round($row_height * $dbu)}]
set pocket_bottom [expr {[[$kernel_west getBBox] yMax] + round($macro_halo * $dbu)}]
set pocket_bottom [expr {[$core yMin] + (($pocket_bottom - [$core yMin] + $row_dbu - 1) / $row_dbu) * $row_dbu}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $pocket_bottom || [$box xMax] <= $pocket_left} {
    continue
  }
  set site_dbu [[$row getSite] getWidth]
  set sites [expr {($pocket_left - [$box xMin]) / $site_dbu}]
  set name [$row getName]
  set orient [$row getOrient]
  set site_object [$row getSite]
  set origin_x [$box xMin]
  set origin_y [$box yMin]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site_object $origin_x $origin_y $orient HORIZONTAL $sites $site_dbu
  }
}
set pocket [odb::dbBlockage_create $block $pocket_left $pocket_bottom [$core xMax] [$core yMax]]

# CHANNEL BLOCKAGES
# Global placement keeps logic out of the channels, and the mouths stay half
# empty, so that hold buffers for the macro inputs can be placed there later.
foreach span $channels {
  lassign $span left right
  set channel_box [odb::dbBlockage_create $block \
    [expr {round(($left + $macro_halo) * $dbu)}] [expr {round($band_bottom * $dbu)}] \
    [expr {round(($right - $macro_halo) * $dbu)}] [$core yMax]]
  $channel_box setSoft
  set mouth_box [odb::dbBlockage_create $block \
    [expr {round(($left - 2 * $macro_halo) * $dbu)}] [expr {round(($band_bottom - $mouth_depth) * $dbu)}] \
    [expr {round(($right + 2 * $macro_halo) * $dbu)}] [expr {round(($band_bottom - $macro_halo) * $dbu)}]]
  $mouth_box setMaxDensity $mouth_density
}

# PINS
set ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}

proc take_ports {pattern} {
  upvar ports ports
  set taken [lsort -dictionary [lsearch -all -inline -glob $ports $pattern]]
  if {$taken eq {}} {
    utl::error FLW 106 "no port matches $pattern"
  }
  set ports [lsearch -all -inline -not -glob $ports $pattern]
  return $taken
}

# clk_pix sits in the SW corner under the SoC's clock root.
set pixel_pins [concat [take_ports clk_pix] [take_ports rst_pix_n]]
set input_pins [take_ports in_*]
set output_pins [take_ports out_*]
set register_pins [concat [take_ports clk_cfg] [take_ports rst_cfg_n] [take_ports cfg_*]]
set scan_pins [take_ports scan_*]
if {$ports ne {}} {
  utl::error FLW 107 "ports with no side: $ports"
}

proc span {edge from to} {
  upvar core_left left core_right right core_bottom bottom core_top top
  if {$edge in {left right}} {
    return [format "%s:%.3f-%.3f" $edge [expr {$bottom + $from * ($top - $bottom)}] [expr {$bottom + $to * ($top - $bottom)}]]
  }
  return [format "%s:%.3f-%.3f" $edge [expr {$left + $from * ($right - $left)}] [expr {$left + $to * ($right - $left)}]]
}

set_io_pin_constraint -group -order -pin_names $pixel_pins -region [span bottom 0.00 0.03]
set_io_pin_constraint -group -order -pin_names $input_pins -region [span left 0.10 0.45]
set_io_pin_constraint -group -order -pin_names $output_pins -region [span right 0.10 0.45]
set_io_pin_constraint -group -order -pin_names $register_pins -region [span bottom 0.35 0.68]
set_io_pin_constraint -group -order -pin_names $scan_pins -region [span bottom 0.72 0.88]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -min_distance 0.768 -corner_avoidance 0

save_stage floorplan
