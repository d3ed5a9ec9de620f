include = "signoff/mauchline_sr.limits.toml"
design = "build/eco1/src/design.json"

# The resynthesised patched RTL, and the ECO's final database
[files]
synth = "build/eco1/synth/1_synth.v"
odb = "build/eco1/final/final.odb"
gds = "build/eco1/final/final.gds"

# MACROS
[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram_256x128"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mauchline_sr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mauchline_sr_shift.sdc"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_pix_n", "rst_cfg_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into its own two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.handshake_req_reg"]
reason = "request level of the register-port handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.handshake_ack_reg", "u_cfg.armed_reg"]
reason = "acknowledge level and the pixel side's armed state, back to the register port"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.hold_write_reg", "u_cfg.hold_addr[*]_reg", "u_cfg.hold_wdata[*]_reg"]
reason = "held fields, read by the pixel side only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.pixel_rdata[*]_reg"]
reason = "held read data, taken into cfg_rdata only once the synchronized acknowledge is seen"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan ports stand in the RTL with their outputs tied low; flops are swapped and chains stitched in layout"

# FROZEN START
# Release 1.0's final database. Only the patch's cells are new, and only the
# gates that it leaves dead are removed: the old last gate of the coherence
# bit, and the inverters and hold buffers of the three angle inputs, which
# the new gates take from the registers' other output. The finish stage's
# fillers are not judged by the frozen placement.
[frozen]
start = "build/flow/final/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]   # the changed nets' old and new wires stay on M1 to M5
except = ["_83183_", "hold8142", "hold8161", "hold8139", "_53394_", "_53393_", "_82916_", "hold8141", "hold8160", "hold11260", "hold11287"]
reason = "gates that the patch leaves without a load, swept by eco/1/patch.tcl"

# GOALS OF THE ECO
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "nets_rerouted"
max = 200

# HAND-OFF VIEWS
# make eco1-views-commit copies 1.1's abstract and timing models from
# build/eco1/views, where make eco1-views writes them from the ECO's final
# database.
[[rebuilt]]
committed = "views/1.1/mauchline_sr.lef"
built = "build/eco1/views/mauchline_sr.lef"

[[rebuilt]]
committed = "views/1.1/mauchline_sr_ss.lib"
built = "build/eco1/views/mauchline_sr_ss.lib"

[[rebuilt]]
committed = "views/1.1/mauchline_sr_ff.lib"
built = "build/eco1/views/mauchline_sr_ff.lib"

# POWER
# Feed points where the chip's M8 straps, 25 um apart for each rail, cross
# the block's M7 straps. The lists are written by flow/scripts/power_sources.tcl
# from the block's grid (make power-sources) and pasted here. The macro power
# stands in the limits.
[power]
sources.VDD = [
  ["M7", 4.104, 12.500], ["M7", 4.104, 37.500], ["M7", 4.104, 62.500], ["M7", 4.104, 87.500], ["M7", 4.104, 112.500], ["M7", 4.104, 137.500], ["M7", 4.104, 162.500], ["M7", 4.104, 187.500], ["M7", 4.104, 212.500], ["M7", 4.104, 237.500], ["M7", 4.104, 262.500],
  ["M7", 14.904, 12.500], ["M7", 14.904, 37.500], ["M7", 14.904, 62.500], ["M7", 14.904, 87.500], ["M7", 14.904, 112.500], ["M7", 14.904, 137.500], ["M7", 14.904, 162.500], ["M7", 14.904, 187.500], ["M7", 14.904, 212.500], ["M7", 14.904, 237.500], ["M7", 14.904, 262.500],
  ["M7", 25.704, 12.500], ["M7", 25.704, 37.500], ["M7", 25.704, 62.500], ["M7", 25.704, 87.500], ["M7", 25.704, 112.500], ["M7", 25.704, 137.500], ["M7", 25.704, 162.500], ["M7", 25.704, 187.500], ["M7", 25.704, 212.500], ["M7", 25.704, 237.500], ["M7", 25.704, 262.500],
  ["M7", 36.504, 12.500], ["M7", 36.504, 37.500], ["M7", 36.504, 62.500], ["M7", 36.504, 87.500], ["M7", 36.504, 112.500], ["M7", 36.504, 137.500], ["M7", 36.504, 162.500], ["M7", 36.504, 187.500], ["M7", 36.504, 212.500], ["M7", 36.504, 237.500], ["M7", 36.504, 262.500],
  ["M7", 47.304, 12.500], ["M7", 47.304, 37.500], ["M7", 47.304, 62.500], ["M7", 47.304, 87.500], ["M7", 47.304, 112.500], ["M7", 47.304, 137.500], ["M7", 47.304, 162.500], ["M7", 47.304, 187.500], ["M7", 47.304, 212.500], ["M7", 47.304, 237.500], ["M7", 47.304, 262.500],
  ["M7", 58.104, 12.500], ["M7", 58.104, 37.500], ["M7", 58.104, 62.500], ["M7", 58.104, 87.500], ["M7", 58.104, 112.500], ["M7", 58.104, 137.500], ["M7", 58.104, 162.500], ["M7", 58.104, 187.500], ["M7", 58.104, 212.500], ["M7", 58.104, 237.500], ["M7", 58.104, 262.500],
  ["M7", 68.904, 12.500], ["M7", 68.904, 37.500], ["M7", 68.904, 62.500], ["M7", 68.904, 87.500], ["M7", 68.904, 112.500], ["M7", 68.904, 137.500], ["M7", 68.904, 162.500], ["M7", 68.904, 187.500], ["M7", 68.904, 212.500], ["M7", 68.904, 237.500], ["M7", 68.904, 262.500],
  ["M7", 79.704, 12.500], ["M7", 79.704, 37.500], ["M7", 79.704, 62.500], ["M7", 79.704, 87.500], ["M7", 79.704, 112.500], ["M7", 79.704, 137.500], ["M7", 79.704, 162.500], ["M7", 79.704, 187.500], ["M7", 79.704, 212.500], ["M7", 79.704, 237.500], ["M7", 79.704, 262.500],
  ["M7", 90.504, 12.500], ["M7", 90.504, 37.500], ["M7", 90.504, 62.500], ["M7", 90.504, 87.500], ["M7", 90.504, 112.500], ["M7", 90.504, 137.500], ["M7", 90.504, 162.500], ["M7", 90.504, 187.500], ["M7", 90.504, 212.500], ["M7", 90.504, 237.500], ["M7", 90.504, 262.500],
  ["M7", 101.304, 12.500], ["M7", 101.304, 37.500], ["M7", 101.304, 62.500], ["M7", 101.304, 87.500], ["M7", 101.304, 112.500], ["M7", 101.304, 137.500], ["M7", 101.304, 162.500], ["M7", 101.304, 187.500], ["M7", 101.304, 212.500], ["M7", 101.304, 237.500], ["M7", 101.304, 262.500],
  ["M7", 112.104, 12.500], ["M7", 112.104, 37.500], ["M7", 112.104, 62.500], ["M7", 112.104, 87.500], ["M7", 112.104, 112.500], ["M7", 112.104, 137.500], ["M7", 112.104, 162.500], ["M7", 112.104, 187.500], ["M7", 112.104, 212.500], ["M7", 112.104, 237.500], ["M7", 112.104, 262.500],
  ["M7", 122.904, 12.500], ["M7", 122.904, 37.500], ["M7", 122.904, 62.500], ["M7", 122.904, 87.500], ["M7", 122.904, 112.500], ["M7", 122.904, 137.500], ["M7", 122.904, 162.500], ["M7", 122.904, 187.500], ["M7", 122.904, 212.500], ["M7", 122.904, 237.500], ["M7", 122.904, 262.500],
  ["M7", 133.704, 12.500], ["M7", 133.704, 37.500], ["M7", 133.704, 62.500], ["M7", 133.704, 87.500], ["M7", 133.704, 112.500], ["M7", 133.704, 137.500], ["M7", 133.704, 162.500], ["M7", 133.704, 187.500], ["M7", 133.704, 212.500], ["M7", 133.704, 237.500], ["M7", 133.704, 262.500],
  ["M7", 144.504, 12.500], ["M7", 144.504, 37.500], ["M7", 144.504, 62.500], ["M7", 144.504, 87.500], ["M7", 144.504, 112.500], ["M7", 144.504, 137.500], ["M7", 144.504, 162.500], ["M7", 144.504, 187.500], ["M7", 144.504, 212.500], ["M7", 144.504, 237.500], ["M7", 144.504, 262.500],
  ["M7", 155.304, 12.500], ["M7", 155.304, 37.500], ["M7", 155.304, 62.500], ["M7", 155.304, 87.500], ["M7", 155.304, 112.500], ["M7", 155.304, 137.500], ["M7", 155.304, 162.500], ["M7", 155.304, 187.500], ["M7", 155.304, 212.500], ["M7", 155.304, 237.500], ["M7", 155.304, 262.500],
  ["M7", 166.104, 12.500], ["M7", 166.104, 37.500], ["M7", 166.104, 62.500], ["M7", 166.104, 87.500], ["M7", 166.104, 112.500], ["M7", 166.104, 137.500], ["M7", 166.104, 162.500], ["M7", 166.104, 187.500], ["M7", 166.104, 212.500], ["M7", 166.104, 237.500], ["M7", 166.104, 262.500],
  ["M7", 176.904, 12.500], ["M7", 176.904, 37.500], ["M7", 176.904, 62.500], ["M7", 176.904, 87.500], ["M7", 176.904, 112.500], ["M7", 176.904, 137.500], ["M7", 176.904, 162.500], ["M7", 176.904, 187.500], ["M7", 176.904, 212.500], ["M7", 176.904, 237.500], ["M7", 176.904, 262.500],
  ["M7", 187.704, 12.500], ["M7", 187.704, 37.500], ["M7", 187.704, 62.500], ["M7", 187.704, 87.500], ["M7", 187.704, 112.500], ["M7", 187.704, 137.500], ["M7", 187.704, 162.500], ["M7", 187.704, 187.500], ["M7", 187.704, 212.500], ["M7", 187.704, 237.500], ["M7", 187.704, 262.500],
  ["M7", 198.504, 12.500], ["M7", 198.504, 37.500], ["M7", 198.504, 62.500], ["M7", 198.504, 87.500], ["M7", 198.504, 112.500], ["M7", 198.504, 137.500], ["M7", 198.504, 162.500], ["M7", 198.504, 187.500], ["M7", 198.504, 212.500], ["M7", 198.504, 237.500], ["M7", 198.504, 262.500],
]
sources.VSS = [
  ["M7", 3.080, 25.000], ["M7", 3.080, 50.000], ["M7", 3.080, 75.000], ["M7", 3.080, 100.000], ["M7", 3.080, 125.000], ["M7", 3.080, 150.000], ["M7", 3.080, 175.000], ["M7", 3.080, 200.000], ["M7", 3.080, 225.000], ["M7", 3.080, 250.000], ["M7", 3.080, 275.000],
  ["M7", 13.880, 25.000], ["M7", 13.880, 50.000], ["M7", 13.880, 75.000], ["M7", 13.880, 100.000], ["M7", 13.880, 125.000], ["M7", 13.880, 150.000], ["M7", 13.880, 175.000], ["M7", 13.880, 200.000], ["M7", 13.880, 225.000], ["M7", 13.880, 250.000], ["M7", 13.880, 275.000],
  ["M7", 24.680, 25.000], ["M7", 24.680, 50.000], ["M7", 24.680, 75.000], ["M7", 24.680, 100.000], ["M7", 24.680, 125.000], ["M7", 24.680, 150.000], ["M7", 24.680, 175.000], ["M7", 24.680, 200.000], ["M7", 24.680, 225.000], ["M7", 24.680, 250.000], ["M7", 24.680, 275.000],
  ["M7", 35.480, 25.000], ["M7", 35.480, 50.000], ["M7", 35.480, 75.000], ["M7", 35.480, 100.000], ["M7", 35.480, 125.000], ["M7", 35.480, 150.000], ["M7", 35.480, 175.000], ["M7", 35.480, 200.000], ["M7", 35.480, 225.000], ["M7", 35.480, 250.000], ["M7", 35.480, 275.000],
  ["M7", 46.280, 25.000], ["M7", 46.280, 50.000], ["M7", 46.280, 75.000], ["M7", 46.280, 100.000], ["M7", 46.280, 125.000], ["M7", 46.280, 150.000], ["M7", 46.280, 175.000], ["M7", 46.280, 200.000], ["M7", 46.280, 225.000], ["M7", 46.280, 250.000], ["M7", 46.280, 275.000],
  ["M7", 57.080, 25.000], ["M7", 57.080, 50.000], ["M7", 57.080, 75.000], ["M7", 57.080, 100.000], ["M7", 57.080, 125.000], ["M7", 57.080, 150.000], ["M7", 57.080, 175.000], ["M7", 57.080, 200.000], ["M7", 57.080, 225.000], ["M7", 57.080, 250.000], ["M7", 57.080, 275.000],
  ["M7", 67.880, 25.000], ["M7", 67.880, 50.000], ["M7", 67.880, 75.000], ["M7", 67.880, 100.000], ["M7", 67.880, 125.000], ["M7", 67.880, 150.000], ["M7", 67.880, 175.000], ["M7", 67.880, 200.000], ["M7", 67.880, 225.000], ["M7", 67.880, 250.000], ["M7", 67.880, 275.000],
  ["M7", 78.680, 25.000], ["M7", 78.680, 50.000], ["M7", 78.680, 75.000], ["M7", 78.680, 100.000], ["M7", 78.680, 125.000], ["M7", 78.680, 150.000], ["M7", 78.680, 175.000], ["M7", 78.680, 200.000], ["M7", 78.680, 225.000], ["M7", 78.680, 250.000], ["M7", 78.680, 275.000],
  ["M7", 89.480, 25.000], ["M7", 89.480, 50.000], ["M7", 89.480, 75.000], ["M7", 89.480, 100.000], ["M7", 89.480, 125.000], ["M7", 89.480, 150.000], ["M7", 89.480, 175.000], ["M7", 89.480, 200.000], ["M7", 89.480, 225.000], ["M7", 89.480, 250.000], ["M7", 89.480, 275.000],
  ["M7", 100.280, 25.000], ["M7", 100.280, 50.000], ["M7", 100.280, 75.000], ["M7", 100.280, 100.000], ["M7", 100.280, 125.000], ["M7", 100.280, 150.000], ["M7", 100.280, 175.000], ["M7", 100.280, 200.000], ["M7", 100.280, 225.000], ["M7", 100.280, 250.000], ["M7", 100.280, 275.000],
  ["M7", 111.080, 25.000], ["M7", 111.080, 50.000], ["M7", 111.080, 75.000], ["M7", 111.080, 100.000], ["M7", 111.080, 125.000], ["M7", 111.080, 150.000], ["M7", 111.080, 175.000], ["M7", 111.080, 200.000], ["M7", 111.080, 225.000], ["M7", 111.080, 250.000], ["M7", 111.080, 275.000],
  ["M7", 121.880, 25.000], ["M7", 121.880, 50.000], ["M7", 121.880, 75.000], ["M7", 121.880, 100.000], ["M7", 121.880, 125.000], ["M7", 121.880, 150.000], ["M7", 121.880, 175.000], ["M7", 121.880, 200.000], ["M7", 121.880, 225.000], ["M7", 121.880, 250.000], ["M7", 121.880, 275.000],
  ["M7", 132.680, 25.000], ["M7", 132.680, 50.000], ["M7", 132.680, 75.000], ["M7", 132.680, 100.000], ["M7", 132.680, 125.000], ["M7", 132.680, 150.000], ["M7", 132.680, 175.000], ["M7", 132.680, 200.000], ["M7", 132.680, 225.000], ["M7", 132.680, 250.000], ["M7", 132.680, 275.000],
  ["M7", 143.480, 25.000], ["M7", 143.480, 50.000], ["M7", 143.480, 75.000], ["M7", 143.480, 100.000], ["M7", 143.480, 125.000], ["M7", 143.480, 150.000], ["M7", 143.480, 175.000], ["M7", 143.480, 200.000], ["M7", 143.480, 225.000], ["M7", 143.480, 250.000], ["M7", 143.480, 275.000],
  ["M7", 154.280, 25.000], ["M7", 154.280, 50.000], ["M7", 154.280, 75.000], ["M7", 154.280, 100.000], ["M7", 154.280, 125.000], ["M7", 154.280, 150.000], ["M7", 154.280, 175.000], ["M7", 154.280, 200.000], ["M7", 154.280, 225.000], ["M7", 154.280, 250.000], ["M7", 154.280, 275.000],
  ["M7", 165.080, 25.000], ["M7", 165.080, 50.000], ["M7", 165.080, 75.000], ["M7", 165.080, 100.000], ["M7", 165.080, 125.000], ["M7", 165.080, 150.000], ["M7", 165.080, 175.000], ["M7", 165.080, 200.000], ["M7", 165.080, 225.000], ["M7", 165.080, 250.000], ["M7", 165.080, 275.000],
  ["M7", 175.880, 25.000], ["M7", 175.880, 50.000], ["M7", 175.880, 75.000], ["M7", 175.880, 100.000], ["M7", 175.880, 125.000], ["M7", 175.880, 150.000], ["M7", 175.880, 175.000], ["M7", 175.880, 200.000], ["M7", 175.880, 225.000], ["M7", 175.880, 250.000], ["M7", 175.880, 275.000],
  ["M7", 186.680, 25.000], ["M7", 186.680, 50.000], ["M7", 186.680, 75.000], ["M7", 186.680, 100.000], ["M7", 186.680, 125.000], ["M7", 186.680, 150.000], ["M7", 186.680, 175.000], ["M7", 186.680, 200.000], ["M7", 186.680, 225.000], ["M7", 186.680, 250.000], ["M7", 186.680, 275.000],
  ["M7", 197.480, 25.000], ["M7", 197.480, 50.000], ["M7", 197.480, 75.000], ["M7", 197.480, 100.000], ["M7", 197.480, 125.000], ["M7", 197.480, 150.000], ["M7", 197.480, 175.000], ["M7", 197.480, 200.000], ["M7", 197.480, 225.000], ["M7", 197.480, 250.000], ["M7", 197.480, 275.000],
]
