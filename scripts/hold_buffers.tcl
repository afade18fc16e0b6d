source flow/lib/common.tcl

set started [clock seconds]
set odb_file $::env(HOLD_ODB)
set report $::env(HOLD_REPORT)
set options [expr {[info exists ::env(HOLD_ARGS)] ? $::env(HOLD_ARGS) : ""}]
foreach option $options {
  if {$option ni {--break}} {
    error "unknown option $option"
  }
}

proc required {file} {
  if {![file exists $file]} {
    error "$file is missing"
  }
  return $file
}

# LIBRARIES AND DATABASE
# Fast corner, func SDC with scan_en free and the tree built, as the stages that
# repaired hold timed it.
required $odb_file
foreach flavour $flavours {
  if {![llength [glob -nocomplain $kit_lib/asap7sc7p5t_*_${flavour}VT_FF_*.lib]]} {
    error "no FF Liberty of flavour $flavour in $kit_lib"
  }
}
foreach hardened $hardened_blocks {
  required build/$hardened/${hardened}_FF.lib
  required build/$hardened/$hardened.lef
}
read_kit FF
read_db $odb_file
set db_block [ord::get_db_block]

# HOLD BUFFERS
set hold_names {}
foreach inst [$db_block getInsts] {
  if {[string match hold* [$inst getName]]} {
    lappend hold_names [$inst getName]
  }
}
set hold_names [lsort -dictionary $hold_names]

# A BROKEN BUFFER
# --break leaves the first hold buffer's output unconnected, which the check must
# report as unclassed.
if {"--break" in $options} {
  if {![llength $hold_names]} {
    error "--break needs a hold buffer, and $odb_file holds none"
  }
  set victim [lindex $hold_names 0]
  foreach iterm [[$db_block findInst $victim] getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
    }
  }
  puts "hold_buffers: --break disconnected the output of $victim"
}

# CONSTRAINTS
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]

# PARASITICS
set spef [file rootname $odb_file].spef
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "extracted ([file tail $spef])"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# CELL KINDS
proc lib_cell {inst} {
  set cell [$inst liberty_cell]
  if {$cell eq "NULL"} {
    return ""
  }
  return $cell
}
proc is_repeater {inst} {
  set cell [lib_cell $inst]
  return [expr {$cell ne "" && ([$cell is_buffer] || [$cell is_inverter])}]
}
# Pins of asynchronous set and clear, from the Liberty arcs.
proc async_ports {cell} {
  set name [$cell name]
  if {![dict exists $::async_cache $name]} {
    set ports {}
    foreach arcs [$cell timing_arc_sets] {
      if {[$arcs role] in {recovery removal}} {
        lappend ports [[$arcs to] name]
      }
    }
    dict set ::async_cache $name [lsort -unique $ports]
  }
  return [dict get $::async_cache $name]
}
set async_cache [dict create]
proc is_register {inst} {
  set master [[sta::sta_to_db_inst $inst] getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

# Load pins and output ports of a net.
proc net_loads {net} {
  return [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
}
proc output_net {inst} {
  set pins [get_pins -quiet -of_objects $inst -filter "direction == output"]
  if {[llength $pins] != 1} {
    return ""
  }
  return [get_nets -quiet -of_objects $pins]
}

# RESET SYNCHRONIZERS
# Registers with an asynchronous set or clear, and every register whose data pin they
# reach through buffers and inverters alone (the release stages).
set reset_registers [dict create]
set pending {}
foreach inst [all_registers -cells] {
  set cell [lib_cell $inst]
  if {$cell ne "" && [llength [async_ports $cell]] && [is_register $inst]} {
    dict set reset_registers [get_full_name $inst] 1
    lappend pending $inst
  }
}
while {[llength $pending]} {
  set pending [lassign $pending inst]
  set nets [list [output_net $inst]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq ""} continue
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set load [$pin instance]
      if {[is_repeater $load]} {
        lappend nets [output_net $load]
      } elseif {[is_register $load] && [$pin port_name] eq "D" &&
                ![dict exists $reset_registers [get_full_name $load]]} {
        dict set reset_registers [get_full_name $load] 1
        lappend pending $load
      }
    }
  }
}

# PIN KINDS
# Start kinds: input_pass, input_link, input_other, register, reset, tile, sram.
# End kinds: output, data, scan, scan_enable, async, gate, tile, sram.
proc pin_kind {pin} {
  if {[$pin is_top_level_port]} {
    set name [get_full_name $pin]
    if {[get_property [get_ports $name] direction] eq "output"} {
      return output
    }
    if {[string match sbw_in_* $name]} {
      return input_pass
    }
    if {[string match smp_* $name]} {
      return input_link
    }
    return input_other
  }
  set inst [$pin instance]
  set master [[sta::sta_to_db_inst $inst] getMaster]
  set port [$pin port_name]
  if {[$master getName] in $::hardened_blocks} {
    return tile
  }
  if {[$master getName] in $::macros} {
    return sram
  }
  if {[string match ICG* [$master getName]]} {
    return gate
  }
  if {[is_register $inst]} {
    if {[$pin is_driver] || [get_property $pin is_register_clock]} {
      return [expr {[dict exists $::reset_registers [get_full_name $inst]] ? "reset" : "register"}]
    }
    if {$port in [async_ports [lib_cell $inst]]} {
      return async
    }
    switch $port {
      SI {return scan}
      SE {return scan_enable}
      D {return data}
    }
  }
  return unknown
}

# CLOCK BRANCHES
# The first bin buffer (clock_bin_*) or clock gate met on the way from a register's
# clock pin back to the clock port. Registers reached from the port through buffers
# alone belong to the port's branch.
set branch_cache [dict create]
proc clock_branch {inst} {
  set pin [get_pins -of_objects $inst -filter "is_register_clock"]
  set net [get_nets -quiet -of_objects $pin]
  set seen {}
  while {$net ne ""} {
    set key [get_full_name $net]
    if {[dict exists $::branch_cache $key]} {
      set branch [dict get $::branch_cache $key]
      break
    }
    lappend seen $key
    set port [get_ports -quiet -of_objects $net -filter "direction == input"]
    if {$port ne ""} {
      set branch [get_full_name $port]
      break
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      error "no single driver on clock net $key"
    }
    set cell [$driver instance]
    set master [[sta::sta_to_db_inst $cell] getMaster]
    if {[string match clock_bin_* [get_full_name $cell]] || [string match ICG* [$master getName]]} {
      set branch [get_full_name $cell]
      break
    }
    if {![is_repeater $cell]} {
      error "clock net $key is driven by [get_full_name $cell] ([$master getName])"
    }
    set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  if {![info exists branch]} {
    error "clock pin of [get_full_name $inst] reaches no driver"
  }
  foreach key $seen {
    dict set ::branch_cache $key $branch
  }
  return $branch
}

# PATH CLASSES
set class_order {
  {scan_same     "scan hop, one clock branch"}
  {scan_cross    "scan hop, across clock branches"}
  {tile_in       "top into tile port"}
  {tile_out      "tile port into top"}
  {tile_tile     "tile port to tile port"}
  {input_pass    "input sbw_in_* to top"}
  {input_link    "input smp_* to top"}
  {input_other   "other input to top"}
  {sram_in       "into SRAM pin"}
  {sram_out      "SRAM output into top"}
  {register_data "register to register (D)"}
  {register_gate "register to clock gate enable"}
  {reset         "reset synchronizer or asynchronous pin"}
  {output        "to output port"}
}
# The first rule that matches the start and end kinds decides.
proc path_class {start end} {
  if {$start eq "tile" && $end eq "tile"} {
    return tile_tile
  }
  if {$end eq "tile"} {
    return tile_in
  }
  if {$start eq "tile"} {
    return tile_out
  }
  if {$end eq "sram"} {
    return sram_in
  }
  if {$start eq "sram"} {
    return sram_out
  }
  if {$end eq "output"} {
    return output
  }
  if {$start eq "reset" || $end eq "async"} {
    return reset
  }
  if {$start in {input_pass input_link input_other}} {
    return $start
  }
  if {$start eq "register"} {
    switch $end {
      scan {return scan}
      data {return register_data}
      gate {return register_gate}
    }
  }
  return ""
}

# SERVED PINS
# A buffer's output is followed through buffers and inverters, other hold buffers
# among them, to the pins and ports that it feeds.
proc served_pins {inst} {
  set found {}
  set nets [list [output_net $inst]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq ""} continue
    foreach pin [net_loads $net] {
      if {![$pin is_top_level_port] && [is_repeater [$pin instance]]} {
        lappend nets [output_net [$pin instance]]
      } else {
        lappend found $pin
      }
    }
  }
  return $found
}

# WORST HOLD PATH OF A PIN
# An endpoint is asked for the paths to it, a pin inside logic for the paths through it.
proc worst_path {pin} {
  set ends [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    incr ::through_queries
    set ends [find_timing_paths -path_delay min -through $pin -group_path_count 1 -endpoint_path_count 1]
  }
  set worst ""
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set start [get_property $end startpoint]
      set finish [get_property $end endpoint]
      set worst [list $slack [get_full_name $start] [pin_kind $start] [get_full_name $finish] [pin_kind $finish] \
        $start $finish [get_full_name $pin]]
    }
  }
  return $worst
}

# CLASSING
set through_queries 0
set path_cache [dict create]
set failures {}
set classes [dict create]
set endpoints [dict create]
set branch_pairs [dict create]
set lines {}
set hold_cells [get_cells -quiet hold*]
if {[llength $hold_cells] != [llength $hold_names]} {
  error "the database holds [llength $hold_names] hold* instances, the timer [llength $hold_cells]"
}
foreach inst $hold_cells {
  set name [get_full_name $inst]
  set pins [served_pins $inst]
  if {![llength $pins]} {
    lappend failures "$name: its output reaches no pin"
    continue
  }
  set worst ""
  foreach pin $pins {
    set key [get_full_name $pin]
    if {![dict exists $path_cache $key]} {
      dict set path_cache $key [worst_path $pin]
    }
    set path [dict get $path_cache $key]
    if {$path ne "" && ($worst eq "" || [lindex $path 0] < [lindex $worst 0])} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    lappend failures "$name: no hold path through [llength $pins] pins, first [get_full_name [lindex $pins 0]]"
    continue
  }
  lassign $worst slack start start_kind finish finish_kind start_pin finish_pin served
  set class [path_class $start_kind $finish_kind]
  if {$class eq ""} {
    lappend failures "$name: no class for $start ($start_kind) to $finish ($finish_kind)"
    continue
  }
  set note [expr {$served eq $finish ? "" : "through $served"}]
  if {$class eq "scan"} {
    set launch [clock_branch [$start_pin instance]]
    set capture [clock_branch [$finish_pin instance]]
    set class [expr {$launch eq $capture ? "scan_same" : "scan_cross"}]
    set note "branches $launch, $capture"
    if {$class eq "scan_cross"} {
      dict incr branch_pairs [list $launch $capture]
    }
  }
  dict incr classes $class
  dict set endpoints $class $finish 1
  lappend lines [format "%-12s %-14s %8.1f  %s -> %s %s" $name $class $slack $start $finish $note]
}

# REPORT
set seconds [expr {[clock seconds] - $started}]
file mkdir [file dirname $report]
set handle [open $report w]
set text {}
lappend text "hold buffers of $odb_file at FF, func, $parasitics"
lappend text [format "%-40s %8s %10s" class buffers endpoints]
foreach entry $class_order {
  lassign $entry class label
  set count [expr {[dict exists $classes $class] ? [dict get $classes $class] : 0}]
  set ends [expr {[dict exists $endpoints $class] ? [dict size [dict get $endpoints $class]] : 0}]
  lappend text [format "%-40s %8d %10d" $label $count $ends]
}
lappend text [format "%-40s %8d" unclassed [llength $failures]]
lappend text [format "%-40s %8d" "hold* instances" [llength $hold_names]]
lappend text "scan hops across branches cover [dict size $branch_pairs] pairs of launch and capture branch"
lappend text "[dict size $path_cache] pins timed, $through_queries of them inside logic, in $seconds s"
foreach line $text {
  puts $line
  puts $handle $line
}
puts $handle ""
puts $handle "buffer       class             slack  worst hold path"
foreach line [lsort -dictionary $lines] {
  puts $handle $line
}
close $handle

if {[llength $failures]} {
  foreach failure [lrange $failures 0 9] {
    puts "unclassed $failure"
  }
  puts "hold_buffers: FAIL, [llength $failures] of [llength $hold_names] hold buffers unclassed"
  exit 1
}
if {![llength $hold_names]} {
  puts "hold_buffers: the database holds no hold buffers"
}
puts "hold_buffers: pass, [llength $hold_names] hold buffers classed"
