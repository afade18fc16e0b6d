set top vd_tile

# LIBRARIES
# LVT maps the logic, the RTL's clock gates are RVT, SLVT is for repair only.
set flavours {L SL R}
set macros {}
set hardened_blocks {}
set slvt_repair 0

# FLOORPLAN
set utilization 0.60
set aspect [expr {57.0 / 73.0}]           ;# core height over width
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

# PLACEMENT
set place_density 0.68
set place_repair_timing 1
set place_max_displacement {27 27}  ;# um, the detailed placer's usual window of 500 sites and 100 rows

# SCAN
# Four chains on clk_core, stitched by location after global placement.
set scan_chains {clk_core {0 1 2 3}}
set scan_not_last {*sync_q\[0\]*}
set scan_max_length 1000
