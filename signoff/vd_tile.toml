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

# POWER
# The tile is fed from the top's M8 straps (1.6 um, 10.8 um pitch) through stacked vias
# onto its own M5 supply pins, so the feed points are the crossings of the two. Their
# heights are those of tile 0 in the top's floorplan (row at y = 97.74 um).
[power]
sources.VDD = [
  ["M5", 2.772, 6.72], ["M5", 5.748, 6.72], ["M5", 8.724, 6.72], ["M5", 11.700, 6.72], ["M5", 14.676, 6.72], ["M5", 17.652, 6.72], ["M5", 20.628, 6.72], ["M5", 23.604, 6.72], ["M5", 26.580, 6.72], ["M5", 29.556, 6.72], ["M5", 32.532, 6.72], ["M5", 35.508, 6.72], ["M5", 38.484, 6.72], ["M5", 41.460, 6.72], ["M5", 44.436, 6.72], ["M5", 47.412, 6.72], ["M5", 50.388, 6.72], ["M5", 53.364, 6.72], ["M5", 56.340, 6.72], ["M5", 59.316, 6.72], ["M5", 62.292, 6.72], ["M5", 65.268, 6.72], ["M5", 68.244, 6.72], ["M5", 71.220, 6.72], ["M5", 74.196, 6.72],
  ["M5", 2.772, 17.52], ["M5", 5.748, 17.52], ["M5", 8.724, 17.52], ["M5", 11.700, 17.52], ["M5", 14.676, 17.52], ["M5", 17.652, 17.52], ["M5", 20.628, 17.52], ["M5", 23.604, 17.52], ["M5", 26.580, 17.52], ["M5", 29.556, 17.52], ["M5", 32.532, 17.52], ["M5", 35.508, 17.52], ["M5", 38.484, 17.52], ["M5", 41.460, 17.52], ["M5", 44.436, 17.52], ["M5", 47.412, 17.52], ["M5", 50.388, 17.52], ["M5", 53.364, 17.52], ["M5", 56.340, 17.52], ["M5", 59.316, 17.52], ["M5", 62.292, 17.52], ["M5", 65.268, 17.52], ["M5", 68.244, 17.52], ["M5", 71.220, 17.52], ["M5", 74.196, 17.52],
  ["M5", 2.772, 28.32], ["M5", 5.748, 28.32], ["M5", 8.724, 28.32], ["M5", 11.700, 28.32], ["M5", 14.676, 28.32], ["M5", 17.652, 28.32], ["M5", 20.628, 28.32], ["M5", 23.604, 28.32], ["M5", 26.580, 28.32], ["M5", 29.556, 28.32], ["M5", 32.532, 28.32], ["M5", 35.508, 28.32], ["M5", 38.484, 28.32], ["M5", 41.460, 28.32], ["M5", 44.436, 28.32], ["M5", 47.412, 28.32], ["M5", 50.388, 28.32], ["M5", 53.364, 28.32], ["M5", 56.340, 28.32], ["M5", 59.316, 28.32], ["M5", 62.292, 28.32], ["M5", 65.268, 28.32], ["M5", 68.244, 28.32], ["M5", 71.220, 28.32], ["M5", 74.196, 28.32],
  ["M5", 2.772, 39.12], ["M5", 5.748, 39.12], ["M5", 8.724, 39.12], ["M5", 11.700, 39.12], ["M5", 14.676, 39.12], ["M5", 17.652, 39.12], ["M5", 20.628, 39.12], ["M5", 23.604, 39.12], ["M5", 26.580, 39.12], ["M5", 29.556, 39.12], ["M5", 32.532, 39.12], ["M5", 35.508, 39.12], ["M5", 38.484, 39.12], ["M5", 41.460, 39.12], ["M5", 44.436, 39.12], ["M5", 47.412, 39.12], ["M5", 50.388, 39.12], ["M5", 53.364, 39.12], ["M5", 56.340, 39.12], ["M5", 59.316, 39.12], ["M5", 62.292, 39.12], ["M5", 65.268, 39.12], ["M5", 68.244, 39.12], ["M5", 71.220, 39.12], ["M5", 74.196, 39.12],
  ["M5", 2.772, 49.92], ["M5", 5.748, 49.92], ["M5", 8.724, 49.92], ["M5", 11.700, 49.92], ["M5", 14.676, 49.92], ["M5", 17.652, 49.92], ["M5", 20.628, 49.92], ["M5", 23.604, 49.92], ["M5", 26.580, 49.92], ["M5", 29.556, 49.92], ["M5", 32.532, 49.92], ["M5", 35.508, 49.92], ["M5", 38.484, 49.92], ["M5", 41.460, 49.92], ["M5", 44.436, 49.92], ["M5", 47.412, 49.92], ["M5", 50.388, 49.92], ["M5", 53.364, 49.92], ["M5", 56.340, 49.92], ["M5", 59.316, 49.92], ["M5", 62.292, 49.92], ["M5", 65.268, 49.92], ["M5", 68.244, 49.92], ["M5", 71.220, 49.92], ["M5", 74.196, 49.92],
  ["M5", 2.772, 60.72], ["M5", 5.748, 60.72], ["M5", 8.724, 60.72], ["M5", 11.700, 60.72], ["M5", 14.676, 60.72], ["M5", 17.652, 60.72], ["M5", 20.628, 60.72], ["M5", 23.604, 60.72], ["M5", 26.580, 60.72], ["M5", 29.556, 60.72], ["M5", 32.532, 60.72], ["M5", 35.508, 60.72], ["M5", 38.484, 60.72], ["M5", 41.460, 60.72], ["M5", 44.436, 60.72], ["M5", 47.412, 60.72], ["M5", 50.388, 60.72], ["M5", 53.364, 60.72], ["M5", 56.340, 60.72], ["M5", 59.316, 60.72], ["M5", 62.292, 60.72], ["M5", 65.268, 60.72], ["M5", 68.244, 60.72], ["M5", 71.220, 60.72], ["M5", 74.196, 60.72],
]
sources.VSS = [
  ["M5", 2.580, 4.32], ["M5", 5.556, 4.32], ["M5", 8.532, 4.32], ["M5", 11.508, 4.32], ["M5", 14.484, 4.32], ["M5", 17.460, 4.32], ["M5", 20.436, 4.32], ["M5", 23.412, 4.32], ["M5", 26.388, 4.32], ["M5", 29.364, 4.32], ["M5", 32.340, 4.32], ["M5", 35.316, 4.32], ["M5", 38.292, 4.32], ["M5", 41.268, 4.32], ["M5", 44.244, 4.32], ["M5", 47.220, 4.32], ["M5", 50.196, 4.32], ["M5", 53.172, 4.32], ["M5", 56.148, 4.32], ["M5", 59.124, 4.32], ["M5", 62.100, 4.32], ["M5", 65.076, 4.32], ["M5", 68.052, 4.32], ["M5", 71.028, 4.32], ["M5", 74.004, 4.32],
  ["M5", 2.580, 15.12], ["M5", 5.556, 15.12], ["M5", 8.532, 15.12], ["M5", 11.508, 15.12], ["M5", 14.484, 15.12], ["M5", 17.460, 15.12], ["M5", 20.436, 15.12], ["M5", 23.412, 15.12], ["M5", 26.388, 15.12], ["M5", 29.364, 15.12], ["M5", 32.340, 15.12], ["M5", 35.316, 15.12], ["M5", 38.292, 15.12], ["M5", 41.268, 15.12], ["M5", 44.244, 15.12], ["M5", 47.220, 15.12], ["M5", 50.196, 15.12], ["M5", 53.172, 15.12], ["M5", 56.148, 15.12], ["M5", 59.124, 15.12], ["M5", 62.100, 15.12], ["M5", 65.076, 15.12], ["M5", 68.052, 15.12], ["M5", 71.028, 15.12], ["M5", 74.004, 15.12],
  ["M5", 2.580, 25.92], ["M5", 5.556, 25.92], ["M5", 8.532, 25.92], ["M5", 11.508, 25.92], ["M5", 14.484, 25.92], ["M5", 17.460, 25.92], ["M5", 20.436, 25.92], ["M5", 23.412, 25.92], ["M5", 26.388, 25.92], ["M5", 29.364, 25.92], ["M5", 32.340, 25.92], ["M5", 35.316, 25.92], ["M5", 38.292, 25.92], ["M5", 41.268, 25.92], ["M5", 44.244, 25.92], ["M5", 47.220, 25.92], ["M5", 50.196, 25.92], ["M5", 53.172, 25.92], ["M5", 56.148, 25.92], ["M5", 59.124, 25.92], ["M5", 62.100, 25.92], ["M5", 65.076, 25.92], ["M5", 68.052, 25.92], ["M5", 71.028, 25.92], ["M5", 74.004, 25.92],
  ["M5", 2.580, 36.72], ["M5", 5.556, 36.72], ["M5", 8.532, 36.72], ["M5", 11.508, 36.72], ["M5", 14.484, 36.72], ["M5", 17.460, 36.72], ["M5", 20.436, 36.72], ["M5", 23.412, 36.72], ["M5", 26.388, 36.72], ["M5", 29.364, 36.72], ["M5", 32.340, 36.72], ["M5", 35.316, 36.72], ["M5", 38.292, 36.72], ["M5", 41.268, 36.72], ["M5", 44.244, 36.72], ["M5", 47.220, 36.72], ["M5", 50.196, 36.72], ["M5", 53.172, 36.72], ["M5", 56.148, 36.72], ["M5", 59.124, 36.72], ["M5", 62.100, 36.72], ["M5", 65.076, 36.72], ["M5", 68.052, 36.72], ["M5", 71.028, 36.72], ["M5", 74.004, 36.72],
  ["M5", 2.580, 47.52], ["M5", 5.556, 47.52], ["M5", 8.532, 47.52], ["M5", 11.508, 47.52], ["M5", 14.484, 47.52], ["M5", 17.460, 47.52], ["M5", 20.436, 47.52], ["M5", 23.412, 47.52], ["M5", 26.388, 47.52], ["M5", 29.364, 47.52], ["M5", 32.340, 47.52], ["M5", 35.316, 47.52], ["M5", 38.292, 47.52], ["M5", 41.268, 47.52], ["M5", 44.244, 47.52], ["M5", 47.220, 47.52], ["M5", 50.196, 47.52], ["M5", 53.172, 47.52], ["M5", 56.148, 47.52], ["M5", 59.124, 47.52], ["M5", 62.100, 47.52], ["M5", 65.076, 47.52], ["M5", 68.052, 47.52], ["M5", 71.028, 47.52], ["M5", 74.004, 47.52],
  ["M5", 2.580, 58.32], ["M5", 5.556, 58.32], ["M5", 8.532, 58.32], ["M5", 11.508, 58.32], ["M5", 14.484, 58.32], ["M5", 17.460, 58.32], ["M5", 20.436, 58.32], ["M5", 23.412, 58.32], ["M5", 26.388, 58.32], ["M5", 29.364, 58.32], ["M5", 32.340, 58.32], ["M5", 35.316, 58.32], ["M5", 38.292, 58.32], ["M5", 41.268, 58.32], ["M5", 44.244, 58.32], ["M5", 47.220, 58.32], ["M5", 50.196, 58.32], ["M5", 53.172, 58.32], ["M5", 56.148, 58.32], ["M5", 59.124, 58.32], ["M5", 62.100, 58.32], ["M5", 65.076, 58.32], ["M5", 68.052, 58.32], ["M5", 71.028, 58.32], ["M5", 74.004, 58.32],
]
