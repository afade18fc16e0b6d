include = "signoff/vd_top.limits.toml"
design = "designs/vd_top.json"

[files]
synth = "build/vd_top/1_synth.v"
odb = "build/vd_top/final.odb"
gds = "build/vd_top/final.gds"

# SRAM macros, simulated by our own models
[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# hardened tile
[[macro]]
name = "vd_tile"
lef = "build/vd_tile/vd_tile.lef"
gds = "build/vd_tile/final.gds"
lib = { slow = "build/vd_tile/vd_tile_SS.lib", typical = "build/vd_tile/vd_tile_TT.lib", fast = "build/vd_tile/vd_tile_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement; the RTL ties scan_out low"

[[mode]]
name = "func"
sdc = ["constraints/vd_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vd_top.shift.sdc"]
