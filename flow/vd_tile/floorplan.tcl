# CORE
# The die is the outline frozen at RTL freeze. The synthesized cells, scan flops
# included, must fit it at no more than the planned utilization.
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set sized [expr {$cell_area / ($core_width * $core_height)}]
puts [format "cell area %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $core_width $core_height $die_width $die_height [expr {100.0 * $sized}]]
if {$sized > $utilization} {
  utl::error FLW 17 [format "cells fill %.1f%% of the frozen core, more than %.0f%%" [expr {100.0 * $sized}] [expr {100.0 * $utilization}]]
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $kit/openRoad/make_tracks.tcl
routing_layers

# POWER GRID
# M1 and M2 follow the rails, M5 straps are the tile's supply pins. M6 and above stay
# free for the top, whose M8 straps reach the M5 pins through stacked vias.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE -pins M5
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5 -extend_to_boundary
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
pdngen

# PINS
# Every pin stands where constraints/vd_tile.pins puts it. The M5 supply straps reach
# the south edge, and a pin beside one shorts to it or breaks its spacing, so each
# strap keeps 0.1 um clear on both sides.
source flow/lib/pins.tcl
set strap_clearance 0.1
set keepouts {}
foreach net {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} continue
      set left [expr {[ord::dbu_to_microns [$wire xMin]] - $strap_clearance}]
      set right [expr {[ord::dbu_to_microns [$wire xMax]] + $strap_clearance}]
      lappend keepouts [list south M5 $left $right]
    }
  }
}
place_pin_order constraints/vd_tile.pins $keepouts

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L
global_connect

# PATH METRIC REGISTERS
# Each path metric register drives a pin on the west and on the east edge, and the
# placer put some near one edge, 70 um from the other. They are placed at mid-width,
# each in the row of its pins' height, and locked while global placement arranges the
# ACS logic around them.
set block [ord::get_db_block]
set core_center [ord::microns_to_dbu [expr {$core_margin + $core_width / 2}]]
set first_pin [[lindex [[$block findBTerm {pm_lo_in[0]}] getBPins] 0] getBBox]
set pin_base [expr {([$first_pin yMin] + [$first_pin yMax]) / 2}]
set pin_step [ord::microns_to_dbu 0.192]
set rows [dict create]
foreach row [$block getRows] {
  dict set rows [lindex [$row getOrigin] 1] $row
}
set row_starts [lsort -integer [dict keys $rows]]
set occupied [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
set locked 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp $path_metric_registers $name -> state bit]} continue
  set pin_y [expr {$pin_base + (12 * $state + $bit) * $pin_step}]
  set row_y [lindex $row_starts 0]
  foreach start $row_starts {
    if {abs($start - $pin_y) < abs($row_y - $pin_y)} {
      set row_y $start
    }
  }
  set row [dict get $rows $row_y]
  set site [[$row getSite] getWidth]
  set width [[$inst getMaster] getWidth]
  set taken [expr {[dict exists $occupied $row_y] ? [dict get $occupied $row_y] : {}}]
  # Nearest free slot to the middle, alternating right and left.
  for {set step 0} {$step < 200} {incr step} {
    set offset [expr {($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site}]
    set x [expr {$core_center + $offset - ($core_center - [lindex [$row getOrigin] 0]) % $site}]
    set free 1
    foreach span $taken {
      if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
        set free 0
        break
      }
    }
    if {$free} break
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x $row_y
  $inst setPlacementStatus LOCKED
  dict lappend occupied $row_y [list $x [expr {$x + $width}]]
  incr locked
}
if {$locked != 96} {
  utl::error FLW 40 "$locked path metric registers found, 96 expected"
}
puts "floorplan: $locked path metric registers locked at mid-width"
