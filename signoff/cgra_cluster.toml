# Cluster top with eight hardened tiles and the two library SRAMs

include = "signoff/cgra_cluster.limits.toml"
design = "design.json"

[vars]
build = "build/cgra_cluster"
tile = "build/cgra_tile"

[files]
synth = "$build/synth/cgra_cluster.v"
def = "$build/final/cgra_cluster.def"
gds = "$build/final/cgra_cluster.gds"

[[mode]]
name = "func"
sdc = ["constraints/cgra_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cgra_cluster.shift.sdc"]

# The kit's macro with the bench's own model, which keeps the X on the read
# port while the enable is low.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "cgra_tile"
lef = "$tile/abstract/cgra_tile.lef"
gds = "$tile/final/cgra_tile.gds"
lib = { slow = "$tile/abstract/cgra_tile_SS.lib", typical = "$tile/abstract/cgra_tile_TT.lib", fast = "$tile/abstract/cgra_tile_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, so only the layout has the chains"

# rst_n also gates s_axis_tready and m_axis_tvalid directly. That path runs
# from port to port through no register, so it is no crossing here, and the
# SDC bounds it with a maximum delay. Scan shift is not searched for
# crossings, because every scan enable is held at 1 there, so the entries name
# the functional mode only and shift needs none of its own.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_ingress.*", "u_egress.*"]
modes = ["func"]
reason = "rst_n gates the beat that the ingress takes and the pop of the egress at the same edge as it gates the ports' handshakes, so each unit acts only on transfers its port shows (Interface document, Resets). Like the ports, they sample rst_n asynchronously: a fall close to an edge can leave one beat of the packet it cuts taken at one side and not the other, and the synchronised reset clears both units from the third edge on. The bench's resets run holds a refused beat through the reset for one to four edges."

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_mbist.*"]
modes = ["func"]
reason = "rst_n gates mbist_start in front of the memory test's start register, so a start sampled while rst_n is low starts nothing (Interface document, Memory BIST). The register samples rst_n asynchronously: a fall close to an edge can take or drop the start sampled at that edge, and a start it takes is one the reset then cuts, since the synchronised reset clears the test from the third edge on. The bench's resets run samples a start at the first edge of a reset with the ingress closed."

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, taken into the core clock by the two registers of cgra_sync"

[[allow]]
what = "constant_output"
names = ["m_axis_tlast"]
reason = "every egress beat is a packet of its own, so tlast is always 1"
