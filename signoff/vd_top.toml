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
  ["M9", 17.280, 19.000], ["M9", 17.280, 25.000], ["M9", 17.280, 31.000], ["M9", 18.360, 19.000],
  ["M9", 18.360, 25.000], ["M9", 18.360, 31.000], ["M9", 19.440, 19.000], ["M9", 19.440, 25.000],
  ["M9", 19.440, 31.000], ["M9", 20.520, 19.000], ["M9", 20.520, 25.000], ["M9", 20.520, 31.000],
  ["M9", 21.600, 19.000], ["M9", 21.600, 25.000], ["M9", 21.600, 31.000], ["M9", 22.680, 19.000],
  ["M9", 22.680, 25.000], ["M9", 22.680, 31.000], ["M9", 23.760, 19.000], ["M9", 23.760, 25.000],
  ["M9", 23.760, 31.000], ["M9", 24.840, 19.000], ["M9", 24.840, 25.000], ["M9", 24.840, 31.000],
  ["M9", 25.920, 19.000], ["M9", 25.920, 25.000], ["M9", 25.920, 31.000], ["M9", 27.000, 19.000],
  ["M9", 27.000, 25.000], ["M9", 27.000, 31.000], ["M9", 28.080, 19.000], ["M9", 28.080, 25.000],
  ["M9", 28.080, 31.000], ["M9", 29.160, 19.000], ["M9", 29.160, 25.000], ["M9", 29.160, 31.000],
  ["M9", 30.240, 19.000], ["M9", 30.240, 25.000], ["M9", 30.240, 31.000], ["M9", 31.320, 19.000],
  ["M9", 31.320, 25.000], ["M9", 31.320, 31.000], ["M9", 32.400, 19.000], ["M9", 32.400, 25.000],
  ["M9", 32.400, 31.000], ["M9", 17.280, 69.000], ["M9", 17.280, 75.000], ["M9", 17.280, 81.000],
  ["M9", 18.360, 69.000], ["M9", 18.360, 75.000], ["M9", 18.360, 81.000], ["M9", 19.440, 69.000],
  ["M9", 19.440, 75.000], ["M9", 19.440, 81.000], ["M9", 20.520, 69.000], ["M9", 20.520, 75.000],
  ["M9", 20.520, 81.000], ["M9", 21.600, 69.000], ["M9", 21.600, 75.000], ["M9", 21.600, 81.000],
  ["M9", 22.680, 69.000], ["M9", 22.680, 75.000], ["M9", 22.680, 81.000], ["M9", 23.760, 69.000],
  ["M9", 23.760, 75.000], ["M9", 23.760, 81.000], ["M9", 24.840, 69.000], ["M9", 24.840, 75.000],
  ["M9", 24.840, 81.000], ["M9", 25.920, 69.000], ["M9", 25.920, 75.000], ["M9", 25.920, 81.000],
  ["M9", 27.000, 69.000], ["M9", 27.000, 75.000], ["M9", 27.000, 81.000], ["M9", 28.080, 69.000],
  ["M9", 28.080, 75.000], ["M9", 28.080, 81.000], ["M9", 29.160, 69.000], ["M9", 29.160, 75.000],
  ["M9", 29.160, 81.000], ["M9", 30.240, 69.000], ["M9", 30.240, 75.000], ["M9", 30.240, 81.000],
  ["M9", 31.320, 69.000], ["M9", 31.320, 75.000], ["M9", 31.320, 81.000], ["M9", 32.400, 69.000],
  ["M9", 32.400, 75.000], ["M9", 32.400, 81.000], ["M9", 17.280, 119.000], ["M9", 17.280, 125.000],
  ["M9", 17.280, 131.000], ["M9", 18.360, 119.000], ["M9", 18.360, 125.000], ["M9", 18.360, 131.000],
  ["M9", 19.440, 119.000], ["M9", 19.440, 125.000], ["M9", 19.440, 131.000], ["M9", 20.520, 119.000],
  ["M9", 20.520, 125.000], ["M9", 20.520, 131.000], ["M9", 21.600, 119.000], ["M9", 21.600, 125.000],
  ["M9", 21.600, 131.000], ["M9", 22.680, 119.000], ["M9", 22.680, 125.000], ["M9", 22.680, 131.000],
  ["M9", 23.760, 119.000], ["M9", 23.760, 125.000], ["M9", 23.760, 131.000], ["M9", 24.840, 119.000],
  ["M9", 24.840, 125.000], ["M9", 24.840, 131.000], ["M9", 25.920, 119.000], ["M9", 25.920, 125.000],
  ["M9", 25.920, 131.000], ["M9", 27.000, 119.000], ["M9", 27.000, 125.000], ["M9", 27.000, 131.000],
  ["M9", 28.080, 119.000], ["M9", 28.080, 125.000], ["M9", 28.080, 131.000], ["M9", 29.160, 119.000],
  ["M9", 29.160, 125.000], ["M9", 29.160, 131.000], ["M9", 30.240, 119.000], ["M9", 30.240, 125.000],
  ["M9", 30.240, 131.000], ["M9", 31.320, 119.000], ["M9", 31.320, 125.000], ["M9", 31.320, 131.000],
  ["M9", 32.400, 119.000], ["M9", 32.400, 125.000], ["M9", 32.400, 131.000], ["M9", 68.040, 19.000],
  ["M9", 68.040, 25.000], ["M9", 68.040, 31.000], ["M9", 69.120, 19.000], ["M9", 69.120, 25.000],
  ["M9", 69.120, 31.000], ["M9", 70.200, 19.000], ["M9", 70.200, 25.000], ["M9", 70.200, 31.000],
  ["M9", 71.280, 19.000], ["M9", 71.280, 25.000], ["M9", 71.280, 31.000], ["M9", 72.360, 19.000],
  ["M9", 72.360, 25.000], ["M9", 72.360, 31.000], ["M9", 73.440, 19.000], ["M9", 73.440, 25.000],
  ["M9", 73.440, 31.000], ["M9", 74.520, 19.000], ["M9", 74.520, 25.000], ["M9", 74.520, 31.000],
  ["M9", 75.600, 19.000], ["M9", 75.600, 25.000], ["M9", 75.600, 31.000], ["M9", 76.680, 19.000],
  ["M9", 76.680, 25.000], ["M9", 76.680, 31.000], ["M9", 77.760, 19.000], ["M9", 77.760, 25.000],
  ["M9", 77.760, 31.000], ["M9", 78.840, 19.000], ["M9", 78.840, 25.000], ["M9", 78.840, 31.000],
  ["M9", 79.920, 19.000], ["M9", 79.920, 25.000], ["M9", 79.920, 31.000], ["M9", 81.000, 19.000],
  ["M9", 81.000, 25.000], ["M9", 81.000, 31.000], ["M9", 82.080, 19.000], ["M9", 82.080, 25.000],
  ["M9", 82.080, 31.000], ["M9", 68.040, 69.000], ["M9", 68.040, 75.000], ["M9", 68.040, 81.000],
  ["M9", 69.120, 69.000], ["M9", 69.120, 75.000], ["M9", 69.120, 81.000], ["M9", 70.200, 69.000],
  ["M9", 70.200, 75.000], ["M9", 70.200, 81.000], ["M9", 71.280, 69.000], ["M9", 71.280, 75.000],
  ["M9", 71.280, 81.000], ["M9", 72.360, 69.000], ["M9", 72.360, 75.000], ["M9", 72.360, 81.000],
  ["M9", 73.440, 69.000], ["M9", 73.440, 75.000], ["M9", 73.440, 81.000], ["M9", 74.520, 69.000],
  ["M9", 74.520, 75.000], ["M9", 74.520, 81.000], ["M9", 75.600, 69.000], ["M9", 75.600, 75.000],
  ["M9", 75.600, 81.000], ["M9", 76.680, 69.000], ["M9", 76.680, 75.000], ["M9", 76.680, 81.000],
  ["M9", 77.760, 69.000], ["M9", 77.760, 75.000], ["M9", 77.760, 81.000], ["M9", 78.840, 69.000],
  ["M9", 78.840, 75.000], ["M9", 78.840, 81.000], ["M9", 79.920, 69.000], ["M9", 79.920, 75.000],
  ["M9", 79.920, 81.000], ["M9", 81.000, 69.000], ["M9", 81.000, 75.000], ["M9", 81.000, 81.000],
  ["M9", 82.080, 69.000], ["M9", 82.080, 75.000], ["M9", 82.080, 81.000], ["M9", 68.040, 119.000],
  ["M9", 68.040, 125.000], ["M9", 68.040, 131.000], ["M9", 69.120, 119.000], ["M9", 69.120, 125.000],
  ["M9", 69.120, 131.000], ["M9", 70.200, 119.000], ["M9", 70.200, 125.000], ["M9", 70.200, 131.000],
  ["M9", 71.280, 119.000], ["M9", 71.280, 125.000], ["M9", 71.280, 131.000], ["M9", 72.360, 119.000],
  ["M9", 72.360, 125.000], ["M9", 72.360, 131.000], ["M9", 73.440, 119.000], ["M9", 73.440, 125.000],
  ["M9", 73.440, 131.000], ["M9", 74.520, 119.000], ["M9", 74.520, 125.000], ["M9", 74.520, 131.000],
  ["M9", 75.600, 119.000], ["M9", 75.600, 125.000], ["M9", 75.600, 131.000], ["M9", 76.680, 119.000],
  ["M9", 76.680, 125.000], ["M9", 76.680, 131.000], ["M9", 77.760, 119.000], ["M9", 77.760, 125.000],
  ["M9", 77.760, 131.000], ["M9", 78.840, 119.000], ["M9", 78.840, 125.000], ["M9", 78.840, 131.000],
  ["M9", 79.920, 119.000], ["M9", 79.920, 125.000], ["M9", 79.920, 131.000], ["M9", 81.000, 119.000],
  ["M9", 81.000, 125.000], ["M9", 81.000, 131.000], ["M9", 82.080, 119.000], ["M9", 82.080, 125.000],
  ["M9", 82.080, 131.000], ["M9", 117.720, 19.000], ["M9", 117.720, 25.000], ["M9", 117.720, 31.000],
  ["M9", 118.800, 19.000], ["M9", 118.800, 25.000], ["M9", 118.800, 31.000], ["M9", 119.880, 19.000],
  ["M9", 119.880, 25.000], ["M9", 119.880, 31.000], ["M9", 120.960, 19.000], ["M9", 120.960, 25.000],
  ["M9", 120.960, 31.000], ["M9", 122.040, 19.000], ["M9", 122.040, 25.000], ["M9", 122.040, 31.000],
  ["M9", 123.120, 19.000], ["M9", 123.120, 25.000], ["M9", 123.120, 31.000], ["M9", 124.200, 19.000],
  ["M9", 124.200, 25.000], ["M9", 124.200, 31.000], ["M9", 125.280, 19.000], ["M9", 125.280, 25.000],
  ["M9", 125.280, 31.000], ["M9", 126.360, 19.000], ["M9", 126.360, 25.000], ["M9", 126.360, 31.000],
  ["M9", 127.440, 19.000], ["M9", 127.440, 25.000], ["M9", 127.440, 31.000], ["M9", 128.520, 19.000],
  ["M9", 128.520, 25.000], ["M9", 128.520, 31.000], ["M9", 129.600, 19.000], ["M9", 129.600, 25.000],
  ["M9", 129.600, 31.000], ["M9", 130.680, 19.000], ["M9", 130.680, 25.000], ["M9", 130.680, 31.000],
  ["M9", 131.760, 19.000], ["M9", 131.760, 25.000], ["M9", 131.760, 31.000], ["M9", 117.720, 69.000],
  ["M9", 117.720, 75.000], ["M9", 117.720, 81.000], ["M9", 118.800, 69.000], ["M9", 118.800, 75.000],
  ["M9", 118.800, 81.000], ["M9", 119.880, 69.000], ["M9", 119.880, 75.000], ["M9", 119.880, 81.000],
  ["M9", 120.960, 69.000], ["M9", 120.960, 75.000], ["M9", 120.960, 81.000], ["M9", 122.040, 69.000],
  ["M9", 122.040, 75.000], ["M9", 122.040, 81.000], ["M9", 123.120, 69.000], ["M9", 123.120, 75.000],
  ["M9", 123.120, 81.000], ["M9", 124.200, 69.000], ["M9", 124.200, 75.000], ["M9", 124.200, 81.000],
  ["M9", 125.280, 69.000], ["M9", 125.280, 75.000], ["M9", 125.280, 81.000], ["M9", 126.360, 69.000],
  ["M9", 126.360, 75.000], ["M9", 126.360, 81.000], ["M9", 127.440, 69.000], ["M9", 127.440, 75.000],
  ["M9", 127.440, 81.000], ["M9", 128.520, 69.000], ["M9", 128.520, 75.000], ["M9", 128.520, 81.000],
  ["M9", 129.600, 69.000], ["M9", 129.600, 75.000], ["M9", 129.600, 81.000], ["M9", 130.680, 69.000],
  ["M9", 130.680, 75.000], ["M9", 130.680, 81.000], ["M9", 131.760, 69.000], ["M9", 131.760, 75.000],
  ["M9", 131.760, 81.000], ["M9", 117.720, 119.000], ["M9", 117.720, 125.000], ["M9", 117.720, 131.000],
  ["M9", 118.800, 119.000], ["M9", 118.800, 125.000], ["M9", 118.800, 131.000], ["M9", 119.880, 119.000],
  ["M9", 119.880, 125.000], ["M9", 119.880, 131.000], ["M9", 120.960, 119.000], ["M9", 120.960, 125.000],
  ["M9", 120.960, 131.000], ["M9", 122.040, 119.000], ["M9", 122.040, 125.000], ["M9", 122.040, 131.000],
  ["M9", 123.120, 119.000], ["M9", 123.120, 125.000], ["M9", 123.120, 131.000], ["M9", 124.200, 119.000],
  ["M9", 124.200, 125.000], ["M9", 124.200, 131.000], ["M9", 125.280, 119.000], ["M9", 125.280, 125.000],
  ["M9", 125.280, 131.000], ["M9", 126.360, 119.000], ["M9", 126.360, 125.000], ["M9", 126.360, 131.000],
  ["M9", 127.440, 119.000], ["M9", 127.440, 125.000], ["M9", 127.440, 131.000], ["M9", 128.520, 119.000],
  ["M9", 128.520, 125.000], ["M9", 128.520, 131.000], ["M9", 129.600, 119.000], ["M9", 129.600, 125.000],
  ["M9", 129.600, 131.000], ["M9", 130.680, 119.000], ["M9", 130.680, 125.000], ["M9", 130.680, 131.000],
  ["M9", 131.760, 119.000], ["M9", 131.760, 125.000], ["M9", 131.760, 131.000], ["M9", 167.400, 19.000],
  ["M9", 167.400, 25.000], ["M9", 167.400, 31.000], ["M9", 168.480, 19.000], ["M9", 168.480, 25.000],
  ["M9", 168.480, 31.000], ["M9", 169.560, 19.000], ["M9", 169.560, 25.000], ["M9", 169.560, 31.000],
  ["M9", 170.640, 19.000], ["M9", 170.640, 25.000], ["M9", 170.640, 31.000], ["M9", 171.720, 19.000],
  ["M9", 171.720, 25.000], ["M9", 171.720, 31.000], ["M9", 172.800, 19.000], ["M9", 172.800, 25.000],
  ["M9", 172.800, 31.000], ["M9", 173.880, 19.000], ["M9", 173.880, 25.000], ["M9", 173.880, 31.000],
  ["M9", 174.960, 19.000], ["M9", 174.960, 25.000], ["M9", 174.960, 31.000], ["M9", 176.040, 19.000],
  ["M9", 176.040, 25.000], ["M9", 176.040, 31.000], ["M9", 177.120, 19.000], ["M9", 177.120, 25.000],
  ["M9", 177.120, 31.000], ["M9", 178.200, 19.000], ["M9", 178.200, 25.000], ["M9", 178.200, 31.000],
  ["M9", 179.280, 19.000], ["M9", 179.280, 25.000], ["M9", 179.280, 31.000], ["M9", 180.360, 19.000],
  ["M9", 180.360, 25.000], ["M9", 180.360, 31.000], ["M9", 181.440, 19.000], ["M9", 181.440, 25.000],
  ["M9", 181.440, 31.000], ["M9", 182.520, 19.000], ["M9", 182.520, 25.000], ["M9", 182.520, 31.000],
  ["M9", 167.400, 69.000], ["M9", 167.400, 75.000], ["M9", 167.400, 81.000], ["M9", 168.480, 69.000],
  ["M9", 168.480, 75.000], ["M9", 168.480, 81.000], ["M9", 169.560, 69.000], ["M9", 169.560, 75.000],
  ["M9", 169.560, 81.000], ["M9", 170.640, 69.000], ["M9", 170.640, 75.000], ["M9", 170.640, 81.000],
  ["M9", 171.720, 69.000], ["M9", 171.720, 75.000], ["M9", 171.720, 81.000], ["M9", 172.800, 69.000],
  ["M9", 172.800, 75.000], ["M9", 172.800, 81.000], ["M9", 173.880, 69.000], ["M9", 173.880, 75.000],
  ["M9", 173.880, 81.000], ["M9", 174.960, 69.000], ["M9", 174.960, 75.000], ["M9", 174.960, 81.000],
  ["M9", 176.040, 69.000], ["M9", 176.040, 75.000], ["M9", 176.040, 81.000], ["M9", 177.120, 69.000],
  ["M9", 177.120, 75.000], ["M9", 177.120, 81.000], ["M9", 178.200, 69.000], ["M9", 178.200, 75.000],
  ["M9", 178.200, 81.000], ["M9", 179.280, 69.000], ["M9", 179.280, 75.000], ["M9", 179.280, 81.000],
  ["M9", 180.360, 69.000], ["M9", 180.360, 75.000], ["M9", 180.360, 81.000], ["M9", 181.440, 69.000],
  ["M9", 181.440, 75.000], ["M9", 181.440, 81.000], ["M9", 182.520, 69.000], ["M9", 182.520, 75.000],
  ["M9", 182.520, 81.000], ["M9", 167.400, 119.000], ["M9", 167.400, 125.000], ["M9", 167.400, 131.000],
  ["M9", 168.480, 119.000], ["M9", 168.480, 125.000], ["M9", 168.480, 131.000], ["M9", 169.560, 119.000],
  ["M9", 169.560, 125.000], ["M9", 169.560, 131.000], ["M9", 170.640, 119.000], ["M9", 170.640, 125.000],
  ["M9", 170.640, 131.000], ["M9", 171.720, 119.000], ["M9", 171.720, 125.000], ["M9", 171.720, 131.000],
  ["M9", 172.800, 119.000], ["M9", 172.800, 125.000], ["M9", 172.800, 131.000], ["M9", 173.880, 119.000],
  ["M9", 173.880, 125.000], ["M9", 173.880, 131.000], ["M9", 174.960, 119.000], ["M9", 174.960, 125.000],
  ["M9", 174.960, 131.000], ["M9", 176.040, 119.000], ["M9", 176.040, 125.000], ["M9", 176.040, 131.000],
  ["M9", 177.120, 119.000], ["M9", 177.120, 125.000], ["M9", 177.120, 131.000], ["M9", 178.200, 119.000],
  ["M9", 178.200, 125.000], ["M9", 178.200, 131.000], ["M9", 179.280, 119.000], ["M9", 179.280, 125.000],
  ["M9", 179.280, 131.000], ["M9", 180.360, 119.000], ["M9", 180.360, 125.000], ["M9", 180.360, 131.000],
  ["M9", 181.440, 119.000], ["M9", 181.440, 125.000], ["M9", 181.440, 131.000], ["M9", 182.520, 119.000],
  ["M9", 182.520, 125.000], ["M9", 182.520, 131.000], ["M9", 218.160, 19.000], ["M9", 218.160, 25.000],
  ["M9", 218.160, 31.000], ["M9", 219.240, 19.000], ["M9", 219.240, 25.000], ["M9", 219.240, 31.000],
  ["M9", 220.320, 19.000], ["M9", 220.320, 25.000], ["M9", 220.320, 31.000], ["M9", 221.400, 19.000],
  ["M9", 221.400, 25.000], ["M9", 221.400, 31.000], ["M9", 222.480, 19.000], ["M9", 222.480, 25.000],
  ["M9", 222.480, 31.000], ["M9", 223.560, 19.000], ["M9", 223.560, 25.000], ["M9", 223.560, 31.000],
  ["M9", 224.640, 19.000], ["M9", 224.640, 25.000], ["M9", 224.640, 31.000], ["M9", 225.720, 19.000],
  ["M9", 225.720, 25.000], ["M9", 225.720, 31.000], ["M9", 226.800, 19.000], ["M9", 226.800, 25.000],
  ["M9", 226.800, 31.000], ["M9", 227.880, 19.000], ["M9", 227.880, 25.000], ["M9", 227.880, 31.000],
  ["M9", 228.960, 19.000], ["M9", 228.960, 25.000], ["M9", 228.960, 31.000], ["M9", 230.040, 19.000],
  ["M9", 230.040, 25.000], ["M9", 230.040, 31.000], ["M9", 231.120, 19.000], ["M9", 231.120, 25.000],
  ["M9", 231.120, 31.000], ["M9", 232.200, 19.000], ["M9", 232.200, 25.000], ["M9", 232.200, 31.000],
  ["M9", 218.160, 69.000], ["M9", 218.160, 75.000], ["M9", 218.160, 81.000], ["M9", 219.240, 69.000],
  ["M9", 219.240, 75.000], ["M9", 219.240, 81.000], ["M9", 220.320, 69.000], ["M9", 220.320, 75.000],
  ["M9", 220.320, 81.000], ["M9", 221.400, 69.000], ["M9", 221.400, 75.000], ["M9", 221.400, 81.000],
  ["M9", 222.480, 69.000], ["M9", 222.480, 75.000], ["M9", 222.480, 81.000], ["M9", 223.560, 69.000],
  ["M9", 223.560, 75.000], ["M9", 223.560, 81.000], ["M9", 224.640, 69.000], ["M9", 224.640, 75.000],
  ["M9", 224.640, 81.000], ["M9", 225.720, 69.000], ["M9", 225.720, 75.000], ["M9", 225.720, 81.000],
  ["M9", 226.800, 69.000], ["M9", 226.800, 75.000], ["M9", 226.800, 81.000], ["M9", 227.880, 69.000],
  ["M9", 227.880, 75.000], ["M9", 227.880, 81.000], ["M9", 228.960, 69.000], ["M9", 228.960, 75.000],
  ["M9", 228.960, 81.000], ["M9", 230.040, 69.000], ["M9", 230.040, 75.000], ["M9", 230.040, 81.000],
  ["M9", 231.120, 69.000], ["M9", 231.120, 75.000], ["M9", 231.120, 81.000], ["M9", 232.200, 69.000],
  ["M9", 232.200, 75.000], ["M9", 232.200, 81.000], ["M9", 218.160, 119.000], ["M9", 218.160, 125.000],
  ["M9", 218.160, 131.000], ["M9", 219.240, 119.000], ["M9", 219.240, 125.000], ["M9", 219.240, 131.000],
  ["M9", 220.320, 119.000], ["M9", 220.320, 125.000], ["M9", 220.320, 131.000], ["M9", 221.400, 119.000],
  ["M9", 221.400, 125.000], ["M9", 221.400, 131.000], ["M9", 222.480, 119.000], ["M9", 222.480, 125.000],
  ["M9", 222.480, 131.000], ["M9", 223.560, 119.000], ["M9", 223.560, 125.000], ["M9", 223.560, 131.000],
  ["M9", 224.640, 119.000], ["M9", 224.640, 125.000], ["M9", 224.640, 131.000], ["M9", 225.720, 119.000],
  ["M9", 225.720, 125.000], ["M9", 225.720, 131.000], ["M9", 226.800, 119.000], ["M9", 226.800, 125.000],
  ["M9", 226.800, 131.000], ["M9", 227.880, 119.000], ["M9", 227.880, 125.000], ["M9", 227.880, 131.000],
  ["M9", 228.960, 119.000], ["M9", 228.960, 125.000], ["M9", 228.960, 131.000], ["M9", 230.040, 119.000],
  ["M9", 230.040, 125.000], ["M9", 230.040, 131.000], ["M9", 231.120, 119.000], ["M9", 231.120, 125.000],
  ["M9", 231.120, 131.000], ["M9", 232.200, 119.000], ["M9", 232.200, 125.000], ["M9", 232.200, 131.000],
  ["M9", 267.840, 19.000], ["M9", 267.840, 25.000], ["M9", 267.840, 31.000], ["M9", 268.920, 19.000],
  ["M9", 268.920, 25.000], ["M9", 268.920, 31.000], ["M9", 270.000, 19.000], ["M9", 270.000, 25.000],
  ["M9", 270.000, 31.000], ["M9", 271.080, 19.000], ["M9", 271.080, 25.000], ["M9", 271.080, 31.000],
  ["M9", 272.160, 19.000], ["M9", 272.160, 25.000], ["M9", 272.160, 31.000], ["M9", 273.240, 19.000],
  ["M9", 273.240, 25.000], ["M9", 273.240, 31.000], ["M9", 274.320, 19.000], ["M9", 274.320, 25.000],
  ["M9", 274.320, 31.000], ["M9", 275.400, 19.000], ["M9", 275.400, 25.000], ["M9", 275.400, 31.000],
  ["M9", 276.480, 19.000], ["M9", 276.480, 25.000], ["M9", 276.480, 31.000], ["M9", 277.560, 19.000],
  ["M9", 277.560, 25.000], ["M9", 277.560, 31.000], ["M9", 278.640, 19.000], ["M9", 278.640, 25.000],
  ["M9", 278.640, 31.000], ["M9", 279.720, 19.000], ["M9", 279.720, 25.000], ["M9", 279.720, 31.000],
  ["M9", 280.800, 19.000], ["M9", 280.800, 25.000], ["M9", 280.800, 31.000], ["M9", 281.880, 19.000],
  ["M9", 281.880, 25.000], ["M9", 281.880, 31.000], ["M9", 267.840, 69.000], ["M9", 267.840, 75.000],
  ["M9", 267.840, 81.000], ["M9", 268.920, 69.000], ["M9", 268.920, 75.000], ["M9", 268.920, 81.000],
  ["M9", 270.000, 69.000], ["M9", 270.000, 75.000], ["M9", 270.000, 81.000], ["M9", 271.080, 69.000],
  ["M9", 271.080, 75.000], ["M9", 271.080, 81.000], ["M9", 272.160, 69.000], ["M9", 272.160, 75.000],
  ["M9", 272.160, 81.000], ["M9", 273.240, 69.000], ["M9", 273.240, 75.000], ["M9", 273.240, 81.000],
  ["M9", 274.320, 69.000], ["M9", 274.320, 75.000], ["M9", 274.320, 81.000], ["M9", 275.400, 69.000],
  ["M9", 275.400, 75.000], ["M9", 275.400, 81.000], ["M9", 276.480, 69.000], ["M9", 276.480, 75.000],
  ["M9", 276.480, 81.000], ["M9", 277.560, 69.000], ["M9", 277.560, 75.000], ["M9", 277.560, 81.000],
  ["M9", 278.640, 69.000], ["M9", 278.640, 75.000], ["M9", 278.640, 81.000], ["M9", 279.720, 69.000],
  ["M9", 279.720, 75.000], ["M9", 279.720, 81.000], ["M9", 280.800, 69.000], ["M9", 280.800, 75.000],
  ["M9", 280.800, 81.000], ["M9", 281.880, 69.000], ["M9", 281.880, 75.000], ["M9", 281.880, 81.000],
  ["M9", 267.840, 119.000], ["M9", 267.840, 125.000], ["M9", 267.840, 131.000], ["M9", 268.920, 119.000],
  ["M9", 268.920, 125.000], ["M9", 268.920, 131.000], ["M9", 270.000, 119.000], ["M9", 270.000, 125.000],
  ["M9", 270.000, 131.000], ["M9", 271.080, 119.000], ["M9", 271.080, 125.000], ["M9", 271.080, 131.000],
  ["M9", 272.160, 119.000], ["M9", 272.160, 125.000], ["M9", 272.160, 131.000], ["M9", 273.240, 119.000],
  ["M9", 273.240, 125.000], ["M9", 273.240, 131.000], ["M9", 274.320, 119.000], ["M9", 274.320, 125.000],
  ["M9", 274.320, 131.000], ["M9", 275.400, 119.000], ["M9", 275.400, 125.000], ["M9", 275.400, 131.000],
  ["M9", 276.480, 119.000], ["M9", 276.480, 125.000], ["M9", 276.480, 131.000], ["M9", 277.560, 119.000],
  ["M9", 277.560, 125.000], ["M9", 277.560, 131.000], ["M9", 278.640, 119.000], ["M9", 278.640, 125.000],
  ["M9", 278.640, 131.000], ["M9", 279.720, 119.000], ["M9", 279.720, 125.000], ["M9", 279.720, 131.000],
  ["M9", 280.800, 119.000], ["M9", 280.800, 125.000], ["M9", 280.800, 131.000], ["M9", 281.880, 119.000],
  ["M9", 281.880, 125.000], ["M9", 281.880, 131.000], ["M9", 317.520, 19.000], ["M9", 317.520, 25.000],
  ["M9", 317.520, 31.000], ["M9", 318.600, 19.000], ["M9", 318.600, 25.000], ["M9", 318.600, 31.000],
  ["M9", 319.680, 19.000], ["M9", 319.680, 25.000], ["M9", 319.680, 31.000], ["M9", 320.760, 19.000],
  ["M9", 320.760, 25.000], ["M9", 320.760, 31.000], ["M9", 321.840, 19.000], ["M9", 321.840, 25.000],
  ["M9", 321.840, 31.000], ["M9", 322.920, 19.000], ["M9", 322.920, 25.000], ["M9", 322.920, 31.000],
  ["M9", 324.000, 19.000], ["M9", 324.000, 25.000], ["M9", 324.000, 31.000], ["M9", 325.080, 19.000],
  ["M9", 325.080, 25.000], ["M9", 325.080, 31.000], ["M9", 326.160, 19.000], ["M9", 326.160, 25.000],
  ["M9", 326.160, 31.000], ["M9", 327.240, 19.000], ["M9", 327.240, 25.000], ["M9", 327.240, 31.000],
  ["M9", 328.320, 19.000], ["M9", 328.320, 25.000], ["M9", 328.320, 31.000], ["M9", 329.400, 19.000],
  ["M9", 329.400, 25.000], ["M9", 329.400, 31.000], ["M9", 330.480, 19.000], ["M9", 330.480, 25.000],
  ["M9", 330.480, 31.000], ["M9", 331.560, 19.000], ["M9", 331.560, 25.000], ["M9", 331.560, 31.000],
  ["M9", 332.640, 19.000], ["M9", 332.640, 25.000], ["M9", 332.640, 31.000], ["M9", 317.520, 69.000],
  ["M9", 317.520, 75.000], ["M9", 317.520, 81.000], ["M9", 318.600, 69.000], ["M9", 318.600, 75.000],
  ["M9", 318.600, 81.000], ["M9", 319.680, 69.000], ["M9", 319.680, 75.000], ["M9", 319.680, 81.000],
  ["M9", 320.760, 69.000], ["M9", 320.760, 75.000], ["M9", 320.760, 81.000], ["M9", 321.840, 69.000],
  ["M9", 321.840, 75.000], ["M9", 321.840, 81.000], ["M9", 322.920, 69.000], ["M9", 322.920, 75.000],
  ["M9", 322.920, 81.000], ["M9", 324.000, 69.000], ["M9", 324.000, 75.000], ["M9", 324.000, 81.000],
  ["M9", 325.080, 69.000], ["M9", 325.080, 75.000], ["M9", 325.080, 81.000], ["M9", 326.160, 69.000],
  ["M9", 326.160, 75.000], ["M9", 326.160, 81.000], ["M9", 327.240, 69.000], ["M9", 327.240, 75.000],
  ["M9", 327.240, 81.000], ["M9", 328.320, 69.000], ["M9", 328.320, 75.000], ["M9", 328.320, 81.000],
  ["M9", 329.400, 69.000], ["M9", 329.400, 75.000], ["M9", 329.400, 81.000], ["M9", 330.480, 69.000],
  ["M9", 330.480, 75.000], ["M9", 330.480, 81.000], ["M9", 331.560, 69.000], ["M9", 331.560, 75.000],
  ["M9", 331.560, 81.000], ["M9", 332.640, 69.000], ["M9", 332.640, 75.000], ["M9", 332.640, 81.000],
  ["M9", 317.520, 119.000], ["M9", 317.520, 125.000], ["M9", 317.520, 131.000], ["M9", 318.600, 119.000],
  ["M9", 318.600, 125.000], ["M9", 318.600, 131.000], ["M9", 319.680, 119.000], ["M9", 319.680, 125.000],
  ["M9", 319.680, 131.000], ["M9", 320.760, 119.000], ["M9", 320.760, 125.000], ["M9", 320.760, 131.000],
  ["M9", 321.840, 119.000], ["M9", 321.840, 125.000], ["M9", 321.840, 131.000], ["M9", 322.920, 119.000],
  ["M9", 322.920, 125.000], ["M9", 322.920, 131.000], ["M9", 324.000, 119.000], ["M9", 324.000, 125.000],
  ["M9", 324.000, 131.000], ["M9", 325.080, 119.000], ["M9", 325.080, 125.000], ["M9", 325.080, 131.000],
  ["M9", 326.160, 119.000], ["M9", 326.160, 125.000], ["M9", 326.160, 131.000], ["M9", 327.240, 119.000],
  ["M9", 327.240, 125.000], ["M9", 327.240, 131.000], ["M9", 328.320, 119.000], ["M9", 328.320, 125.000],
  ["M9", 328.320, 131.000], ["M9", 329.400, 119.000], ["M9", 329.400, 125.000], ["M9", 329.400, 131.000],
  ["M9", 330.480, 119.000], ["M9", 330.480, 125.000], ["M9", 330.480, 131.000], ["M9", 331.560, 119.000],
  ["M9", 331.560, 125.000], ["M9", 331.560, 131.000], ["M9", 332.640, 119.000], ["M9", 332.640, 125.000],
  ["M9", 332.640, 131.000]
]
sources.VSS = [
  ["M9", 42.660, 44.000], ["M9", 42.660, 50.000], ["M9", 42.660, 56.000], ["M9", 43.740, 44.000],
  ["M9", 43.740, 50.000], ["M9", 43.740, 56.000], ["M9", 44.820, 44.000], ["M9", 44.820, 50.000],
  ["M9", 44.820, 56.000], ["M9", 45.900, 44.000], ["M9", 45.900, 50.000], ["M9", 45.900, 56.000],
  ["M9", 46.980, 44.000], ["M9", 46.980, 50.000], ["M9", 46.980, 56.000], ["M9", 48.060, 44.000],
  ["M9", 48.060, 50.000], ["M9", 48.060, 56.000], ["M9", 49.140, 44.000], ["M9", 49.140, 50.000],
  ["M9", 49.140, 56.000], ["M9", 50.220, 44.000], ["M9", 50.220, 50.000], ["M9", 50.220, 56.000],
  ["M9", 51.300, 44.000], ["M9", 51.300, 50.000], ["M9", 51.300, 56.000], ["M9", 52.380, 44.000],
  ["M9", 52.380, 50.000], ["M9", 52.380, 56.000], ["M9", 53.460, 44.000], ["M9", 53.460, 50.000],
  ["M9", 53.460, 56.000], ["M9", 54.540, 44.000], ["M9", 54.540, 50.000], ["M9", 54.540, 56.000],
  ["M9", 55.620, 44.000], ["M9", 55.620, 50.000], ["M9", 55.620, 56.000], ["M9", 56.700, 44.000],
  ["M9", 56.700, 50.000], ["M9", 56.700, 56.000], ["M9", 42.660, 94.000], ["M9", 42.660, 100.000],
  ["M9", 42.660, 106.000], ["M9", 43.740, 94.000], ["M9", 43.740, 100.000], ["M9", 43.740, 106.000],
  ["M9", 44.820, 94.000], ["M9", 44.820, 100.000], ["M9", 44.820, 106.000], ["M9", 45.900, 94.000],
  ["M9", 45.900, 100.000], ["M9", 45.900, 106.000], ["M9", 46.980, 94.000], ["M9", 46.980, 100.000],
  ["M9", 46.980, 106.000], ["M9", 48.060, 94.000], ["M9", 48.060, 100.000], ["M9", 48.060, 106.000],
  ["M9", 49.140, 94.000], ["M9", 49.140, 100.000], ["M9", 49.140, 106.000], ["M9", 50.220, 94.000],
  ["M9", 50.220, 100.000], ["M9", 50.220, 106.000], ["M9", 51.300, 94.000], ["M9", 51.300, 100.000],
  ["M9", 51.300, 106.000], ["M9", 52.380, 94.000], ["M9", 52.380, 100.000], ["M9", 52.380, 106.000],
  ["M9", 53.460, 94.000], ["M9", 53.460, 100.000], ["M9", 53.460, 106.000], ["M9", 54.540, 94.000],
  ["M9", 54.540, 100.000], ["M9", 54.540, 106.000], ["M9", 55.620, 94.000], ["M9", 55.620, 100.000],
  ["M9", 55.620, 106.000], ["M9", 56.700, 94.000], ["M9", 56.700, 100.000], ["M9", 56.700, 106.000],
  ["M9", 42.660, 144.000], ["M9", 42.660, 150.000], ["M9", 42.660, 156.000], ["M9", 43.740, 144.000],
  ["M9", 43.740, 150.000], ["M9", 43.740, 156.000], ["M9", 44.820, 144.000], ["M9", 44.820, 150.000],
  ["M9", 44.820, 156.000], ["M9", 45.900, 144.000], ["M9", 45.900, 150.000], ["M9", 45.900, 156.000],
  ["M9", 46.980, 144.000], ["M9", 46.980, 150.000], ["M9", 46.980, 156.000], ["M9", 48.060, 144.000],
  ["M9", 48.060, 150.000], ["M9", 48.060, 156.000], ["M9", 49.140, 144.000], ["M9", 49.140, 150.000],
  ["M9", 49.140, 156.000], ["M9", 50.220, 144.000], ["M9", 50.220, 150.000], ["M9", 50.220, 156.000],
  ["M9", 51.300, 144.000], ["M9", 51.300, 150.000], ["M9", 51.300, 156.000], ["M9", 52.380, 144.000],
  ["M9", 52.380, 150.000], ["M9", 52.380, 156.000], ["M9", 53.460, 144.000], ["M9", 53.460, 150.000],
  ["M9", 53.460, 156.000], ["M9", 54.540, 144.000], ["M9", 54.540, 150.000], ["M9", 54.540, 156.000],
  ["M9", 55.620, 144.000], ["M9", 55.620, 150.000], ["M9", 55.620, 156.000], ["M9", 56.700, 144.000],
  ["M9", 56.700, 150.000], ["M9", 56.700, 156.000], ["M9", 100.980, 44.000], ["M9", 100.980, 50.000],
  ["M9", 100.980, 56.000], ["M9", 102.060, 44.000], ["M9", 102.060, 50.000], ["M9", 102.060, 56.000],
  ["M9", 103.140, 44.000], ["M9", 103.140, 50.000], ["M9", 103.140, 56.000], ["M9", 104.220, 44.000],
  ["M9", 104.220, 50.000], ["M9", 104.220, 56.000], ["M9", 105.300, 44.000], ["M9", 105.300, 50.000],
  ["M9", 105.300, 56.000], ["M9", 106.380, 44.000], ["M9", 106.380, 50.000], ["M9", 106.380, 56.000],
  ["M9", 107.460, 44.000], ["M9", 107.460, 50.000], ["M9", 107.460, 56.000], ["M9", 92.340, 44.000],
  ["M9", 92.340, 50.000], ["M9", 92.340, 56.000], ["M9", 93.420, 44.000], ["M9", 93.420, 50.000],
  ["M9", 93.420, 56.000], ["M9", 94.500, 44.000], ["M9", 94.500, 50.000], ["M9", 94.500, 56.000],
  ["M9", 95.580, 44.000], ["M9", 95.580, 50.000], ["M9", 95.580, 56.000], ["M9", 96.660, 44.000],
  ["M9", 96.660, 50.000], ["M9", 96.660, 56.000], ["M9", 97.740, 44.000], ["M9", 97.740, 50.000],
  ["M9", 97.740, 56.000], ["M9", 98.820, 44.000], ["M9", 98.820, 50.000], ["M9", 98.820, 56.000],
  ["M9", 99.900, 44.000], ["M9", 99.900, 50.000], ["M9", 99.900, 56.000], ["M9", 100.980, 94.000],
  ["M9", 100.980, 100.000], ["M9", 100.980, 106.000], ["M9", 102.060, 94.000], ["M9", 102.060, 100.000],
  ["M9", 102.060, 106.000], ["M9", 103.140, 94.000], ["M9", 103.140, 100.000], ["M9", 103.140, 106.000],
  ["M9", 104.220, 94.000], ["M9", 104.220, 100.000], ["M9", 104.220, 106.000], ["M9", 105.300, 94.000],
  ["M9", 105.300, 100.000], ["M9", 105.300, 106.000], ["M9", 106.380, 94.000], ["M9", 106.380, 100.000],
  ["M9", 106.380, 106.000], ["M9", 107.460, 94.000], ["M9", 107.460, 100.000], ["M9", 107.460, 106.000],
  ["M9", 92.340, 94.000], ["M9", 92.340, 100.000], ["M9", 92.340, 106.000], ["M9", 93.420, 94.000],
  ["M9", 93.420, 100.000], ["M9", 93.420, 106.000], ["M9", 94.500, 94.000], ["M9", 94.500, 100.000],
  ["M9", 94.500, 106.000], ["M9", 95.580, 94.000], ["M9", 95.580, 100.000], ["M9", 95.580, 106.000],
  ["M9", 96.660, 94.000], ["M9", 96.660, 100.000], ["M9", 96.660, 106.000], ["M9", 97.740, 94.000],
  ["M9", 97.740, 100.000], ["M9", 97.740, 106.000], ["M9", 98.820, 94.000], ["M9", 98.820, 100.000],
  ["M9", 98.820, 106.000], ["M9", 99.900, 94.000], ["M9", 99.900, 100.000], ["M9", 99.900, 106.000],
  ["M9", 100.980, 144.000], ["M9", 100.980, 150.000], ["M9", 100.980, 156.000], ["M9", 102.060, 144.000],
  ["M9", 102.060, 150.000], ["M9", 102.060, 156.000], ["M9", 103.140, 144.000], ["M9", 103.140, 150.000],
  ["M9", 103.140, 156.000], ["M9", 104.220, 144.000], ["M9", 104.220, 150.000], ["M9", 104.220, 156.000],
  ["M9", 105.300, 144.000], ["M9", 105.300, 150.000], ["M9", 105.300, 156.000], ["M9", 106.380, 144.000],
  ["M9", 106.380, 150.000], ["M9", 106.380, 156.000], ["M9", 107.460, 144.000], ["M9", 107.460, 150.000],
  ["M9", 107.460, 156.000], ["M9", 92.340, 144.000], ["M9", 92.340, 150.000], ["M9", 92.340, 156.000],
  ["M9", 93.420, 144.000], ["M9", 93.420, 150.000], ["M9", 93.420, 156.000], ["M9", 94.500, 144.000],
  ["M9", 94.500, 150.000], ["M9", 94.500, 156.000], ["M9", 95.580, 144.000], ["M9", 95.580, 150.000],
  ["M9", 95.580, 156.000], ["M9", 96.660, 144.000], ["M9", 96.660, 150.000], ["M9", 96.660, 156.000],
  ["M9", 97.740, 144.000], ["M9", 97.740, 150.000], ["M9", 97.740, 156.000], ["M9", 98.820, 144.000],
  ["M9", 98.820, 150.000], ["M9", 98.820, 156.000], ["M9", 99.900, 144.000], ["M9", 99.900, 150.000],
  ["M9", 99.900, 156.000], ["M9", 143.100, 44.000], ["M9", 143.100, 50.000], ["M9", 143.100, 56.000],
  ["M9", 144.180, 44.000], ["M9", 144.180, 50.000], ["M9", 144.180, 56.000], ["M9", 145.260, 44.000],
  ["M9", 145.260, 50.000], ["M9", 145.260, 56.000], ["M9", 146.340, 44.000], ["M9", 146.340, 50.000],
  ["M9", 146.340, 56.000], ["M9", 147.420, 44.000], ["M9", 147.420, 50.000], ["M9", 147.420, 56.000],
  ["M9", 148.500, 44.000], ["M9", 148.500, 50.000], ["M9", 148.500, 56.000], ["M9", 149.580, 44.000],
  ["M9", 149.580, 50.000], ["M9", 149.580, 56.000], ["M9", 150.660, 44.000], ["M9", 150.660, 50.000],
  ["M9", 150.660, 56.000], ["M9", 151.740, 44.000], ["M9", 151.740, 50.000], ["M9", 151.740, 56.000],
  ["M9", 152.820, 44.000], ["M9", 152.820, 50.000], ["M9", 152.820, 56.000], ["M9", 153.900, 44.000],
  ["M9", 153.900, 50.000], ["M9", 153.900, 56.000], ["M9", 154.980, 44.000], ["M9", 154.980, 50.000],
  ["M9", 154.980, 56.000], ["M9", 156.060, 44.000], ["M9", 156.060, 50.000], ["M9", 156.060, 56.000],
  ["M9", 157.140, 44.000], ["M9", 157.140, 50.000], ["M9", 157.140, 56.000], ["M9", 143.100, 94.000],
  ["M9", 143.100, 100.000], ["M9", 143.100, 106.000], ["M9", 144.180, 94.000], ["M9", 144.180, 100.000],
  ["M9", 144.180, 106.000], ["M9", 145.260, 94.000], ["M9", 145.260, 100.000], ["M9", 145.260, 106.000],
  ["M9", 146.340, 94.000], ["M9", 146.340, 100.000], ["M9", 146.340, 106.000], ["M9", 147.420, 94.000],
  ["M9", 147.420, 100.000], ["M9", 147.420, 106.000], ["M9", 148.500, 94.000], ["M9", 148.500, 100.000],
  ["M9", 148.500, 106.000], ["M9", 149.580, 94.000], ["M9", 149.580, 100.000], ["M9", 149.580, 106.000],
  ["M9", 150.660, 94.000], ["M9", 150.660, 100.000], ["M9", 150.660, 106.000], ["M9", 151.740, 94.000],
  ["M9", 151.740, 100.000], ["M9", 151.740, 106.000], ["M9", 152.820, 94.000], ["M9", 152.820, 100.000],
  ["M9", 152.820, 106.000], ["M9", 153.900, 94.000], ["M9", 153.900, 100.000], ["M9", 153.900, 106.000],
  ["M9", 154.980, 94.000], ["M9", 154.980, 100.000], ["M9", 154.980, 106.000], ["M9", 156.060, 94.000],
  ["M9", 156.060, 100.000], ["M9", 156.060, 106.000], ["M9", 157.140, 94.000], ["M9", 157.140, 100.000],
  ["M9", 157.140, 106.000], ["M9", 143.100, 144.000], ["M9", 143.100, 150.000], ["M9", 143.100, 156.000],
  ["M9", 144.180, 144.000], ["M9", 144.180, 150.000], ["M9", 144.180, 156.000], ["M9", 145.260, 144.000],
  ["M9", 145.260, 150.000], ["M9", 145.260, 156.000], ["M9", 146.340, 144.000], ["M9", 146.340, 150.000],
  ["M9", 146.340, 156.000], ["M9", 147.420, 144.000], ["M9", 147.420, 150.000], ["M9", 147.420, 156.000],
  ["M9", 148.500, 144.000], ["M9", 148.500, 150.000], ["M9", 148.500, 156.000], ["M9", 149.580, 144.000],
  ["M9", 149.580, 150.000], ["M9", 149.580, 156.000], ["M9", 150.660, 144.000], ["M9", 150.660, 150.000],
  ["M9", 150.660, 156.000], ["M9", 151.740, 144.000], ["M9", 151.740, 150.000], ["M9", 151.740, 156.000],
  ["M9", 152.820, 144.000], ["M9", 152.820, 150.000], ["M9", 152.820, 156.000], ["M9", 153.900, 144.000],
  ["M9", 153.900, 150.000], ["M9", 153.900, 156.000], ["M9", 154.980, 144.000], ["M9", 154.980, 150.000],
  ["M9", 154.980, 156.000], ["M9", 156.060, 144.000], ["M9", 156.060, 150.000], ["M9", 156.060, 156.000],
  ["M9", 157.140, 144.000], ["M9", 157.140, 150.000], ["M9", 157.140, 156.000], ["M9", 192.780, 44.000],
  ["M9", 192.780, 50.000], ["M9", 192.780, 56.000], ["M9", 193.860, 44.000], ["M9", 193.860, 50.000],
  ["M9", 193.860, 56.000], ["M9", 194.940, 44.000], ["M9", 194.940, 50.000], ["M9", 194.940, 56.000],
  ["M9", 196.020, 44.000], ["M9", 196.020, 50.000], ["M9", 196.020, 56.000], ["M9", 197.100, 44.000],
  ["M9", 197.100, 50.000], ["M9", 197.100, 56.000], ["M9", 198.180, 44.000], ["M9", 198.180, 50.000],
  ["M9", 198.180, 56.000], ["M9", 199.260, 44.000], ["M9", 199.260, 50.000], ["M9", 199.260, 56.000],
  ["M9", 200.340, 44.000], ["M9", 200.340, 50.000], ["M9", 200.340, 56.000], ["M9", 201.420, 44.000],
  ["M9", 201.420, 50.000], ["M9", 201.420, 56.000], ["M9", 202.500, 44.000], ["M9", 202.500, 50.000],
  ["M9", 202.500, 56.000], ["M9", 203.580, 44.000], ["M9", 203.580, 50.000], ["M9", 203.580, 56.000],
  ["M9", 204.660, 44.000], ["M9", 204.660, 50.000], ["M9", 204.660, 56.000], ["M9", 205.740, 44.000],
  ["M9", 205.740, 50.000], ["M9", 205.740, 56.000], ["M9", 206.820, 44.000], ["M9", 206.820, 50.000],
  ["M9", 206.820, 56.000], ["M9", 192.780, 94.000], ["M9", 192.780, 100.000], ["M9", 192.780, 106.000],
  ["M9", 193.860, 94.000], ["M9", 193.860, 100.000], ["M9", 193.860, 106.000], ["M9", 194.940, 94.000],
  ["M9", 194.940, 100.000], ["M9", 194.940, 106.000], ["M9", 196.020, 94.000], ["M9", 196.020, 100.000],
  ["M9", 196.020, 106.000], ["M9", 197.100, 94.000], ["M9", 197.100, 100.000], ["M9", 197.100, 106.000],
  ["M9", 198.180, 94.000], ["M9", 198.180, 100.000], ["M9", 198.180, 106.000], ["M9", 199.260, 94.000],
  ["M9", 199.260, 100.000], ["M9", 199.260, 106.000], ["M9", 200.340, 94.000], ["M9", 200.340, 100.000],
  ["M9", 200.340, 106.000], ["M9", 201.420, 94.000], ["M9", 201.420, 100.000], ["M9", 201.420, 106.000],
  ["M9", 202.500, 94.000], ["M9", 202.500, 100.000], ["M9", 202.500, 106.000], ["M9", 203.580, 94.000],
  ["M9", 203.580, 100.000], ["M9", 203.580, 106.000], ["M9", 204.660, 94.000], ["M9", 204.660, 100.000],
  ["M9", 204.660, 106.000], ["M9", 205.740, 94.000], ["M9", 205.740, 100.000], ["M9", 205.740, 106.000],
  ["M9", 206.820, 94.000], ["M9", 206.820, 100.000], ["M9", 206.820, 106.000], ["M9", 192.780, 144.000],
  ["M9", 192.780, 150.000], ["M9", 192.780, 156.000], ["M9", 193.860, 144.000], ["M9", 193.860, 150.000],
  ["M9", 193.860, 156.000], ["M9", 194.940, 144.000], ["M9", 194.940, 150.000], ["M9", 194.940, 156.000],
  ["M9", 196.020, 144.000], ["M9", 196.020, 150.000], ["M9", 196.020, 156.000], ["M9", 197.100, 144.000],
  ["M9", 197.100, 150.000], ["M9", 197.100, 156.000], ["M9", 198.180, 144.000], ["M9", 198.180, 150.000],
  ["M9", 198.180, 156.000], ["M9", 199.260, 144.000], ["M9", 199.260, 150.000], ["M9", 199.260, 156.000],
  ["M9", 200.340, 144.000], ["M9", 200.340, 150.000], ["M9", 200.340, 156.000], ["M9", 201.420, 144.000],
  ["M9", 201.420, 150.000], ["M9", 201.420, 156.000], ["M9", 202.500, 144.000], ["M9", 202.500, 150.000],
  ["M9", 202.500, 156.000], ["M9", 203.580, 144.000], ["M9", 203.580, 150.000], ["M9", 203.580, 156.000],
  ["M9", 204.660, 144.000], ["M9", 204.660, 150.000], ["M9", 204.660, 156.000], ["M9", 205.740, 144.000],
  ["M9", 205.740, 150.000], ["M9", 205.740, 156.000], ["M9", 206.820, 144.000], ["M9", 206.820, 150.000],
  ["M9", 206.820, 156.000], ["M9", 242.460, 44.000], ["M9", 242.460, 50.000], ["M9", 242.460, 56.000],
  ["M9", 243.540, 44.000], ["M9", 243.540, 50.000], ["M9", 243.540, 56.000], ["M9", 244.620, 44.000],
  ["M9", 244.620, 50.000], ["M9", 244.620, 56.000], ["M9", 245.700, 44.000], ["M9", 245.700, 50.000],
  ["M9", 245.700, 56.000], ["M9", 246.780, 44.000], ["M9", 246.780, 50.000], ["M9", 246.780, 56.000],
  ["M9", 247.860, 44.000], ["M9", 247.860, 50.000], ["M9", 247.860, 56.000], ["M9", 248.940, 44.000],
  ["M9", 248.940, 50.000], ["M9", 248.940, 56.000], ["M9", 250.020, 44.000], ["M9", 250.020, 50.000],
  ["M9", 250.020, 56.000], ["M9", 251.100, 44.000], ["M9", 251.100, 50.000], ["M9", 251.100, 56.000],
  ["M9", 252.180, 44.000], ["M9", 252.180, 50.000], ["M9", 252.180, 56.000], ["M9", 253.260, 44.000],
  ["M9", 253.260, 50.000], ["M9", 253.260, 56.000], ["M9", 254.340, 44.000], ["M9", 254.340, 50.000],
  ["M9", 254.340, 56.000], ["M9", 255.420, 44.000], ["M9", 255.420, 50.000], ["M9", 255.420, 56.000],
  ["M9", 256.500, 44.000], ["M9", 256.500, 50.000], ["M9", 256.500, 56.000], ["M9", 257.580, 44.000],
  ["M9", 257.580, 50.000], ["M9", 257.580, 56.000], ["M9", 242.460, 94.000], ["M9", 242.460, 100.000],
  ["M9", 242.460, 106.000], ["M9", 243.540, 94.000], ["M9", 243.540, 100.000], ["M9", 243.540, 106.000],
  ["M9", 244.620, 94.000], ["M9", 244.620, 100.000], ["M9", 244.620, 106.000], ["M9", 245.700, 94.000],
  ["M9", 245.700, 100.000], ["M9", 245.700, 106.000], ["M9", 246.780, 94.000], ["M9", 246.780, 100.000],
  ["M9", 246.780, 106.000], ["M9", 247.860, 94.000], ["M9", 247.860, 100.000], ["M9", 247.860, 106.000],
  ["M9", 248.940, 94.000], ["M9", 248.940, 100.000], ["M9", 248.940, 106.000], ["M9", 250.020, 94.000],
  ["M9", 250.020, 100.000], ["M9", 250.020, 106.000], ["M9", 251.100, 94.000], ["M9", 251.100, 100.000],
  ["M9", 251.100, 106.000], ["M9", 252.180, 94.000], ["M9", 252.180, 100.000], ["M9", 252.180, 106.000],
  ["M9", 253.260, 94.000], ["M9", 253.260, 100.000], ["M9", 253.260, 106.000], ["M9", 254.340, 94.000],
  ["M9", 254.340, 100.000], ["M9", 254.340, 106.000], ["M9", 255.420, 94.000], ["M9", 255.420, 100.000],
  ["M9", 255.420, 106.000], ["M9", 256.500, 94.000], ["M9", 256.500, 100.000], ["M9", 256.500, 106.000],
  ["M9", 257.580, 94.000], ["M9", 257.580, 100.000], ["M9", 257.580, 106.000], ["M9", 242.460, 144.000],
  ["M9", 242.460, 150.000], ["M9", 242.460, 156.000], ["M9", 243.540, 144.000], ["M9", 243.540, 150.000],
  ["M9", 243.540, 156.000], ["M9", 244.620, 144.000], ["M9", 244.620, 150.000], ["M9", 244.620, 156.000],
  ["M9", 245.700, 144.000], ["M9", 245.700, 150.000], ["M9", 245.700, 156.000], ["M9", 246.780, 144.000],
  ["M9", 246.780, 150.000], ["M9", 246.780, 156.000], ["M9", 247.860, 144.000], ["M9", 247.860, 150.000],
  ["M9", 247.860, 156.000], ["M9", 248.940, 144.000], ["M9", 248.940, 150.000], ["M9", 248.940, 156.000],
  ["M9", 250.020, 144.000], ["M9", 250.020, 150.000], ["M9", 250.020, 156.000], ["M9", 251.100, 144.000],
  ["M9", 251.100, 150.000], ["M9", 251.100, 156.000], ["M9", 252.180, 144.000], ["M9", 252.180, 150.000],
  ["M9", 252.180, 156.000], ["M9", 253.260, 144.000], ["M9", 253.260, 150.000], ["M9", 253.260, 156.000],
  ["M9", 254.340, 144.000], ["M9", 254.340, 150.000], ["M9", 254.340, 156.000], ["M9", 255.420, 144.000],
  ["M9", 255.420, 150.000], ["M9", 255.420, 156.000], ["M9", 256.500, 144.000], ["M9", 256.500, 150.000],
  ["M9", 256.500, 156.000], ["M9", 257.580, 144.000], ["M9", 257.580, 150.000], ["M9", 257.580, 156.000],
  ["M9", 293.220, 44.000], ["M9", 293.220, 50.000], ["M9", 293.220, 56.000], ["M9", 294.300, 44.000],
  ["M9", 294.300, 50.000], ["M9", 294.300, 56.000], ["M9", 295.380, 44.000], ["M9", 295.380, 50.000],
  ["M9", 295.380, 56.000], ["M9", 296.460, 44.000], ["M9", 296.460, 50.000], ["M9", 296.460, 56.000],
  ["M9", 297.540, 44.000], ["M9", 297.540, 50.000], ["M9", 297.540, 56.000], ["M9", 298.620, 44.000],
  ["M9", 298.620, 50.000], ["M9", 298.620, 56.000], ["M9", 299.700, 44.000], ["M9", 299.700, 50.000],
  ["M9", 299.700, 56.000], ["M9", 300.780, 44.000], ["M9", 300.780, 50.000], ["M9", 300.780, 56.000],
  ["M9", 301.860, 44.000], ["M9", 301.860, 50.000], ["M9", 301.860, 56.000], ["M9", 302.940, 44.000],
  ["M9", 302.940, 50.000], ["M9", 302.940, 56.000], ["M9", 304.020, 44.000], ["M9", 304.020, 50.000],
  ["M9", 304.020, 56.000], ["M9", 305.100, 44.000], ["M9", 305.100, 50.000], ["M9", 305.100, 56.000],
  ["M9", 306.180, 44.000], ["M9", 306.180, 50.000], ["M9", 306.180, 56.000], ["M9", 307.260, 44.000],
  ["M9", 307.260, 50.000], ["M9", 307.260, 56.000], ["M9", 293.220, 94.000], ["M9", 293.220, 100.000],
  ["M9", 293.220, 106.000], ["M9", 294.300, 94.000], ["M9", 294.300, 100.000], ["M9", 294.300, 106.000],
  ["M9", 295.380, 94.000], ["M9", 295.380, 100.000], ["M9", 295.380, 106.000], ["M9", 296.460, 94.000],
  ["M9", 296.460, 100.000], ["M9", 296.460, 106.000], ["M9", 297.540, 94.000], ["M9", 297.540, 100.000],
  ["M9", 297.540, 106.000], ["M9", 298.620, 94.000], ["M9", 298.620, 100.000], ["M9", 298.620, 106.000],
  ["M9", 299.700, 94.000], ["M9", 299.700, 100.000], ["M9", 299.700, 106.000], ["M9", 300.780, 94.000],
  ["M9", 300.780, 100.000], ["M9", 300.780, 106.000], ["M9", 301.860, 94.000], ["M9", 301.860, 100.000],
  ["M9", 301.860, 106.000], ["M9", 302.940, 94.000], ["M9", 302.940, 100.000], ["M9", 302.940, 106.000],
  ["M9", 304.020, 94.000], ["M9", 304.020, 100.000], ["M9", 304.020, 106.000], ["M9", 305.100, 94.000],
  ["M9", 305.100, 100.000], ["M9", 305.100, 106.000], ["M9", 306.180, 94.000], ["M9", 306.180, 100.000],
  ["M9", 306.180, 106.000], ["M9", 307.260, 94.000], ["M9", 307.260, 100.000], ["M9", 307.260, 106.000],
  ["M9", 293.220, 144.000], ["M9", 293.220, 150.000], ["M9", 293.220, 156.000], ["M9", 294.300, 144.000],
  ["M9", 294.300, 150.000], ["M9", 294.300, 156.000], ["M9", 295.380, 144.000], ["M9", 295.380, 150.000],
  ["M9", 295.380, 156.000], ["M9", 296.460, 144.000], ["M9", 296.460, 150.000], ["M9", 296.460, 156.000],
  ["M9", 297.540, 144.000], ["M9", 297.540, 150.000], ["M9", 297.540, 156.000], ["M9", 298.620, 144.000],
  ["M9", 298.620, 150.000], ["M9", 298.620, 156.000], ["M9", 299.700, 144.000], ["M9", 299.700, 150.000],
  ["M9", 299.700, 156.000], ["M9", 300.780, 144.000], ["M9", 300.780, 150.000], ["M9", 300.780, 156.000],
  ["M9", 301.860, 144.000], ["M9", 301.860, 150.000], ["M9", 301.860, 156.000], ["M9", 302.940, 144.000],
  ["M9", 302.940, 150.000], ["M9", 302.940, 156.000], ["M9", 304.020, 144.000], ["M9", 304.020, 150.000],
  ["M9", 304.020, 156.000], ["M9", 305.100, 144.000], ["M9", 305.100, 150.000], ["M9", 305.100, 156.000],
  ["M9", 306.180, 144.000], ["M9", 306.180, 150.000], ["M9", 306.180, 156.000], ["M9", 307.260, 144.000],
  ["M9", 307.260, 150.000], ["M9", 307.260, 156.000], ["M9", 342.900, 44.000], ["M9", 342.900, 50.000],
  ["M9", 342.900, 56.000], ["M9", 343.980, 44.000], ["M9", 343.980, 50.000], ["M9", 343.980, 56.000],
  ["M9", 345.060, 44.000], ["M9", 345.060, 50.000], ["M9", 345.060, 56.000], ["M9", 346.140, 44.000],
  ["M9", 346.140, 50.000], ["M9", 346.140, 56.000], ["M9", 347.220, 44.000], ["M9", 347.220, 50.000],
  ["M9", 347.220, 56.000], ["M9", 348.300, 44.000], ["M9", 348.300, 50.000], ["M9", 348.300, 56.000],
  ["M9", 349.380, 44.000], ["M9", 349.380, 50.000], ["M9", 349.380, 56.000], ["M9", 350.460, 44.000],
  ["M9", 350.460, 50.000], ["M9", 350.460, 56.000], ["M9", 351.540, 44.000], ["M9", 351.540, 50.000],
  ["M9", 351.540, 56.000], ["M9", 352.620, 44.000], ["M9", 352.620, 50.000], ["M9", 352.620, 56.000],
  ["M9", 353.700, 44.000], ["M9", 353.700, 50.000], ["M9", 353.700, 56.000], ["M9", 354.780, 44.000],
  ["M9", 354.780, 50.000], ["M9", 354.780, 56.000], ["M9", 355.860, 44.000], ["M9", 355.860, 50.000],
  ["M9", 355.860, 56.000], ["M9", 356.940, 44.000], ["M9", 356.940, 50.000], ["M9", 356.940, 56.000],
  ["M9", 342.900, 94.000], ["M9", 342.900, 100.000], ["M9", 342.900, 106.000], ["M9", 343.980, 94.000],
  ["M9", 343.980, 100.000], ["M9", 343.980, 106.000], ["M9", 345.060, 94.000], ["M9", 345.060, 100.000],
  ["M9", 345.060, 106.000], ["M9", 346.140, 94.000], ["M9", 346.140, 100.000], ["M9", 346.140, 106.000],
  ["M9", 347.220, 94.000], ["M9", 347.220, 100.000], ["M9", 347.220, 106.000], ["M9", 348.300, 94.000],
  ["M9", 348.300, 100.000], ["M9", 348.300, 106.000], ["M9", 349.380, 94.000], ["M9", 349.380, 100.000],
  ["M9", 349.380, 106.000], ["M9", 350.460, 94.000], ["M9", 350.460, 100.000], ["M9", 350.460, 106.000],
  ["M9", 351.540, 94.000], ["M9", 351.540, 100.000], ["M9", 351.540, 106.000], ["M9", 352.620, 94.000],
  ["M9", 352.620, 100.000], ["M9", 352.620, 106.000], ["M9", 353.700, 94.000], ["M9", 353.700, 100.000],
  ["M9", 353.700, 106.000], ["M9", 354.780, 94.000], ["M9", 354.780, 100.000], ["M9", 354.780, 106.000],
  ["M9", 355.860, 94.000], ["M9", 355.860, 100.000], ["M9", 355.860, 106.000], ["M9", 356.940, 94.000],
  ["M9", 356.940, 100.000], ["M9", 356.940, 106.000], ["M9", 342.900, 144.000], ["M9", 342.900, 150.000],
  ["M9", 342.900, 156.000], ["M9", 343.980, 144.000], ["M9", 343.980, 150.000], ["M9", 343.980, 156.000],
  ["M9", 345.060, 144.000], ["M9", 345.060, 150.000], ["M9", 345.060, 156.000], ["M9", 346.140, 144.000],
  ["M9", 346.140, 150.000], ["M9", 346.140, 156.000], ["M9", 347.220, 144.000], ["M9", 347.220, 150.000],
  ["M9", 347.220, 156.000], ["M9", 348.300, 144.000], ["M9", 348.300, 150.000], ["M9", 348.300, 156.000],
  ["M9", 349.380, 144.000], ["M9", 349.380, 150.000], ["M9", 349.380, 156.000], ["M9", 350.460, 144.000],
  ["M9", 350.460, 150.000], ["M9", 350.460, 156.000], ["M9", 351.540, 144.000], ["M9", 351.540, 150.000],
  ["M9", 351.540, 156.000], ["M9", 352.620, 144.000], ["M9", 352.620, 150.000], ["M9", 352.620, 156.000],
  ["M9", 353.700, 144.000], ["M9", 353.700, 150.000], ["M9", 353.700, 156.000], ["M9", 354.780, 144.000],
  ["M9", 354.780, 150.000], ["M9", 354.780, 156.000], ["M9", 355.860, 144.000], ["M9", 355.860, 150.000],
  ["M9", 355.860, 156.000], ["M9", 356.940, 144.000], ["M9", 356.940, 150.000], ["M9", 356.940, 156.000]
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

# Hardened tile. Its Liberty is the hand-off's, whose clocked outputs carry an early
# timing group beside the late one, for hold.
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

# FURTHER BENCHES
# The top bench has its twelve runs in the design's JSON, so its further cases
# run here, beside the bench of both resets meeting a standing ring transfer.
[[extra_bench]]
top = "vd_top_tb"
files = ["tb/vd_top_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=tablestall"]

[[extra_bench]]
top = "vd_top_reset_tb"
files = ["tb/vd_top_reset_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+release_ns=2.5", "+release_ns=0"]

# CLOCK-DOMAIN CROSSINGS
# The specification, section Clocks and crossings: the ring hands its payload to
# clk_core by a four-phase request and acknowledge, and the core's flags go back.
[[crossing]]
scheme = "synchroniser"
from = ["config_valid", "status_sticky", "u_ring.acknowledge_q", "u_ring.request_q"]
reason = "request, acknowledge, configuration-valid and sticky status bits, each through a two-flop synchronizer of the receiving clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request_q"]
gated_by = ["u_ring.joint_reset_q"]
reason = "the core's request synchronizer is also cleared while the ring's reset meets the core's, a clear of clk_core from the ring reset's own synchronizer"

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
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_reset_ring_core.sync_q"]
reason = "the ring's reset seen by the core, asserted asynchronously, released through a synchronizer on clk_core"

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
