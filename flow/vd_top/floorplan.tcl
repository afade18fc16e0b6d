set db_block [ord::get_db_block]

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}
proc snap {value grid} {
  return [expr {$grid * ceil($value / $grid - 1e-9)}]
}

# OUTLINE
# Two rows of four tiles over one row of upright macros. The tallest macro (the
# 256x64 table, 42 um) sets the height of the macro row.
lassign [master_size vd_tile] tile_width tile_height
lassign [master_size fakeram7_128x64] survivor_width survivor_height
lassign [master_size fakeram_256x64] table_width table_height
lassign [master_size fakeregfile_64x64] fifo_width fifo_height
set band_height [expr {max($survivor_height, $table_height, $fifo_height)}]
set core_width [snap [expr {$west_margin + 4 * $tile_width + 3 * $tile_channel + $east_margin}] 0.054]
set core_height [snap [expr {$band_height + $band_gap + 2 * $tile_height + $middle_channel + $corridor}] 0.270]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $kit/openRoad/make_tracks.tcl
routing_layers

# TILES
# The north row runs west to east (tiles 0 to 3, R0), the south row east to west
# (tiles 4 to 7, R180), so that tile 3 sits above tile 4 and every neighbor pair
# faces across one channel.
proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}
set south_row_y [expr {$core_margin + $band_height + $band_gap}]
set north_row_y [expr {$south_row_y + $tile_height + $middle_channel}]
set tiles [instances_of vd_tile]
if {[llength $tiles] != 8} {
  utl::error FLW 10 "expected 8 tiles, found [llength $tiles]"
}
foreach inst $tiles {
  regexp {([0-9]+)} [$inst getName] -> index
  set column [expr {$index < 4 ? $index : 7 - $index}]
  set x [snap [expr {$core_margin + $west_margin + $column * ($tile_width + $tile_channel)}] 0.054]
  if {$index < 4} {
    place_fixed $inst $x [snap $north_row_y 0.270] R0
  } else {
    place_fixed $inst $x [snap $south_row_y 0.270] R180
  }
}

# MACRO ROW
# Macros stand upright (R0 or MY): a FinFET macro may not turn by 90 degrees. Their pins
# are all on one side edge, so each pair faces across an access channel, the left one
# mirrored. The FIFO pairs with the table at the west end, near the sample link; the
# survivor banks follow in bank order, and the output logic keeps the east end.
set row [list [lindex [instances_of fakeregfile_64x64] 0] [lindex [instances_of fakeram_256x64] 0]]
lappend row {*}[instances_of fakeram7_128x64]
set x [expr {$core_margin + $west_margin}]
set y $core_margin
foreach {left right} $row {
  place_fixed $left [snap $x 0.054] $y MY
  set x [expr {$x + [ord::dbu_to_microns [[$left getMaster] getWidth]] + $access_channel}]
  place_fixed $right [snap $x 0.054] $y R0
  set x [expr {$x + [ord::dbu_to_microns [[$right getMaster] getWidth]] + $pair_gap}]
}
foreach inst [$db_block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] ni {R0 R180 MX MY}} {
    utl::error FLW 11 "[$inst getName] is turned [$inst getOrient]: macros must stay upright"
  }
}

# CHANNELS
# The channels between tiles of a row stay free of cells.
foreach row_y [list $south_row_y $north_row_y] {
  for {set column 0} {$column < 3} {incr column} {
    set x [expr {$core_margin + $west_margin + $column * ($tile_width + $tile_channel) + $tile_width}]
    odb::dbBlockage_create $db_block [ord::microns_to_dbu $x] [ord::microns_to_dbu $row_y] \
      [ord::microns_to_dbu [expr {$x + $tile_channel}]] [ord::microns_to_dbu [expr {$row_y + $tile_height}]]
  }
}

# FLAT UTILIZATION
set cells 0.0
foreach inst [$db_block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master getName] ne "vd_tile"} {
    set cells [expr {$cells + $area}]
  }
}
set tile_cells [expr {[file exists build/vd_tile/reports/3_place.cells.rpt] ? [lindex [exec head -1 build/vd_tile/reports/3_place.cells.rpt] 3] : 0}]
puts [format "core %.2f x %.2f um, flat utilization %.1f%% (target %.0f%%)" $core_width $core_height \
  [expr {100.0 * ($cells + 8 * $tile_cells) / ($core_width * $core_height)}] [expr {100.0 * $utilization}]]

# POWER GRID
# M1 and M2 follow the rails and reach M5 straps; M8 (horizontal) and M9 (vertical)
# carry the supply over everything. The tiles' M5 pins and the macros' M4 pins join
# M8 through stacked vias. M6 and M7 stay free for signals.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid top -layer M8 -width 0.8 -spacing 0.4 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M9 -width 0.8 -spacing 0.4 -pitch 21.6 -offset 5.4
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells vd_tile -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M5 M8}
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram7_128x64 fakeram_256x64 fakeregfile_64x64} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M8}
pdngen

# PINS
# The link, ring, clock, reset and test pins enter at the west, the decided output
# leaves at the east, the pass-through runs along the north edge.
proc ports_matching {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return $names
}
set north_span [format "%.2f-%.2f" [expr {$die_height - 45.0}] [expr {$die_height - 1.0}]]
set south_span [format "%.2f-%.2f" 1.0 [expr {$band_height + 20.0}]]
set_io_pin_constraint -pin_names [ports_matching sbw_in_*] -region left:$north_span
set_io_pin_constraint -pin_names [ports_matching sbw_out_*] -region right:$north_span
set_io_pin_constraint -pin_names [ports_matching out_*] -region right:$south_span
set west_pins {}
foreach name [ports_matching *] {
  if {![string match sbw_* $name] && ![string match out_* $name]} {
    lappend west_pins $name
  }
}
set_io_pin_constraint -pin_names $west_pins -region left:$south_span
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks

# TAPS
# Rows shorter than 6 um (in the blocked tile channels and the west margin) are removed.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 6
global_connect
