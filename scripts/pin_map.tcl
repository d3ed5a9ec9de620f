set database [expr {[info exists ::env(PIN_MAP_DESIGN)] ? $::env(PIN_MAP_DESIGN) : "build/flow/final/final.odb"}]
set chain_file [expr {[info exists ::env(PIN_MAP_CHAINS)] ? $::env(PIN_MAP_CHAINS) : "build/flow/place/scan_stitch.chains"}]
set output [expr {[info exists ::env(PIN_MAP_OUT)] ? $::env(PIN_MAP_OUT) : "build/pin_map.rst"}]

foreach input [list $database $chain_file] {
  if {![file exists $input]} {
    puts "pin_map: $input not found"
    exit 1
  }
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
  return [format "%.3f" [expr {$value / double($::dbu)}]]
}

proc table {title header rows} {
  set text ".. list-table:: $title\n   :header-rows: 1\n\n"
  foreach row [linsert $rows 0 $header] {
    set first 1
    foreach cell $row {
      append text [expr {$first ? "   * - " : "     - "}] $cell "\n"
      set first 0
    }
  }
  return "$text\n"
}

# SIGNAL PINS
# The side is the die edge that the pin touches, and the position is the pin
# centre from the west edge (south and north) or the south edge (west and east).
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } else {
    set side north
  }
  if {$side in {west east}} {
    set position [expr {([$box yMin] + [$box yMax]) / 2.0}]
  } else {
    set position [expr {([$box xMin] + [$box xMax]) / 2.0}]
  }
  set name [$bterm getName]
  set base $name
  set bit ""
  regexp {^(.*)\[([0-9]+)\]$} $name -> base bit
  lappend pins [list $base $bit [string tolower [$bterm getIoType]] $side \
                  [[$box getTechLayer] getName] $position]
}

# A bus whose bits share direction, side and layer and stand at an even
# pitch in bit order takes one row.
set groups [dict create]
foreach pin $pins {
  dict lappend groups [lindex $pin 0] $pin
}
set sides {west south east north}
set entries {}
dict for {base bits} $groups {
  if {[llength $bits] > 1} {
    set bits [lsort -integer -index 1 $bits]
  }
  set first [lindex $bits 0]
  set last [lindex $bits end]
  set pitch ""
  if {[llength $bits] > 2} {
    set pitch [expr {[lindex $bits 1 5] - [lindex $first 5]}]
  } elseif {[llength $bits] == 2} {
    set pitch [expr {[lindex $last 5] - [lindex $first 5]}]
  }
  set even [expr {[llength $bits] > 1 && $pitch != 0}]
  set previous ""
  foreach bit $bits {
    if {[lrange $bit 2 4] ne [lrange $first 2 4]} {
      set even 0
    }
    if {$previous ne "" && [lindex $bit 5] - $previous != $pitch} {
      set even 0
    }
    set previous [lindex $bit 5]
  }
  if {[llength $bits] == 1 && [lindex $first 1] eq ""} {
    lappend entries [list [lsearch $sides [lindex $first 3]] [lindex $first 5] \
                       [list "``$base``" [lindex $first 2] [lindex $first 3] [lindex $first 4] [um [lindex $first 5]]]]
  } elseif {$even} {
    set span "[um [lindex $first 5]] to [um [lindex $last 5]] (bit [lindex $first 1] to [lindex $last 1], [um [expr {abs($pitch)}]] apart)"
    lappend entries [list [lsearch $sides [lindex $first 3]] [expr {min([lindex $first 5], [lindex $last 5])}] \
                       [list "``$base\[[lindex $last 1]:[lindex $first 1]\]``" [lindex $first 2] [lindex $first 3] [lindex $first 4] $span]]
  } else {
    foreach bit $bits {
      lappend entries [list [lsearch $sides [lindex $bit 3]] [lindex $bit 5] \
                         [list "``$base\[[lindex $bit 1]\]``" [lindex $bit 2] [lindex $bit 3] [lindex $bit 4] [um [lindex $bit 5]]]]
    }
  }
}
set rows {}
foreach entry [lsort -integer -index 0 [lsort -real -index 1 $entries]] {
  lappend rows [lindex $entry 2]
}
set die_text "[um [$die dx]] x [um [$die dy]] um die"
set text [table "Signal pins on the $die_text, written by ``scripts/pin_map.tcl`` from the final database" \
            {port direction side layer {position (um)}} $rows]

# SUPPLY PINS
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set centres {}
  set layers {}
  set widths {}
  set spans {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
      if {[$box getDY] > [$box getDX]} {
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0}]
        lappend widths [$box getDX]
        lappend spans "y [um [$box yMin]] to [um [$box yMax]]"
      } else {
        lappend centres [expr {([$box yMin] + [$box yMax]) / 2.0}]
        lappend widths [$box getDY]
        lappend spans "x [um [$box xMin]] to [um [$box xMax]]"
      }
    }
  }
  set centres [lsort -real $centres]
  set steps {}
  foreach a [lrange $centres 0 end-1] b [lrange $centres 1 end] {
    lappend steps [expr {$b - $a}]
  }
  set steps [lsort -unique -real $steps]
  if {[llength $steps] == 1} {
    set pitch [um [lindex $steps 0]]
  } else {
    set pitch "[um [lindex $steps 0]] to [um [lindex $steps end]]"
  }
  lappend rows [list "``[$bterm getName]``" [join [lsort -unique $layers] ", "] [llength $centres] \
                  [join [lmap width [lsort -unique -integer $widths] {um $width}] ", "] $pitch \
                  "[um [lindex $centres 0]] to [um [lindex $centres end]]" [join [lsort -unique $spans] ", "]]
}
append text [table "Supply pins, written by ``scripts/pin_map.tcl`` from the final database" \
               {net layer straps {width (um)} {pitch (um)} {first to last centre (um)} extent} [lsort -index 0 $rows]]

# SCAN CHAINS
# The chain file gives clock and order. The ports are traced in the database
# through buffers and hold cells only, so that a port reached through logic
# is not reported.
proc buffer_input {inst} {
  # BUF* and the hold cells HB1 to HB4, which are buffers with delay
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master] && ![regexp {^HB[1-4]xp67_} $master]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc buffer_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc port_upstream {net} {
  for {set hop 0} {$hop < 32} {incr hop} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set input ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set input [buffer_input [$iterm getInst]]
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc port_downstream {net {depth 16}} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  if {$depth == 0} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT" || [buffer_input $inst] eq ""} {
      continue
    }
    set output [buffer_output $inst]
    if {$output ne ""} {
      set port [port_downstream [$output getNet] [expr {$depth - 1}]]
      if {$port ne ""} {
        return $port
      }
    }
  }
  return ""
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  return [$iterm getNet]
}

proc port_cell {port} {
  return [expr {$port eq "" ? "none" : "``$port``"}]
}

set chains [dict create]
set handle [open $chain_file]
gets $handle
while {[gets $handle line] >= 0} {
  lassign [split $line "\t"] chain position flop clock
  dict lappend chains $chain [list $position $flop $clock]
}
close $handle

set rows {}
foreach chain [lsort -integer [dict keys $chains]] {
  set flops [lsort -integer -index 0 [dict get $chains $chain]]
  set clocks [lsort -unique [lmap flop $flops {lindex $flop 2}]]
  set first [$block findInst [lindex $flops 0 1]]
  set last [$block findInst [lindex $flops end 1]]
  if {$first eq "NULL" || $last eq "NULL"} {
    puts "pin_map: chain $chain ends on a flop that the database does not have"
    exit 1
  }
  set scan_in [port_upstream [pin_net $first SI]]
  set scan_out [port_downstream [pin_net $last QN]]
  set enables [lsort -unique [list [port_upstream [pin_net $first SE]] [port_upstream [pin_net $last SE]]]]
  lappend rows [list $chain [join [lmap clock $clocks {string cat "``" $clock "``"}] ", "] [llength $flops] \
                  [port_cell $scan_in] [port_cell $scan_out] [join [lmap port $enables {port_cell $port}] ", "]]
}
append text [table "Scan chains, written by ``scripts/pin_map.tcl`` from the chain file and the final database" \
               {chain clock flops {scan in} {scan out} {scan enable}} $rows]

file mkdir [file dirname $output]
set handle [open $output w]
puts -nonewline $handle $text
close $handle
puts "pin_map: wrote $output"
