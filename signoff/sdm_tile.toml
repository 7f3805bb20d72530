# sdm_tile: the implementation's side of sign-off (paths, modes, inserted scan, crossings)
include = "signoff/sdm_tile.limits.toml"
design = "designs/sdm_tile.json"
patience = 2

[files]
synth = "build/sdm_tile/synth/sdm_tile.v"
def = "build/sdm_tile/sdm_tile.final.def"
gds = "build/sdm_tile/sdm_tile.gds"

# functional mode; scan_en and test_mode held at 0
[[mode]]
name = "func"
sdc = ["flow/constraints/sdm_tile.sdc"]

# scan shift at 20 ns; test_mode held at 1, scan_en timed
[[mode]]
name = "shift"
sdc = ["flow/constraints/sdm_tile.sdc"]

# the SRAMs of the top are simulated from the kit's models when the top's bench tests this tile
# Tile port budgets: every tile port is registered at the pin and the hop to the top's register is a
# plain wire, so the outside takes 5.5 ns of the 8.0 ns period (derived in the plan, Tile ports)
[[timing.port]]
name = ["bc_*", "cand*", "min_*", "rst_n"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*", "test_mode"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "clk"
driver = "sg13g2_buf_8"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow; the RTL declares the ports only"

# shift mode bypasses the reset synchronizer, so scan drives the reset directly
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode selects rst_n itself as the tile reset while scan shifts"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the top's synchronized reset is synchronized again by the tile's own two-stage reset synchronizer"

# Own goals of Release 2.0, the 125 MHz grade. Energy per symbol must not rise against Release 1.4,
# whose tile drew 23.157 mW in the workload window at 8.51 ns (run S08): 23.157 x 8.51 / 8.0. The cell
# area may grow by 2 % over Release 1.4's 286,866 um2 (run S08).
[[goal]]
figure = "power_mw"
max = 24.63

[[goal]]
figure = "cell_area_um2"
max = 292600
