include = ["signoff/mld_top.limits.toml", "signoff/mld_top.sources.toml"]
design = "design.json"

[files]
synth = "build/mld_top/results/asap7/mld_top/base/1_2_yosys.v"
odb = "build/mld_top/results/asap7/mld_top/base/6_final.odb"
gds = "build/mld_top/results/asap7/mld_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mld_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mld_top_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# The tile as hardened: its GDS, and the abstract and timing views that
# the top flow writes from its final database
[[macro]]
name = "mld_tile"
gds = "build/mld_tile/results/asap7/mld_tile/base/6_final.gds"
lef = "build/mld_top/views/mld_tile.lef"
lib = { slow = "build/mld_top/views/mld_tile_slow.lib", typical = "build/mld_top/views/mld_tile_typical.lib", fast = "build/mld_top/views/mld_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"
