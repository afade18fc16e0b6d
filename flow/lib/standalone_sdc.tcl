namespace eval standalone {
  variable origin ""
  variable sdc ""
  variable calls {}
  variable commands {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_clock_transition set_clock_groups set_propagated_clock set_case_analysis
    set_timing_derate set_driving_cell set_drive set_input_transition set_load
    set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
    set_multicycle_path set_disable_timing set_max_transition set_max_capacitance
    set_max_fanout set_clock_gating_check group_path set_sense set_clock_sense
    set_logic_zero set_logic_one set_max_time_borrow set_min_pulse_width
  }
  variable tcl_commands {set lappend foreach for if incr}
}

# COMMANDS OF THE SDC
# Any command that this file does not copy stops the writer, as does a source of
# anything but sign-off's clock arrival helper.
proc standalone::check_commands {} {
  variable origin
  variable sdc
  variable commands
  variable tcl_commands
  set number 0
  set continued 0
  foreach line [split [read_file $sdc] "\n"] {
    incr number
    set text [string trim $line]
    set previous $continued
    set continued [string match {*\\} $text]
    if {$previous || $text eq "" || [string match "#*" $text] || [string match "\}*" $text]} {
      continue
    }
    set word [lindex [regexp -inline {^[^\s\{\[;]+} $text] 0]
    if {$word eq "source"} {
      if {![regexp {^source\s+\S*/signoff/sdc\.tcl$} $text]} {
        utl::error FLW 70 "$origin:$number sources another file: $text"
      }
    } elseif {$word ni $commands && $word ni $tcl_commands} {
      utl::error FLW 71 "$origin:$number calls $word, which the standalone SDC does not copy"
    }
  }
}

proc standalone::read_file {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# RECORDING
# Each SDC command is replaced by one that notes its line and arguments, then runs it.
# Only calls made by the SDC itself are noted, not those of the helper it sources.
# OpenSTA reads each frame's command as a list, so the wrapper's must be one.
proc standalone::wrap {} {
  variable commands
  foreach command $commands {
    if {[info commands ::$command] eq ""} {
      continue
    }
    set origin [namespace origin ::$command]
    rename ::$command {}
    proc ::$command {args} [format {
      standalone::record %s [info frame -1] $args
      uplevel 1 [linsert $args 0 %s]
    } $command $origin]
  }
}

proc standalone::record {command frame arguments} {
  variable sdc
  variable calls
  if {[dict get $frame type] eq "source" && [file normalize [dict get $frame file]] eq $sdc} {
    lappend calls [list [dict get $frame line] $command $arguments]
  }
}

# OBJECTS BY NAME
# A port list that is a whole set is written as all_inputs or all_outputs, and a bus
# whose every bit is listed as NAME[*].
proc standalone::port_text {ports} {
  set names [lmap port $ports {get_full_name $port}]
  set sorted [lsort $names]
  foreach {set query} {{[all_inputs]} all_inputs {[all_inputs -no_clocks]} {all_inputs -no_clocks} {[all_outputs]} all_outputs} {
    if {$sorted eq [lsort [lmap port [{*}$query] {get_full_name $port}]]} {
      return $set
    }
  }
  set widths {}
  foreach port [get_ports *] {
    if {[regexp {^(.*)\[[0-9]+\]$} [get_full_name $port] -> bus]} {
      dict incr widths $bus
    }
  }
  set listed {}
  foreach name $names {
    if {[regexp {^(.*)\[[0-9]+\]$} $name -> bus]} {
      dict incr listed $bus
    }
  }
  set words {}
  foreach name $names {
    if {[regexp {^(.*)\[[0-9]+\]$} $name -> bus] && [dict get $listed $bus] == [dict get $widths $bus]} {
      set name "$bus\[*\]"
    }
    if {$name ni $words} {
      lappend words $name
    }
  }
  return "\[get_ports [names $words]\]"
}

proc standalone::names {names} {
  if {[llength $names] == 1 && [regexp {^[A-Za-z0-9_]+$} $names]} {
    return $names
  }
  return "{[join $names]}"
}

proc standalone::word {value} {
  if {$value ne "" && [regexp {^(_[0-9a-f]+_p_[A-Za-z]+\s*)+$} $value]} {
    set kinds [lsort -unique [lmap object $value {regsub {^_[0-9a-f]+_p_} $object {}}]]
    if {[llength $kinds] > 1} {
      utl::error FLW 72 "objects of several kinds in one argument: $kinds"
    }
    switch $kinds {
      Port { return [port_text $value] }
      Pin { return "\[get_pins [names [lmap object $value {get_full_name $object}]]\]" }
      Instance { return "\[get_cells [names [lmap object $value {get_full_name $object}]]\]" }
      Net { return "\[get_nets [names [lmap object $value {get_full_name $object}]]\]" }
      Clock { return "\[get_clocks [names [lmap object $value {get_name $object}]]\]" }
      LibertyCell { return "\[get_lib_cells [names [lmap object $value {string cat */ [get_name $object]}]]\]" }
      default { utl::error FLW 73 "no SDC query for objects of kind $kinds" }
    }
  }
  if {$value eq "" || [regexp {[\s\[\]\$\{\}";\\]} $value]} {
    return "{$value}"
  }
  return $value
}

# PORT DELAYS AS NUMBERS
# With a reference pin, OpenSTA counts a -max delay from the pin's late clock arrival
# and a -min delay from its early one. Inputs add that arrival and outputs take it off.
proc standalone::arrival {pin side} {
  sta::worst_slack_cmd $side
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
  if {$path eq "NULL" || $path eq ""} {
    utl::error FLW 74 "no clock reaches the reference pin [get_full_name $pin]"
  }
  return [sta::time_sta_ui [$path arrival]]
}

proc standalone::port_delay {command arguments} {
  set options {}
  set flags {}
  set positional {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word in {-clock -reference_pin}} {
      dict set options $word [lindex $arguments [incr index]]
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      lappend flags $word
    } else {
      lappend positional $word
    }
  }
  if {![dict exists $options -reference_pin]} {
    return [list [format_call $command $arguments]]
  }
  lassign $positional delay objects
  set pin [dict get $options -reference_pin]
  set sides [lmap side {max min} {expr {"-$side" in $flags ? $side : [continue]}}]
  if {![llength $sides]} {
    set sides {max min}
  }
  set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
  set lines {}
  foreach side $sides {
    set value [expr {$delay + $sign * [arrival $pin $side]}]
    set words [list $command -clock [word [dict get $options -clock]]]
    foreach flag $flags {
      if {$flag ni {-max -min}} {
        lappend words $flag
      }
    }
    lappend words -$side [format %.2f $value] [word $objects]
    lappend lines [join $words]
  }
  return $lines
}

proc standalone::format_call {command arguments} {
  join [concat [list $command] [lmap argument $arguments {word $argument}]]
}

# REFERENCE ARRIVALS
proc standalone::references {} {
  variable calls
  set pins {}
  foreach call $calls {
    lassign $call line command arguments
    set at [lsearch -exact $arguments -reference_pin]
    if {$at >= 0} {
      set pin [lindex $arguments [expr {$at + 1}]]
      set clock [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]
      dict set pins [get_full_name $pin] [list [word $clock] $pin]
    }
  }
  return $pins
}

proc standalone::arrival_comment {corner} {
  set references [references]
  if {![dict size $references]} {
    return {}
  }
  set lines [list \
    "# Port delays count from each clock's mean arrival at the registers, here that of" \
    "# the register nearest to it at $corner. This file holds for $corner only."]
  dict for {name reference} $references {
    lassign $reference clock pin
    set early [arrival $pin min]
    set late [arrival $pin max]
    lappend lines [format "#   %s at %s: %.2f ps early, %.2f ps late, %.2f mean" \
      $clock $name $early $late [expr {($early + $late) / 2}]]
  }
  lappend lines \
    "# Each input delay below adds that arrival to its budget and each output delay takes" \
    "# it off, -max the late arrival and -min the early one."
  return $lines
}

# WRITING
# The SDC's lines in order: comments as they stand, each command line as the calls it
# made, Tcl alone dropped. Clocks are propagated once the last one is created.
proc standalone::write {path corner} {
  variable origin
  variable sdc
  variable calls
  set by_line {}
  foreach call $calls {
    dict lappend by_line [lindex $call 0] [lrange $call 1 2]
  }
  set last_clock [tcl::mathfunc::max 0 {*}[lmap call $calls {
    expr {[lindex $call 1] in {create_clock create_generated_clock} ? [lindex $call 0] : [continue]}
  }]]
  set output {}
  set written 0
  set number 0
  set continued 0
  foreach line [split [string trimright [read_file $sdc]] "\n"] {
    incr number
    set text [string trim $line]
    set previous $continued
    set continued [string match {*\\} $text]
    if {$previous} {
      continue
    }
    if {$text eq ""} {
      if {[llength $output] && [lindex $output end] ne ""} {
        lappend output ""
      }
    } elseif {[string match "#*" $text]} {
      lappend output $text
    } elseif {[string match "source *" $text]} {
      lappend output {*}[arrival_comment $corner]
    } elseif {[dict exists $by_line $number]} {
      foreach call [dict get $by_line $number] {
        lassign $call command arguments
        incr written
        if {$command in {set_input_delay set_output_delay}} {
          lappend output {*}[port_delay $command $arguments]
        } else {
          lappend output [format_call $command $arguments]
        }
      }
    }
    if {$number == $last_clock} {
      lappend output "set_propagated_clock \[all_clocks\]"
    }
  }
  if {$written != [llength $calls]} {
    utl::error FLW 75 "[expr {[llength $calls] - $written}] constraint calls of $origin were not written"
  }
  set handle [open $path w]
  puts $handle [join $output "\n"]
  close $handle
}

# STANDALONE SDC
# The mode's SDC is read as sign-off reads it, and every constraint that it sets is
# written again with its objects by name, beside the comments that give its reasons.
# Port delays that count from a reference register become numbers for the corner
# loaded. The SDC is read from a copy, so that the lines written are those read.
proc standalone_sdc {sdc path corner work} {
  set copy $work/[file tail $path].read
  file copy -force $sdc $copy
  set standalone::origin $sdc
  set standalone::sdc [file normalize $copy]
  standalone::check_commands
  standalone::wrap
  utl::teeStringBegin
  uplevel #0 [list source $copy]
  set log [utl::teeStringEnd]
  set warnings [regexp -all -inline -line {^\[WARNING STA-.*$} $log]
  if {[llength $warnings]} {
    utl::error FLW 76 "$sdc: [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
  standalone::write $path $corner
}
