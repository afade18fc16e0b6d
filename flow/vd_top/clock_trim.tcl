set trim_block [ord::get_db_block]

# DELAY LINES ON THE GLOBAL ROUTE
# The clock stage sets every branch's delay line on placement estimates, with the
# clock wires taken as M5. In record 44 the extracted route came 33.3 ps later at the
# mean than that estimate, while the port branches, which tap the trunk and stack
# their line at the root, kept their arrival. Their registers went from 35.8 ps before
# the mean to 72.8 ps, over sign-off's 62.5 ps. The broadcast unit's control gate came
# 59 ps late when the router took its 27 um tap net 157 um round the middle channel.
# The global route had not seen that detour, and read the mean 38 ps later than the
# extraction. Each line is set again here on the extracted wires, ahead of repair.
proc trim_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc trim_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc trim_registers_below {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend found [trim_pin_name $iterm]
      } else {
        set output [trim_output $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

# BRANCHES
# A branch is the line clock_delay_LABEL_1 to _N, from its tap to the root pin that
# stage N drives. A port branch taps the trunk itself, the others a leaf.
set lines [dict create]
foreach inst [$trim_block getInsts] {
  if {[regexp {^clock_delay_(.+)_([0-9]+)$} [$inst getName] -> label stage]} {
    dict set lines $label $stage $inst
  }
}
proc tile_insertion_window {} {
  set file [open build/vd_tile/vd_tile_SS.lib]
  set text [read $file]
  close $file
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
    if {![regexp $pattern $text -> value]} {
      utl::error FLW 70 "vd_tile_SS.lib has no ${kind}_clock_tree_path"
    }
    set $kind $value
  }
  return [list $min $max]
}
lassign [tile_insertion_window] tile_min tile_max
set trim_branches {}
dict for {label stages} $lines {
  set count [dict size $stages]
  foreach stage [dict keys $stages] {
    if {$stage < 1 || $stage > $count} {
      utl::error FLW 71 "delay line $label has stage $stage of $count"
    }
  }
  set last [trim_output [dict get $stages $count]]
  set roots {}
  foreach iterm [[$last getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend roots $iterm
    }
  }
  if {[llength $roots] != 1} {
    utl::error FLW 72 "delay line $label drives [llength $roots] pins, not one"
  }
  set root [lindex $roots 0]
  set tap NULL
  foreach iterm [[[[dict get $stages 1] findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set tap [$iterm getInst]
    }
  }
  if {$tap eq "NULL" || ![string match clock_tap_* [$tap getName]]} {
    utl::error FLW 74 "delay line $label hangs on no tap"
  }
  set port [expr {![string match clock_trunk_leaf_* [[[$tap findITerm A] getNet] getName]]}]
  set master [[$root getInst] getMaster]
  set registers {}
  set early 0.0
  set late 0.0
  if {[string match fake* [$master getName]]} {
    set early 60.0
    set late 60.0
  } elseif {[$master isBlock]} {
    set early $tile_min
    set late $tile_max
  } else {
    set registers [trim_registers_below [$last getNet]]
    if {![llength $registers]} {
      utl::error FLW 73 "delay line $label clocks no register"
    }
  }
  lappend trim_branches [dict create label $label stages $count root $root port $port \
    registers $registers early $early late $late]
}

# WINDOWS
# As in the clock stage, a window runs from the earliest to the latest late arrival
# at SS. The port registers are read as sign-off reads them, midway between early and
# late at each corner, against the mean of every register.
proc trim_window {branch} {
  set registers [dict get $branch registers]
  if {[llength $registers]} {
    set early inf
    set late -inf
    foreach pin $registers {
      set arrival [get_property [get_pins $pin] arrival_max_rise]
      set early [expr {min($early, $arrival)}]
      set late [expr {max($late, $arrival)}]
    }
    return [list $early $late]
  }
  set arrival [get_property [get_pins [trim_pin_name [dict get $branch root]]] arrival_max_rise]
  return [list [expr {$arrival + [dict get $branch early]}] [expr {$arrival + [dict get $branch late]}]]
}
proc port_offsets {branches} {
  lassign [::clock_arrival::measure clk_core] name pins means
  set worst_early inf
  set worst_late -inf
  foreach branch $branches {
    if {![dict get $branch port]} continue
    foreach name [dict get $branch registers] {
      set pin [lindex [get_pins $name] 0]
      dict for {corner time} [dict get $pins $pin] {
        set offset [expr {($time - [dict get $means $corner]) * 1e12}]
        set worst_early [expr {min($worst_early, $offset)}]
        set worst_late [expr {max($worst_late, $offset)}]
      }
    }
  }
  return [list $worst_early $worst_late]
}
proc trim_report {branches target} {
  foreach branch $branches {
    lassign [trim_window $branch] early late
    puts [format "clock trim %-48s %2d stages %6.1f to %6.1f ps, middle %+6.1f%s" [dict get $branch label] \
      [dict get $branch stages] $early $late [expr {($early + $late) / 2 - $target}] \
      [expr {[dict get $branch port] ? " (port)" : ""}]]
  }
}
proc trim_target {branches} {
  set sum 0.0
  set count 0
  foreach branch $branches {
    if {[dict get $branch port] || ![llength [dict get $branch registers]]} continue
    lassign [trim_window $branch] early late
    set weight [llength [dict get $branch registers]]
    set sum [expr {$sum + $weight * ($early + $late) / 2}]
    incr count $weight
  }
  return [expr {$sum / $count}]
}

# SET A LINE
# Stages come off or go on at the root's end of the line. New stages stand at the
# root and are legalised below. A new stage joins the root's region group, since
# legalization keeps a cell out of any region whose group it is not in. In record
# 46 a sixth stage of clock_bin_5_2, outside the group of the east pass-through
# region, stood 25 um from its line, and its two nets took about 50 ps.
proc trim_line {branch stages} {
  set block [ord::get_db_block]
  set label [dict get $branch label]
  set root [dict get $branch root]
  set current [dict get $branch stages]
  for {set stage $current} {$stage > $stages} {incr stage -1} {
    set inst [$block findInst clock_delay_${label}_$stage]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    $root disconnect
    $root connect $input
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  lassign [$root getAvgXY] found x y
  for {set stage [expr {$current + 1}]} {$stage <= $stages} {incr stage} {
    set inst [odb::dbInst_create $block $master clock_delay_${label}_$stage]
    $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
    set group [[$root getInst] getGroup]
    if {$group ne "NULL"} {
      $group addInst $inst
    }
    set output [odb::dbNet_create $block clock_delay_${label}_${stage}_output]
    $output setSigType CLOCK
    [$inst findITerm A] connect [$root getNet]
    [$inst findITerm Y] connect $output
    $root disconnect
    $root connect $output
  }
  dict set branch stages $stages
  return $branch
}

# BALANCE
# Every other branch brings its middle to the registers' weighted mean, when it lies
# more than half a stage away, and keeps at least one stage. The port lines then take
# the fewest stages that bring their earliest register within port_clock_aim of
# sign-off's mean. Of sign-off's 62.5 ps that leaves 10.5 ps for the route below and
# for TT, which this session does not load. In record 44 the route moved the port
# registers by 1.2 ps from the extracted route stage.
set trim_stage_delay 19.0
set port_clock_aim 52.0
set target [trim_target $trim_branches]
lassign [port_offsets $trim_branches] port_early port_late
puts [format "clock trim: register mean %.1f ps, port registers %+.1f to %+.1f ps from sign-off's mean" \
  $target $port_early $port_late]
trim_report $trim_branches $target
set changed 0
set trimmed {}
foreach branch $trim_branches {
  if {![dict get $branch port]} {
    lassign [trim_window $branch] early late
    set error [expr {$target - ($early + $late) / 2}]
    if {abs($error) > $trim_stage_delay / 2} {
      set stages [expr {max(1, [dict get $branch stages] + round($error / $trim_stage_delay))}]
      if {$stages != [dict get $branch stages]} {
        puts [format "clock trim: %s from %d to %d stages" [dict get $branch label] [dict get $branch stages] $stages]
        set branch [trim_line $branch $stages]
        incr changed
      }
    }
  }
  lappend trimmed $branch
}
set trim_branches $trimmed
# A stage takes about 19 ps at SS and 10 ps at FF, so the port lines grow one stage
# at a time until both corners are within the aim. In record 46 one step of 19 ps,
# counted at SS, left the port registers 53.2 ps before the mean at FF.
lassign [port_offsets $trim_branches] port_early port_late
set added 0
while {$port_early < -$port_clock_aim} {
  if {[incr added] > 6} {
    utl::error FLW 75 "port lines still [format %.1f $port_early] ps before the mean after six more stages"
  }
  set trimmed {}
  foreach branch $trim_branches {
    if {[dict get $branch port]} {
      set stages [expr {[dict get $branch stages] + 1}]
      puts [format "clock trim: %s from %d to %d stages" [dict get $branch label] [dict get $branch stages] $stages]
      set branch [trim_line $branch $stages]
      incr changed
    }
    lappend trimmed $branch
  }
  set trim_branches $trimmed
  lassign [port_offsets $trim_branches] port_early port_late
}
puts "clock trim: $changed delay lines set again"
set target [trim_target $trim_branches]
lassign [port_offsets $trim_branches] port_early port_late
puts [format "clock trim: register mean %.1f ps, port registers %+.1f to %+.1f ps from sign-off's mean" \
  $target $port_early $port_late]
trim_report $trim_branches $target
