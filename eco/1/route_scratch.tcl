source flow/scripts/route_settings.tcl
set eco_dir $::env(ECO1_DIR)
set_thread_count $::env(ECO1_THREADS)

# SCRATCH DESIGN
# The router crashed on the routed database itself, so the patched design is
# read from its DEF into a session of its own.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $eco_dir/patched.def
set block [ord::get_db_block]

set input [open $eco_dir/changed_nets.txt]
set changed {}
foreach name [split [string trim [read $input]] \n] {
  dict set changed $name 1
}
close $input

# REGION OF THE PATCH
# The pins of the changed nets, with room for their routes around them
set margin [expr {round(15.0 * [$block getDbUnitsPerMicron])}]
set region {}
dict for {name flag} $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 811 "changed net $name is not in the patched DEF"
  }
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    if {$region eq {}} {
      set region [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $region x0 y0 x1 y1
      set region [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                       [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
  }
}
lassign $region x0 y0 x1 y1
set region [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
puts [format "eco: patch region %.1f %.1f %.1f %.1f um" {*}[lmap value $region {expr {$value / double([$block getDbUnitsPerMicron])}}]]

# HELD NETS
# Every other net is made special, so that the router neither moves nor
# checks it. Its wire shapes inside the region become special shapes, which
# the changed nets are routed around. Shapes outside it are dropped, since
# this session only routes, and the routes are checked to stay inside.
proc overlaps {box region} {
  lassign $region x0 y0 x1 y1
  expr {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1}
}
proc pin_box {net} {
  set box {}
  if {[llength [$net getBTerms]] > 0} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set inst [[$iterm getInst] getBBox]
    set corners [list [$inst xMin] [$inst yMin] [$inst xMax] [$inst yMax]]
    if {$box eq {}} {
      set box $corners
    } else {
      set box [list [expr {min([lindex $box 0], [lindex $corners 0])}] [expr {min([lindex $box 1], [lindex $corners 1])}] \
                    [expr {max([lindex $box 2], [lindex $corners 2])}] [expr {max([lindex $box 3], [lindex $corners 3])}]]
    }
  }
  return $box
}
proc list_overlaps {box region} {
  lassign $box a0 b0 a1 b1
  lassign $region x0 y0 x1 y1
  expr {$a1 >= $x0 && $a0 <= $x1 && $b1 >= $y0 && $b0 <= $y1}
}
set held 0
set shapes 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    # A wire keeps near its pins' box, so the box grown by the margin
    # decides whether its shapes are read. A net with a port is always read.
    set box [pin_box $net]
    set near 1
    if {$box ne {}} {
      lassign $box a0 b0 a1 b1
      set near [list_overlaps [list [expr {$a0 - $margin}] [expr {$b0 - $margin}] \
                                    [expr {$a1 + $margin}] [expr {$b1 + $margin}]] $region]
    }
    if {$near} {
      set special {}
      set paths [odb::dbWirePathItr]
      $paths begin $wire
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          if {![list_overlaps [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $region]} continue
          if {$special eq {}} {
            set special [odb::dbSWire_create $net ROUTED]
            incr held
          }
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $special $via $x $y NONE
          } else {
            odb::dbSBox_create $special [$shape getTechLayer] \
              [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
          }
          incr shapes
        }
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}
puts "eco: $held nets held as $shapes special shapes in the region"

# ROUTE
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $layer_adjustment
global_route -verbose
detailed_route -output_drc $eco_dir/scratch_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "eco: $violations routing violations in the scratch session"
if {$violations > 0} {
  utl::error FLW 812 "the changed nets left $violations routing violations"
}
# The held shapes cover only the region, so every route must stay in it.
lassign $region x0 y0 x1 y1
dict for {name flag} $changed {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      utl::error FLW 813 "changed net $name was not routed"
    }
    continue
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape xMin] < $x0 || [$shape xMax] > $x1 || [$shape yMin] < $y0 || [$shape yMax] > $y1} {
        utl::error FLW 814 "the route of $name leaves the region of held shapes"
      }
    }
  }
}
write_def $eco_dir/scratch_routed.def
puts "saved $eco_dir/scratch_routed.def"
