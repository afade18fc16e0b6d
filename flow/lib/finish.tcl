source flow/lib/common.tcl

read_kit {SS FF}
read_db $build/$::env(STAGE).odb
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]

# FILL
# Every free site gets decap or filler, so that each row is filled. The placer needs
# fill of each flavour, whose implant matches the cells beside it.
set fill_cells {}
foreach flavour $flavours {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supplies

# DATABASE, DEF AND NETLIST
# The DEF is streamed to GDS from its own folder, where the KLayout technology file
# finds the LEFs.
write_db $build/final.odb
write_def $build/final.def
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|DECAP|FILLER)} [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $build/final.v

# REPORTS
# Timing of the final layout on extracted parasitics, one corner at a time in
# sign-off, here both at once. Read once for both corners, the parasitics left the
# fast corner's hold 5 ps worse than sign-off's on record 30's top.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build/final.spef
}
report_timing_summary $reports/6_final.timing.rpt
write_hold_slacks $reports/6_final.hold_slacks.txt 60
report_clock_skew > $reports/6_final.skew.rpt
report_cells $reports/6_final.cells.rpt
