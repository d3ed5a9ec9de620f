source flow/scripts/route_settings.tcl

# FINAL DATABASE
# The functional constraints, with the tree built, on the finish stage's
# extraction at SS and FF
read_db $::env(PORT_SLACK_DB)
read_corner_libraries
foreach corner {slow fast} {
  read_spef -corner $corner $::env(PORT_SLACK_SPEF)
}
set ::clock_tree_built 1
read_constraints $func_sdc

# STREAM PORTS
# Worst slack of each group of paths, in ps. A group without a timed path
# stops the report, since its row would be empty.
set groups {
  "east outputs (``out_*``)" to   {out_data* out_valid out_sof out_eol}
  "``out_ready`` in"         from {out_ready}
  "west inputs (``in_*``)"   from {in_data* in_valid in_sof in_eol}
  "``in_ready`` out"         to   {in_ready}
}
proc worst_slack {direction ports delay corner} {
  set paths [find_timing_paths -$direction [get_ports $ports] -path_delay $delay -corner $corner \
               -group_path_count 1 -endpoint_path_count 1]
  set worst {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq {}} {
    utl::error FLW 901 "no $delay path $direction $ports at $corner"
  }
  return $worst
}
puts "PORT SLACK [file tail $::env(PORT_SLACK_DB)]"
puts [format "%-28s %9s %9s %9s %9s" group "setup SS" "hold SS" "setup FF" "hold FF"]
foreach {label direction ports} $groups {
  set row {}
  foreach {delay corner} {max slow min slow max fast min fast} {
    lappend row [format "%+.1f" [worst_slack $direction $ports $delay $corner]]
  }
  puts [format "%-28s %9s %9s %9s %9s" $label {*}$row]
}
