# CLOCKS
create_clock -name clk_pix -period 841.75 [get_ports clk_pix]
create_clock -name clk_cfg -period 5000 [get_ports clk_cfg]
set_clock_uncertainty -setup 25 [get_clocks clk_pix]
set_clock_uncertainty -setup 150 [get_clocks clk_cfg]
set_clock_uncertainty -hold 8 [get_clocks {clk_pix clk_cfg}]

# MODE
# Functional mode: the scan enable is held low, so every clock gate follows
# its enable and every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The fakeram Liberty views are typical only, so their delays get twice the
# derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_2048x39 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_2048x39 */fakeram_256x128}]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set pix [at_mean_arrival clk_pix]
set cfg [at_mean_arrival clk_cfg]

# West, input stream from the frame-buffer reader
set west_in [get_ports -filter "direction == input" in_*]
set_input_delay {*}$pix -max 380 $west_in
set_input_delay {*}$pix -min 0 $west_in
set_output_delay {*}$pix -max 380 [get_ports in_ready]
set_output_delay {*}$pix -min 0 [get_ports in_ready]

# East, output stream to the compositor
set east_out [get_ports -filter "direction == output" out_*]
set_output_delay {*}$pix -max 340 $east_out
set_output_delay {*}$pix -min 0 $east_out
set_input_delay {*}$pix -max 420 [get_ports out_ready]
set_input_delay {*}$pix -min 0 [get_ports out_ready]

# South, register port
set cfg_in [get_ports -filter "direction == input" cfg_*]
set cfg_out [get_ports -filter "direction == output" cfg_*]
set_input_delay {*}$cfg -max 2000 $cfg_in
set_input_delay {*}$cfg -min 0 $cfg_in
set_output_delay {*}$cfg -max 2000 $cfg_out
set_output_delay {*}$cfg -min 0 $cfg_out

# South, scan
# The tester leaves the scan pins static in functional mode, so they are
# bounded like asynchronous pins. Before the chains are stitched the scan
# inputs drive nothing, and neither end takes a constraint.
if {[llength [get_pins -quiet -of_objects [get_nets scan_in*]]]} {
  set_max_delay 841.75 -ignore_clock_latency -from [get_ports scan_in*]
  set_false_path -hold -from [get_ports scan_in*]
  set_max_delay 841.75 -to [get_ports scan_out*]
}

# RESETS
# The reset pins are asynchronous and go only to their two-stage
# synchronizers. The pin-to-first-stage delay is bounded to one pixel period
# and has no hold check.
set_max_delay 841.75 -ignore_clock_latency -from [get_ports {rst_pix_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_pix_n rst_cfg_n}]

# REGISTER PORT CROSSINGS
# clk_pix and clk_cfg are asynchronous, and no crossing below has a hold
# check. The request, acknowledge and armed levels and the held read data are
# bounded to one pixel period, and the held write flag, address and data to
# 1,600 ps, two pixel periods less the skew. A held field is read only after
# its qualifier has passed a two-stage synchronizer, so it settles before it
# is used.
set request_sync [get_pins u_cfg.u_request_sync.stage_1_reg/D]
set level_syncs [get_pins {u_cfg.u_ack_sync.stage_1_reg/D u_cfg.u_armed_sync.stage_1_reg/D}]
set held_fields [get_cells u_cfg.hold_*_reg]
set held_rdata [get_cells u_cfg.pixel_rdata*_reg]

# Request level into its clk_pix synchronizer
set_max_delay 841.75 -ignore_clock_latency -from [get_clocks clk_cfg] -to $request_sync
set_false_path -hold -from [get_clocks clk_cfg] -to $request_sync

# Acknowledge and armed levels into their clk_cfg synchronizers
set_max_delay 841.75 -ignore_clock_latency -from [get_clocks clk_pix] -to $level_syncs
set_false_path -hold -from [get_clocks clk_pix] -to $level_syncs

# Held write flag, address and data, read by the pixel side after the request.
# The request passes the two synchronizer stages on the first two clk_pix
# edges after the launch and the access is taken on the third, so the fields
# have at least two pixel periods. The bound keeps 83 ps of that for skew.
set_max_delay 1600 -ignore_clock_latency -from $held_fields -to [get_clocks clk_pix]
set_false_path -hold -from $held_fields -to [get_clocks clk_pix]

# Held read data, taken into cfg_rdata after the acknowledge
set_max_delay 841.75 -ignore_clock_latency -from $held_rdata -to [get_clocks clk_cfg]
set_false_path -hold -from $held_rdata -to [get_clocks clk_cfg]
