source flow/scripts/route_settings.tcl

# The routed database, or the ECO's where FINISH_START_DB names it
set start_db [expr {[info exists ::env(FINISH_START_DB)] ? $::env(FINISH_START_DB) : "$route_dir/detail_route.odb"}]
read_db $start_db
read_corner_libraries
read_tree_constraints
set block [ord::get_db_block]

# FILL
# Plain fillers only. Decap cells placed after routing can break spacing to
# the wires above them.
filler_placement $fill_masters
check_placement -verbose

# SUPPLY CONNECTIONS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

report_design_area

# FINAL DATABASE
write_db $final_dir/final.odb
write_def $final_dir/final.def
puts "saved $final_dir/final.odb and final.def"

# GDS
# The cells are kept as instances of the kit's GDS cells. The LEF files are
# given to KLayout by absolute path, since a .lyt looks for them relative to
# the DEF.
set lefs [concat $tech_lef $cell_lefs $macro_lefs]
set gds_files {}
foreach vt $vt_flavours {
  lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
exec $::env(PYTHON_EXE) flow/scripts/stream_gds.py \
  --tech $platform_dir/KLayout/asap7.lyt --def $final_dir/final.def \
  --lef {*}$lefs --gds {*}$gds_files --top $design --out $final_dir/final.gds \
  >@ stdout 2>@ stderr
puts "saved $final_dir/final.gds"

# PARASITICS
# The kit has one set of extraction rules, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/final.spef
puts "saved $final_dir/final.spef"

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules and the kit no diode cell,
# so the check is run and its count reported, and nothing is repaired. On
# the routed block it takes over ten minutes, so it runs after the files
# are written.
check_antennas -report_file $final_dir/antennas.rpt
