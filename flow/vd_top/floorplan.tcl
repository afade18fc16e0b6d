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
proc instances_named {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}
proc snap {value grid} {
  return [expr {$grid * ceil($value / $grid - 1e-9)}]
}
# place_macro moves a macro by less than a track so that its pins lie on the top's
# tracks, mirrored or not. A tile pin off the tracks found no access point (DRT-0073).
proc place_fixed {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}
proc dbu {value} {
  return [ord::microns_to_dbu $value]
}

# FLAT UTILIZATION
# Standard cells of the top and of the eight tiles, and the macros, over the core. The
# tile's cell area comes from its latest database before fill.
set cells 0.0
foreach inst [$db_block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "vd_tile"} {
    set cells [expr {$cells + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set tile_cells 0.0
foreach stage {3_place 4_cts 5_route 5_eco} {
  set report build/vd_tile/reports/$stage.cells.rpt
  if {[file exists $report]} {
    set tile_cells [lindex [exec head -1 $report] 3]
    set tile_stage $stage
  }
}

# OUTLINE
# Two rows of four tiles over one row of survivor macros. The table (42 um) and the
# FIFO (28 um) are taller than a survivor macro, so they stand in a column at the
# west end, beside the survivor row and the south tiles, and the south band is only
# as tall as the survivor macros and the logic rows above them.
lassign [master_size vd_tile] tile_width tile_height
lassign [master_size fakeram7_128x64] survivor_width survivor_height
lassign [master_size fakeram_256x64] table_width table_height
lassign [master_size fakeregfile_64x64] fifo_width fifo_height
set column_width [expr {max($table_width, $fifo_width)}]
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set spaces_width [snap [expr {$column_width + $access_channel + 4 * $tile_width + 3 * $tile_channel + $east_margin}] 0.054]
if {abs($spaces_width - $core_width) > 1e-6} {
  utl::error FLW 15 [format "tiles, macros and spaces take %.3f um of a core %.3f um wide" $spaces_width $core_width]
}
set fixed_height [expr {$survivor_height + 2 * $tile_height + $middle_channel + $corridor}]
set band_logic [expr {$core_height - $fixed_height}]
if {$band_logic < $band_logic_least - 1e-6} {
  utl::error FLW 16 [format "the band above the survivor macros is %.3f um, less than %.2f um" $band_logic $band_logic_least]
}
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $kit/openRoad/make_tracks.tcl
routing_layers

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
set tiles_left [snap [expr {$core_left + $column_width + $access_channel}] 0.054]
set south_row_y [snap [expr {$core_bottom + $survivor_height + $band_logic}] 0.270]
set north_row_y [snap [expr {$south_row_y + $tile_height + $middle_channel}] 0.270]
set corridor_y [expr {$north_row_y + $tile_height}]

# TILES
# The north row runs west to east (tiles 0 to 3, R0), the south row east to west
# (tiles 4 to 7, R180), so that tile 3 sits above tile 4 and every neighbor pair
# faces across one channel.
set tiles [instances_of vd_tile]
if {[llength $tiles] != 8} {
  utl::error FLW 10 "expected 8 tiles, found [llength $tiles]"
}
foreach inst $tiles {
  # Instance names keep the escaped brackets of the netlist (g_tile\[3\].u_tile).
  if {![regexp {g_tile\\?\[([0-9]+)\\?\]\.u_tile} [$inst getName] -> index]} {
    utl::error FLW 12 "tile [$inst getName] has no index"
  }
  set column [expr {$index < 4 ? $index : 7 - $index}]
  set x [snap [expr {$tiles_left + $column * ($tile_width + $tile_channel)}] 0.054]
  if {$index < 4} {
    place_fixed $inst $x $north_row_y R0
  } else {
    place_fixed $inst $x $south_row_y R180
  }
}

# WEST COLUMN
# Macro pins are all on one side edge. Mirrored (MY), the table and the FIFO face the
# access channel beside the south tiles. The FIFO stands on top, nearest the sample
# link pins, which enter the west edge just above it.
set table [lindex [instances_of fakeram_256x64] 0]
set fifo [lindex [instances_of fakeregfile_64x64] 0]
place_fixed $table $core_left $core_bottom MY
set fifo_y [snap [expr {$core_bottom + $table_height + $column_gap}] 0.270]
place_fixed $fifo [snap [expr {$core_left + $column_width - $fifo_width}] 0.054] $fifo_y MY
set column_top [expr {$fifo_y + $fifo_height}]

# SURVIVOR ROW
# The twelve survivor macros stand along the south edge in bank order, in pairs that
# face each other across an access channel (the left one mirrored). The output logic
# keeps the east end of the band.
set survivors [instances_of fakeram7_128x64]
if {[llength $survivors] != 12} {
  utl::error FLW 13 "expected 12 survivor macros, found [llength $survivors]"
}
set x $tiles_left
foreach {left right} $survivors {
  place_fixed $left [snap $x 0.054] $core_bottom MY
  set x [expr {$x + $survivor_width + $access_channel}]
  place_fixed $right [snap $x 0.054] $core_bottom R0
  set x [expr {$x + $survivor_width + $pair_gap}]
}

foreach inst [$db_block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] ni {R0 R180 MX MY}} {
    utl::error FLW 11 "[$inst getName] is turned [$inst getOrient]: macros must stay upright"
  }
}

# REGIONS
# The pass-through's first stage stays at the west end of the north corridor and its
# second stage at the east end, so that the bus crosses the die once, between them.
# The output logic needs no region: the out_* pins draw it to the east end of the
# band, and a region there packed it tight enough to overflow the global route.
proc keep_in_region {name instances x1 y1 x2 y2} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $instances {
    $group addInst $inst
  }
  puts [format "region %s: %d cells in %.1f x %.1f um" $name [llength $instances] [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
}
set west_stage [instances_named {u_passthru.west_*}]
set east_stage [instances_named {sbw_out_*}]
if {[llength $west_stage] != 264 || [llength $east_stage] != 264} {
  utl::error FLW 14 "pass-through stages have [llength $west_stage] and [llength $east_stage] flops, not 264"
}
keep_in_region passthru_west $west_stage $core_left $corridor_y [expr {$core_left + $region_length}] $core_top
keep_in_region passthru_east $east_stage [expr {$core_right - $region_length}] $corridor_y $core_right $core_top

set core_area [expr {$core_width * $core_height}]
puts [format "core %.3f x %.3f um (%.0f um2, %.2f:1), flat utilization %.1f%% with the tile at %s, %.1f%% by the tool's count (target %.0f%%)" \
  $core_width $core_height $core_area [expr {$core_width / $core_height}] \
  [expr {100.0 * ($cells + 8 * $tile_cells) / $core_area}] $tile_stage \
  [expr {100.0 * ($cells + 8 * $tile_width * $tile_height) / $core_area}] [expr {100.0 * $utilization}]]

# TAPS
# Tapcell cuts the rows at the macros and their halos, and the power grid's rails
# then follow the rows that are left. Built the other way round, the rails ran
# through the tiles, over the tiles' own rails of the other supply. Rows shorter than
# 6 um are removed, so the channels between tiles of a row, which carry only the
# neighbor wires, get no cells. Placement blockages there would also count as fixed
# cells inside every region and make the placer diverge.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 6

# POWER GRID
# M1 and M2 follow the rails and reach M5 straps. M8 (horizontal) and M9 (vertical)
# carry the supply over everything, and the tiles' M5 pins and the macros' M4 pins
# join M8 through stacked vias. M6 and M7 stay free for signals.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
# The VSS bumps stand 15 to 50 um from the south band, so the static drop is set by
# how much metal M8 and M9 give the current on its way there. Straps of both layers
# stay below 0.5 um, where the spacing is 0.04 um. Wider M8 makes the M6 pads of the
# via stacks taller than the deck's 0.64 um, and M9 may be at most 2.0 um wide and
# then needs 1.0 um of spacing, which leaves less metal.
add_pdn_stripe -grid top -layer M8 -width 0.49 -spacing 0.13 -pitch 1.24 -offset 2.7
add_pdn_stripe -grid top -layer M9 -width 0.49 -spacing 0.05 -pitch 1.08 -offset 2.7
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# pdngen's default cuts between M6 and M7 stand closer than the deck allows. A stack
# from M5 to M8 takes at most two rows of cuts, so that its M6 and M7 pads are
# 0.13 um tall and leave M6 tracks free between the dense M8 straps.
set stack_cuts {-cut_pitch {0.078 0.078} -max_rows 2 -max_columns 3}
add_pdn_connect -grid top -layers {M5 M8} {*}$stack_cuts
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}
# The core's M5 straps stop short of the tiles. Run up to a tile's edge, they ended
# under the north tiles' M5 pins, and the router left 18 shorts there. With the
# macros' halo of 1.08 um they missed the top rows of the middle channel and the
# corridor, whose rails then dropped 117 mV. At 0.5 um pdngen cannot repair those
# channels (PDN-0179).
set tile_strap_halo 0.8
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells vd_tile \
  -halo [list $tile_strap_halo $tile_strap_halo $tile_strap_halo $tile_strap_halo]
add_pdn_connect -grid tiles -layers {M5 M8} {*}$stack_cuts
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram7_128x64 fakeram_256x64 fakeregfile_64x64} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M8} {*}$stack_cuts
pdngen

# PINS
# Every pin stands where constraints/vd_top.pins puts it. The link, ring, clock, reset
# and test pins enter the west edge just above the west column, the decided output
# leaves the east edge beside the output logic, and the pass-through enters and leaves
# along the north corridor.
source flow/lib/pins.tcl
place_pin_order constraints/vd_top.pins {}

