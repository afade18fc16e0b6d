source flow/lib/common.tcl

read_kit {SS FF}
read_db $build/5_closure.odb
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
  read_spef -corner $corner $build/5_closure.spef
}

# SLEW
# The closure stage routes every net again after its hold repair, and no slew repair
# follows it. In record 37 that left two long nets on weak LVT drivers over the kit's
# 320 ps limit at SS: an XOR2x2 with 70 um to ld_data[38] (350 ps) and an INVx1 with
# 85 um to two OA211 gates (328 ps). A driver of any standard cell pin above
# eco_slew_limit moves to SLVT, which shares the LVT cell's layout and pins, so no wire
# changes. Tile inputs are left out, since the tile's view sets no slew limit on them. A swap that
# brings the worst hold slack under eco_hold_margin is taken back.
set eco_slew_limit 300.0
set eco_hold_margin 3.0
set swapped {}
set slew_pins {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} continue
  if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
  set slew [get_property $pin slew_max]
  if {$slew > $eco_slew_limit} {
    lappend slew_pins [list [get_full_name $pin] $slew]
  }
}
foreach entry [lsort -real -decreasing -index 1 $slew_pins] {
  lassign $entry name slew
  set net [get_nets -of_objects [get_pins $name]]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    puts [format "eco: %s at %.1f ps has no cell driver" $name $slew]
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $drivers]]
  set master_name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $master_name _ASAP7_75t_SL faster]} {
    puts [format "eco: %s at %.1f ps, driver %s is %s" $name $slew [$inst getName] $master_name]
    continue
  }
  set hold_before [sta::worst_slack -min]
  $inst swapMaster [[ord::get_db] findMaster $faster]
  set hold_after [sta::worst_slack -min]
  if {$hold_after < $eco_hold_margin && $hold_after < $hold_before} {
    $inst swapMaster [[ord::get_db] findMaster $master_name]
    puts [format "eco: %s at %.1f ps, swap of %s taken back for hold" $name $slew [$inst getName]]
    continue
  }
  lappend swapped [$inst getName]
  puts [format "eco: %s at %.1f ps, driver %s to %s, now %.1f ps" $name $slew [$inst getName] $faster \
    [get_property [get_pins $name] slew_max]]
}
puts [format "eco: %d drivers swapped to SLVT, WNS %.1f ps, worst hold %.1f ps" [llength $swapped] \
  [sta::worst_slack -max] [sta::worst_slack -min]]
report_check_types -max_slew -violators

# TILE CLOCK ARRIVALS
# The clock stage balances the tiles on placement estimates. In record 38 the routed
# leaf over the west column carried 45.7 fF and took 90.9 ps at SS, against 38.8 ps for
# the next leaf, so tiles 0 and 7 took the clock 53 and 50 ps after the earliest tile.
# The flat check then read 69 ps between neighbor tiles (limit 50) and 103.9 ps over all
# clk_core flops (limit 100). Any tile whose clock pin is more than tile_late_limit after
# the earliest tile's has its delay line, its tap and its trunk leaf moved to SLVT.
# Since the leaf is shared, the other branches of that column move earlier too.
set tile_late_limit 20.0
set arrivals [dict create]
foreach pin [get_pins -hierarchical */clk_core] {
  if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
  dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
}
set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
set clock_swapped {}
dict for {name arrival} $arrivals {
  if {$arrival - $earliest <= $tile_late_limit} continue
  set path {}
  set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $name]]]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    lappend path $driver
    if {[string match clock_trunk_* [$driver getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  set hold_before [sta::worst_slack -min]
  set changed {}
  foreach inst $path {
    set master_name [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_L$} $master_name _ASAP7_75t_SL faster]} {
      $inst swapMaster [[ord::get_db] findMaster $faster]
      lappend changed [list $inst $master_name]
    }
  }
  set hold_after [sta::worst_slack -min]
  if {$hold_after < $eco_hold_margin && $hold_after < $hold_before} {
    foreach entry $changed {
      lassign $entry inst master_name
      $inst swapMaster [[ord::get_db] findMaster $master_name]
    }
    puts [format "eco: %s at %.1f ps, swaps taken back for hold" $name $arrival]
    continue
  }
  foreach entry $changed {
    lappend clock_swapped [[lindex $entry 0] getName]
  }
  puts [format "eco: %s at %.1f ps, %.1f ps after the earliest tile, %d cells to SLVT, now %.1f ps" \
    $name $arrival [expr {$arrival - $earliest}] [llength $changed] \
    [get_property [get_pins $name] arrival_max_rise]]
}
puts [format "eco: %d clock cells swapped to SLVT, WNS %.1f ps, worst hold %.1f ps" [llength $clock_swapped] \
  [sta::worst_slack -max] [sta::worst_slack -min]]

write_db $build/5_swap.odb
