# CLOCK GATES
# Every flop of the tile sits behind one of the RTL's 93 clock gates, 14 to 16 to a
# gate. Each gate moves to the middle of its registers and is sized to drive them
# directly. The gate then sees the edge one gate delay (about 45 ps) before its flops,
# inside the stall budget's 60 ps, where a buffered branch under an ICGx1 took about
# 100. The eight ACS gates clock the path metric registers, which repair sizes up
# (SDFHx4) for the neighbor outputs: they get the strongest gate, so that those
# registers stay at the mean arrival that the port budgets count from.
set clock_gate ICGx5_ASAP7_75t_L
set path_metric_gate ICGx8DC_ASAP7_75t_L
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set x 0
  set y 0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  if {[string match u_acs.* [$inst getName]]} {
    $inst swapMaster [[ord::get_db] findMaster $path_metric_gate]
  } else {
    $inst swapMaster [[ord::get_db] findMaster $clock_gate]
  }
  $inst setLocation [expr {$x / $count - [[$inst getMaster] getWidth] / 2}] [expr {$y / $count}]
}
detailed_placement

# CLOCK TREE
# Only clk_core gets a tree, from the port to the 93 gates. Clock wires are estimated
# on M5 (about 19 ohm/um), not at the platform's average of 51, here and in the
# repair after the tree.
set clock_wire_layer M5
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -clk_nets clk_core -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 30
