source flow/lib/common.tcl

read_kit {SS FF}
read_db $build/5_eco.odb
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
  read_spef -corner $corner $build/5_eco.spef
}

# SETUP BY FLAVOUR SWAP
# The ECO's clock balance moves capture clocks after the last hold repair, and its
# detailed route changes the wires, so a few paths can end just short at SS. In record
# 53 smp_first to u_smp_fifo.ready_q read -5.3 ps in sign-off after the balance took a
# stage off the capture branch. Each logic cell of a path under eco_setup_margin moves
# from LVT to SLVT, which shares the LVT cell's layout and pins, so no wire changes.
# Hold buffers, registers, clock cells and blocks stay, and a swap that brings the
# worst hold slack under eco_hold_margin is taken back.
set eco_setup_margin 12.0
set eco_hold_margin 3.0

proc pin_arrival {pin} {
  return [tcl::mathfunc::max [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
}

# The path is walked back from the endpoint through each cell's latest input.
proc path_cells {endpoint} {
  set cells {}
  set pin $endpoint
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} break
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} break
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} break
    lappend cells $inst
    set latest ""
    foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
      if {$latest eq "" || [pin_arrival $input] > [pin_arrival $latest]} {
        set latest $input
      }
    }
    if {$latest eq ""} break
    set pin $latest
  }
  return $cells
}

set swapped 0
set endpoints {}
foreach path [find_timing_paths -path_delay max -sort_by_slack -slack_max $eco_setup_margin \
  -group_path_count 200 -endpoint_path_count 1] {
  lappend endpoints [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
puts [format "swap: %d endpoints under %.1f ps, WNS %.1f ps, worst hold %.1f ps" [llength $endpoints] \
  $eco_setup_margin [sta::worst_slack -max] [sta::worst_slack -min]]

# Scan enable paths are timed in shift mode at 10 ns by sign-off, so they are left out.
foreach entry $endpoints {
  lassign $entry endpoint slack
  if {[string match */SE $endpoint]} continue
  set changed 0
  foreach inst [path_cells [get_pins $endpoint]] {
    if {[string match hold* [$inst getName]] || [string match clock* [$inst getName]]} continue
    set master_name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_L$} $master_name _ASAP7_75t_SL faster]} continue
    set hold_before [sta::worst_slack -min]
    $inst swapMaster [[ord::get_db] findMaster $faster]
    set hold_after [sta::worst_slack -min]
    if {$hold_after < $eco_hold_margin && $hold_after < $hold_before} {
      $inst swapMaster [[ord::get_db] findMaster $master_name]
      puts [format "swap: %s taken back for hold" [$inst getName]]
      continue
    }
    incr changed
  }
  incr swapped $changed
  puts [format "swap: %s from %.1f ps to %.1f ps, %d cells to SLVT" $endpoint $slack \
    [get_property [get_pins $endpoint] slack_max] $changed]
}
puts [format "swap: %d cells to SLVT, WNS %.1f ps, worst hold %.1f ps" $swapped \
  [sta::worst_slack -max] [sta::worst_slack -min]]

write_db $build/5_swap.odb
