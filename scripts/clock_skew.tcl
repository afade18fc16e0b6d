source scripts/flat_design.tcl
set skew_limit 100.0
set neighbor_limit 50.0

# ARRIVALS
# The late clock arrival at the clock pin of every flop of the top and of the eight tiles,
# macros aside.
set arrivals [dict create]
set tile_range [dict create]
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![string match *_ASAP7_75t_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    incr unclocked
    continue
  }
  set clock [get_full_name [lindex $clocks 0]]
  set arrival [get_property $pin arrival_max_rise]
  dict lappend arrivals $clock [list $arrival [get_full_name $pin]]
  if {$clock eq "clk_core" && [regexp {^g_tile\[([0-9]+)\]\.u_tile/} [get_full_name $pin] -> index]} {
    dict lappend tile_range $index $arrival
  }
}
if {![dict exists $arrivals clk_core] || [dict size $tile_range] != 8} {
  error "no clk_core arrivals at the flops of all eight tiles"
}
verdict [expr {$unclocked == 0}] clocked_flops_$corner "$unclocked flops without exactly one clock"

# SKEW ACROSS THE HIERARCHY
dict for {clock entries} $arrivals {
  set sorted [lsort -real -index 0 $entries]
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  verdict [expr {$skew <= $skew_limit}] skew_${clock}_$corner \
    [format "%.1f ps over %d flops, at most %.0f (earliest %.1f ps at %s, latest %.1f ps at %s)" \
      $skew [llength $entries] $skew_limit $earliest $earliest_pin $latest $latest_pin]
}

# SKEW BETWEEN NEIGHBOR TILES
# A loop path launches in one tile and captures in the other, in both directions.
for {set o 0} {$o < 7} {incr o} {
  set this [lsort -real [dict get $tile_range $o]]
  set next [lsort -real [dict get $tile_range [expr {$o + 1}]]]
  set skew [expr {max([lindex $this end] - [lindex $next 0], [lindex $next end] - [lindex $this 0])}]
  verdict [expr {$skew <= $neighbor_limit}] skew_tiles_${o}_[expr {$o + 1}]_$corner \
    [format "%.1f ps, at most %.0f (tile %d %.1f to %.1f ps, tile %d %.1f to %.1f ps)" $skew $neighbor_limit \
      $o [lindex $this 0] [lindex $this end] [expr {$o + 1}] [lindex $next 0] [lindex $next end]]
}

puts "clock_skew: $corner $failures failures"
exit [expr {$failures ? 1 : 0}]
