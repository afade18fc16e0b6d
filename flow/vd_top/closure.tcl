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

# CLOCK BRANCHES OF LONE REGISTERS
# The tree builder hung tile_rst_n$_DFF_P_ on a leaf of bin 0_1 whose other 18
# registers stand 30 um west of it. Record 30 routed that leaf over 168 um round the
# middle channel, and the register's clock pin saw 145 ps of slew at TT (limit 60).
# Each register listed here gets a branch of its own, as a bin does: a tap on the
# nearest trunk leaf and a line of BUFx2 beside the register, long enough to bring
# its arrival to the middle of the other registers' window at the slow corner.
set own_branch_registers {tile_rst_n$_DFF_P_}
set stage_delay 17.0

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}
proc new_clock_cell {master_name name x y} {
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create [ord::get_db_block] ${name}_output]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}
proc clock_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {![string match *_ASAP7_75t_* [get_property $cell ref_name]]} continue
  if {[get_full_name $cell] in $own_branch_registers} continue
  if {[get_full_name [lindex [get_property $pin clocks] 0]] ne "clk_core"} continue
  lappend arrivals [get_property $pin arrival_max_rise]
}
set arrivals [lsort -real $arrivals]
set window_early [lindex $arrivals 0]
set window_late [lindex $arrivals end]
set target [expr {($window_early + $window_late) / 2}]
puts [format "closure: clk_core registers %.1f to %.1f ps, branch target %.1f ps" $window_early $window_late $target]

foreach register $own_branch_registers {
  set clock_pin [[$db_block findInst $register] findITerm CLK]
  set old_net [$clock_pin getNet]
  set before [clock_arrival $register/CLK]
  lassign [iterm_xy $clock_pin] x y
  set best inf
  foreach index {0 1 2 3} {
    set leaf [$db_block findInst clock_trunk_leaf_$index]
    set leaf_pin [$leaf findITerm Y]
    lassign [iterm_xy $leaf_pin] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set leaf_net [$leaf_pin getNet]
      set tap_x $leaf_x
      set tap_y $leaf_y
    }
  }
  regsub -all {[^A-Za-z0-9]+} $register _ label
  set tap [new_clock_cell BUFx6f_ASAP7_75t_L clock_tap_$label $tap_x $tap_y]
  [$tap findITerm A] connect $leaf_net
  set feed [[$tap findITerm Y] getNet]
  $clock_pin disconnect
  $clock_pin connect $feed

  # Stages are added or taken from the register's end of the line.
  set stages 0
  foreach pass {1 2 3} {
    set arrival [clock_arrival $register/CLK]
    set wanted [expr {max(1, $stages + round(($target - $arrival) / $stage_delay))}]
    while {$stages < $wanted} {
      incr stages
      set buffer [new_clock_cell BUFx2_ASAP7_75t_L clock_delay_${label}_$stages $x $y]
      [$buffer findITerm A] connect [$clock_pin getNet]
      $clock_pin disconnect
      $clock_pin connect [[$buffer findITerm Y] getNet]
    }
    while {$stages > $wanted} {
      set buffer [$db_block findInst clock_delay_${label}_$stages]
      set input [[$buffer findITerm A] getNet]
      set output [[$buffer findITerm Y] getNet]
      $clock_pin disconnect
      $clock_pin connect $input
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      incr stages -1
    }
  }
  puts [format "closure: %s moves from %s to a branch of %d stages, %.1f ps before, %.1f ps after" \
    $register [$old_net getName] $stages $before [clock_arrival $register/CLK]]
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
