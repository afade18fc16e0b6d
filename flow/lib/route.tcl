source flow/lib/common.tcl

read_kit {SS FF}
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
routing_layers
apply_dont_use

# GLOBAL ROUTE
pin_access
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $reports/5_route.congestion.rpt
estimate_parasitics -global_routing

# REPAIR ON ROUTED PARASITICS
# Hold is repaired at both corners with route_hold_margin beyond the SDC's 10 ps, which
# covers the estimate's error and the few ps that flat timing at the top loses inside
# the tile. Slew and capacitance are repaired with 20% to spare, since extraction read a
# net of 68 loads 11% slower than the global route's estimate.
repair_design -slew_margin 20 -cap_margin 20
if {![info exists route_setup_margin]} {
  set route_setup_margin 0
}
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $route_hold_margin
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/5_route.congestion_repair.rpt
estimate_parasitics -global_routing
report_timing_summary $reports/5_route.global.timing.rpt
write_hold_slacks $reports/5_route.global.hold_slacks.txt 60

# ANTENNAS
repair_antennas -iterations 5 -ratio_margin 10
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $reports/5_route.drc.rpt -verbose 1
check_antennas -report_file $reports/5_route.antenna.rpt
global_connect
check_supplies

# REPORTS
report_cells $reports/5_route.cells.rpt
write_db $build/5_route.odb
