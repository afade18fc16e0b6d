include = "signoff/vd_tile.limits.toml"
design = "designs/vd_tile.json"

[files]
synth = "build/vd_tile/1_synth.v"
odb = "build/vd_tile/final.odb"
gds = "build/vd_tile/final.gds"

# SRAM macros of the top, needed by the bench that tests the tile in place
[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the four scan chains are stitched after placement; the RTL ties scan_out low"

[[mode]]
name = "func"
sdc = ["constraints/vd_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vd_tile.shift.sdc"]

# NEIGHBOR LOOP
# Launch tile 140 ps to pm_*_out, channel 100 ps, capture tile 830 ps from pm_*_in, each derated by 5%
# (constraints/vd_tile.func.sdc gives the derivation).
[[timing.port]]
name = ["pm_lo_out*", "pm_hi_out*"]
modes = ["func"]
output_ns = [0.0, 1.07]

[[timing.port]]
name = ["pm_lo_in*", "pm_hi_in*"]
modes = ["func"]
input_ns = [0.0, 0.32]

# STALL AND RESET
# 450 ps from the pin to the clock-gate enables, derated, checked at the gate's clock pin about 60 ps early.
[[timing.port]]
name = ["stall", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.68]

# BROADCAST, LOAD BUS, DECISIONS AND LOCAL BEST
# Registered at both ends; the middle channel takes 60% of the period and the tile 40%.
[[timing.port]]
name = ["smp_*", "ld_*", "penalty*", "edge_*"]
modes = ["func"]
input_ns = [0.0, 0.75]

[[timing.port]]
name = ["dec*", "best_*"]
modes = ["func"]
output_ns = [0.0, 0.75]

# SCAN
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0
