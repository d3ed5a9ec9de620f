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
set output [open $eco_dir/region.txt w]
puts $output $region
close $output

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
# The path iterator leaves out the router's patches (RECT), so they are
# read from the DEF, each at its offset from the point before it.
proc wire_patches {def_text} {
  set patches {}
  set start [string first "\nNETS " $def_text]
  set end [string first "\nEND NETS" $def_text]
  foreach entry [split [string range $def_text $start $end] ";"] {
    if {[string first " RECT " $entry] < 0 || ![regexp {^\s*-\s+(\S+)} $entry -> name]} continue
    set tokens [regexp -all -inline {\S+} $entry]
    set layer {}
    set x 0
    set y 0
    for {set index 0} {$index < [llength $tokens]} {incr index} {
      set token [lindex $tokens $index]
      if {$token in {ROUTED NEW FIXED COVER}} {
        set layer [lindex $tokens [incr index]]
      } elseif {$token eq "(" && $layer ne {}} {
        set value [lindex $tokens [expr {$index + 1}]]
        if {$value ne "*"} {
          set x $value
        }
        set value [lindex $tokens [expr {$index + 2}]]
        if {$value ne "*"} {
          set y $value
        }
        while {[lindex $tokens $index] ne ")"} {
          incr index
        }
      } elseif {$token eq "RECT"} {
        lassign [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]] x0 y0 x1 y1
        if {$layer eq "VIA"} {
          utl::error FLW 815 "a patch of $name follows a via"
        }
        dict lappend patches [string map {\\ {}} $name] [list $layer [expr {$x + $x0}] [expr {$y + $y0}] \
                                                                  [expr {$x + $x1}] [expr {$y + $y1}]]
        incr index 6
      } elseif {[string match VIA* $token] || [string match *via* $token]} {
        set layer VIA
      }
    }
  }
  return $patches
}
set input [open $eco_dir/patched.def]
set patches [wire_patches [read $input]]
close $input
if {[$block getDbUnitsPerMicron] != 1000} {
  utl::error FLW 816 "the patches are read in DEF units of 1000 a micron"
}
puts "eco: [dict size $patches] nets with router patches in the patched DEF"

set held 0
set shapes 0
set patched 0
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
      if {[dict exists $patches [string map {\\ {}} [$net getName]]]} {
        foreach patch [dict get $patches [string map {\\ {}} [$net getName]]] {
          lassign $patch layer_name x0 y0 x1 y1
          set box [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
          if {![list_overlaps $box $region]} continue
          if {$special eq {}} {
            set special [odb::dbSWire_create $net ROUTED]
            incr held
          }
          odb::dbSBox_create $special [[[ord::get_db] getTech] findLayer $layer_name] {*}$box NONE
          incr shapes
          incr patched
        }
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}
puts "eco: $held nets held as $shapes special shapes in the region, $patched of them router patches"

# KEEP-OUTS
# Where an earlier round's spliced routes broke a rule against a held net,
# which the router does not check against special shapes, the marker's box
# becomes a routing obstruction on its layer.
set keepouts 0
if {[file exists $eco_dir/keepouts.txt]} {
  set input [open $eco_dir/keepouts.txt]
  foreach line [split [string trim [read $input]] \n] {
    lassign $line layer_name x0 y0 x1 y1
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    if {$layer eq "NULL"} {
      utl::error FLW 817 "keep-out on unknown layer $layer_name"
    }
    odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
    incr keepouts
  }
  close $input
}
puts "eco: $keepouts keep-outs from earlier rounds"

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
