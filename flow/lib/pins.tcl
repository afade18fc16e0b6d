# Pin order files: reading, and placing each pin at its position.

# READING
# Returns one dict per line: edge, layer, first (a number or +), step and the
# port names in order, buses expanded from NAME[LOW:HIGH].
proc read_pin_order {file} {
  set lines {}
  set channel [open $file]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    set line [string trim [regsub {#.*} $line {}]]
    if {$line eq ""} continue
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] < 5} {
      close $channel
      error "$file:$number: expected EDGE LAYER FIRST STEP PORTS"
    }
    lassign $fields edge layer first step
    if {$edge ni {west east south north}} {
      close $channel
      error "$file:$number: unknown edge $edge"
    }
    if {$first ne "+" && ![string is double -strict $first]} {
      close $channel
      error "$file:$number: FIRST is neither a number nor +"
    }
    if {![string is double -strict $step] || $step <= 0} {
      close $channel
      error "$file:$number: STEP is not a positive number"
    }
    set ports {}
    foreach item [lrange $fields 4 end] {
      if {[regexp {^([A-Za-z_][A-Za-z0-9_]*)\[([0-9]+):([0-9]+)\]$} $item -> base low high]} {
        set direction [expr {$high >= $low ? 1 : -1}]
        for {set bit $low} {$bit != $high + $direction} {incr bit $direction} {
          lappend ports "$base\[$bit\]"
        }
      } elseif {[regexp {^[A-Za-z_][A-Za-z0-9_]*(\[[0-9]+\])?$} $item]} {
        lappend ports $item
      } else {
        close $channel
        error "$file:$number: cannot read port $item"
      }
    }
    lappend lines [dict create edge $edge layer $layer first $first step $step ports $ports line $number]
  }
  close $channel
  return $lines
}

# PLACING
# Positions are snapped to the layer's tracks. Keep-outs are {edge layer low high}
# spans in um, kept clear by the whole pin.
proc place_pin_order {file keepouts} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set die_width [ord::dbu_to_microns [$die dx]]
  set die_height [ord::dbu_to_microns [$die dy]]
  set next [dict create]
  set named [dict create]
  set placed 0
  foreach group [read_pin_order $file] {
    dict with group {}
    set vertical [expr {$edge in {south north}}]
    set tech_layer [$tech findLayer $layer]
    set width [ord::dbu_to_microns [$tech_layer getWidth]]
    set length [expr {max(0.084, [$tech_layer getArea] / $width)}]
    set track_grid [$block findTrackGrid $tech_layer]
    if {$vertical} {
      set tracks [$track_grid getGridX]
      set size [list $width $length]
    } else {
      set tracks [$track_grid getGridY]
      set size [list $length $width]
    }
    set track_offset [ord::dbu_to_microns [lindex $tracks 0]]
    set track_pitch [ord::dbu_to_microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
    if {$first eq "+"} {
      if {![dict exists $next $edge,$layer]} {
        utl::error FLW 60 "pin order line $line continues an edge and layer with no earlier line"
      }
      set position [dict get $next $edge,$layer]
    } else {
      set position $first
    }
    foreach port $ports {
      set bterm [$block findBTerm $port]
      if {$bterm eq "NULL"} {
        utl::error FLW 61 "pin order line $line names $port, which is no port"
      }
      if {[dict exists $named $port]} {
        utl::error FLW 62 "pin order line $line names $port a second time"
      }
      dict set named $port 1
      # Snap, then step past keep-outs.
      set position [expr {$track_offset + round(($position - $track_offset) / $track_pitch) * $track_pitch}]
      set moved 1
      while {$moved} {
        set moved 0
        foreach keepout $keepouts {
          lassign $keepout keepout_edge keepout_layer low high
          if {$keepout_edge ne $edge || $keepout_layer ne $layer} continue
          if {$position + $width / 2 > $low && $position - $width / 2 < $high} {
            set position [expr {$position + $track_pitch}]
            set moved 1
          }
        }
      }
      switch $edge {
        west {set location [list 0 $position]}
        east {set location [list $die_width $position]}
        south {set location [list $position 0]}
        north {set location [list $position $die_height]}
      }
      place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
      incr placed
      set position [expr {$position + $step}]
    }
    dict set next $edge,$layer $position
  }
  set missing {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $named [$bterm getName]]} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing]} {
    utl::error FLW 63 "[llength $missing] ports have no line in the pin order, first [lindex $missing 0]"
  }
  puts "pins: $placed placed from [file tail $file]"
  return $placed
}
