# FLAVOUR SWAP ON THE ROUTED TILE
# The last setup misses are neighbor outputs: each path metric register drives pins
# on both the west and the east edge, and the wire to the far edge is fixed. Cells on
# the failing paths at SS move from LVT to SLVT, which shares the LVT cell's layout
# and pins, so no wire changes. A swap that brings the worst hold slack (after the
# SDC's uncertainty) under eco_hold_margin is taken back. Paths within 6 ps of
# failing are swapped too, since record 16 signed off the loops at only +2.5 ps.
set eco_setup_margin 6.0
set eco_hold_margin 3.0
set swapped {}

# Paths are read in full before any swap, since a swap invalidates them.
for {set round 0} {$round < 6} {incr round} {
  set candidates [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $eco_setup_margin] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      dict set candidates [$inst getName] $inst
    }
  }
  set changed 0
  dict for {name inst} $candidates {
    set master_name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_L$} $master_name _ASAP7_75t_SL faster]} continue
    set hold_before [sta::worst_slack -min]
    $inst swapMaster [[ord::get_db] findMaster $faster]
    set hold_after [sta::worst_slack -min]
    if {$hold_after < $eco_hold_margin && $hold_after < $hold_before} {
      $inst swapMaster [[ord::get_db] findMaster $master_name]
      continue
    }
    lappend swapped $name
    incr changed
  }
  puts [format "eco: round %d, %d cells to SLVT, WNS %.1f ps, worst hold %.1f ps" $round $changed \
    [sta::worst_slack -max] [sta::worst_slack -min]]
  if {$changed == 0} break
}
puts "eco: [llength $swapped] cells swapped to SLVT"

