source flow/lib/common.tcl

set views $::env(VIEW_FOLDER)
set work $::env(VIEW_WORK)
set view $::env(VIEW)

# LAYOUT VIEWS
# The abstract and the netlist for LVS, which keeps taps, decap and filler and
# names each cell's supply pins.
# The abstract writer bloats each layer only to its outermost shape, which in record 35
# left a 0.047 um strip of M1 to M3 open along the top's south edge. Each layer's one
# obstruction is widened to the outline.
proc widen_obstructions {file} {
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  set width ""
  set section ""
  set counts [dict create]
  set result {}
  foreach line $lines {
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
      set section obs
    } elseif {$section eq "obs" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    } elseif {$section eq "obs" && [regexp {^(\s*)RECT\s} $line -> indent]} {
      dict incr counts $layer
      set line "${indent}RECT 0 0 $width $height ;"
    } elseif {$section eq "obs" && [regexp {^\s*END\s*$} $line]} {
      set section ""
    }
    lappend result $line
  }
  if {$width eq "" || [dict size $counts] == 0} {
    utl::error FLW 60 "$file has no SIZE or no obstructions"
  }
  dict for {layer count} $counts {
    if {$count != 1} {
      utl::error FLW 61 "$file has $count obstructions on $layer, not one"
    }
  }
  set handle [open $file w]
  puts -nonewline $handle [join $result "\n"]
  close $handle
}

if {$view eq "layout"} {
  read_db $build/final.odb
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
  widen_obstructions $views/$top.lef
  write_verilog -include_pwr_gnd $views/$top.lvs.v
  exit
}

set corner $::env(CORNER)
read_kit $corner
read_db $build/final.odb

# STANDALONE SDC
# Read as sign-off reads it: the layout's parasitics first, no flow switches.
if {$view eq "sdc"} {
  set mode $::env(MODE)
  read_spef $build/final.spef
  set ::clock_tree_built 1
  unset -nocomplain ::flow_scan_free ::flow_input_hold_margin
  source flow/lib/standalone_sdc.tcl
  standalone_sdc constraints/$top.$mode.sdc $views/$top.$mode.$corner.sdc $corner $work

  # INPUT SLEWS
  # The slew of each input's driving cell, clocks too, by which the Liberty session
  # drives the input in its place.
  if {$mode eq "func"} {
    set handle [open $work/$top.$corner.slews w]
    foreach port [all_inputs] {
      set pin [sta::get_port_pin $port]
      puts $handle [list [get_full_name $port] [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
    }
    close $handle
  }
  exit
}

# LIBERTY
# One corner a session, since with several loaded every view takes the slow
# clock-to-output. The view is written from the standalone func SDC of its corner,
# with scan_en free so that it keeps the scan arcs. Its arcs start at the pins: the
# SDC's driving cells are left out as it is read, the clocks' since write_timing_model
# would count them into every arc, the others' since the next level drives the pins
# itself. Each input, clocks too, takes its driving cell's slew instead, without which
# the clock trees ran about 5 ps fast. flow/lib/timing_view.tcl then mends the view's
# checks and adds the earliest clock-to-output arrivals.
rename ::set_driving_cell {}
proc ::set_driving_cell {args} {}
read_constraints func $views/$top.func.$corner.sdc
set handle [open $work/$top.$corner.slews]
foreach line [split [string trim [read $handle]] "\n"] {
  lassign $line name rise fall
  set_input_transition -rise $rise [get_ports $name]
  set_input_transition -fall $fall [get_ports $name]
}
close $handle
read_spef $build/final.spef
unset_case_analysis [get_ports scan_en]
write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
source flow/lib/timing_view.tcl
lassign [view_checks $views/$top.func.$corner.sdc] checks bounds
set arrivals [view_outputs]
rewrite_view $views/${top}_$corner.lib $checks $bounds $arrivals
