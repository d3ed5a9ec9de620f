# ROUTE OF THE CHANGED NETS
# The stage runs in up to two make rounds, each a session of its own:
# - incremental: the router on the repaired database itself, with the wires
#   of the changed nets removed and every other wire in place;
# - full: every signal wire but the clock tree's removed and the block routed
#   again from its guides, the listed fallback.
# A third method, the scratch route (the changed nets routed in a session of
# their own, with the other wires held as special shapes, and spliced back),
# runs only when ECO_METHOD=scratch is set by hand. The incremental route
# needs about the memory of a full route, so the stage runs alone. The stage
# records the method it used.
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set scratch_dir $route_dir/eco_scratch
file delete -force $scratch_dir
file mkdir $scratch_dir

# HELD BOXES
# The box of each changed net's pins, grown by the margin, inside the die.
# Nets whose boxes overlap form one cluster, for the log only.
set held_margin [expr {round(5.0 * $dbu)}]   ;# um
set die [$block getDieArea]
proc held_box {net} {
  global held_margin die
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getBBox]
  }
  if {[llength $pins] < 2} {
    return {}
  }
  set x0 [tcl::mathfunc::min {*}[lmap box $pins {$box xMin}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $pins {$box yMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $pins {$box xMax}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $pins {$box yMax}]]
  return [list [expr {max($x0 - $held_margin, [$die xMin])}] [expr {max($y0 - $held_margin, [$die yMin])}] \
               [expr {min($x1 + $held_margin, [$die xMax])}] [expr {min($y1 + $held_margin, [$die yMax])}]]
}
set boxes {}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set box [held_box $net]
  if {$box ne {}} {
    dict set boxes $name $box
  }
}
set output [open $scratch_dir/changed_nets.txt w]
dict for {name box} $boxes {
  puts $output "$name $box"
}
close $output

set cluster {}
dict for {name box} $boxes {
  dict set cluster $name $name
}
proc cluster_root {name} {
  while {[dict get $::cluster $name] ne $name} {
    set name [dict get $::cluster $name]
  }
  return $name
}
set names [dict keys $boxes]
for {set i 0} {$i < [llength $names]} {incr i} {
  lassign [dict get $boxes [lindex $names $i]] a0 b0 a1 b1
  for {set j [expr {$i + 1}]} {$j < [llength $names]} {incr j} {
    lassign [dict get $boxes [lindex $names $j]] x0 y0 x1 y1
    if {$x1 >= $a0 && $x0 <= $a1 && $y1 >= $b0 && $y0 <= $b1} {
      dict set cluster [cluster_root [lindex $names $j]] [cluster_root [lindex $names $i]]
    }
  }
}
set clusters [llength [lsort -unique [lmap name $names {cluster_root $name}]]]
set check_box [list [tcl::mathfunc::min {*}[lmap box [dict values $boxes] {lindex $box 0}]] \
                    [tcl::mathfunc::min {*}[lmap box [dict values $boxes] {lindex $box 1}]] \
                    [tcl::mathfunc::max {*}[lmap box [dict values $boxes] {lindex $box 2}]] \
                    [tcl::mathfunc::max {*}[lmap box [dict values $boxes] {lindex $box 3}]]]
puts "eco: [dict size $boxes] changed nets to route in $clusters clusters, checked over\
  [format {%.1f %.1f %.1f %.1f} {*}[lmap value $check_box {expr {$value / double($dbu)}}]] um"


# SPLICE
# The DEF routing statements of each changed net are encoded into the
# database, as the DEF reader does: a new path for each layer statement,
# then its points, vias and patches.
proc def_value {token previous} {
  if {$token eq "*"} {
    return $previous
  }
  return [expr {round($token * $::def_scale)}]
}
proc encode_wire {net entry} {
  global tech block
  set start [string first "+ ROUTED" $entry]
  if {$start < 0} {
    utl::error FLW 823 "[$net getName] has no routing in the scratch DEF"
  }
  set tokens [regexp -all -inline {\S+} [string range $entry [expr {$start + 8}] end]]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set x 0
  set y 0
  set index 0
  set expect_layer 1
  while {$index < [llength $tokens]} {
    set token [lindex $tokens $index]
    incr index
    if {$expect_layer} {
      set layer [$tech findLayer $token]
      if {$layer eq "NULL"} {
        utl::error FLW 824 "unknown layer $token in [$net getName]"
      }
      $encoder newPath $layer ROUTED
      set expect_layer 0
    } elseif {$token eq "NEW"} {
      set expect_layer 1
    } elseif {$token eq "("} {
      set values {}
      while {[set token [lindex $tokens $index]] ne ")"} {
        lappend values $token
        incr index
      }
      incr index
      set x [def_value [lindex $values 0] $x]
      set y [def_value [lindex $values 1] $y]
      if {[llength $values] == 3} {
        $encoder addPoint $x $y [def_value [lindex $values 2] 0]
      } elseif {[llength $values] == 2} {
        $encoder addPoint $x $y
      } else {
        utl::error FLW 825 "point ( $values ) in [$net getName]"
      }
    } elseif {$token eq "RECT"} {
      set values [lrange $tokens [expr {$index + 1}] [expr {$index + 4}]]
      if {[lindex $tokens $index] ne "(" || [lindex $tokens [expr {$index + 5}]] ne ")"} {
        utl::error FLW 826 "RECT in [$net getName]"
      }
      set index [expr {$index + 6}]
      $encoder addRect {*}[lmap value $values {def_value $value 0}]
    } else {
      set via [$tech findVia $token]
      if {$via ne "NULL"} {
        $encoder addTechVia $via
      } else {
        set via [$block findVia $token]
        if {$via eq "NULL"} {
          utl::error FLW 827 "unknown token $token in [$net getName]"
        }
        $encoder addVia $via
      }
    }
  }
  $encoder end
}

# INCREMENTAL ROUTE
# The router keeps every wire it finds and routes the nets without one. It
# may also move a neighbour's wire to clear a marker, so the nets it changed
# are counted from the wires below. In recovery-3 it stopped on pins without
# access (DRT-1231) on untouched scan flops in three rounds, each after
# opening the nets that the round before named, and the whole-block reroute
# that then ran in the same session stalled at 596 markers. So a failed
# incremental route now ends the session (FLW-612), and make starts the
# full reroute in a fresh one.
set route_method [expr {[info exists ::env(ECO_METHOD)] ? $::env(ECO_METHOD) : "incremental"}]
if {$route_method ni {incremental scratch full}} {
  utl::error FLW 611 "unknown ECO_METHOD $route_method"
}
set violations -1
set_thread_count $route_threads
if {$route_method eq "incremental"} {
  set start [clock seconds]
  set failed [catch {
    detailed_route -output_drc $route_dir/eco_drc.rpt -output_maze $route_dir/eco_maze.log \
      -drc_report_iter_step 5 -verbose 1
  } message]
  puts "eco: incremental route took [expr {[clock seconds] - $start}] s"
  if {!$failed} {
    set violations [detailed_route_num_drvs]
    puts "eco: incremental route left $violations routing violations"
  } else {
    puts "eco: incremental route failed: $message"
  }
  if {$failed || $violations != 0} {
    utl::error FLW 612 "the incremental route failed; make runs the stage again with the full reroute"
  }
}

# ROUNDS
# A round routes in the scratch session, splices and runs the router's own
# check over the changed nets' area. A marker that names a changed net
# sends its box, grown by 50 nm, back to the next session as a keep-out.
# Markers on nets that the repair left alone are counted, not judged, since
# the same check on release 1.0's final database reports markers that
# sign-off's routing check does not.
if {$route_method eq "scratch"} {
  write_def $scratch_dir/patched.def
  set plain_names {}
  foreach name [dict keys $boxes] {
    dict set plain_names [string map {\\ {}} $name] 1
  }
  set scratch_threads [ord::thread_count]
  set grow [expr {round(0.05 * $dbu)}]
  set check_tile [expr {round(60.0 * $dbu)}]   ;# um
  set violations -1
  for {set round 1} {$round <= 3} {incr round} {
    set log $scratch_dir/scratch_$round.log
    set start [clock seconds]
    set failed [catch {
      exec env ECO_SCRATCH_DIR=$scratch_dir openroad -no_init -no_splash -threads $scratch_threads -exit \
        -log $log flow/scripts/eco_scratch.tcl > $scratch_dir/scratch_$round.out 2>@1
    } message]
    if {[file exists $log]} {
      set input [open $log]
      set text [read $input]
      close $input
      foreach line [regexp -all -inline -line {^(?:eco: |\[INFO DRT-0199\]|\[INFO DRT-0267\]|\[ERROR ).*$} $text] {
        puts "eco: round $round: [string trim $line]"
      }
    }
    puts "eco: round $round scratch session took [expr {[clock seconds] - $start}] s"
    if {$failed} {
      utl::error FLW 615 "the scratch session of round $round failed: $message"
    }

    set input [open $scratch_dir/scratch_routed.def]
    set text [read $input]
    close $input
    if {![regexp -line {^UNITS DISTANCE MICRONS (\d+) ;$} $text -> def_units]} {
      utl::error FLW 821 "no units in the scratch DEF"
    }
    set def_scale [expr {$dbu / double($def_units)}]
    set entries {}
    foreach entry [split [string range $text [string first "\nNETS " $text] [string first "\nEND NETS" $text]] ";"] {
      if {[regexp {^\s*-\s+(\S+)} $entry -> name]} {
        dict set entries [string map {\\ {}} $name] $entry
      }
    }
    foreach name [dict keys $boxes] {
      set def_name [string map {\\ {}} $name]
      if {![dict exists $entries $def_name]} {
        utl::error FLW 828 "changed net $name is missing from the scratch DEF"
      }
      encode_wire [$block findNet $name] [dict get $entries $def_name]
    }
    puts "eco: round $round spliced [dict size $boxes] routes"

    # The check over the whole area took the session past 18 GB, so it runs
    # in tiles, and only where a changed net lies.
    set text {}
    lassign $check_box x0 y0 x1 y1
    for {set x $x0} {$x < $x1} {incr x $check_tile} {
      for {set y $y0} {$y < $y1} {incr y $check_tile} {
        set tile [list $x $y [expr {min($x + $check_tile, $x1)}] [expr {min($y + $check_tile, $y1)}]]
        set used 0
        foreach box [dict values $boxes] {
          if {[lindex $box 2] >= [lindex $tile 0] && [lindex $box 0] <= [lindex $tile 2]
              && [lindex $box 3] >= [lindex $tile 1] && [lindex $box 1] <= [lindex $tile 3]} {
            set used 1
            break
          }
        }
        if {!$used} continue
        set report $scratch_dir/check_${round}_${x}_${y}.rpt
        drt::check_drc -box $tile -output_file $report -marker_name eco
        set input [open $report]
        append text [read $input]
        close $input
      }
    }
    set markers [regexp -all -inline {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text]
    if {[llength $markers] / 7 != [regexp -all {violation type:} $text]} {
      utl::error FLW 833 "unread lines in the check reports of round $round"
    }
    set markers [concat {*}[lsort -unique [lmap {all sources x0 y0 x1 y1 layer} $markers {list $all $sources $x0 $y0 $x1 $y1 $layer}]]]
    set keepouts {}
    set others 0
    set neighbours {}
    foreach {all sources x0 y0 x1 y1 layer} $markers {
      set named 0
      set held {}
      foreach source [regexp -all -inline {net:\S+} $sources] {
        set name [string map {\\ {}} [string range $source 4 end]]
        if {[dict exists $plain_names $name]} {
          set named 1
        } else {
          lappend held $name
        }
      }
      if {!$named} {
        incr others
        continue
      }
      foreach name $held {
        dict set neighbours $name 1
      }
      lappend keepouts [list $layer [expr {round($x0 * $dbu) - $grow}] [expr {round($y0 * $dbu) - $grow}] \
                               [expr {round($x1 * $dbu) + $grow}] [expr {round($y1 * $dbu) + $grow}]]
      puts "eco: round $round marker on a changed net: [string trim $sources] at $x0 $y0 on $layer"
    }
    set violations [llength $keepouts]
    puts "eco: round $round, $violations markers on changed nets, $others on other nets"
    if {$violations == 0} break

    set output [open $scratch_dir/keepouts.txt a]
    puts $output [join $keepouts \n]
    close $output
    foreach name [dict keys $boxes] {
      odb::dbWire_destroy [[$block findNet $name] getWire]
    }

    # A held net that a marker names is routed again with the changed nets in
    # the next round, from the held area as it stands.
    foreach plain [dict keys $neighbours] {
      set net [$block findNet $plain]
      if {$net eq "NULL"} {
        foreach candidate [$block getNets] {
          if {[string map {\\ {}} [$candidate getName]] eq $plain} {
            set net $candidate
            break
          }
        }
      }
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL" || [held_box $net] eq {}} continue
      odb::dbWire_destroy [$net getWire]
      dict set boxes [$net getName] [held_box $net]
      dict set plain_names $plain 1
      puts "eco: round $round opens held net [$net getName]"
    }
    set output [open $scratch_dir/changed_nets.txt w]
    dict for {name box} $boxes {
      puts $output "$name $box"
    }
    close $output
    write_def $scratch_dir/patched.def
  }
}
if {$route_method eq "scratch" && $violations != 0} {
  utl::error FLW 615 "markers on changed nets remain after three scratch rounds"
}

# FULL REROUTE
# Only when the incremental route has failed. Every signal wire but the
# clock tree's is removed and the block is routed again from its guides.
# The clock nets keep the wires of the routed database, since the repair
# leaves them alone and their reroute in recovery-3 left most of the 596
# markers against the rails.
if {$route_method eq "full"} {
  utl::warn FLW 610 "ECO ROUTE FALLBACK: the incremental route failed, every signal net but the clock tree's is routed again"
  puts "eco: ECO ROUTE FALLBACK, full reroute of the block"
  set kept 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} continue
    if {[$net getSigType] eq "CLOCK" && ![dict exists $boxes [$net getName]]} {
      incr kept
      continue
    }
    odb::dbWire_destroy $wire
  }
  puts "eco: $kept clock nets keep their wires"
  set start [clock seconds]
  detailed_route -output_drc $route_dir/eco_drc.rpt -output_maze $route_dir/eco_maze.log \
    -drc_report_iter_step 5 -verbose 1
  puts "eco: full reroute took [expr {[clock seconds] - $start}] s"
  set violations [detailed_route_num_drvs]
}

# NETS REROUTED
# A net counts as rerouted when its wire differs from the routed database's.
set rerouted 0
set neighbours_moved 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set before [expr {[dict exists $wires_before $name] ? [dict get $wires_before $name] : {}}]
  if {[wire_signature $net] ne $before} {
    incr rerouted
    if {![dict exists $boxes $name]} {
      incr neighbours_moved
    }
  }
}
puts "eco: route method $route_method, $rerouted nets rerouted, $neighbours_moved of them not changed by the repair"
