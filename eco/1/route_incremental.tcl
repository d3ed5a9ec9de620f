source flow/scripts/route_settings.tcl
set eco_dir $::env(ECO1_DIR)
set_thread_count $::env(ECO1_THREADS)

# ROUTE BESIDE THE KEPT WIRES
# Only the changed nets have no wire. The nets of pins that an earlier round
# reported without access (DRT-1231) lose their wires too.
read_db $eco_dir/patched_incremental.odb
set block [ord::get_db_block]
if {[info exists ::env(ECO1_EXTRA_NETS)] && [file exists $::env(ECO1_EXTRA_NETS)]} {
  set input [open $::env(ECO1_EXTRA_NETS)]
  foreach name [split [string trim [read $input]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 831 "net $name from the router's report is not in the database"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  close $input
}
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "eco: $unrouted nets without wires"

detailed_route -output_drc $eco_dir/incremental_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "eco: $violations routing violations beside the kept wires"
if {$violations > 0} {
  utl::error FLW 832 "$violations routing violations"
}
write_db $eco_dir/routed_incremental.odb
puts "saved $eco_dir/routed_incremental.odb"
