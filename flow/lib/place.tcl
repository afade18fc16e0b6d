source flow/lib/common.tcl

read_kit SS
read_db $build/2_floorplan.odb
read_constraints func
routing_layers
apply_dont_use

# GLOBAL PLACEMENT
# Ports get buffers, so that every pin sees one known cell from either side.
buffer_ports
global_placement -timing_driven -routability_driven -density $place_density

# PORT BUFFERS AT THEIR PINS
# The placer may put a port buffer anywhere on the line to its register. On record
# 46 that of sbw_in_data[141] stood 84 um from its pin, and the top's SS Liberty,
# which sees a pin as one lumped capacitance, came 11.3 ps optimistic on hold
# there. Each buffer goes to its pin, inside the core, before legalization.
if {[info exists place_port_buffers_at_pins] && $place_port_buffers_at_pins} {
  set core [[ord::get_db_block] getCoreArea]
  set moved 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set buffers {}
    foreach iterm [$net getITerms] {
      if {[regexp {^(input|output)\d+$} [[$iterm getInst] getName]]} {
        lappend buffers [$iterm getInst]
      }
    }
    if {[llength $buffers] != 1} continue
    set inst [lindex $buffers 0]
    set master [$inst getMaster]
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    incr moved
  }
  puts "place: $moved port buffers moved to their pins"
}

# The registers that the block's floorplan locked (path_metric_registers) are free
# again for repair and legalization. Taps are locked too, and stay so.
if {[info exists path_metric_registers]} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"
        && [regexp $path_metric_registers [string map {\\ {}} [$inst getName]]]} {
      $inst setPlacementStatus PLACED
    }
  }
}
scan_stitch $scan_chains
estimate_parasitics -placement

# REPAIR
repair_design
if {$place_repair_timing} {
  repair_timing -setup -setup_margin 0 -repair_tns 100
}

# DETAILED PLACEMENT
detailed_placement -max_displacement $place_max_displacement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
check_constraints
global_connect
check_supplies

# REPORTS
report_timing_summary $reports/3_place.timing.rpt
report_cells $reports/3_place.cells.rpt
write_db $build/3_place.odb

# CONGESTION
# A trial global route gives the overflow. Its guides are not kept.
utl::teeStringBegin
report_design_area
global_route -allow_congestion -verbose -congestion_report_file $reports/3_place.overflow.rpt
set handle [open $reports/3_place.congestion.rpt w]
puts $handle [utl::teeStringEnd]
close $handle
