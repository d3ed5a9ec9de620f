source flow/scripts/route_settings.tcl

# PATCH AREA
# The new cells and the changed nets' wires beside the bucket registers,
# highlighted over the placed cells
read_db $final_dir/final.odb
set block [ord::get_db_block]
set area {138 36 152 48}   ;# um, around u_hash.kernel_addr
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::clear_highlights -1
foreach inst [$block getInsts] {
  if {[string match eco1_* [$inst getName]]} {
    gui::highlight_inst [$inst getName] 0
  }
}
set input [open $::env(ECO1_DIR)/changed_nets.txt]
foreach name [split [string trim [read $input]] \n] {
  if {[$block findNet $name] ne "NULL"} {
    gui::highlight_net $name 1
  }
}
close $input
save_image -area $area -width 800 $final_dir/patch.png
exit
