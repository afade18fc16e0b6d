set block $::env(BLOCK)
set placed [expr {[info exists ::env(PLACED)] ? $::env(PLACED) : "build/$block/3_place.odb"}]
set sized [expr {[info exists ::env(SIZED)] ? $::env(SIZED) : "build/$block/2_floorplan.odb"}]
set build build/$block
set kit_lib $::env(KIT_LIB)
set kit $::env(KIT)
source flow/$block/setup.tcl

set failures 0
proc verdict {ok name text} {
  puts [format "%-5s %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $name $text]
  if {!$ok} {
    incr ::failures
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc is_physical {master} {
  return [expr {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]}]
}

# Standard-cell area of a block, taps and fill aside, and its core area.
proc block_areas {block} {
  set cells 0.0
  set macros 0.0
  set hardened 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      if {[string match fake* [$master getName]]} {
        set macros [expr {$macros + $area}]
      } else {
        set hardened [expr {$hardened + $area}]
      }
    } elseif {![is_physical $master]} {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  return [dict create cells $cells macros $macros hardened $hardened core $core_area]
}

proc read_extra_db {file} {
  if {![file exists $file]} {
    error "$file is missing"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  return [[$db getChip] getBlock]
}

# TOOL VIEWS
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt $flavours {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {![file exists $placed]} {
  error "$placed is missing"
}
read_db $placed
set db_block [ord::get_db_block]
set die [$db_block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# UTILIZATION
# The flat figure counts standard cells (of the top and of every tile) and macros over
# the core. The tool's figure counts each hardened block as a full footprint.
set placed_areas [block_areas $db_block]
set sized_areas [block_areas [read_extra_db $sized]]
if {$hardened_blocks eq ""} {
  set sized_pct [expr {100.0 * [dict get $sized_areas cells] / [dict get $sized_areas core]}]
  set flat_pct [expr {100.0 * [dict get $placed_areas cells] / [dict get $placed_areas core]}]
} else {
  # The tile's cell area as the top's floorplan took it, from the latest stage.
  set tile_cells ""
  foreach stage {3_place 4_cts 5_route 5_eco} {
    set report build/vd_tile/reports/$stage.cells.rpt
    if {[file exists $report]} {
      set tile_cells [lindex [exec head -1 $report] 3]
    }
  }
  if {$tile_cells eq ""} {
    error "build/vd_tile/reports has no cells report"
  }
  set tile_areas [dict create cells $tile_cells]
  set tile_count 0
  foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] getName] eq "vd_tile"} {
      incr tile_count
    }
  }
  set sized_cells [expr {[dict get $sized_areas cells] + [dict get $sized_areas macros] + $tile_count * [dict get $tile_areas cells]}]
  set placed_cells [expr {[dict get $placed_areas cells] + [dict get $placed_areas macros] + $tile_count * [dict get $tile_areas cells]}]
  set sized_pct [expr {100.0 * $sized_cells / [dict get $sized_areas core]}]
  set flat_pct [expr {100.0 * $placed_cells / [dict get $placed_areas core]}]
}
set tool_pct [expr {100.0 * ([dict get $placed_areas cells] + [dict get $placed_areas macros] + [dict get $placed_areas hardened]) / [dict get $placed_areas core]}]
set target [expr {100.0 * $utilization}]
verdict [expr {abs($sized_pct - $target) <= 1.0}] utilization_sized \
  [format "%.1f%% of the core at synthesis, target %.0f%%" $sized_pct $target]
verdict [expr {$flat_pct <= $target + 10.0}] utilization_placed \
  [format "%.1f%% flat, %.1f%% by the tool's count, at most %.0f%% placed" $flat_pct $tool_pct [expr {$target + 10.0}]]

# PIN SIDES
proc pin_edge {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] == [$::die xMin]} {
    return west
  } elseif {[$box xMax] == [$::die xMax]} {
    return east
  } elseif {[$box yMin] == [$::die yMin]} {
    return south
  } elseif {[$box yMax] == [$::die yMax]} {
    return north
  }
  return inside
}
proc pin_y {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc pin_layer {bterm} {
  return [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
}

set misplaced {}
set signal_layers {}
foreach bterm [$db_block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set edge [pin_edge $bterm]
  foreach {pattern wanted} $pin_sides {
    if {[string match $pattern $name]} break
  }
  set height [expr {double([pin_y $bterm] - [$die yMin]) / [$die dy]}]
  if {$edge ne [lindex $wanted 0]} {
    lappend misplaced "$name on $edge"
  } elseif {"south_half" in $wanted && $height > 0.5} {
    lappend misplaced "$name at [format %.0f [expr {100 * $height}]]% of the $edge edge"
  }
  dict set signal_layers [pin_layer $bterm] 1
}
verdict [expr {[llength $misplaced] == 0}] pin_sides \
  [expr {[llength $misplaced] ? "[llength $misplaced] misplaced, first [lindex $misplaced 0]" : "every pin on its edge"}]

# PIN ORDER
# Each line's ports on its edge and layer, in its order, one STEP apart. A gap may
# grow by up to 1 um where a pin steps past a supply strap.
source flow/lib/pins.tcl
proc pin_position {bterm edge} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {$edge in {south north}} {
    return [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  return [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set order_file [expr {[info exists ::env(PIN_ORDER)] ? $::env(PIN_ORDER) : "constraints/$block.pins"}]
set disorder {}
set listed [dict create]
set last_position [dict create]
foreach group [read_pin_order $order_file] {
  dict with group {}
  set previous [expr {$first eq "+" && [dict exists $last_position $edge,$layer] ? [dict get $last_position $edge,$layer] : ""}]
  set index 0
  foreach port $ports {
    dict set listed $port 1
    set bterm [$db_block findBTerm $port]
    if {$bterm eq "NULL"} {
      lappend disorder "$port (line $line) is no port"
      continue
    }
    set placed_edge [pin_edge $bterm]
    set placed_layer [pin_layer $bterm]
    if {$placed_edge ne $edge || $placed_layer ne $layer} {
      lappend disorder "$port on $placed_edge $placed_layer, line $line wants $edge $layer"
      continue
    }
    set position [pin_position $bterm $edge]
    if {$index == 0 && $first ne "+" && abs($position - $first) > $step / 2} {
      lappend disorder [format "%s at %.3f um, line %d puts it at %.3f" $port $position $line $first]
    }
    if {$previous ne ""} {
      set gap [expr {$position - $previous}]
      if {$gap < $step - 0.001 || $gap > $step + 1.0} {
        lappend disorder [format "%s at %.3f um, %.3f um after the port before it (step %.3f)" $port $position $gap $step]
      }
    }
    set previous $position
    incr index
  }
  dict set last_position $edge,$layer $previous
}
foreach bterm [$db_block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $listed [$bterm getName]]} {
    lappend disorder "[$bterm getName] has no line"
  }
}
verdict [expr {[llength $disorder] == 0}] pin_order \
  [expr {[llength $disorder] ? "[llength $disorder] out of order, first [lindex $disorder 0]" : "every pin as [file tail $order_file] orders it"}]

if {[info exists facing_buses]} {
  set apart {}
  foreach {first second} $facing_buses {
    foreach bterm [$db_block getBTerms] {
      if {![regexp "^$first\\\[(\[0-9\]+)\\\]\$" [$bterm getName] -> bit]} continue
      set other [$db_block findBTerm "$second\[$bit\]"]
      if {$other eq "NULL" || [pin_y $bterm] != [pin_y $other]} {
        lappend apart "[$bterm getName]/$second\[$bit\]"
      }
    }
  }
  verdict [expr {[llength $apart] == 0}] pin_facing \
    [expr {[llength $apart] ? "[llength $apart] pairs apart, first [lindex $apart 0]" : "neighbor bits face each other"}]
}

# MACRO ORIENTATION
# A FinFET macro stands upright: its gates must keep their direction.
set turned {}
set macro_count 0
foreach inst [$db_block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macro_count
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    lappend turned "[$inst getName] [$inst getOrient]"
  }
}
verdict [expr {[llength $turned] == 0}] macro_orientation \
  [expr {[llength $turned] ? "[llength $turned] turned, first [lindex $turned 0]" : "$macro_count macros upright"}]

# TILE ROWS
# North row tiles 0 to 3 at R0 from west to east, south row tiles 4 to 7 at R180 from
# east to west, tile k above tile 7-k, channels of 10 um at most.
set tiles [dict create]
foreach inst [$db_block getInsts] {
  if {[[$inst getMaster] getName] eq "vd_tile" && [regexp {([0-9]+)} [$inst getName] -> index]} {
    dict set tiles $index $inst
  }
}
if {[dict size $tiles]} {
  set wrong {}
  if {[lsort -integer [dict keys $tiles]] ne {0 1 2 3 4 5 6 7}} {
    lappend wrong "tiles [lsort -integer [dict keys $tiles]]"
  } else {
    for {set k 0} {$k < 8} {incr k} {
      set inst [dict get $tiles $k]
      set wanted [expr {$k < 4 ? "R0" : "R180"}]
      if {[$inst getOrient] ne $wanted} {
        lappend wrong "tile $k [$inst getOrient]"
      }
    }
    for {set k 0} {$k < 4} {incr k} {
      set north [[dict get $tiles $k] getBBox]
      set south [[dict get $tiles [expr {7 - $k}]] getBBox]
      # place_macro shifts a mirrored tile by less than a track to put its pins on tracks.
      if {abs([um [expr {[$north xMin] - [$south xMin]}]]) > 0.064 || [$north yMin] <= [$south yMax]} {
        lappend wrong "tile $k not above tile [expr {7 - $k}]"
      }
      if {$k < 3} {
        set next [[dict get $tiles [expr {$k + 1}]] getBBox]
        set channel [um [expr {[$next xMin] - [$north xMax]}]]
        if {$channel <= 0 || $channel > 10.0} {
          lappend wrong [format "channel %d-%d %.2f um" $k [expr {$k + 1}] $channel]
        }
      }
    }
  }
  verdict [expr {[llength $wrong] == 0}] tile_rows \
    [expr {[llength $wrong] ? "[llength $wrong] faults, first [lindex $wrong 0]" : "two rows of four in serpentine order"}]
}

# ROUTING LAYERS
# The limits name the top signal and supply layers, the flow's routing_layers must agree.
proc limit_layer {key} {
  set handle [open signoff/$::block.limits.toml]
  set text [read $handle]
  close $handle
  if {![regexp "(?n)^$key *= *\"(M\[0-9\])\"" $text -> layer]} {
    error "signoff/$::block.limits.toml has no $key"
  }
  return $layer
}
proc layer_number {name} {
  return [string range $name 1 end]
}
set top_layer [limit_layer top_layer]
set top_supply_layer [limit_layer top_supply_layer]
set high {}
dict for {layer unused} $signal_layers {
  if {[layer_number $layer] > [layer_number $top_layer]} {
    lappend high $layer
  }
}
verdict [expr {[layer_number $max_signal_layer] <= [layer_number $top_layer] && [llength $high] == 0}] signal_layers \
  "flow routes to $max_signal_layer, pins on [lsort [dict keys $signal_layers]], limit $top_layer"

set supply_layers {}
set supply_pin_layers {}
foreach net [$db_block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict set supply_layers [[$wire getTechLayer] getName] 1
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set supply_pin_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
set highest 0
dict for {layer unused} $supply_layers {
  set highest [expr {max($highest, [layer_number $layer])}]
}
verdict [expr {$highest == [layer_number $top_supply_layer] && [lsort [dict keys $supply_pin_layers]] eq $top_supply_layer}] supply_layers \
  "grid on [lsort [dict keys $supply_layers]], pins on [lsort [dict keys $supply_pin_layers]], limit $top_supply_layer"

# SCAN CHAINS
# Each chain is followed from scan_in through SI and QN, and through buffers, to its
# scan_out. Every scan flop must lie on exactly one chain.
proc reached_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend found $iterm
      }
    }
    foreach bterm [$current getBTerms] {
      lappend found $bterm
    }
  }
  return $found
}
set chain_text {}
set chained 0
set scan_ok 1
dict for {clock indices} $scan_chains {
  foreach index $indices {
    set net [[$db_block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set ended 0
    while {$net ne "NULL" && $length <= 100000} {
      set next "NULL"
      foreach load [reached_loads $net] {
        if {[string match *BTerm* $load] && [$load getName] eq "scan_out\[$index\]"} {
          set ended 1
        } elseif {[string match *ITerm* $load] && [[$load getMTerm] getName] eq "SI"} {
          set next [[[$load getInst] findITerm QN] getNet]
          incr length
        }
      }
      if {$ended} break
      set net $next
    }
    if {!$ended || $length == 0 || $length > $scan_max_length} {
      set scan_ok 0
    }
    incr chained $length
    lappend chain_text "$index:[expr {$ended ? $length : "open"}]"
  }
}
set scan_flops 0
set plain_flops 0
foreach inst [$db_block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {
    incr scan_flops
  } elseif {[string match DFFHQN* $name]} {
    incr plain_flops
  }
}
verdict [expr {$scan_ok && $chained == $scan_flops && $plain_flops == 0}] scan_chains \
  "chains [join $chain_text { }], $chained of $scan_flops scan flops, $plain_flops flops without scan, at most $scan_max_length a chain"

# SLVT SHARE
set counts [dict create L 0 SL 0 R 0]
set total 0
foreach inst [$db_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_physical $master]} continue
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
    incr total
  }
}
set slvt_pct [expr {100.0 * [dict get $counts SL] / $total}]
verdict [expr {$slvt_pct <= 28.0}] slvt_share [format "%.1f%% of %d cells, at most 28%% (%s)" $slvt_pct $total $counts]

puts "$failures failures"
exit [expr {$failures ? 1 : 0}]
