include = "signoff/sce_top.limits.toml"
design = "design.json"
# 16 tiles and 22 macros: every tool gets three times its usual time.
patience = 3

[files]
synth = "build/sce_top/results/asap7/sce_top/base/1_2_yosys.v"
odb = "build/sce_top/results/asap7/sce_top/swap/6_final.odb"
gds = "build/sce_top/results/asap7/sce_top/swap/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sce_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sce_top_shift.sdc"]

[timing]
max_slew_ns = 0.15
max_fanout = 32

# Drivers and loads at every port, and the scan ports' budget
[[timing.port]]
name = "*"
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["m_axis_*"]
load_ff = 20

# Macros: the hardened tile from its views, and the SRAMs with the project's own models
[[macro]]
name = "sce_tile"
lef = "build/views/sce_tile.lef"
gds = "build/sce_tile/results/asap7/sce_tile/base/6_final.gds"
lib = { slow = "build/views/sce_tile_ss.lib", typical = "build/views/sce_tile_tt.lib", fast = "build/views/sce_tile_ff.lib" }

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# rst_n is asynchronous at the pin and meets sce_reset_sync's two flops.
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "outside reset pin into the two-flop reset synchronizer"

# Scan data reaches a tile's scan inputs only through the stitched chains, and in func mode
# scan_en holds every flop on its functional input.
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_tile_*.scan_in"]
modes = ["func"]
reason = "scan data into the tiles' chain heads, read only while scan_en is high in shift mode"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the top's own four chains are stitched after placement; the tile chains are joined in pairs in the RTL"
