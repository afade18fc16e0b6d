proc clock_port {clock} {
  get_full_name [lindex [get_property $clock sources] 0]
}

# CHECKS
# write_timing_model sets the SDC's derates aside while it builds a view, and a level
# that reads the view derates its delay arcs again but never its checks, which left the
# top's worst input setup 52 ps optimistic. They are timed again here with derates, as
# write_timing_model times them: each input launched at time 0 by no clock, its margin
# against a clock the largest over the endpoints it reaches of data delay, less the
# clock's latency at the register, plus the library's check, for setup, or the
# reverse for hold. A path under set_max_delay counts no latency, which holds only with
# -ignore_clock_latency, and binds every clock's check at its input.
# {input clock setup|hold rise|fall} -> ps
proc view_checks {sdc} {
  set handle [open $sdc]
  foreach line [split [read $handle] "\n"] {
    if {[string match "set_max_delay *" $line] && ![string match "* -ignore_clock_latency *" $line]} {
      utl::error FLW 79 "$sdc: a set_max_delay without -ignore_clock_latency, which the view can't hold"
    }
  }
  close $handle
  sta::set_use_default_arrival_clock 1
  set inputs [all_inputs -no_clocks]
  foreach clock [all_clocks] {
    unset_input_delay -clock $clock $inputs
  }
  set_input_delay 0 $inputs
  set checks {}
  set bounds {}
  foreach port $inputs {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      foreach end [sta::find_timing_paths -${rf}_from $port -path_delay min_max \
                     -group_path_count 1000000 -endpoint_path_count 1] {
        set data [sta::time_sta_ui [$end data_arrival_time]]
        set check [sta::time_sta_ui [$end margin]]
        if {[$end is_path_delay]} {
          set key [list $name [$end min_max] $rf]
          set margin [expr {$data + $check}]
          if {![dict exists $bounds $key] || $margin > [dict get $bounds $key]} {
            dict set bounds $key $margin
          }
          continue
        }
        if {[$end target_clk] eq "NULL"} {
          continue
        }
        set latency [sta::time_sta_ui [$end target_clk_delay]]
        if {[$end min_max] eq "max"} {
          set side setup
          set margin [expr {$data - $latency + $check}]
        } else {
          set side hold
          set margin [expr {$latency - $data + $check}]
        }
        set key [list $name [clock_port [$end target_clk]] $side $rf]
        if {![dict exists $checks $key] || $margin > [dict get $checks $key]} {
          dict set checks $key $margin
        }
      }
    }
  }
  return [list $checks $bounds]
}

# CLOCKED OUTPUTS
# write_timing_model gives each clocked output only its latest arrival, which left
# hold at out_valid 325 ps optimistic. The view therefore carries the earliest arrival
# too, in a second timing group of the same arc. Both arrivals are taken without
# derates, as the level that reads the view applies its own. Inputs launch no clock by
# now. {output clock min|max rise|fall} -> ps
proc view_outputs {} {
  unset_timing_derate
  set arrivals {}
  foreach port [all_outputs] {
    foreach rf {rise fall} {
      foreach side {min max} {
        foreach end [sta::find_timing_paths -${rf}_to $port -path_delay $side \
                       -group_path_count 1 -endpoint_path_count 1] {
          set clock [get_property $end startpoint_clock]
          if {$clock eq "NULL" || $clock eq [sta::default_arrival_clock]} {
            continue
          }
          set key [list [get_full_name $port] [clock_port $clock] $side $rf]
          set arrival [sta::time_sta_ui [$end data_arrival_time]]
          if {![dict exists $arrivals $key]
              || ($side eq "min") == ($arrival < [dict get $arrivals $key])} {
            dict set arrivals $key $arrival
          }
        }
      }
    }
  }
  return $arrivals
}

# REWRITING THE VIEW
# Check values are replaced. Each rising_edge group is written twice, late as written
# and early with its delays moved by the earliest less the latest arrival. OpenSTA
# keeps only the first of two timing groups alike between two pins, so the two differ
# in the mode of arrival, whose values carry no condition and are never disabled. A
# level that reads the view then takes the early group for hold and the late one for
# setup.
proc shifted_values {line shift} {
  regexp {^(\s*values\(")(.*)("\);\s*)$} $line -> head numbers tail
  set moved [lmap value [split $numbers ,] {format %.5f [expr {[string trim $value] + $shift}]}]
  return "$head[join $moved ,]$tail"
}

proc rewrite_group {pin lines checks bounds arrivals} {
  set clock ""
  set type ""
  foreach line $lines {
    regexp {related_pin : "([^"]+)"} $line -> clock
    regexp {timing_type : (\w+);} $line -> type
  }
  set copies [list ""]
  if {$type eq "rising_edge"} {
    set copies {latest earliest}
  }
  set rewritten {}
  foreach copy $copies {
    set rf ""
    foreach line $lines {
      if {[regexp {^\s*(rise|fall)_constraint\(} $line -> rf] || [regexp {^\s*cell_(rise|fall)\(} $line -> rf]} {
      } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
        set rf ""
      }
      if {$rf ne "" && [regexp {^\s*values\(} $line]} {
        if {$type in {setup_rising hold_rising}} {
          set side [expr {$type eq "setup_rising" ? "setup" : "hold"}]
          set bound [list $pin [expr {$side eq "setup" ? "max" : "min"}] $rf]
          if {[dict exists $bounds $bound]} {
            set margin [dict get $bounds $bound]
          } elseif {[dict exists $checks [list $pin $clock $side $rf]]} {
            set margin [dict get $checks [list $pin $clock $side $rf]]
          } else {
            utl::error FLW 77 "no $side check of $pin against $clock ($rf) to replace the view's"
          }
          set line [regsub {values\("[^"]*"\)} $line "values(\"[format %.5f $margin]\")"]
        } elseif {$copy eq "earliest"} {
          foreach side {min max} {
            if {![dict exists $arrivals [list $pin $clock $side $rf]]} {
              utl::error FLW 78 "no $side arrival at $pin from $clock ($rf) for the early group"
            }
          }
          set shift [expr {[dict get $arrivals [list $pin $clock min $rf]]
                           - [dict get $arrivals [list $pin $clock max $rf]]}]
          set line [shifted_values $line $shift]
        }
      }
      lappend rewritten $line
      if {$copy ne "" && [regexp {^(\s*)timing_type : } $line -> indent]} {
        lappend rewritten "${indent}mode (arrival, \"$copy\");"
      }
    }
  }
  return $rewritten
}

proc rewrite_view {path checks bounds arrivals} {
  set handle [open $path]
  set lines [split [string trimright [read $handle]] "\n"]
  close $handle
  set output {}
  set pin ""
  set depth 0
  foreach line $lines {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    if {$depth == 0 && [regexp {^\s*timing\(\)\s*\{} $line]} {
      set depth 1
      set group [list $line]
      continue
    }
    if {$depth > 0} {
      lappend group $line
      set text [string trim $line]
      incr depth [expr {[string match "*\{" $text] - [string match "\}*" $text]}]
      if {$depth == 0} {
        lappend output {*}[rewrite_group $pin $group $checks $bounds $arrivals]
      }
      continue
    }
    lappend output $line
    if {[regexp {^(\s*)cell\s*\(} $line -> indent]} {
      lappend output "$indent  mode_definition (arrival) {" \
        "$indent    mode_value (earliest) {" "$indent    }" \
        "$indent    mode_value (latest) {" "$indent    }" "$indent  }"
    }
  }
  set handle [open $path w]
  puts $handle [join $output "\n"]
  close $handle
}
