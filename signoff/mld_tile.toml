include = "signoff/mld_tile.limits.toml"
design = "designs/mld_tile.json"

[files]
synth = "build/mld_tile/results/asap7/mld_tile/base/1_2_yosys.v"
odb = "build/mld_tile/results/asap7/mld_tile/base/6_final.odb"
gds = "build/mld_tile/results/asap7/mld_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mld_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mld_tile_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"
