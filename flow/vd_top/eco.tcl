set db_block [ord::get_db_block]
routing_layers
# The repairs keep to the cells that every other stage may use. Without the list,
# record 29's slew repair put an HB1xp67 of RVT on a 111 um net (wire12006, 627 ps
# of slew at SS in sign-off).
apply_dont_use
global_route -start_incremental

proc cell_state {inst} {
  return [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
proc net_state {net} {
  return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}
set before_cells [dict create]
foreach inst [$db_block getInsts] {
  dict set before_cells [$inst getName] [cell_state $inst]
}
set before_nets [dict create]
foreach net [$db_block getNets] {
  if {![$net isSpecial]} {
    dict set before_nets [$net getName] [net_state $net]
  }
}

# SLEW ON THE EXTRACTED WIRES
# A net is judged by its slowest standard-cell pin at either corner, since its far
# loads can be much slower than its driver. On record 48's route _16924_ read
# 239.5 ps at its BUFx2 and 304.0 ps at a load 97 um away, and neither repair_design
# nor a check of the driver's pin saw it. Pins of macros and hardened blocks carry
# no slew limit and are left out.
proc net_slew {net} {
  set worst 0
  foreach iterm [$net getITerms] {
    if {![string match *_ASAP7_75t_* [[[$iterm getInst] getMaster] getName]]} continue
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}

# repair_design times the nets that it edits on wire load models, with no wire. On
# record 46's route it left 39 data drivers above 80% of the slew limit on the
# extracted parasitics, among them place4581/Y at 276.7 ps, which the ECO's route
# took to 309.5 ps. Each such driver takes the smallest larger master of its family
# that brings its net under the ceiling, or else the fastest. Registers keep their
# masters.
proc upsize_slow_drivers {ceiling} {
  set masters [dict create]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {[regexp {^(.+?)x\d+f?_ASAP7_75t_L$} $name -> family] && ![string match *xp* $name] && ![string match *x1p* $name]} {
        dict lappend masters $family [list [expr {[$master getWidth] * [$master getHeight]}] $name]
      }
    }
  }
  set upsized 0
  set left 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || ![regexp {^(.+?)x\d+f?_ASAP7_75t_L$} [$master getName] -> family]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      if {[llength [get_property $pin clocks]]} continue
      set slew [net_slew $net]
      if {$slew <= $ceiling} continue
      set area [expr {[$master getWidth] * [$master getHeight]}]
      set best [list $slew [$master getName]]
      foreach candidate [lsort -real -index 0 [dict get $masters $family]] {
        lassign $candidate candidate_area candidate_name
        if {$candidate_area <= $area} continue
        replace_cell [$inst getName] $candidate_name
        set slew [net_slew $net]
        if {$slew < [lindex $best 0]} {
          set best [list $slew $candidate_name]
        }
        if {$slew <= $ceiling} break
      }
      lassign $best slew name
      replace_cell [$inst getName] $name
      if {$slew <= $ceiling} {
        incr upsized
      } else {
        incr left
        puts "eco: [$net getName] left at [format %.1f $slew] ps of slew behind $name"
      }
    }
  }
  puts "eco: $upsized drivers upsized for slew, $left left above $ceiling ps"
}

# A slow net with many loads is bound by its wire. Its standard-cell loads are halved
# across the longer side of their box until no group has more than group_size, and
# each group gets a buffer at its centre. This comes before repair_design, which
# times without wire: in record 48 it took 13 of the 93 scan enable loads of net6398
# off its BUFx24 and left 80 behind a new BUFx24, which sign-off read at 326.9 ps at
# FF.
proc load_groups {loads group_size} {
  if {[llength $loads] <= $group_size} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [load_groups [lrange $sorted 0 [expr {$half - 1}]] $group_size] \
    [load_groups [lrange $sorted $half end] $group_size]]
}

proc split_wire_bound_nets {ceiling group_size buffer_cell} {
  set split {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set loads {}
    set driven 0
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isOutputSignal]} {
        set driven [expr {[string match *_ASAP7_75t_* $master] && ![string match TIE* $master]}]
      } elseif {[string match *_ASAP7_75t_* $master]} {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {[llength [get_property $pin clocks]] == 0} {
          lassign [$iterm getAvgXY] found x y
          lappend loads [list $x $y $pin]
        }
      }
    }
    if {$driven && [llength $loads] > $group_size && [net_slew $net] > $ceiling} {
      lappend split [list $net $loads]
    }
  }
  set buffers 0
  foreach entry $split {
    lassign $entry net loads
    set name [$net getName]
    puts "eco: $name split at [format %.1f [net_slew $net]] ps of slew, [llength $loads] loads"
    foreach group [load_groups $loads $group_size] {
      set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
      set pins [lmap load $group {lindex $load 2}]
      incr buffers
      insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects [lindex $pins 0]] \
        -load_pins $pins -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name wire_split_buffer_$buffers -net_name wire_split_net_$buffers
    }
  }
  puts "eco: [llength $split] wire-bound nets split behind $buffers buffers"
}

# CLOCK BRANCHES ON THE ROUTED WIRES
source flow/vd_top/clock_trim.tcl

# SLEW, HOLD AND SETUP ON THE ROUTED WIRES
# The route stage repaired on the global route's estimate. Slew keeps 20% of the
# limit, since extraction read a net of 68 loads 11% slower than the estimate, and
# sign-off's data slew target for the top is 300 ps of the kit's 320. Hold keeps
# eco_hold_margin beyond the SDC's 10 ps, which covers what the route below moves.
# Record 46 read FF hold 5.8 ps below this stage's figure after the route, at an
# SRAM's write data, so every path but the scan shift hops keeps 16 ps. The hops
# lie on one clock branch and moved less: shift mode's worst hold there was the
# func mode's. Giving them 16 ps as well took 1,800 more buffers in a probe on
# record 46's route. They are repaired last, since the data pass makes some of
# their drivers faster.
set eco_hold_margin 10
set eco_data_hold_margin 16
set slew_ceiling 256
# Groups of at most 24 loads take a quarter of net6398's each.
set split_group_size 24
split_wire_bound_nets $slew_ceiling $split_group_size BUFx12f_ASAP7_75t_L
repair_design -slew_margin 20 -cap_margin 20
upsize_slow_drivers $slew_ceiling
report_worst_slack -min -digits 1
set scan_inputs [get_pins */SI]
set_false_path -hold -to $scan_inputs
repair_timing -hold -hold_margin $eco_data_hold_margin -allow_setup_violations
unset_path_exceptions -hold -to $scan_inputs
repair_timing -hold -hold_margin $eco_hold_margin -allow_setup_violations
repair_timing -setup -setup_margin 0 -repair_tns 100
upsize_slow_drivers $slew_ceiling
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

# LEGALIZATION
# Cells that the repair left alone are locked, so that only new and resized cells
# move and the timing that the repair saw holds.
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

# ROUTE OF THE EDITS
# Every signal net is routed again on its guides once any cell changed. Record 42
# showed that the router, in a new session, routes every net that has a guide again
# even where its wires were kept, so an incremental route costs as much as a full one.
# It also stopped there, as in 1.0, with DRT-1231 at a pin that no edit touched.
set edited [dict create]
foreach inst [$db_block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq [cell_state $inst]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set edited [$net getName] $net
    }
  }
}
foreach net [$db_block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_state $net]} {
    dict set edited $name $net
  }
}
puts "eco: [dict size $edited] nets edited"
global_route -end_incremental -congestion_report_file $reports/5_eco.congestion.rpt
if {[dict size $edited]} {
  foreach net [$db_block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $reports/5_eco.drc.rpt -verbose 1
}
check_antennas -report_file $reports/5_eco.antenna.rpt
global_connect
check_supplies
