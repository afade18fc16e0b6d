set tile_target 60.0
set top_target 52.0
set failures 0

proc verdict {ok name text} {
  puts [format "%-5s %-18s %s" [expr {$ok ? "pass" : "FAIL"}] $name $text]
  if {!$ok} {
    incr ::failures
  }
}

proc um2 {block width height} {
  return [expr {double($width) * $height / [$block getDbUnitsPerMicron] ** 2}]
}

# Standard cells with a signal pin (taps, fill and decap aside), macros, hardened blocks
# and the core, in um2.
proc areas {file} {
  if {![file exists $file]} {
    error "$file is missing"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  set result [dict create cells 0.0 macros 0.0 blocks 0.0 block_count 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [um2 $block [$master getWidth] [$master getHeight]]
    if {[$master isBlock]} {
      if {[string match fake* [$master getName]]} {
        dict set result macros [expr {[dict get $result macros] + $area}]
      } else {
        dict set result blocks [expr {[dict get $result blocks] + $area}]
        dict incr result block_count
      }
      continue
    }
    set signals 0
    foreach pin [$master getMTerms] {
      incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
    }
    if {$signals} {
      dict set result cells [expr {[dict get $result cells] + $area}]
    }
  }
  set core [$block getCoreArea]
  dict set result core [um2 $block [$core dx] [$core dy]]
  return $result
}

set tile [areas $::env(TILE_ODB)]
set top [areas $::env(TOP_ODB)]
if {[dict get $top block_count] != 8} {
  error "$::env(TOP_ODB) holds [dict get $top block_count] tiles, not 8"
}

# TILE
set tile_pct [expr {100.0 * [dict get $tile cells] / [dict get $tile core]}]
verdict [expr {$tile_pct >= $tile_target}] utilization_tile \
  [format "%.1f%%, %.0f um2 of cells over a core of %.0f um2, target %.0f%%" \
    $tile_pct [dict get $tile cells] [dict get $tile core] $tile_target]

# TOP
# The flat figure counts the cells of the top and of the eight tiles and the macros. The
# tool counts each tile's whole footprint, so its figure reads higher; it is reported only.
set flat_area [expr {[dict get $top cells] + 8 * [dict get $tile cells] + [dict get $top macros]}]
set flat_pct [expr {100.0 * $flat_area / [dict get $top core]}]
set tool_area [expr {[dict get $top cells] + [dict get $top blocks] + [dict get $top macros]}]
set tool_pct [expr {100.0 * $tool_area / [dict get $top core]}]
verdict [expr {$flat_pct >= $top_target}] utilization_top \
  [format "%.1f%% flat (top cells %.0f, tile cells 8 x %.0f, macros %.0f um2, core %.0f um2), target %.0f%%" \
    $flat_pct [dict get $top cells] [dict get $tile cells] [dict get $top macros] [dict get $top core] $top_target]
puts [format "note  utilization_tool   %.1f%% by the tool's count, with 8 tile footprints of %.0f um2" \
  $tool_pct [expr {[dict get $top blocks] / 8}]]

puts "utilization: $failures failures"
exit [expr {$failures ? 1 : 0}]
