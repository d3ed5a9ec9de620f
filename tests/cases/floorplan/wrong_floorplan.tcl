# SETTINGS
set max_signal_layer M8
set east_orientation R0

# LAYOUT
set block [ord::get_db_block]
set macro [lindex [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}
}]] 0]
set box [[$block findInst $macro] getBBox]

# A plain flop beside the first macro, inside its keep-out
set flop [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L] stray_flop]
$flop setLocation [expr {[$box xMax] + 270}] [expr {[$box yMin] + 2700}]
$flop setPlacementStatus PLACED

# in_valid moved to the north edge
set pin [lindex [[$block findBTerm in_valid] getBPins] 0]
set pin_box [lindex [$pin getBoxes] 0]
set layer [$pin_box getTechLayer]
odb::dbBox_destroy $pin_box
set die [$block getDieArea]
odb::dbBox_create $pin $layer [expr {[$die xMin] + 100000}] [expr {[$die yMax] - 100}] [expr {[$die xMin] + 100024}] [$die yMax]

# Die grown by one micron to the east
$block setDieArea [odb::Rect x [$die xMin] [$die yMin] [expr {[$die xMax] + 1000}] [$die yMax]]
