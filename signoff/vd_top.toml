include = "signoff/vd_top.limits.toml"
design = "designs/vd_top.json"

[files]
synth = "build/vd_top/1_synth.v"
odb = "build/vd_top/final.odb"
gds = "build/vd_top/final.gds"

# SUPPLY FEED
# The SoC's flip-chip bumps stand over the partition on a 50 um grid for each rail,
# VDD from (25, 25) um and VSS from (50, 50) um, with 16 um pads. Each pad feeds the
# M9 straps of its rail that run under it over the whole overlap, taken as 1.6 um
# squares across the strap at three heights 6 um apart. make power-sources writes
# the lists below from the floorplan (scripts/power_sources.tcl).
[power]
sources.VDD = [
  ["M9", 19.960, 19.000], ["M9", 19.960, 25.000], ["M9", 19.960, 31.000], ["M9", 22.160, 19.000],
  ["M9", 22.160, 25.000], ["M9", 22.160, 31.000], ["M9", 30.495, 19.000], ["M9", 30.495, 25.000],
  ["M9", 30.495, 31.000], ["M9", 32.165, 19.000], ["M9", 32.165, 25.000], ["M9", 32.165, 31.000],
  ["M9", 19.960, 69.000], ["M9", 19.960, 75.000], ["M9", 19.960, 81.000], ["M9", 22.160, 69.000],
  ["M9", 22.160, 75.000], ["M9", 22.160, 81.000], ["M9", 30.495, 69.000], ["M9", 30.495, 75.000],
  ["M9", 30.495, 81.000], ["M9", 32.165, 69.000], ["M9", 32.165, 75.000], ["M9", 32.165, 81.000],
  ["M9", 19.960, 119.000], ["M9", 19.960, 125.000], ["M9", 19.960, 131.000], ["M9", 22.160, 119.000],
  ["M9", 22.160, 125.000], ["M9", 22.160, 131.000], ["M9", 30.495, 119.000], ["M9", 30.495, 125.000],
  ["M9", 30.495, 131.000], ["M9", 32.165, 119.000], ["M9", 32.165, 125.000], ["M9", 32.165, 131.000],
  ["M9", 73.960, 19.000], ["M9", 73.960, 25.000], ["M9", 73.960, 31.000], ["M9", 76.160, 19.000],
  ["M9", 76.160, 25.000], ["M9", 76.160, 31.000], ["M9", 73.960, 69.000], ["M9", 73.960, 75.000],
  ["M9", 73.960, 81.000], ["M9", 76.160, 69.000], ["M9", 76.160, 75.000], ["M9", 76.160, 81.000],
  ["M9", 73.960, 119.000], ["M9", 73.960, 125.000], ["M9", 73.960, 131.000], ["M9", 76.160, 119.000],
  ["M9", 76.160, 125.000], ["M9", 76.160, 131.000], ["M9", 117.865, 19.000], ["M9", 117.865, 25.000],
  ["M9", 117.865, 31.000], ["M9", 119.595, 19.000], ["M9", 119.595, 25.000], ["M9", 119.595, 31.000],
  ["M9", 127.960, 19.000], ["M9", 127.960, 25.000], ["M9", 127.960, 31.000], ["M9", 130.160, 19.000],
  ["M9", 130.160, 25.000], ["M9", 130.160, 31.000], ["M9", 117.865, 69.000], ["M9", 117.865, 75.000],
  ["M9", 117.865, 81.000], ["M9", 119.595, 69.000], ["M9", 119.595, 75.000], ["M9", 119.595, 81.000],
  ["M9", 127.960, 69.000], ["M9", 127.960, 75.000], ["M9", 127.960, 81.000], ["M9", 130.160, 69.000],
  ["M9", 130.160, 75.000], ["M9", 130.160, 81.000], ["M9", 117.865, 119.000], ["M9", 117.865, 125.000],
  ["M9", 117.865, 131.000], ["M9", 119.595, 119.000], ["M9", 119.595, 125.000], ["M9", 119.595, 131.000],
  ["M9", 127.960, 119.000], ["M9", 127.960, 125.000], ["M9", 127.960, 131.000], ["M9", 130.160, 119.000],
  ["M9", 130.160, 125.000], ["M9", 130.160, 131.000], ["M9", 171.160, 19.000], ["M9", 171.160, 25.000],
  ["M9", 171.160, 31.000], ["M9", 173.360, 19.000], ["M9", 173.360, 25.000], ["M9", 173.360, 31.000],
  ["M9", 181.930, 19.000], ["M9", 181.930, 25.000], ["M9", 181.930, 31.000], ["M9", 171.160, 69.000],
  ["M9", 171.160, 75.000], ["M9", 171.160, 81.000], ["M9", 173.360, 69.000], ["M9", 173.360, 75.000],
  ["M9", 173.360, 81.000], ["M9", 181.930, 69.000], ["M9", 181.930, 75.000], ["M9", 181.930, 81.000],
  ["M9", 171.160, 119.000], ["M9", 171.160, 125.000], ["M9", 171.160, 131.000], ["M9", 173.360, 119.000],
  ["M9", 173.360, 125.000], ["M9", 173.360, 131.000], ["M9", 181.930, 119.000], ["M9", 181.930, 125.000],
  ["M9", 181.930, 131.000], ["M9", 225.160, 19.000], ["M9", 225.160, 25.000], ["M9", 225.160, 31.000],
  ["M9", 227.360, 19.000], ["M9", 227.360, 25.000], ["M9", 227.360, 31.000], ["M9", 225.160, 69.000],
  ["M9", 225.160, 75.000], ["M9", 225.160, 81.000], ["M9", 227.360, 69.000], ["M9", 227.360, 75.000],
  ["M9", 227.360, 81.000], ["M9", 225.160, 119.000], ["M9", 225.160, 125.000], ["M9", 225.160, 131.000],
  ["M9", 227.360, 119.000], ["M9", 227.360, 125.000], ["M9", 227.360, 131.000], ["M9", 268.360, 19.000],
  ["M9", 268.360, 25.000], ["M9", 268.360, 31.000], ["M9", 270.560, 19.000], ["M9", 270.560, 25.000],
  ["M9", 270.560, 31.000], ["M9", 279.160, 19.000], ["M9", 279.160, 25.000], ["M9", 279.160, 31.000],
  ["M9", 281.360, 19.000], ["M9", 281.360, 25.000], ["M9", 281.360, 31.000], ["M9", 268.360, 69.000],
  ["M9", 268.360, 75.000], ["M9", 268.360, 81.000], ["M9", 270.560, 69.000], ["M9", 270.560, 75.000],
  ["M9", 270.560, 81.000], ["M9", 279.160, 69.000], ["M9", 279.160, 75.000], ["M9", 279.160, 81.000],
  ["M9", 281.360, 69.000], ["M9", 281.360, 75.000], ["M9", 281.360, 81.000], ["M9", 268.360, 119.000],
  ["M9", 268.360, 125.000], ["M9", 268.360, 131.000], ["M9", 270.560, 119.000], ["M9", 270.560, 125.000],
  ["M9", 270.560, 131.000], ["M9", 279.160, 119.000], ["M9", 279.160, 125.000], ["M9", 279.160, 131.000],
  ["M9", 281.360, 119.000], ["M9", 281.360, 125.000], ["M9", 281.360, 131.000], ["M9", 322.360, 19.000],
  ["M9", 322.360, 25.000], ["M9", 322.360, 31.000], ["M9", 324.560, 19.000], ["M9", 324.560, 25.000],
  ["M9", 324.560, 31.000], ["M9", 322.360, 69.000], ["M9", 322.360, 75.000], ["M9", 322.360, 81.000],
  ["M9", 324.560, 69.000], ["M9", 324.560, 75.000], ["M9", 324.560, 81.000], ["M9", 322.360, 119.000],
  ["M9", 322.360, 125.000], ["M9", 322.360, 131.000], ["M9", 324.560, 119.000], ["M9", 324.560, 125.000],
  ["M9", 324.560, 131.000]
]
sources.VSS = [
  ["M9", 46.960, 44.000], ["M9", 46.960, 50.000], ["M9", 46.960, 56.000], ["M9", 49.160, 44.000],
  ["M9", 49.160, 50.000], ["M9", 49.160, 56.000], ["M9", 46.960, 94.000], ["M9", 46.960, 100.000],
  ["M9", 46.960, 106.000], ["M9", 49.160, 94.000], ["M9", 49.160, 100.000], ["M9", 49.160, 106.000],
  ["M9", 46.960, 144.000], ["M9", 46.960, 150.000], ["M9", 46.960, 156.000], ["M9", 49.160, 144.000],
  ["M9", 49.160, 150.000], ["M9", 49.160, 156.000], ["M9", 100.960, 44.000], ["M9", 100.960, 50.000],
  ["M9", 100.960, 56.000], ["M9", 103.160, 44.000], ["M9", 103.160, 50.000], ["M9", 103.160, 56.000],
  ["M9", 100.960, 94.000], ["M9", 100.960, 100.000], ["M9", 100.960, 106.000], ["M9", 103.160, 94.000],
  ["M9", 103.160, 100.000], ["M9", 103.160, 106.000], ["M9", 100.960, 144.000], ["M9", 100.960, 150.000],
  ["M9", 100.960, 156.000], ["M9", 103.160, 144.000], ["M9", 103.160, 150.000], ["M9", 103.160, 156.000],
  ["M9", 144.160, 44.000], ["M9", 144.160, 50.000], ["M9", 144.160, 56.000], ["M9", 146.360, 44.000],
  ["M9", 146.360, 50.000], ["M9", 146.360, 56.000], ["M9", 154.895, 44.000], ["M9", 154.895, 50.000],
  ["M9", 154.895, 56.000], ["M9", 156.965, 44.000], ["M9", 156.965, 50.000], ["M9", 156.965, 56.000],
  ["M9", 144.160, 94.000], ["M9", 144.160, 100.000], ["M9", 144.160, 106.000], ["M9", 146.360, 94.000],
  ["M9", 146.360, 100.000], ["M9", 146.360, 106.000], ["M9", 154.895, 94.000], ["M9", 154.895, 100.000],
  ["M9", 154.895, 106.000], ["M9", 156.965, 94.000], ["M9", 156.965, 100.000], ["M9", 156.965, 106.000],
  ["M9", 144.160, 144.000], ["M9", 144.160, 150.000], ["M9", 144.160, 156.000], ["M9", 146.360, 144.000],
  ["M9", 146.360, 150.000], ["M9", 146.360, 156.000], ["M9", 154.895, 144.000], ["M9", 154.895, 150.000],
  ["M9", 154.895, 156.000], ["M9", 156.965, 144.000], ["M9", 156.965, 150.000], ["M9", 156.965, 156.000],
  ["M9", 198.160, 44.000], ["M9", 198.160, 50.000], ["M9", 198.160, 56.000], ["M9", 200.360, 44.000],
  ["M9", 200.360, 50.000], ["M9", 200.360, 56.000], ["M9", 198.160, 94.000], ["M9", 198.160, 100.000],
  ["M9", 198.160, 106.000], ["M9", 200.360, 94.000], ["M9", 200.360, 100.000], ["M9", 200.360, 106.000],
  ["M9", 198.160, 144.000], ["M9", 198.160, 150.000], ["M9", 198.160, 156.000], ["M9", 200.360, 144.000],
  ["M9", 200.360, 150.000], ["M9", 200.360, 156.000], ["M9", 243.330, 44.000], ["M9", 243.330, 50.000],
  ["M9", 243.330, 56.000], ["M9", 252.160, 44.000], ["M9", 252.160, 50.000], ["M9", 252.160, 56.000],
  ["M9", 254.360, 44.000], ["M9", 254.360, 50.000], ["M9", 254.360, 56.000], ["M9", 243.330, 94.000],
  ["M9", 243.330, 100.000], ["M9", 243.330, 106.000], ["M9", 252.160, 94.000], ["M9", 252.160, 100.000],
  ["M9", 252.160, 106.000], ["M9", 254.360, 94.000], ["M9", 254.360, 100.000], ["M9", 254.360, 106.000],
  ["M9", 243.330, 144.000], ["M9", 243.330, 150.000], ["M9", 243.330, 156.000], ["M9", 252.160, 144.000],
  ["M9", 252.160, 150.000], ["M9", 252.160, 156.000], ["M9", 254.360, 144.000], ["M9", 254.360, 150.000],
  ["M9", 254.360, 156.000], ["M9", 295.360, 44.000], ["M9", 295.360, 50.000], ["M9", 295.360, 56.000],
  ["M9", 297.560, 44.000], ["M9", 297.560, 50.000], ["M9", 297.560, 56.000], ["M9", 306.530, 44.000],
  ["M9", 306.530, 50.000], ["M9", 306.530, 56.000], ["M9", 295.360, 94.000], ["M9", 295.360, 100.000],
  ["M9", 295.360, 106.000], ["M9", 297.560, 94.000], ["M9", 297.560, 100.000], ["M9", 297.560, 106.000],
  ["M9", 306.530, 94.000], ["M9", 306.530, 100.000], ["M9", 306.530, 106.000], ["M9", 295.360, 144.000],
  ["M9", 295.360, 150.000], ["M9", 295.360, 156.000], ["M9", 297.560, 144.000], ["M9", 297.560, 150.000],
  ["M9", 297.560, 156.000], ["M9", 306.530, 144.000], ["M9", 306.530, 150.000], ["M9", 306.530, 156.000],
  ["M9", 349.360, 44.000], ["M9", 349.360, 50.000], ["M9", 349.360, 56.000], ["M9", 351.560, 44.000],
  ["M9", 351.560, 50.000], ["M9", 351.560, 56.000], ["M9", 349.360, 94.000], ["M9", 349.360, 100.000],
  ["M9", 349.360, 106.000], ["M9", 351.560, 94.000], ["M9", 351.560, 100.000], ["M9", 351.560, 106.000],
  ["M9", 349.360, 144.000], ["M9", 349.360, 150.000], ["M9", 349.360, 156.000], ["M9", 351.560, 144.000],
  ["M9", 351.560, 150.000], ["M9", 351.560, 156.000]
]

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

# CLOCK-DOMAIN CROSSINGS
# The specification, section Clocks and crossings: the ring hands its payload to
# clk_core by a four-phase request and acknowledge, and the core's flags go back.
[[crossing]]
scheme = "synchroniser"
from = ["config_valid", "status_sticky", "u_ring.acknowledge_q", "u_ring.request_q"]
reason = "request, acknowledge, configuration-valid and sticky status bits, each through a two-flop synchronizer of the receiving clock"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_reset_ring.sync_q"]
reason = "asserted asynchronously, released through the ring's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_core.sync_q"]
reason = "asserted asynchronously, released through the core's reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.payload_kind_q", "table_write_address", "table_write_data"]
reason = "the ring's payload is held from the request until the acknowledge, and clk_core reads it only while the synchronized request stands"

[[mode]]
name = "func"
sdc = ["constraints/vd_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vd_top.shift.sdc"]
