set top vd_tile

# LIBRARIES
# LVT maps the logic and the clock gates, SLVT is for repair only.
set flavours {L SL}
set macros {}
set hardened_blocks {}
set slvt_repair 0

# FLOORPLAN
# The die is the outline frozen at RTL freeze (um).
set die_width 79.596
set die_height 62.640
set utilization 0.60                       ;# most the synthesized cells may fill
set core_margin 1.08                       ;# four rows, a multiple of the site width

# PIN SIDES
# First match wins. Neighbor pins stay in the south half of their edge, and bit k of an
# input faces bit k of the neighbor's output.
set pin_sides {
  pm_lo_* {west south_half}
  pm_hi_* {east south_half}
  *       {south}
}
set facing_buses {pm_lo_in pm_hi_out pm_lo_out pm_hi_in}

# ROUTING
set max_signal_layer M5
proc routing_layers {} {
  set_routing_layers -signal M2-$::max_signal_layer -clock M4-$::max_signal_layer
  set_global_routing_layer_adjustment M2-$::max_signal_layer 0.25
}
# Hold is repaired at global route 15 ps beyond the SDC's 10 ps of uncertainty. Flat
# timing at the top reads hold inside a block 4 to 6 ps worse than the block alone, and
# the global route's estimate differs from extraction by a few ps more.
set route_hold_margin 15
# Setup is repaired at global route with 20 ps to spare. After the tree, 185 of the 230
# endpoints within 20 ps are neighbor outputs, which extraction read about 6 ps slower
# than the global route's estimate in the previous routed tile.
set route_setup_margin 20

# PLACEMENT
set place_density 0.68
set place_repair_timing 1
set place_max_displacement {27 27}  ;# um, the detailed placer's usual window of 500 sites and 100 rows
# Path metric registers, which drive pins on both the west and the east edge. The
# floorplan locks them at mid-width, and placement frees them after global placement.
set path_metric_registers {^u_acs\.g_state\[([0-9])\]\.pm_q\[([0-9]+)\]}

# SCAN
# Four chains on clk_core, stitched by location after global placement. The flow reads
# the functional SDC with scan_en free, so that its net gets buffers and the shift paths
# get hold repair. Sign-off holds it at 0 in the functional mode.
set flow_scan_free 1
set scan_chains {clk_core {0 1 2 3}}
set scan_not_last {*sync_q\[0\]*}
set scan_max_length 1000
