# FUNCTIONAL CONSTRAINTS
source [file join [file dirname [info script]] mauchline_sr_func.sdc]

# MODE
# Repair in the flow sees the scan enable free. The enable net is then
# buffered like any other, and the scan inputs get the hold repair that the
# shift mode needs. Sign-off times each mode with its own file.
unset_case_analysis [get_ports scan_en]

# SCAN INPUTS
# The shift mode's minimum delay, against the clock of each chain, so that
# repair covers shift hold at the chain inputs. Chain 7 runs on clk_cfg. The
# maximum delay is zero because shift timing has a far longer period. The
# scan outputs keep their functional bound.
set scan_inputs [get_ports -filter "direction == input" scan_in*]
unset_path_exceptions -from $scan_inputs
set pix_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$pix -max 0 $pix_scan_in
set_input_delay {*}$pix -min 0 $pix_scan_in
set_input_delay {*}$cfg -max 0 [get_ports {scan_in[7]}]
set_input_delay {*}$cfg -min 0 [get_ports {scan_in[7]}]

# MACRO HOLD
# Hold at the SRAM pins is repaired against 15 ps more uncertainty than at
# the registers. On estimated wires the repair left the kernel bank's write
# data 13 ps short of its extracted hold at FF.
set_clock_uncertainty -hold 23 [get_pins *u_macro/clk]
