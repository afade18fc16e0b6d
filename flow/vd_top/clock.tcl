# LEAF NETS OF A CLOCK TREE
# Follows the tree from its root through buffers only, so that polarity is kept and
# gated branches are left out. A leaf net drives flops and no buffer; the one whose
# driver stands nearest the target instance is returned.
proc nearest_leaf_net {root target} {
  set box [$target getBBox]
  set target_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set target_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best NULL
  set best_distance inf
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set drives_flops 0
    set drives_buffers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        set drives_buffers 1
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        set drives_flops 1
      }
    }
    set driver [$net getFirstOutput]
    if {!$drives_flops || $drives_buffers || $driver eq "NULL"} continue
    lassign [$driver getAvgXY] found x y
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 40 "no leaf net of [$root getName] drives flops"
  }
  return $best
}

# SRAM CLOCK PINS
# The tree builder puts SRAMs and tiles on one macro tree, which clocks the SRAMs
# well before the flops that they talk to. Their clock pins therefore leave the net
# while the tree is built, and join the nearest leaf net of the register tree after.
set clock_net [[[ord::get_db_block] findBTerm clk_core] getNet]
set memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} continue
  foreach pin [$inst getITerms] {
    if {[$pin getNet] eq $clock_net} {
      lappend memory_clock_pins $pin
      $pin disconnect
    }
  }
}

# CLOCK TREE
# Clock wires are estimated on M5 (about 19 ohm/um), not at the platform's average of
# 51. The tiles are macro sinks whose insertion delay (min and max_clock_tree_path in
# their Liberty) the builder subtracts, so that the flops inside the tiles and the
# top's flops see the edge together.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 30 \
  -balance_levels

foreach pin $memory_clock_pins {
  set leaf [nearest_leaf_net $clock_net [$pin getInst]]
  $pin connect $leaf
  puts "clock: [[$pin getInst] getName]/[[$pin getMTerm] getName] on [$leaf getName]"
}
