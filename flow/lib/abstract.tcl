source flow/lib/common.tcl

# Each corner is written in a session of its own, since with several corners loaded
# every view takes the slow clock-to-output. Views of the placed tile are estimates
# for the top's floorplan; those of the final tile read its extracted parasitics.
set corner $::env(CORNER)
set stage $::env(STAGE)
read_kit $corner
read_db $build/$stage.odb

# The views are written without the clock port's driving cell (timing_views in the
# SDC), which write_timing_model would count into every arc.
set ::timing_views 1
if {$stage eq "3_place"} {
  read_constraints func
  estimate_parasitics -placement
} else {
  set ::clock_tree_built 1
  read_constraints func
  set_propagated_clock [all_clocks]
  read_spef $build/$stage.spef
}
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/$top.lef
}
write_timing_model -library_name ${top}_$corner -cell_name $top $build/${top}_$corner.lib
