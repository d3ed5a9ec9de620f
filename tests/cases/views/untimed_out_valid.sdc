# Every path to out_valid cut
set_false_path -to [get_ports out_valid]
