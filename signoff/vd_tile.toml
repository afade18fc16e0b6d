include = "signoff/vd_tile.limits.toml"
design = "designs/vd_tile.json"

[files]
synth = "build/vd_tile/synth.v"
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
# Launch tile 120 ps to pm_*_out; channel 100 ps and capture 850 ps, 5% derate, 25 ps setup, 50 ps neighbor skew
# and 15 ps clock derate stay outside: 1.25 - 0.035 - 0.126 = 1.089 ns of output delay.
[[timing.port]]
name = ["pm_lo_out*", "pm_hi_out*"]
modes = ["func"]
output_ns = [0.0, 1.09]

# Capture tile 850 ps from pm_*_in: launch 120 ps and channel 100 ps derated, 50 ps skew and 15 ps clock derate
# arrive before the pins, 0.231 + 0.050 + 0.015 = 0.296 ns of input delay.
[[timing.port]]
name = ["pm_lo_in*", "pm_hi_in*"]
modes = ["func"]
input_ns = [0.0, 0.30]

# STALL
# 450 ps from the stall pin to the clock-gate enables, derated to 472 ps, checked at the gate's clock pin, which sees
# the edge about 60 ps early: 1.25 - 0.035 - 0.060 - 0.472 = 0.683 ns of input delay.
[[timing.port]]
name = ["stall"]
modes = ["func"]
input_ns = [0.0, 0.68]
