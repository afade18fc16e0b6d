source flow/lib/common.tcl

read_kit {SS FF}
read_db $build/5_eco.odb
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]

# PARASITICS OF THE ROUTED ECO
# The ECO stage repaired hold on the route stage's wires and then routed every net
# again. These edits are made on the wires that the final layout keeps.
foreach corner {ss ff} {
  read_spef -corner $corner $build/5_eco.spef
}
report_timing_summary $reports/5_closure.before.timing.rpt

set db_block [ord::get_db_block]
routing_layers
apply_dont_use
global_route -start_incremental

proc cell_state {inst} {
  return [list [$inst getLocation] [[$inst getMaster] getName]]
}
set before_cells [dict create]
foreach inst [$db_block getInsts] {
  dict set before_cells [$inst getName] [cell_state $inst]
}

# HOLD ON THE FINAL WIRES
# Record 30's ECO left wd_in[35] of u_survivor.g_bank[2].g_macro[1] at -0.23 ps
# here. Since every net is routed again below, the margin covers the 5.2 ps by
# which the ECO's full route moved that input (from +5.0 ps after its repair).
set closure_hold_margin 10
report_worst_slack -min -digits 1
repair_timing -hold -hold_margin $closure_hold_margin
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

# LEGALIZATION
# Cells that this stage left alone are locked, so that only new cells move.
set locked {}
foreach inst [$db_block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before_cells $name] &&
      [dict get $before_cells $name] eq [cell_state $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# DETAILED ROUTE
# On record 30's database an incremental route of the 20 changed nets stopped once
# with DRT-1231 at the SI pin of an untouched flop, and the second try ended after
# 64 passes with 309 markers. All but one of them touch a clock net, 198 against a
# rail, and 9 lie at the new delay line. So every signal net loses its wires and is
# routed again on its guides, as in the ECO stage, which ended with no markers.
global_route -end_incremental
foreach net [$db_block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_route -output_drc $reports/5_closure.drc.rpt -verbose 1
check_antennas -report_file $reports/5_closure.antenna.rpt
global_connect
check_supplies

# REPORTS
# The new nets have no parasitics until the final stage extracts them.
report_cells $reports/5_closure.cells.rpt
write_db $build/5_closure.odb
