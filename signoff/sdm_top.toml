# sdm_top: the implementation's side of sign-off (paths, modes, blocks, inserted scan, crossings)
include = "signoff/sdm_top.limits.toml"
design = "designs/sdm_top.json"
patience = 3

[files]
synth = "build/sdm_top/synth_eco/sdm_top.v"
def = "build/sdm_top/sdm_top.final.def"
gds = "build/sdm_top/sdm_top.gds"

# functional mode; scan_en and test_mode held at 0
[[mode]]
name = "func"
sdc = ["flow/constraints/sdm_top.func.sdc"]

# scan shift at 20 ns on both clocks; test_mode held at 1, scan_en timed
[[mode]]
name = "shift"
sdc = ["flow/constraints/sdm_top.shift.sdc"]

# reset inputs: asynchronous, each into its own synchronizer; the limits give them no driver
[[timing.port]]
name = ["rst_n", "ring_rst_n"]
driver = "sg13g2_buf_2"

# functional ports in shift mode: held by the tester, timed at the shift period like the scan ports
[[timing.port]]
name = ["sym_*", "est_*", "llr_credit", "ring_in_*"]
modes = ["shift"]
input_ns = [0.0, 8.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = ["llr_valid", "llr_stream", "llr_last", "llr_data*", "ring_out_*"]
modes = ["shift"]
output_ns = [0.0, 8.0]
load_ff = 15

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# the hardened tile, from its own layout
[[macro]]
name = "sdm_tile"
lef = "build/sdm_tile/sdm_tile.lef"
gds = "build/sdm_tile/sdm_tile.gds"
lib = { slow = "build/sdm_tile/sdm_tile_slow.lib", typical = "build/sdm_tile/sdm_tile_typ.lib", fast = "build/sdm_tile/sdm_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0, "u_tile*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow; the RTL declares the ports only and ties the tiles' scan inputs low, which the chains drive and which matter only while scan_en is high"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode selects the raw resets while scan shifts"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each domain's reset enters its own two-stage reset synchronizer"

# ring nodes: each four-phase handshake crosses on two-stage synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_control.u_handshake.request", "u_ring_control.u_handshake.acknowledge", "u_ring_weight.u_handshake.request", "u_ring_weight.u_handshake.acknowledge", "u_ring_table.u_handshake.request", "u_ring_table.u_handshake.acknowledge"]
reason = "request (ring_clk into clk) and acknowledge (clk into ring_clk) of each ring node's handshake, each into its own two-stage sdm_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_weight.shadow_radial_weight", "u_ring_weight.shadow_llr_scale", "u_ring_control.status_clear", "u_ring_table.table_write", "u_ring_table.table_macro", "u_ring_table.table_sector", "u_ring_table.table_write_data"]
reason = "ring registers held still while their node's request is high; the clk side loads or uses them under the synchronized request, except the table write word, which it loads at e6, 8 clk cycles after the launch, where a ring reset may have withdrawn the request; no start can load that word again until its data bytes pass, at least 5 ring cycles after the ring reset, so with clk at its rated period and ring_clk at 25 MHz or slower the word is still when e6 loads it"

[[crossing]]
scheme = "qualified"
from = ["u_sector_table.table_read_data", "u_status.status_flags", "u_status.status_credit"]
reason = "clk results held still from their completion until the next request; the ring side copies them on the synchronized acknowledge, or after a collect that answered not done has passed, and no start can raise the next request before that copy"

# The top has far more than 10,000 cells, so its decks run the main rules as a release does; the
# extra rules ran for over an hour on this die
[decks]
extra_rules = false

# scan ports in functional mode: scan_en is held at 0, so they reach only the scan data inputs;
# the layout flow times them at 2 ns so that those paths get hold repair
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_2"
load_ff = 15

# Own goals of Release 2.0, the 125 MHz grade, besides the specification's limits. Energy per symbol
# must not rise against Release 1.4, whose top drew 251.76 mW with its tiles in the workload window at
# 8.51 ns (run S08): 251.76 x 8.51 / 8.0. The cell area may grow by 2 % over Release 1.4's
# 782,827 um2 (run S08).
[[goal]]
figure = "cell_area_um2"
max = 798480

[[goal]]
figure = "power_mw"
max = 267.80
