source flow/lib/common.tcl

read_kit {SS FF}
read_db $build/5_route.odb
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]

# PARASITICS OF THE ROUTED DATABASE
# Extracted in a session of their own (flow/lib/extract.tcl), which keeps the router's
# patches in this one.
foreach corner {ss ff} {
  read_spef -corner $corner $build/5_route.spef
}
report_timing_summary $reports/5_eco.before.timing.rpt
write_hold_slacks $reports/5_eco.before.hold_slacks.txt 60

# CHANGES
source flow/$block/eco.tcl

# REPORTS
report_timing_summary $reports/5_eco.timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_eco.electrical.rpt
report_cells $reports/5_eco.cells.rpt
write_db $build/5_eco.odb
