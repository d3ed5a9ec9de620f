kind = "block"
kit = "asap7"
cells = 96000   # ceiling, twice the planned size of about 48,000 cells, since synthesis settings alone move the count by half

# CLOCKS
[[timing.clock]]
name = "clk_pix"
modes = ["func"]
period_ns = 0.84175   # 1.188 GHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = "clk_pix"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_cfg"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# PORTS
[[timing.port]]
name = ["in_*"]          # west, input stream and its ready
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["out_*"]         # east, output stream and its ready
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.340]

[[timing.port]]
name = ["cfg_*"]         # south, register port on clk_cfg
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_*"]        # south, scan shift
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# LAYOUT
[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram7_2048x39 = 2.5
macro_mw.fakeram_256x128 = 4.0

# GOALS
[[goal]]
figure = "bench_frame_cycles"
max = 9300000

# Outline frozen with the RTL: die 201.906 x 281.88 um, 1.4:1, 53% utilization
[[goal]]
figure = "die_area_um2"
min = 56900
max = 56914
