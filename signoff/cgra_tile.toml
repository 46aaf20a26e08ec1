# Hardened tile, tested where it stands in the cluster's testbench

include = "signoff/cgra_tile.limits.toml"
design = "designs/cgra_tile.json"

[vars]
build = "build/cgra_tile"

[files]
synth = "$build/synth/cgra_tile.v"
def = "$build/final/cgra_tile.def"
gds = "$build/final/cgra_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/cgra_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cgra_tile.shift.sdc"]

# A tile-to-tile cycle gives 35% of the period to the sending tile and 50% to
# the receiving one, in both modes and on both clocks. For hold, inputs from a
# neighbour in the same row are taken from 15 ps after the receiving tile's
# mean clock on (1.2% of the core period, 0.15% of the shift period), and
# inputs from the other row from 7 ps after it (0.56% and 0.07%). For each
# key, the first entry that matches a port binds.
[[timing.port]]
name = ["link_w_in*", "link_e_in*", "chain_in*", "res_in*"]
modes = ["func"]
input_pct = [1.2, 50.0]

[[timing.port]]
name = ["link_w_in*", "link_e_in*", "chain_in*", "res_in*"]
modes = ["shift"]
input_pct = [0.15, 50.0]

[[timing.port]]
name = ["link_n_in*", "link_s_in*"]
modes = ["func"]
input_pct = [0.56, 50.0]

[[timing.port]]
name = ["link_n_in*", "link_s_in*"]
modes = ["shift"]
input_pct = [0.07, 50.0]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 65.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, so only the layout has the chains"

# The cluster's testbench instantiates the library SRAM, which needs a model
# with its pins at this level too.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]
