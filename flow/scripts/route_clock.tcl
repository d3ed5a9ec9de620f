source flow/scripts/route_settings.tcl
source flow/scripts/clock_balance.tcl

read_db $route_dir/cts_repair.odb
read_corner_libraries
read_tree_constraints
set block [ord::get_db_block]

# GLOBAL ROUTE
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $layer_adjustment
pin_access
global_route -congestion_report_file $route_dir/congestion_clock_first.rpt

# CLOCK BALANCE ON ROUTED GUIDES
# The tree was balanced on placement estimates, which missed the routed clock
# arrivals by 10 to 30 ps, more for the gates far from the trunk. Registers
# that repair or legalization moved away from their leaf are attached again,
# and the gates balanced again on the guides' parasitics.
set ::clock_estimate ""
set trunk [trunk_nets]
set tap_net [lindex $trunk end]
set lift_net [lindex $trunk end-1]
set gates [pixel_gates]
set macro_feeds {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_macro_* [$inst getName]]} {
    lappend macro_feeds [$inst findITerm A]
  }
}
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  set moves [reach_leaves [concat [list $tap_net] [lmap gate $gates {[$gate findITerm GCLK] getNet}]] 30.0 16 pix_reach_route$round]
  attach_macros $tap_net $macro_feeds 15.0
  incr moves [balance_gates $tap_net $gates $lift_net 12.5 route$round]
  remove_empty_buffers
  detailed_placement -max_displacement {2000 400}
  global_route -end_incremental -congestion_report_file $route_dir/congestion_clock.rpt
  if {!$moves} break
}
estimate_parasitics -global_routing
report_clock_skew -setup -digits 1

# The edits above were made outside the resizer's bookkeeping, and a repair
# in the same session then stops with EST-0104, so the repair on routed wires
# is a stage of its own.
write_db $route_dir/route_clock.odb
puts "saved $route_dir/route_clock.odb"

