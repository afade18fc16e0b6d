source flow/lib/common.tcl

read_kit SS
read_verilog $build/1_synth.v
link_design $top
read_constraints func

# SCAN
# Chains are first stitched in name order, and again by location after global placement.
puts "scan flops: [scan_swap]"
scan_stitch $scan_chains
check_constraints

source flow/$block/floorplan.tcl
check_supplies
report_cells $reports/2_floorplan.cells.rpt
write_db $build/2_floorplan.odb
