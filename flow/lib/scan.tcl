# SWAP
# Every plain flop becomes the scan flop of the same edge, drive and flavour, under its
# own name, with scan_en on SE. ASAP7's scan flops have only QN, so a flop with Q gets
# an inverter behind it and the data path keeps its polarity. Flops with an
# asynchronous set or reset (the reset synchronizers) have no scan twin and stay out of
# the chains.
proc scan_swap {{scan_enable scan_en}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set swapped 0
  set inverted 0
  set kept {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])Q(N?)x([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> edge qn size flavour]} {
      set master [$inst getMaster]
      if {[$master isSequential] && ![$master isBlock]
          && ![string match ICG* $master_name] && ![string match SDF* $master_name]} {
        lappend kept "[$inst getName] ($master_name)"
      }
      continue
    }
    set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
      utl::error FLW 21 "no scan flop for $master_name"
    }

    # CONNECTIONS OF THE PLAIN FLOP
    set name [$inst getName]
    set nets [dict create]
    foreach pin {D CLK Q QN} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        dict set nets $pin [$iterm getNet]
      }
    }
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst

    # SCAN FLOP
    set flop [odb::dbInst_create $block $twin $name]
    if {$status ne "NONE"} {
      $flop setOrient $orient
      $flop setLocation {*}$location
      $flop setPlacementStatus PLACED
    }
    foreach pin {D CLK} {
      if {[dict exists $nets $pin]} {
        [$flop findITerm $pin] connect [dict get $nets $pin]
      }
    }
    [$flop findITerm SE] connect $enable_net
    if {[dict exists $nets QN]} {
      [$flop findITerm QN] connect [dict get $nets QN]
    } elseif {[dict exists $nets Q]} {
      set inverter [odb::dbInst_create $block [$db findMaster INVx3_ASAP7_75t_$flavour] scan_inverter_$inverted]
      set inverted_net [odb::dbNet_create $block scan_inverted_$inverted]
      [$flop findITerm QN] connect $inverted_net
      [$inverter findITerm A] connect $inverted_net
      [$inverter findITerm Y] connect [dict get $nets Q]
      if {$status ne "NONE"} {
        $inverter setLocation {*}$location
        $inverter setPlacementStatus PLACED
      }
      incr inverted
    }
    incr swapped
  }
  puts "scan: $swapped flops swapped for scan flops, $inverted of them with an output inverter"
  foreach name $kept {
    puts "scan: left out of the chains: $name"
  }
  return $swapped
}

# CLOCK OF A FLOP
# Follows the clock pin's net back through buffers, inverters and clock gates to an
# input port. Returns the port and whether the edge is inverted on the way.
proc scan_clock_source {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set input CLK
    } elseif {[regexp {^(BUF|HB[0-9]|INV)} $master_name -> kind]} {
      set input A
      if {$kind eq "INV"} {
        set inverted [expr {!$inverted}]
      }
    } else {
      return {}
    }
    set net [[$inst findITerm $input] getNet]
    if {$net eq "NULL"} {
      return {}
    }
  }
  return {}
}

proc scan_center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# PARTITION
# Splits flops, given as {name x y}, into parts of equal count (within one) by cutting
# the longer side of their bounding box, so that each chain keeps to one area. The
# sorts are stable, so unplaced flops keep their order by name.
proc scan_partition {flops parts} {
  if {$parts == 1} {
    return [list $flops]
  }
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $flops]
  set low_parts [expr {$parts / 2}]
  set count [expr {int(round(double([llength $flops]) * $low_parts / $parts))}]
  concat [scan_partition [lrange $sorted 0 $count-1] $low_parts] \
    [scan_partition [lrange $sorted $count end] [expr {$parts - $low_parts}]]
}

# NEAREST NEIGHBOR WALK
# Once the clock branches are known (::scan_branches, flop name to branch), the walk
# stays on its flop's branch while that branch has flops left in the part, so that a
# chain crosses between branches as seldom as its part allows. Branches clocked ahead
# of the rest (::scan_early_branches) come last, since a hop out of one into a later
# branch would need the difference as hold delay.
proc scan_walk {flops start} {
  set left [dict create]
  foreach flop $flops {
    set branch ""
    if {[info exists ::scan_branches] && [dict exists $::scan_branches [lindex $flop 0]]} {
      set branch [dict get $::scan_branches [lindex $flop 0]]
    }
    set early [expr {[info exists ::scan_early_branches] && $branch in $::scan_early_branches}]
    dict set left [lindex $flop 0] [list {*}[lrange $flop 1 2] $branch $early]
  }
  set order {}
  lassign $start x y
  set current ""
  while {[dict size $left]} {
    set best_name ""
    set best_distance -1
    dict for {name point} $left {
      lassign $point flop_x flop_y branch early
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$branch ne $current} {
        set distance [expr {$distance + ($current ne "") * (1 << 40) + $early * (1 << 44)}]
      }
      if {$best_distance < 0 || $distance < $best_distance} {
        set best_name $name
        set best_distance $distance
      }
    }
    lappend order $best_name
    lassign [dict get $left $best_name] x y current
    dict unset left $best_name
  }
  return $order
}

# SCAN INPUT
# The chain starts on the port's net, or behind the port buffer that buffer_ports put
# there at an earlier stitch.
proc scan_head_net {block port} {
  set net [[$block findBTerm $port] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# SCAN OUTPUT
# The RTL ties each scan output low, and an earlier stitch leaves a scan flop there,
# in both cases through the port's own buffers. The last of these buffers moves to
# the chain's last flop, or a new one is put in front of the port. A tie left without
# loads is removed.
proc scan_drive_output {block port tail_net} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set buffer ""
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver NULL
    set sinks [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        incr sinks
      }
    }
    if {$driver eq "NULL"} {
      utl::error FLW 22 "$port has no driver"
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match BUF* $master_name] && $sinks == 1} {
      set buffer $inst
      set net [[$inst findITerm A] getNet]
      continue
    }
    if {![regexp {^(TIE|SDF|BUF)} $master_name]} {
      utl::error FLW 23 "$port is driven by [$inst getName] ($master_name), not by a tie or a scan chain"
    }
    if {$buffer eq ""} {
      set buffer [odb::dbInst_create $block [scan_buffer_master $tail_net] ${port}_buffer]
      if {[string match TIE* $master_name] && $sinks == 1} {
        $driver disconnect
        set port_net $net
      } else {
        $bterm disconnect
        set port_net [odb::dbNet_create $block ${port}_net]
        $bterm connect $port_net
      }
      [$buffer findITerm Y] connect $port_net
      foreach iterm [$tail_net getITerms] {
        set tail [$iterm getInst]
        if {[$iterm isOutputSignal] && [$tail isPlaced]} {
          $buffer setLocation {*}[$tail getLocation]
          $buffer setPlacementStatus PLACED
        }
      }
    } else {
      [$buffer findITerm A] disconnect
    }
    [$buffer findITerm A] connect $tail_net
    if {[string match TIE* $master_name]} {
      set tie_net [$driver getNet]
      set loads 0
      if {$tie_net ne "NULL"} {
        set loads [llength [$tie_net getBTerms]]
        foreach iterm [$tie_net getITerms] {
          incr loads [$iterm isInputSignal]
        }
      }
      if {$loads == 0} {
        odb::dbInst_destroy $inst
        if {$tie_net ne "NULL"} {
          odb::dbNet_destroy $tie_net
        }
      }
    }
    return
  }
  utl::error FLW 24 "$port: more than 16 buffers"
}

proc scan_buffer_master {net} {
  set flavour L
  foreach iterm [$net getITerms] {
    regexp {_ASAP7_75t_([A-Z]+)$} [[[$iterm getInst] getMaster] getName] -> flavour
  }
  [ord::get_db] findMaster BUFx2_ASAP7_75t_$flavour
}

proc scan_excluded {name} {
  if {![info exists ::scan_not_last]} {
    return 0
  }
  set plain [string map {\\ {}} $name]
  foreach pattern $::scan_not_last {
    if {[string match $pattern $name] || [string match $pattern $plain]} {
      return 1
    }
  }
  return 0
}

# STITCH
# chains lists each clock port with the indices of its chains, scan_in[i] to
# scan_out[i]. The flops of a clock are split into its chains by area, one edge to a
# chain and balanced in length, and each chain is ordered by a nearest neighbor walk
# from its scan_in pin. Unplaced flops are chained in name order. A synchronizer stage
# (::scan_not_last) never ends a chain, where it would drive an output port. Chains
# that the RTL routes through a hardened block are written to the chain file as such.
# Stitching again replaces the earlier chains. Once repair has buffered the enable
# (::scan_enable_buffered), the SE pins keep their nets.
proc scan_stitch {chains {scan_enable scan_en}} {
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set file $::build/scan_chains.txt

  # SCAN FLOPS BY CLOCK AND EDGE
  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^SDF([HL])x[0-9]_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] -> edge]} {
      lappend flops [list [$inst getName] $inst $edge]
    }
  }
  set groups [dict create]
  foreach flop [lsort -index 0 $flops] {
    lassign $flop name inst edge
    set source [scan_clock_source [[$inst findITerm CLK] getNet]]
    if {$source eq ""} {
      utl::error FLW 25 "[$inst getName]: clock not traced to a port"
    }
    lassign $source clock inverted
    set edge_name [expr {($edge eq "L") != $inverted ? "fall" : "rise"}]
    if {[[$inst findITerm SE] getNet] ne $enable_net && ![info exists ::scan_enable_buffered]} {
      [$inst findITerm SE] connect $enable_net
    }
    lassign [scan_center [$inst getBBox]] x y
    dict lappend groups "$clock $edge_name" [list [$inst getName] $x $y]
  }
  foreach key [dict keys $groups] {
    if {![dict exists $chains [lindex $key 0]]} {
      utl::error FLW 26 "scan flops on [lindex $key 0], which has no chain"
    }
  }

  # CHAINS PER CLOCK AND EDGE
  set stitched {}
  dict for {clock indices} $chains {
    set keys [lsort [lsearch -all -inline -glob [dict keys $groups] "$clock *"]]
    if {[llength $keys] == 0} {
      utl::error FLW 27 "no scan flops on $clock"
    }
    if {[llength $keys] > [llength $indices]} {
      utl::error FLW 28 "$clock has flops on both edges but one chain"
    }
    set total 0
    foreach key $keys {
      incr total [llength [dict get $groups $key]]
    }
    set first 0
    foreach key $keys {
      set flops [dict get $groups $key]
      set groups_after [expr {[llength $keys] - [lsearch $keys $key] - 1}]
      set share [expr {$groups_after == 0 ? [llength $indices] - $first :
        min([llength $indices] - $first - $groups_after,
            max(1, int(round(double([llength $indices]) * [llength $flops] / $total))))}]
      set group_indices [lrange $indices $first [expr {$first + $share - 1}]]
      incr first $share
      set parts [scan_partition $flops $share]

      # Each port pair takes the free part nearest to its pins.
      foreach index $group_indices {
        set in_point [scan_center [[$block findBTerm "scan_in\[$index\]"] getBBox]]
        set out_point [scan_center [[$block findBTerm "scan_out\[$index\]"] getBBox]]
        set best -1
        set best_cost 0
        for {set i 0} {$i < [llength $parts]} {incr i} {
          set part [lindex $parts $i]
          if {$part eq "used"} continue
          set cost 0
          foreach point [list $in_point $out_point] {
            set nearest [tcl::mathfunc::min {*}[lmap flop $part {scan_distance $point [lrange $flop 1 2]}]]
            incr cost $nearest
          }
          if {$best < 0 || $cost < $best_cost} {
            set best $i
            set best_cost $cost
          }
        }
        set order [scan_walk [lindex $parts $best] $in_point]
        lset parts $best used

        # The last plain flop ends the chain.
        for {set i [expr {[llength $order] - 1}]} {$i >= 0} {incr i -1} {
          if {![scan_excluded [lindex $order $i]]} break
        }
        if {$i < 0} {
          utl::error FLW 29 "chain $index holds only synchronizer stages"
        }
        set order [concat [lreplace $order $i $i] [list [lindex $order $i]]]
        lappend stitched [list $index $key $order $in_point $out_point]
      }
    }
  }

  # CONNECTIONS
  set handle [open $file w]
  set summary {}
  foreach chain [lsort -integer -index 0 $stitched] {
    lassign $chain index key order in_point out_point
    lassign $key clock edge_name
    set net [scan_head_net $block "scan_in\[$index\]"]
    set previous $in_point
    set wire 0
    foreach name $order {
      set inst [$block findInst $name]
      set point [scan_center [$inst getBBox]]
      incr wire [scan_distance $previous $point]
      set previous $point
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $net
      set qn [$inst findITerm QN]
      set net [$qn getNet]
      if {$net eq "NULL"} {
        set number 0
        while {[$block findNet scan_output_$number] ne "NULL"} {
          incr number
        }
        set net [odb::dbNet_create $block scan_output_$number]
        $qn connect $net
      }
    }
    incr wire [scan_distance $previous $out_point]
    scan_drive_output $block "scan_out\[$index\]" $net
    set length [llength $order]
    if {[info exists ::scan_max_length] && $length > $::scan_max_length} {
      utl::error FLW 30 "chain $index has $length flops, more than $::scan_max_length"
    }
    # Every scan flop inverts from SI to QN.
    puts $handle "chain $index in scan_in\[$index\] out scan_out\[$index\] clock $clock edge $edge_name length $length invert [expr {$length % 2}]"
    foreach name $order {
      puts $handle "  $name"
    }
    set placed [[$block findInst [lindex $order 0]] isPlaced]
    puts [format "scan: chain %d on %s (%s edge) %d flops, %s" $index $clock $edge_name $length \
      [expr {$placed ? [format "%.1f um from pin to pin" [ord::dbu_to_microns $wire]] : "unplaced"}]]
    lappend summary "$index:$length"
  }

  # CHAINS THROUGH HARDENED BLOCKS
  foreach port [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
    if {![regexp {^scan_in\[([0-9]+)\]$} $port -> index]} continue
    if {[lsearch -index 0 $stitched $index] >= 0} continue
    set in_pin [scan_block_pin [[$block findBTerm $port] getNet] forward]
    set out_pin [scan_block_pin [[$block findBTerm "scan_out\[$index\]"] getNet] backward]
    if {$in_pin eq "" || $out_pin eq "" || [lindex $in_pin 0] ne [lindex $out_pin 0]} {
      utl::error FLW 31 "$port is neither stitched nor joined to a hardened block's chain"
    }
    puts $handle "chain $index in $port out scan_out\[$index\] block [lindex $in_pin 0] [lindex $in_pin 1] [lindex $in_pin 2] [lindex $out_pin 2]"
  }
  close $handle
  puts "scan: chain lengths [join $summary {, }], written to $file"
}

# Follows a net through buffers to or from a pin of a hardened block. Returns the
# block's instance, master and pin names.
proc scan_block_pin {net direction} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set next NULL
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set output [$iterm isOutputSignal]
      if {$direction eq "forward" ? $output : !$output} continue
      if {[$master isBlock]} {
        return [list [$inst getName] [$master getName] [[$iterm getMTerm] getName]]
      }
      if {[string match BUF* [$master getName]]} {
        set next [[$inst findITerm [expr {$direction eq "forward" ? "Y" : "A"}]] getNet]
      }
    }
    if {$next eq "NULL"} {
      return {}
    }
    set net $next
  }
  return {}
}
