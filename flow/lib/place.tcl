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
