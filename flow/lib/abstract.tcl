source flow/lib/common.tcl

# Until the tile is routed, its views come from the placed database and are
# estimates. Each corner is written in a session of its own, since with several
# corners loaded every view takes the slow clock-to-output.
set corner $::env(CORNER)
read_kit $corner
read_db $build/$::env(STAGE).odb
read_constraints func
estimate_parasitics -placement
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/$top.lef
}
write_timing_model -library_name ${top}_$corner -cell_name $top $build/${top}_$corner.lib
