set script [file normalize [info script]]
set design mauchline_sr
set database $::env(VIEWS_DB)
set views_dir $::env(VIEW_CHECK_VIEWS)
set check_dir $::env(VIEW_CHECK_DIR)
set threads $::env(VIEWS_THREADS)
set part [expr {[info exists ::env(VIEW_CHECK_PART)] ? $::env(VIEW_CHECK_PART) : "check"}]

# TOLERANCES
# Both sides come from one extraction and one timer, so a good model gives
# an input's setup and hold times to the rounding of the Liberty file. Its
# output table is the driver's table for a lumped load, without the wire
# from the output buffer to the pin, so at the 10 fF port load the model
# reads up to 2.3 ps early at SS (1.9 ps at FF) on this block.
set tolerance_ps {setup 0.5 hold 0.5 clock-to-output 3.0}

# PORTS
# Each stream and register port is compared against its own clock. The
# reset and scan pins are bounded by exceptions in the functional mode, not
# by budgets, so their arcs are not compared.
set interfaces {
  clk_pix {in_* out_*}
  clk_cfg {cfg_*}
}
set uncompared {rst_* scan_* clk_pix clk_cfg}
set port_load 10.0   ;# fF, the SDC's load on every output

# Both sides are timed without uncertainty and derates, because the model
# carries neither. A figure is the setup or hold time that an input needs
# at its pin, or the clock-to-output delay of an output into the port load.
proc apply_budgets {} {
  foreach {clock patterns} $::interfaces {
    set_input_delay 0 -clock $clock [get_ports -filter "direction == input" $patterns]
    set_output_delay 0 -clock $clock [get_ports -filter "direction == output" $patterns]
    set_load $::port_load [get_ports -filter "direction == output" $patterns]
    set_clock_uncertainty -setup 0 [get_clocks $clock]
    set_clock_uncertainty -hold 0 [get_clocks $clock]
  }
}

proc write_figures {file_name} {
  set output [open $file_name w]
  foreach {clock patterns} $::interfaces {
    set period [get_property [get_clocks $clock] period]
    puts $output "clock $clock $period"
    foreach port [get_ports $patterns] {
      set name [get_name $port]
      if {[get_property $port direction] eq "input"} {
        foreach edge {rise fall} {
          puts $output "figure $name setup $edge [expr {$period - [get_property $port slack_max_$edge]}]"
          puts $output "figure $name hold $edge [expr {-[get_property $port slack_min_$edge]}]"
        }
      } else {
        foreach edge {rise fall} {
          puts $output "figure $name clock-to-output $edge [expr {$period - [get_property $port slack_max_$edge]}]"
        }
      }
    }
  }
  close $output
}

# BLOCK AT ONE CORNER
# The final database with its own extraction and that corner's libraries.
# The SDC is read before the tree is marked as built, so that the budgets
# hold no reference register and can be replaced.
if {$part eq "block"} {
  source flow/scripts/route_settings.tcl
  set_thread_count $threads
  set corner $::env(VIEW_CHECK_CORNER)
  read_db $database
  suppress_message STA 1212
  foreach lib [set [dict get {ss slow_libs ff fast_libs} $corner]] {
    read_liberty $lib
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $check_dir/block_$corner.spef
  read_spef $check_dir/block_$corner.spef
  read_constraints $::env(VIEWS_SDC)
  set_propagated_clock [all_clocks]
  unset_timing_derate

  set classified [get_ports [concat $uncompared {*}[dict values $interfaces]]]
  foreach port [get_ports *] {
    if {$port ni $classified && [get_name $port] ni {VDD VSS}} {
      utl::error FLW 801 "port [get_name $port] is neither compared nor listed as uncompared"
    }
  }
  apply_budgets
  write_figures $check_dir/block_$corner.txt.new

  # Wrapper netlist for the model, with the block's signal ports
  set widths {}
  set directions {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[regexp {^(.*)\[(\d+)\]$} [$bterm getName] -> name bit]} {
      dict set widths $name [expr {[dict exists $widths $name] ? max($bit + 1, [dict get $widths $name]) : $bit + 1}]
    } else {
      set name [$bterm getName]
    }
    dict set directions $name [string tolower [$bterm getIoType]]
  }
  set output [open $check_dir/wrapper_$corner.v w]
  puts $output "module view_wrapper ([join [dict keys $directions] {, }]);"
  dict for {name direction} $directions {
    set range [expr {[dict exists $widths $name] ? "\[[expr {[dict get $widths $name] - 1}]:0\] " : ""}]
    puts $output "  $direction $range$name;"
  }
  puts $output "  $design block ([join [lmap name [dict keys $directions] {format {.%s(%s)} $name $name}] {, }]);"
  puts $output "endmodule"
  close $output
  file rename -force $check_dir/block_$corner.txt.new $check_dir/block_$corner.txt
  exit 0
}

# MODEL AT ONE CORNER
# The Liberty view as the only cell of the wrapper, in OpenSTA alone
if {$part eq "model"} {
  set corner $::env(VIEW_CHECK_CORNER)
  read_liberty $views_dir/mauchline_sr_$corner.lib
  read_verilog $check_dir/wrapper_$corner.v
  link_design view_wrapper
  set input [open $check_dir/block_$corner.txt]
  foreach line [split [read $input] \n] {
    if {[lindex $line 0] eq "clock"} {
      create_clock -name [lindex $line 1] -period [lindex $line 2] [get_ports [lindex $line 1]]
    }
  }
  close $input
  set_propagated_clock [all_clocks]
  apply_budgets
  write_figures $check_dir/model_$corner.txt.new
  file rename -force $check_dir/model_$corner.txt.new $check_dir/model_$corner.txt
  exit 0
}

# CHECK
# Each part runs in its own session and writes its figures. A part that
# fails or writes nothing fails the check.
file mkdir $check_dir
set failed 0
if {![file isfile $database]} {
  puts "VIEW CHECK FAIL no database $database"
  exit 1
}

proc verdict {name problems summary} {
  if {[llength $problems]} {
    foreach problem [lrange $problems 1 end] {
      puts "  $problem"
    }
    puts "VIEW CHECK $name FAIL [lindex $problems 0][expr {[llength $problems] > 1 ? " and [expr {[llength $problems] - 1}] more" : ""}]"
    incr ::failed
  } else {
    puts "VIEW CHECK $name PASS $summary"
  }
}

proc read_figures {file_name} {
  set figures {}
  set input [open $file_name]
  foreach line [split [read -nonewline $input] \n] {
    if {[lindex $line 0] eq "figure"} {
      dict set figures [lrange $line 1 3] [lindex $line 4]
    }
  }
  close $input
  return $figures
}

# LEF AGAINST THE DATABASE
# Outline, every pin's shapes on the layers where they are placed, supply
# pins on M7 only, M1 to M7 blocked over the core and nothing above M7,
# where the chip's grid runs.
set problems {}
set lef_file $views_dir/mauchline_sr.lef
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
if {[catch {read_lef -library $lef_file} message] || [set lef_lib [[ord::get_db] findLib mauchline_sr]] eq "NULL"
    || [set master [$lef_lib findMaster $design]] eq "NULL"} {
  lappend problems "no macro $design read from $lef_file"
} else {
  if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    lappend problems "size [$master getWidth] x [$master getHeight] against the die's [$die dx] x [$die dy]"
  }
  set pins 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
      lappend problems "no pin $name"
      continue
    }
    set placed [lsort [concat {*}[lmap bpin [$bterm getBPins] {
      lmap box [$bpin getBoxes] {list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}
    }]]]
    set drawn [lsort [concat {*}[lmap mpin [$mterm getMPins] {
      lmap box [$mpin getGeometry] {list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}
    }]]]
    if {$placed ne $drawn} {
      lappend problems "pin $name drawn as [lrange $drawn 0 1] against [lrange $placed 0 1] in the block"
    }
    if {[$bterm getSigType] in {POWER GROUND}
        && ([$mterm getSigType] ne [$bterm getSigType] || [lsort -unique [lmap shape $drawn {lindex $shape 0}]] ne "M7")} {
      lappend problems "supply pin $name is [$mterm getSigType] on [lsort -unique [lmap shape $drawn {lindex $shape 0}]]"
    }
    incr pins
  }
  if {[llength [$master getMTerms]] != $pins} {
    lappend problems "[llength [$master getMTerms]] pins against the block's $pins"
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getRoutingLevel] > 7} {
          lappend problems "pin [$mterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  foreach level {1 2 3 4 5 6 7} {
    set covered 0
    foreach box [$master getObstructions] {
      if {[[$box getTechLayer] getRoutingLevel] == $level && [$box xMin] <= [$core xMin] && [$box yMin] <= [$core yMin]
          && [$box xMax] >= [$core xMax] && [$box yMax] >= [$core yMax]} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend problems "no obstruction over the core on M$level"
    }
  }
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getRoutingLevel] > 7} {
      lappend problems "obstruction on [[$box getTechLayer] getName]"
    }
  }
}
verdict lef $problems "$pins pins as placed, VDD and VSS on M7, M1 to M7 blocked over the core, nothing above M7"

# LIBERTY AGAINST THE BLOCK
foreach corner {ss ff} {
  set problems {}
  set ::env(VIEW_CHECK_CORNER) $corner
  foreach step {block model} {
    file delete $check_dir/${step}_$corner.txt
    set ::env(VIEW_CHECK_PART) $step
    if {$step eq "block"} {
      set command [list openroad -no_init -no_splash -threads $threads -exit $script]
    } else {
      set command [list sta -no_init -no_splash -threads $threads -exit $script]
    }
    if {[catch {exec {*}$command > $check_dir/${step}_$corner.log 2>@1}] || ![file isfile $check_dir/${step}_$corner.txt]} {
      lappend problems "the $step timing did not finish, see $check_dir/${step}_$corner.log"
      break
    }
  }
  unset ::env(VIEW_CHECK_PART)
  if {[llength $problems]} {
    verdict $corner $problems ""
    continue
  }

  set block_figures [read_figures $check_dir/block_$corner.txt]
  set model_figures [read_figures $check_dir/model_$corner.txt]
  set worst [dict map {kind tolerance} $tolerance_ps {list 0.0 ""}]
  set untimed 0
  dict for {key block_value} $block_figures {
    if {![dict exists $model_figures $key]} {
      lappend problems "[join $key] missing in the model"
      continue
    }
    set model_value [dict get $model_figures $key]
    if {![string is double -strict $block_value] || ![string is double -strict $model_value]} {
      lappend problems "[join $key] unparsed: $block_value in the block, $model_value in the model"
      continue
    }
    # An unconstrained pin reads as an infinite slack on both sides.
    set block_timed [expr {abs($block_value) < 1e20}]
    set model_timed [expr {abs($model_value) < 1e20}]
    if {!$block_timed && !$model_timed} {
      incr untimed
      continue
    }
    if {$block_timed != $model_timed} {
      lappend problems "[join $key] timed on one side only: $block_value ps in the block, $model_value ps in the model"
      continue
    }
    set kind [lindex $key 1]
    set difference [expr {abs($model_value - $block_value)}]
    if {$difference > [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $difference [join $key]]
    }
    if {$difference > [dict get $tolerance_ps $kind]} {
      lappend problems [format "%s %.1f ps in the model, %.1f ps in the block" [join $key] $model_value $block_value]
    }
  }
  if {[dict size $block_figures] == 0 || [dict size $model_figures] != [dict size $block_figures]} {
    lappend problems "[dict size $model_figures] figures in the model against [dict size $block_figures] in the block"
  }
  set summary [format "%d figures, %d untimed on both sides, worst differences:" [dict size $block_figures] $untimed]
  dict for {kind figure} $worst {
    append summary [format " %.2f ps (%s)" {*}$figure]
  }
  verdict $corner $problems $summary
}

if {$failed} {
  puts "VIEW CHECK FAIL"
  exit 1
}
puts "VIEW CHECK PASS"
exit 0
