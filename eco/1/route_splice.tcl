source flow/scripts/route_settings.tcl
set eco_dir $::env(ECO1_DIR)

# PATCHED DATABASE
read_db $eco_dir/patched.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set input [open $eco_dir/changed_nets.txt]
set changed [split [string trim [read $input]] \n]
close $input

# ROUTED NETS OF THE SCRATCH SESSION
# Each changed net's entry in the NETS section is kept whole, from its name
# to the closing semicolon.
set input [open $eco_dir/scratch_routed.def]
set text [read $input]
close $input
if {![regexp -line {^UNITS DISTANCE MICRONS (\d+) ;$} $text -> def_units]} {
  utl::error FLW 821 "no units in the scratch DEF"
}
set scale [expr {[$block getDbUnitsPerMicron] / double($def_units)}]
set nets_start [string first "\nNETS " $text]
set nets_end [string first "\nEND NETS" $text]
if {$nets_start < 0 || $nets_end < 0} {
  utl::error FLW 822 "no NETS section in the scratch DEF"
}
set entries {}
foreach entry [split [string range $text $nets_start $nets_end] ";"] {
  if {[regexp {^\s*-\s+(\S+)} $entry -> name]} {
    dict set entries [string map {\\ {}} $name] $entry
  }
}

# WIRES
# The DEF routing statements of each changed net are encoded into the
# patched database, as the DEF reader does: a new path for each layer
# statement, then its points, vias and patches.
proc def_value {token previous} {
  global scale
  if {$token eq "*"} {
    return $previous
  }
  return [expr {round($token * $scale)}]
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
  set layer {}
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

set encoded 0
foreach name $changed {
  set net [$block findNet $name]
  set def_name [string map {\\ {}} $name]
  if {$net eq "NULL" || ![dict exists $entries $def_name]} {
    utl::error FLW 828 "changed net $name missing from the database or the scratch DEF"
  }
  if {[$net getWire] ne "NULL"} {
    utl::error FLW 829 "changed net $name already has a wire"
  }
  encode_wire $net [dict get $entries $def_name]
  incr encoded
}
puts "eco: $encoded changed nets spliced into the patched database"

# Every net with pins on more than one cell must now have a wire.
set open_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    puts "eco: net [$net getName] has no wire"
    incr open_nets
  }
}
if {$open_nets > 0} {
  utl::error FLW 830 "$open_nets nets without wires"
}
# CHECK
# The router's own check over the patch region. A marker that names a
# changed net sends its box, grown by 50 nm, back to the scratch session as
# a keep-out, and this round ends with status 3. Markers on nets that the
# ECO left alone are not judged here.
set input [open $eco_dir/region.txt]
set region [string trim [read $input]]
close $input
set_thread_count $::env(ECO1_THREADS)
drt::check_drc -box $region -output_file $eco_dir/splice_drc.rpt -marker_name eco1
set changed_names {}
foreach name $changed {
  dict set changed_names [string map {\\ {}} $name] 1
}
set grow 0.05   ;# um
set keepouts {}
set others 0
set input [open $eco_dir/splice_drc.rpt]
set report [read $input]
close $input
set markers [regexp -all -inline {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $report]
if {[llength $markers] / 7 != [regexp -all {violation type:} $report]} {
  utl::error FLW 833 "unread lines in $eco_dir/splice_drc.rpt"
}
set dbu [$block getDbUnitsPerMicron]
foreach {all sources x0 y0 x1 y1 layer} $markers {
  set named 0
  foreach source [regexp -all -inline {net:\S+} $sources] {
    if {[dict exists $changed_names [string map {\\ {}} [string range $source 4 end]]]} {
      set named 1
    }
  }
  if {!$named} {
    incr others
    continue
  }
  lappend keepouts [list $layer [expr {round(($x0 - $grow) * $dbu)}] [expr {round(($y0 - $grow) * $dbu)}] \
                           [expr {round(($x1 + $grow) * $dbu)}] [expr {round(($y1 + $grow) * $dbu)}]]
  puts "eco: marker on a changed net: [string trim $sources] at $x0 $y0 on $layer"
}
puts "eco: [llength $keepouts] markers on changed nets, $others on other nets"
if {$keepouts ne {}} {
  set output [open $eco_dir/keepouts.txt a]
  puts $output [join $keepouts \n]
  close $output
  exit 3
}

write_db $eco_dir/routed.odb
puts "saved $eco_dir/routed.odb"
