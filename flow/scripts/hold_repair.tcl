# HOLD REPAIR IN TWO PASSES
# The resizer repairs hold with one cell, the one with most delay per area,
# which is HB4 at 35 to 50 ps at FF, by its load. Endpoints that miss zero get it first.
# The rest, a few ps short of the margin, then get the smallest hold cell
# alone, so that the repair still ends at the flow's margin.
proc repair_hold {setup_margin} {
  repair_timing -hold -setup_margin $setup_margin -hold_margin 0.0 -max_buffer_percent 20
  set larger [get_lib_cells {*/BUF* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
  set_dont_use $larger
  repair_timing -hold -setup_margin $setup_margin -hold_margin $::hold_margin -max_buffer_percent 20
  unset_dont_use $larger
  set_dont_use $::dont_use_cells
}
