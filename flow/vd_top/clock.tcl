set db_block [ord::get_db_block]
set clock_net [[$db_block findBTerm clk_core] getNet]
set ring_net [[$db_block findBTerm clk_ring] getNet]

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc new_cell {master_name name x y} {
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  set x [expr {$x - [$master getWidth] / 2}]
  set y [expr {$y - [$master getHeight] / 2}]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}
# A net never takes the name of a cell: Yosys, which reads the final netlist in
# sign-off, refuses a cell and a wire of one name.
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}
proc is_register {master} {
  return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

proc bin_of {iterm} {
  lassign [iterm_xy $iterm] x y
  return "[expr {$x / $::bin_width}]_[expr {$y / $::bin_height}]"
}
proc register_bin {iterm} {
  set prefix [expr {[dict exists $::port_registers [[$iterm getInst] getName]] ? "port_" : ""}]
  return $prefix[bin_of $iterm]
}
proc nearest_to_centre {pins} {
  set sum_x 0
  set sum_y 0
  foreach iterm $pins {
    lassign [iterm_xy $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre_x [expr {$sum_x / [llength $pins]}]
  set centre_y [expr {$sum_y / [llength $pins]}]
  set best inf
  foreach iterm $pins {
    lassign [iterm_xy $iterm] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$distance < $best} {
      set best $distance
      set spot [list $x $y]
    }
  }
  return $spot
}

# PORT REGISTERS
# Every data input counts from the mean clk_core arrival with a minimum delay of 0.
# At FF the input launches at the early arrival of the mean register and the register
# captures at its own late arrival, so the 5% derates on about 340 ps of clock path
# cost 34 ps beside the 10 ps hold uncertainty and the repair margin. That took about
# seven hold buffers a bit on the pass-through bus in record 39. A register whose D pin
# sees an input port with less than port_hold_room of hold slack, with the clock still
# ideal, and has more than port_setup_room of setup slack on every path, gets bins of
# its own, which the balance below clocks port_clock_advance ahead of the rest at SS.
# Sign-off allows registers on port paths 5% of the period (62.5 ps) from the mean.
# The estimate here takes every clock wire as M5. In record 44 the routed tree came
# 33.3 ps later at the mean, while the port branches, with little wire of their own,
# kept their arrival. Their registers stood 35.8 ps before the mean on this stage's
# estimate, with an advance of 55 ps, and 72.8 ps before it after route.
# The ECO stage sets every delay line again on the extracted wires.
set port_hold_room 40.0
set port_setup_room 200.0
set port_clock_advance 30.0
# The path ends are read in full first, since a later slack query frees them.
set port_ends {}
foreach end [sta::find_timing_paths -from [all_inputs -no_clocks] -path_delay min -corner ff \
               -group_path_count 100000 -endpoint_path_count 1] {
  lappend port_ends [list [get_property $end endpoint] [get_property $end slack]]
}
# A register that drives a macro or tile pin stays with the rest: its early launch
# would move the hold buffers to that pin. The sample FIFO's write data took 448 at
# the register file's inputs when it was clocked ahead.
proc drives_block {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} {
        return 1
      }
      if {[$master isSequential]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return 0
}
# Nor may its own launches need the advance as hold delay: the least hold slack of
# the functional paths that it starts, with the clock ideal, must exceed
# port_launch_room, which holds the advance at FF (about 37 ps), the derates on the
# clock paths that a port branch shares with no other (about 30 ps) and the repair
# margin. Scan hops are left out, since the chains are stitched again below with
# these branches last.
proc launch_hold_slack {inst} {
  set clock_pin [get_pins [pin_name [$inst findITerm CLK]]]
  set slack inf
  foreach end [sta::find_timing_paths -from $clock_pin -path_delay min -corner ff \
                 -group_path_count 20 -endpoint_path_count 1] {
    set endpoint [get_property $end endpoint]
    if {![get_property $endpoint is_port] && [get_property $endpoint lib_pin_name] eq "SI"} continue
    set slack [expr {min($slack, [get_property $end slack])}]
  }
  return $slack
}
set port_launch_room 80.0
set port_registers [dict create]
foreach port_end $port_ends {
  lassign $port_end pin slack
  if {[get_property $pin lib_pin_name] ne "D" || $slack > $port_hold_room} continue
  if {[get_property $pin slack_max] < $port_setup_room} continue
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[drives_block $inst] || [launch_hold_slack $inst] < $port_launch_room} continue
  dict set port_registers [$inst getName] 1
}
set stems [dict create]
foreach name [dict keys $port_registers] {
  regsub -all {\\\[[0-9]+\\\]} $name {[*]} stem
  dict incr stems $stem
}
dict for {stem count} $stems {
  puts "clock: port registers $stem ($count)"
}
puts "clock: [dict size $port_registers] port registers clocked $port_clock_advance ps ahead"

# SINKS
# Flops of clk_core are gathered by location into bins, each with a buffer of its
# own. The bins, the clock gates, the tiles and the SRAMs are the branches that our
# trunk feeds. Port registers have bins of their own.
set bin_width [ord::microns_to_dbu 60.0]
set bin_height [ord::microns_to_dbu 56.0]
set memory_pins {}
set gate_pins {}
set tile_pins {}
set bins [dict create]
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set master [[$iterm getInst] getMaster]
  if {[string match fake* [$master getName]]} {
    lappend memory_pins $iterm
  } elseif {[string match ICG* [$master getName]]} {
    lappend gate_pins $iterm
  } elseif {[$master isBlock]} {
    lappend tile_pins $iterm
  } else {
    dict lappend bins [register_bin $iterm] $iterm
  }
}

# LONE REGISTERS
# A register with no other register of its bin within 20 um gets a bin of its own.
# The tree builder hangs such a register on a cluster of the rest of its bin, and in
# record 30 the router took that leaf 168 um round the middle channel, to 145 ps of
# slew at TT (limit 60). A bin of its own gets a buffer beside the register, a tap on
# the trunk and a delay line, as every bin does.
set lone_distance [ord::microns_to_dbu 20.0]
set lone_count 0
foreach key [lsort [dict keys $bins]] {
  set pins [dict get $bins $key]
  set kept {}
  foreach iterm $pins {
    lassign [iterm_xy $iterm] x y
    set nearest inf
    foreach other $pins {
      if {$other eq $iterm} continue
      lassign [iterm_xy $other] other_x other_y
      set nearest [expr {min($nearest, abs($x - $other_x) + abs($y - $other_y))}]
    }
    if {$nearest ne "inf" && $nearest > $lone_distance} {
      incr lone_count
      dict set bins ${key}_lone$lone_count [list $iterm]
      puts [format "clock: lone register %s, %.1f um from the rest of bin %s, gets bin %s" \
        [pin_name $iterm] [ord::dbu_to_microns $nearest] $key ${key}_lone$lone_count]
    } else {
      lappend kept $iterm
    }
  }
  dict set bins $key $kept
}
puts "clock: $lone_count lone registers"

# CLOCK GATE CLONES
# A gate whose registers spread over several bins is cloned, one gate a bin, each with
# the original's enable and test enable. A single tree below a gate that reaches across
# the survivor row spread its registers over 92 ps. A bin of fewer than eight registers
# joins the nearest bin of eight or more, by centroid, if that lies within a bin width,
# and keeps a clone of its own otherwise. In record 35 one middle-channel register
# joined the survivor write gate's largest bin, 130 um away in the south band, and the
# tree builder left seven leaf buffers in the channel (154 ps of slew at TT, limit 60).
# A gate's port registers form bins of their own, which join only each other.
set merge_distance $bin_width
proc centroid {pins} {
  set sum_x 0
  set sum_y 0
  foreach iterm $pins {
    lassign [iterm_xy $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}
set clones {}
foreach iterm $gate_pins {
  set gate [$iterm getInst]
  set gated [[output_iterm $gate] getNet]
  set groups [dict create]
  foreach load [$gated getITerms] {
    if {[$load isInputSignal] && [is_register [[$load getInst] getMaster]]} {
      dict lappend groups [register_bin $load] $load
    }
  }
  set largest ""
  dict for {key pins} $groups {
    if {$largest eq "" || [llength $pins] > [llength [dict get $groups $largest]]} {
      set largest $key
    }
  }
  set anchors {}
  dict for {key pins} $groups {
    if {$key eq $largest || [llength $pins] >= 8} {
      lappend anchors $key [centroid $pins]
    }
  }
  foreach key [dict keys $groups] {
    if {[dict exists $anchors $key]} continue
    lassign [centroid [dict get $groups $key]] x y
    set nearest inf
    dict for {anchor spot} $anchors {
      if {[string match port_* $anchor] != [string match port_* $key]} continue
      lassign $spot anchor_x anchor_y
      set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set target $anchor
      }
    }
    if {$nearest <= $merge_distance} {
      dict lappend groups $target {*}[dict get $groups $key]
      dict unset groups $key
    } else {
      puts [format "clock: %d registers of %s in bin %s, %.1f um from the nearest larger bin, get a clone" \
        [llength [dict get $groups $key]] [$gate getName] $key [ord::dbu_to_microns $nearest]]
    }
  }
  foreach key [dict keys $groups] {
    if {$key eq $largest} continue
    set pins [dict get $groups $key]
    set clone [new_cell [[$gate getMaster] getName] [$gate getName]_$key {*}[nearest_to_centre $pins]]
    foreach pin [$gate getITerms] {
      set name [[$pin getMTerm] getName]
      if {[$pin isInputSignal] && $name ne "CLK" && [$pin getNet] ne "NULL"} {
        [$clone findITerm $name] connect [$pin getNet]
      }
    }
    [$clone findITerm CLK] connect $clock_net
    set net [new_net [$gated getName]_$key]
    [output_iterm $clone] connect $net
    foreach load $pins {
      $load disconnect
      $load connect $net
    }
    lappend clones [$clone findITerm CLK]
  }
}
lappend gate_pins {*}$clones
puts "clock: [llength $clones] gate clones, [llength $gate_pins] gates"

# BIN BUFFERS
# Each stands on the flop nearest its bin's centroid, which is a row position.
set bin_buffers {}
foreach key [lsort [dict keys $bins]] {
  set pins [dict get $bins $key]
  set spot [nearest_to_centre $pins]
  set net [new_net clock_bin_${key}_output]
  set buffer [new_cell BUFx4_ASAP7_75t_L clock_bin_$key {*}$spot]
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect $clock_net
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
  lappend bin_buffers $buffer
}

# SCAN CHAINS BY BRANCH
# The chains are stitched again, now that each flop's branch is known, so that a
# chain stays on a branch while it can. In record 39 the chains of the placement
# stage crossed between branches at most hops, and 2,467 hold buffers stood at SI pins.
set scan_branches [dict create]
set early [dict create]
foreach inst [$db_block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set net [[[$inst findITerm CLK] getNet] getName]
  dict set scan_branches [$inst getName] $net
  if {![dict exists $early $net] || [dict get $early $net]} {
    dict set early $net [dict exists $port_registers [$inst getName]]
  }
}
set scan_early_branches [dict keys [dict filter $early value 1]]
set scan_enable_buffered 1
scan_stitch $scan_chains

# Buffers that placement's repair put on the old scan hops are left without loads.
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(BUF|INV|HB)} [$master getName]]} continue
    set output [output_iterm $inst]
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set found 1
  }
}
puts "clock: $removed buffers without loads removed after the new stitch"

# TREES BELOW THE BRANCHES
# One call builds the bins' trees, one below each clock gate, and clk_ring. A Tcl
# list of escaped names reaches the builder with its braces, so the names are joined
# with spaces. The derate of 0 keeps the builder from balancing these nets against
# each other with delay buffers on clk_core.
set tree_nets [list [$ring_net getName]]
foreach buffer $bin_buffers {
  lappend tree_nets [[[$buffer findITerm Y] getNet] getName]
}
foreach iterm [concat $gate_pins [$ring_net getITerms]] {
  if {![string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
  set gated [[output_iterm [$iterm getInst]] getNet]
  if {$gated ne "NULL"} {
    lappend tree_nets [$gated getName]
  }
}
set_wire_rc -clock -layer M5
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 30 \
  -delay_buffer_derate 0

# REGISTERS OF A BRANCH
proc registers_below {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_register $master]} {
        lappend found [pin_name $iterm]
      } elseif {![$master isBlock]} {
        set output [output_iterm $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

# TILE INSERTION DELAY
# The slow view's clock tree paths (rising edge); the tile's flops see the edge that
# much after its pin.
proc tile_insertion {} {
  set file [open build/vd_tile/vd_tile_SS.lib]
  set text [read $file]
  close $file
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
    if {![regexp $pattern $text -> value]} {
      utl::error FLW 41 "vd_tile_SS.lib has no ${kind}_clock_tree_path"
    }
    set $kind $value
  }
  return [list $min $max]
}
lassign [tile_insertion] tile_min tile_max

# BRANCHES
# root is the pin that the branch's delay line drives.
set branches {}
foreach buffer $bin_buffers {
  set advance [expr {[string match clock_bin_port_* [$buffer getName]] ? $port_clock_advance : 0.0}]
  lappend branches [dict create name [$buffer getName] root [$buffer findITerm A] \
    registers [registers_below [[$buffer findITerm Y] getNet]] early 0.0 late 0.0 advance $advance]
}
foreach iterm $gate_pins {
  set registers [registers_below [[output_iterm [$iterm getInst]] getNet]]
  set advance $port_clock_advance
  foreach pin $registers {
    if {![dict exists $port_registers [file dirname $pin]]} {
      set advance 0.0
    }
  }
  lappend branches [dict create name [[$iterm getInst] getName] root $iterm \
    registers $registers early 0.0 late 0.0 advance $advance]
}
foreach iterm $tile_pins {
  lappend branches [dict create name [[$iterm getInst] getName] root $iterm \
    registers {} early $tile_min late $tile_max advance 0.0]
}
# An SRAM samples its inputs with 50 ps of hold at every corner, so its clock comes
# 60 ps before the registers' edge. Its inputs then need no hold buffers, and its read
# data (218 ps after the clock) gains the same time.
foreach iterm $memory_pins {
  lappend branches [dict create name [pin_name $iterm] root $iterm registers {} early 60.0 late 60.0 advance 0.0]
}

# TRUNK
# A buffered H-tree along the middle channel, from a root buffer at the clock pin to
# the leaves over each column of tiles. Every branch hangs on a leaf of its column
# through a tap buffer of its own, so that a change below the tap leaves the
# other branches' arrivals as they were.
set south_top 0
set north_bottom inf
set columns {}
foreach iterm $tile_pins {
  set box [[$iterm getInst] getBBox]
  if {[[$iterm getInst] getOrient] eq "R180"} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
    lappend columns [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set columns [lsort -integer $columns]
set trunk_y [expr {($south_top + $north_bottom) / 2}]
lassign [[$db_block findBTerm clk_core] getFirstPinLocation] found pin_x pin_y
set root_x [expr {[[$db_block getCoreArea] xMin] + [ord::microns_to_dbu 1.0]}]
set centre_x [expr {([lindex $columns 0] + [lindex $columns 3]) / 2}]
set west_x [expr {([lindex $columns 0] + [lindex $columns 1]) / 2}]
set east_x [expr {([lindex $columns 2] + [lindex $columns 3]) / 2}]

set trunk_points {}
proc trunk_buffer {name master x y input} {
  set inst [new_cell $master clock_trunk_$name $x $y]
  set net [new_net clock_trunk_${name}_output]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  lappend ::trunk_points [list $x $y $net]
  return $net
}
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
}
set root [trunk_buffer root BUFx16f_ASAP7_75t_L $root_x $pin_y $clock_net]
# Repeaters stand at most 48 um apart along the channel, and each leg from the centre
# to a column pair has one halfway. In record 28 the 168 um net from the centre to both
# legs was routed over 458 um around the crowded channel and reached 553 ps of slew.
set repeater_pitch [ord::microns_to_dbu 48.0]
set feeds [expr {int(ceil(double($centre_x - $root_x) / $repeater_pitch)) - 1}]
set feed $root
set trunk_names {root}
for {set index 1} {$index <= $feeds} {incr index} {
  set feed [trunk_buffer feed_$index BUFx16f_ASAP7_75t_L \
    [expr {$root_x + ($centre_x - $root_x) * $index / ($feeds + 1)}] $trunk_y $feed]
  lappend trunk_names feed_$index
}
set centre [trunk_buffer centre BUFx16f_ASAP7_75t_L $centre_x $trunk_y $feed]
set west_repeater [trunk_buffer west_repeater BUFx16f_ASAP7_75t_L [expr {($centre_x + $west_x) / 2}] $trunk_y $centre]
set east_repeater [trunk_buffer east_repeater BUFx16f_ASAP7_75t_L [expr {($centre_x + $east_x) / 2}] $trunk_y $centre]
set west [trunk_buffer west BUFx16f_ASAP7_75t_L $west_x $trunk_y $west_repeater]
set east [trunk_buffer east BUFx16f_ASAP7_75t_L $east_x $trunk_y $east_repeater]
# Each column has a leaf for the branches north of the trunk and one for those south
# of it. In record 38 the west column's single leaf carried 45.7 fF on its routed
# wires and took 90.9 ps at SS, against 38.8 ps for the next leaf with 11.4 fF, and
# the placement estimate on which the delay lines were set had not seen it.
set leaves {}
set leaf_names {}
foreach column $columns side [list $west $west $east $east] index {0 1 2 3} {
  foreach half {north south} {
    lappend leaves [list $column $half [trunk_buffer leaf_${index}_$half BUFx12f_ASAP7_75t_L $column $trunk_y $side]]
    lappend leaf_names leaf_${index}_$half
  }
}

# DELAY LINES
# A line of BUFx2 stands at the branch's root pin, between it and whatever net feeds it.
proc set_delay_line {branch stages} {
  set root [dict get $branch root]
  set label [dict get $branch label]
  set current [dict get $branch stages]
  set block [ord::get_db_block]
  # Take the old line out.
  for {set stage $current} {$stage > 0} {incr stage -1} {
    set inst [$block findInst clock_delay_${label}_$stage]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    $root disconnect
    $root connect $input
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  lassign [iterm_xy $root] x y
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set inst [new_cell BUFx2_ASAP7_75t_L clock_delay_${label}_$stage $x $y]
    set input [$root getNet]
    set output [new_net clock_delay_${label}_${stage}_output]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $root disconnect
    $root connect $output
  }
  dict set branch stages $stages
  return $branch
}

# TAPS
# A port branch, clocked ahead of the rest, taps the trunk buffer nearest its root,
# since the leaves arrive too late for its advance.
set tapped {}
foreach branch $branches {
  set root [dict get $branch root]
  lassign [iterm_xy $root] x y
  set best inf
  set leaf_y $trunk_y
  if {[dict get $branch advance] > 0} {
    foreach point $trunk_points {
      lassign $point point_x point_y net
      set distance [expr {abs($x - $point_x) + abs($y - $point_y)}]
      if {$distance < $best} {
        set best $distance
        set leaf_net $net
        set leaf_x $point_x
        set leaf_y $point_y
      }
    }
  } else {
    set root_half [expr {$y >= $trunk_y ? "north" : "south"}]
    foreach leaf $leaves {
      lassign $leaf column half net
      if {$half eq $root_half && abs($x - $column) < $best} {
        set best [expr {abs($x - $column)}]
        set leaf_net $net
        set leaf_x $column
      }
    }
  }
  set name [dict get $branch name]
  regsub -all {[^A-Za-z0-9]+} $name _ name
  set tap [new_cell BUFx6f_ASAP7_75t_L clock_tap_$name $leaf_x $leaf_y]
  set net [new_net clock_tap_${name}_output]
  [$tap findITerm A] connect $leaf_net
  [$tap findITerm Y] connect $net
  $root connect $net
  dict set branch label $name
  dict set branch stages 0
  lappend tapped [set_delay_line $branch 1]
}
set branches $tapped

# ARRIVALS
# A branch's window runs from the earliest to the latest register it clocks, at the
# slow corner. A tile's window is its pin's arrival plus the clock tree paths of its view.
proc branch_window {branch} {
  set registers [dict get $branch registers]
  if {[llength $registers]} {
    set early inf
    set late -inf
    foreach pin $registers {
      set arrival [get_property [get_pins $pin] arrival_max_rise]
      set early [expr {min($early, $arrival)}]
      set late [expr {max($late, $arrival)}]
    }
  } else {
    set arrival [get_property [get_pins [pin_name [dict get $branch root]]] arrival_max_rise]
    set early [expr {$arrival + [dict get $branch early]}]
    set late [expr {$arrival + [dict get $branch late]}]
  }
  return [list $early $late]
}
proc report_branches {branches target} {
  set all_early inf
  set all_late -inf
  foreach branch $branches {
    lassign [branch_window $branch] early late
    set all_early [expr {min($all_early, $early)}]
    set all_late [expr {max($all_late, $late)}]
    puts [format "clock branch %-48s %4d registers %2d stages %6.1f to %6.1f ps, middle %+6.1f" \
      [dict get $branch label] [llength [dict get $branch registers]] [dict get $branch stages] \
      $early $late [expr {($early + $late) / 2 - $target + [dict get $branch advance]}]]
  }
  puts [format "clock: all registers and tiles %.1f to %.1f ps (%.1f ps)" $all_early $all_late [expr {$all_late - $all_early}]]
}
proc update_clock_timing {} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

# BALANCE
# The latest middle of any branch's window, port branches counted with their advance,
# sets the target. Every branch gets the delay stages that bring the middle of its
# window there, less its advance, measured again after each pass.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
update_clock_timing
set target -inf
set middles {}
foreach branch $branches {
  lassign [branch_window $branch] early late
  lappend middles [expr {($early + $late) / 2}]
  set target [expr {max($target, ($early + $late) / 2 + [dict get $branch advance])}]
}
report_branches $branches $target
foreach name [concat $trunk_names {centre west_repeater east_repeater west east} $leaf_names] {
  puts [format "clock trunk %-8s %6.1f ps" $name [get_property [get_pins clock_trunk_$name/Y] arrival_max_rise]]
}
set stage_delay 17.0
foreach pass {1 2 3 4} {
  set updated {}
  foreach branch $branches middle $middles {
    set goal [expr {$target - [dict get $branch advance]}]
    set stages [expr {max(1, [dict get $branch stages] + round(($goal - $middle) / $stage_delay))}]
    lappend updated [set_delay_line $branch $stages]
  }
  set branches $updated
  update_clock_timing
  set middles {}
  foreach branch $branches {
    lassign [branch_window $branch] early late
    lappend middles [expr {($early + $late) / 2}]
  }
  puts "clock: balance pass $pass"
  report_branches $branches $target
}

# REGIONS
# Legalization keeps a cell out of any region whose group it is not in, and pushed
# the corridor's clock buffers up to 33 um along the pass-through regions. Every
# clock cell that stands inside a region joins its group.
foreach region [$db_block getRegions] {
  set group [lindex [$region getGroups] 0]
  set joined 0
  foreach inst [$db_block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] ne "PLACED"} continue
    set output [output_iterm $inst]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach boundary [$region getBoundaries] {
      if {$x >= [$boundary xMin] && $x <= [$boundary xMax] && $y >= [$boundary yMin] && $y <= [$boundary yMax]} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "clock: $joined clock cells join region [$region getName]"
}
