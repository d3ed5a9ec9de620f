# FUNCTIONAL CONSTRAINTS
source [file join [file dirname [info script]] mauchline_sr_func.sdc]

# MODE
# Repair in the flow sees the scan enable free. The enable net is then
# buffered like any other, and the scan inputs get the hold repair that the
# shift mode needs. Sign-off times each mode with its own file.
unset_case_analysis [get_ports scan_en]

# SCAN PORTS
# The shift mode's minimum delays, against the clock of each chain. Chain 7
# runs on clk_cfg. The maximum delays are zero because shift timing has a far
# longer period.
set scan_inputs [get_ports -filter "direction == input" scan_in*]
unset_path_exceptions -from $scan_inputs
unset_path_exceptions -to [get_ports scan_out*]
set pix_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set pix_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$pix -max 0 $pix_scan_in
set_input_delay {*}$pix -min 0 $pix_scan_in
set_output_delay {*}$pix -max 0 $pix_scan_out
set_output_delay {*}$pix -min 0 $pix_scan_out
set_input_delay {*}$cfg -max 0 [get_ports {scan_in[7]}]
set_input_delay {*}$cfg -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$cfg -max 0 [get_ports {scan_out[7]}]
set_output_delay {*}$cfg -min 0 [get_ports {scan_out[7]}]
