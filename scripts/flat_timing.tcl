source scripts/flat_design.tcl
set report_file $::env(WORK)/flat_timing_$corner.rpt
file mkdir $::env(WORK)
set report [open $report_file w]

# Keeps the full report of a path and returns its startpoint. A report frees the path ends
# of earlier searches, so callers keep only slacks and pins.
proc keep_report {title args} {
  sta::redirect_string_begin
  report_checks {*}$args -format full_clock_expanded -digits 1
  set text [sta::redirect_string_end]
  puts $::report "# $title\n$text"
  if {![regexp {Startpoint: (\S+)} $text -> start]} {
    return "an unreported start"
  }
  return $start
}

# NEIGHBOR LOOP
# Tile o's path metric registers reach tile o+1 through pm_hi_out and pm_lo_in, and come
# back through pm_lo_out and pm_hi_in. OpenSTA finds no path through two hierarchical pins
# on one net, so each loop is taken through the launch tile's pins to the capture tile's
# register inputs.
foreach {delay check} {max setup min hold} {
  for {set o 0} {$o < 7} {incr o} {
    set next [expr {$o + 1}]
    foreach {from to launch pins} [list $o $next $o pm_hi_out $next $o $next pm_lo_out] {
      set through [get_pins "g_tile\\\[$launch\\\].u_tile/$pins*"]
      set capture [get_pins "g_tile\\\[$to\\\].u_tile/*/D"]
      set name loop_${from}_to_${to}_$check
      set ends [find_timing_paths -path_delay $delay -through $through -to $capture -group_path_count 1]
      if {[llength $through] != 96 || [llength $ends] == 0} {
        verdict 0 $name "no path from tile $from through [llength $through] $pins pins to tile $to"
        continue
      }
      set slack [[lindex $ends 0] slack]
      set endpoint [[lindex $ends 0] pin]
      set start [keep_report $name -path_delay $delay -through $through -to $endpoint]
      verdict [expr {$slack >= 0}] $name "[ps $slack] ps from $start to [get_full_name $endpoint]"
    }
  }
}

# STALL
# From the single stall register to every clock-gate enable, checked at the gate's clock
# pin, and to the macros' enables (ce_in of each SRAM, ren_in of the FIFO's read side).
set stall_registers {}
foreach register [all_registers -cells] {
  if {[string match *stall_q* [get_full_name $register]]} {
    lappend stall_registers $register
  }
}
if {[llength $stall_registers] != 1} {
  error "[llength $stall_registers] registers named stall_q, not one"
}
set stall_register [lindex $stall_registers 0]
set gate_enables [get_pins -hierarchical */ENA]
set macro_enables [concat [get_pins -hierarchical */ce_in] [get_pins -hierarchical */ren_in]]
if {[llength $macro_enables] != 14} {
  error "[llength $macro_enables] macro enables, not 14"
}

proc group_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^g_tile\[([0-9]+)\]\.u_tile/} $name -> index]} {
    return tile_$index
  } elseif {[string match */ENA $name]} {
    return top_gates
  }
  return macros
}
set groups {tile_0 tile_1 tile_2 tile_3 tile_4 tile_5 tile_6 tile_7 top_gates macros}
foreach {delay check} {max setup min hold} {
  set totals [dict create]
  set reached [dict create]
  foreach group $groups {
    dict set totals $group 0
    dict set reached $group 0
  }
  foreach pin [concat $gate_enables $macro_enables] {
    dict incr totals [group_of $pin]
  }
  set ends [find_timing_paths -path_delay $delay -from $stall_register -to [concat $gate_enables $macro_enables] \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set worst [dict create]
  foreach path_end $ends {
    set group [group_of [$path_end pin]]
    dict incr reached $group
    if {![dict exists $worst $group] || [$path_end slack] < [lindex [dict get $worst $group] 0]} {
      dict set worst $group [list [$path_end slack] [$path_end pin]]
    }
  }
  foreach group $groups {
    set name stall_${group}_$check
    set count "[dict get $reached $group] of [dict get $totals $group] enables"
    # Every macro is held by the stall, every tile and the top's pipeline through gates.
    set wanted [expr {$group eq "macros" ? [dict get $totals $group] : 1}]
    if {[dict get $reached $group] < $wanted} {
      verdict 0 $name "$count reached from [get_full_name $stall_register]"
      continue
    }
    lassign [dict get $worst $group] slack endpoint
    keep_report $name -path_delay $delay -from $stall_register -to $endpoint
    verdict [expr {$slack >= 0}] $name "[ps $slack] ps at [get_full_name $endpoint], $count reached"
  }
}

close $report
puts "flat_timing: $corner reports in $report_file"
puts "flat_timing: $corner $failures failures"
exit [expr {$failures ? 1 : 0}]
