set top vd_top

# LIBRARIES
set flavours {L SL R}
set macros {fakeram7_128x64 fakeram_256x64 fakeregfile_64x64}
set hardened_blocks {vd_tile}
set slvt_repair 0

# FLOORPLAN
# The die is the outline frozen at RTL freeze (um). The tiles, the macros and these
# spaces fill its width, and the rows of logic above the survivor macros its height.
set die_width 369.684
set die_height 172.530
set utilization 0.52                       ;# flat: all standard cells and macros over the core
set core_margin 2.16
set access_channel 8.64                    ;# between macro pins and their neighbors, rows survive the halos
set east_margin 8.64                       ;# the tile 3 to tile 4 neighbor wires turn here
set tile_channel 4.32                      ;# between tiles of a row
# At 4.32 um the middle channel had no horizontal track left for the clock trunk,
# which the global route took down the tile channels and along the south band.
set middle_channel 6.48                    ;# broadcast registers, ld bus and clock trunk
set corridor 4.32                          ;# pass-through flops and repeaters
set band_logic_least 9.72                  ;# rows above the survivor macros
set column_gap 2.16                        ;# between the table and the FIFO in the west column
set pair_gap 2.16                          ;# between the backs of two survivor pairs
set macro_halo 1.08
set region_length 54.0                     ;# pass-through stages along the corridor

# PIN SIDES
# First match wins. The pass-through enters at the north end of the west edge and
# leaves at the north end of the east edge.
set pin_sides {
  sbw_in_*  {west north_half}
  sbw_out_* {east north_half}
  out_*     {east south_half}
  *         {west south_half}
}

# ROUTING
# Signals up to M7, M8 and M9 carry power only.
set max_signal_layer M7
# M6 is the only horizontal layer over the tiles and the macros, where the survivor
# and table buses cross, so M6 and M7 keep more of their tracks.
proc routing_layers {} {
  set_routing_layers -signal M2-$::max_signal_layer -clock M4-$::max_signal_layer
  set_global_routing_layer_adjustment M2-M5 0.20
  set_global_routing_layer_adjustment M6-$::max_signal_layer 0.10
}

# PLACEMENT
set place_density 0.60
set place_repair_timing 1
set place_max_displacement {80 80}  ;# um, buffers on wires that cross a tile must reach a channel
set place_port_buffers_at_pins 1

# ROUTE
# Hold is repaired at both corners with this margin (ps) beyond the SDC's 10 ps. On
# record 42 the endpoints under 20 ps drifted from the global route to the extracted
# wires by -0.5 ps at the median and -15.3 ps at 1%, and the ECO stage repairs that
# tail with its own 10 ps.
set route_hold_margin 5

# SCAN
# Chains 0 to 31 run through the tiles. The top's own are 32 to 36 on clk_core and 37
# on clk_ring, stitched by location after global placement.
# The flow reads the functional SDC with scan_en free, so that its net gets buffers;
# the first routed top left it unbuffered, 138 ns of slew at the SE pins.
set flow_scan_free 1
# ps below 0 on every input's minimum delay, for the reference register that the
# flow's two-corner session picks (see the functional SDC).
set flow_input_hold_margin 6
set scan_chains {clk_core {32 33 34 35 36} clk_ring {37}}
set scan_not_last {*sync_q\[0\]*}
set scan_max_length 1000
