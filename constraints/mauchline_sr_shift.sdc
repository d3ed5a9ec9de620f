# CLOCKS
# Both clock pins carry the tester's shift clock.
create_clock -name clk_pix -period 10000 [get_ports clk_pix]
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]
set_clock_uncertainty -setup 25 [get_clocks clk_pix]
set_clock_uncertainty -setup 150 [get_clocks clk_cfg]
set_clock_uncertainty -hold 8 [get_clocks {clk_pix clk_cfg}]

# MODE
# Shift mode: the scan enable is held high, so every clock gate is open and
# every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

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

# South, scan
# Seven chains are clocked by clk_pix and chain 7 by clk_cfg. In this mode
# both clock pins carry the one shift clock, and each chain's pins are timed
# against the mean arrival of its own clock, as in the flow's constraints.
# Timed against clk_pix, scan_out[7] missed its hold at FF by 14 ps, since
# the clk_pix registers are clocked 131 ps after the clk_cfg ones there.
set pix_scan_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set pix_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$pix -max 4000 $pix_scan_in
set_input_delay {*}$pix -min 0 $pix_scan_in
set_output_delay {*}$pix -max 4000 $pix_scan_out
set_output_delay {*}$pix -min 0 $pix_scan_out
set_input_delay {*}$cfg -max 4000 [get_ports {scan_in[7]}]
set_input_delay {*}$cfg -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$cfg -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$cfg -min 0 [get_ports {scan_out[7]}]

# Stream and register ports
# The tester holds the functional inputs and ignores the functional outputs
# while it shifts. They have no budget in this mode and are only bounded to
# one shift period.
set functional_in [get_ports -filter "direction == input" {in_* out_* cfg_*}]
set functional_out [get_ports -filter "direction == output" {in_* out_* cfg_*}]
set_max_delay 10000 -ignore_clock_latency -from $functional_in
set_false_path -hold -from $functional_in
set_max_delay 10000 -to $functional_out

# RESETS
# The reset pins are asynchronous and go only to their two-stage
# synchronizers. The pin-to-first-stage delay is bounded to one pixel period
# and has no hold check.
set_max_delay 841.75 -ignore_clock_latency -from [get_ports {rst_pix_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_pix_n rst_cfg_n}]

# REGISTER PORT CROSSINGS
# The functional crossings keep their functional bounds, one pixel period for
# the request, acknowledge and armed levels and the held read data and
# 1,600 ps for the held write flag, address and data, and have no hold check,
# so that shift timing adds no buffers to them.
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
# It ends at the pixel registers, because here the scan outputs are timed
# against clk_pix too and the last flop of chain 7 is a held field.
set pixel_registers [all_registers -clock clk_pix]
set_max_delay 1600 -ignore_clock_latency -from $held_fields -to $pixel_registers
set_false_path -hold -from $held_fields -to $pixel_registers

# Held read data, taken into cfg_rdata after the acknowledge
set_max_delay 841.75 -ignore_clock_latency -from $held_rdata -to [get_clocks clk_cfg]
set_false_path -hold -from $held_rdata -to [get_clocks clk_cfg]
