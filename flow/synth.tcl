source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# ARRAYS
# The front end reads every unpacked register array as a memory. Map each
# element to its own flops here, because the memory passes in synth join
# neighbouring elements into wide words and the flops are then named by word
# instead of by element.
memory_collect
memory_map

# GENERIC SYNTHESIS
# State machines keep their RTL encoding, so that every flop keeps its name.
set synth_args [concat $::env(SYNTH_ARGS) -nofsm -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -top $::env(DESIGN_NAME) -flatten -run :fine {*}$synth_args

# The four row selects of u_line_grid hold the same one-hot bits in
# rotation. Their flops are kept apart, because a merged copy drives two rows
# of the macro read path, and the comparison with the RTL then cannot prove
# the row words behind it.
setattr -set keep 1 w:u_line_grid.row_source* %ci1 t:\$dff %i

synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print

# FLOP NAMES
# Split the register buses and name every flop after its own bit, so that the
# equivalence proof pairs registers by name.
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*
opt -purge

# FLOPS
dfflibmap -liberty $::env(DFF_LIB_FILE) {*}$lib_dont_use_args
opt
setundef -zero

# LOGIC
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
