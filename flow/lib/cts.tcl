source flow/lib/common.tcl

read_kit {SS FF}
read_db $build/3_place.odb
read_constraints func
routing_layers
apply_dont_use
estimate_parasitics -placement

# TREE
source flow/$block/clock.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets

# CONSTRAINTS ON THE BUILT TREE
# Read again, so that the port budgets count from the mean clock arrival.
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
if {[info exists clock_wire_layer]} {
  set_wire_rc -clock -layer $clock_wire_layer
}
estimate_parasitics -placement

# REPAIR
repair_timing -setup -setup_margin 0 -repair_tns 100
if {![info exists cts_hold_margin]} {
  set cts_hold_margin 10
}
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
global_connect
check_supplies

# REPORTS
report_timing_summary $reports/4_cts.timing.rpt
write_hold_slacks $reports/4_cts.hold_slacks.txt 60
report_clock_skew > $reports/4_cts.skew.rpt
report_cells $reports/4_cts.cells.rpt
write_db $build/4_cts.odb
