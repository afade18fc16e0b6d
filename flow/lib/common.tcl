set_thread_count $::env(THREADS)

set block $::env(BLOCK)
set build build/$block
set reports $build/reports
set kit $::env(KIT)
set kit_lib $::env(KIT_LIB)
file mkdir $reports

source flow/$block/setup.tcl
source flow/lib/scan.tcl

# LIBRARIES
proc kit_libraries {corner} {
  set files {}
  foreach vt $::flavours {
    lappend files {*}[lsort [glob $::kit_lib/asap7sc7p5t_*_${vt}VT_${corner}_*.lib]]
  }
  foreach macro $::macros {
    lappend files $::kit/lib/NLDM/$macro.lib
  }
  foreach hardened $::hardened_blocks {
    lappend files build/$hardened/${hardened}_$corner.lib
  }
  return $files
}

# The first corner is the slow one, which placement repairs and reports.
proc read_kit {corners} {
  source $::kit/liberty_suppressions.tcl
  if {[llength $corners] > 1} {
    define_corners {*}[string tolower $corners]
    foreach corner $corners {
      foreach lib [kit_libraries $corner] {
        read_liberty -corner [string tolower $corner] $lib
      }
    }
  } else {
    foreach lib [kit_libraries [lindex $corners 0]] {
      read_liberty $lib
    }
  }
  read_lef $::kit/lef/asap7_tech_1x_201209.lef
  foreach vt $::flavours {
    read_lef $::kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $::macros {
    read_lef $::kit/lef/$macro.lef
  }
  foreach hardened $::hardened_blocks {
    read_lef build/$hardened/$hardened.lef
  }
}

# Cells that no repair may pick: the kit's weakest cells, flops without a scan
# twin, negative-edge scan flops, clock gates, latches, RVT, and SLVT until the
# block's setup frees it. SDFH stays free, so that repair can size scan flops.
proc apply_dont_use {} {
  set cells {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ* DHL* DLL* *ASRHQN* *_ASAP7_75t_R}
  if {!$::slvt_repair} {
    lappend cells *_ASAP7_75t_SL
  }
  set_dont_use $cells
}

# CONSTRAINTS
# Any warning while the SDC is read (a name that matches nothing, a wrong option)
# stops the stage.
proc read_constraints {mode {sdc ""}} {
  if {$sdc eq ""} {
    set sdc constraints/$::block.$mode.sdc
  }
  utl::teeStringBegin
  read_sdc $sdc
  set log [utl::teeStringEnd]
  set warnings [regexp -all -inline -line {^\[WARNING STA-.*$} $log]
  if {[llength $warnings]} {
    utl::error FLW 1 "$sdc: [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
  source $::kit/setRC.tcl
}

# Scan outputs count only once the chains are stitched (any scan flop placed), as in
# signoff's early run. Everything else that check_setup lists stops the stage.
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set log [utl::teeStringEnd]
  set stitched [llength [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"]]
  set findings {}
  set section ""
  foreach line [split $log "\n"] {
    if {[regexp {^Warning: (.*)$} $line -> text]} {
      set section $text
      if {![string match "*unconstrained endpoint*" $text]} {
        lappend findings $text
      }
    } elseif {[string match "*unconstrained endpoint*" $section] && [regexp {^\s+(\S+)$} $line -> endpoint]} {
      if {$stitched || ![string match scan_out* $endpoint]} {
        lappend findings "unconstrained endpoint $endpoint"
      }
    }
  }
  if {[llength $findings]} {
    utl::error FLW 2 "check_setup: [llength $findings] findings, first: [lindex $findings 0]"
  }
}

# SUPPLIES
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 5} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open} {
    utl::error FLW 3 "$open supply pins are unconnected"
  }
  check_power_grid -net VDD
  check_power_grid -net VSS
}

# REPORTS
proc cell_summary {} {
  set counts [dict create]
  set flavour_counts [dict create L 0 SL 0 R 0]
  set area 0.0
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} continue
    incr cells
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    regexp {^(.*?)x[0-9p]+[a-zA-Z]*_ASAP7_75t_([A-Z]+)$} [$master getName] -> kind flavour
    dict incr counts $kind
    dict incr flavour_counts $flavour
  }
  set slvt_share [expr {$cells ? 100.0 * [dict get $flavour_counts SL] / $cells : 0.0}]
  return [dict create cells $cells area $area kinds $counts flavours $flavour_counts slvt_pct $slvt_share]
}

proc report_cells {file} {
  set summary [cell_summary]
  set handle [open $file w]
  puts $handle [format "cells %d area_um2 %.1f slvt_pct %.1f" [dict get $summary cells] \
    [dict get $summary area] [dict get $summary slvt_pct]]
  puts $handle "flavours [dict get $summary flavours]"
  dict for {kind count} [lsort -stride 2 -index 1 -integer -decreasing [dict get $summary kinds]] {
    puts $handle [format "%-10s %6d" $kind $count]
  }
  close $handle
  return $summary
}

proc report_timing_summary {file} {
  set handle [open $file w]
  puts $handle [format "wns_ps %.1f" [sta::worst_slack -max]]
  puts $handle [format "tns_ps %.1f" [sta::total_negative_slack -max]]
  close $handle
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -unique_paths_to_endpoint \
    -format full_clock_expanded -fields {fanout cap slew} -digits 1 > [file rootname $file].paths.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > [file rootname $file].hold.rpt
}

# Hold slack of every endpoint within limit ps of failing, at the corner of its worst
# path, for comparing the slacks of one endpoint across stages.
proc write_hold_slacks {file limit} {
  set handle [open $file w]
  foreach end [sta::find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
                 -slack_max $limit] {
    puts $handle [format "%s %.2f" [get_full_name [get_property $end endpoint]] [get_property $end slack]]
  }
  close $handle
}

# The picture shows cells and the wires of M1 to M5. The supply straps on M8 and M9
# and the top's crossings on M6 and M7 would cover everything else.
proc save_layout_image {file} {
  set die [[ord::get_db_block] getDieArea]
  set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
  set resolution [expr {max([lindex $area 2], [lindex $area 3]) / 900.0}]
  gui::clear_highlights -1
  gui::clear_selections
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  foreach layer {V5 M6 V6 M7 V7 M8 V8 M9 Pad} {
    gui::set_display_controls "Layers/$layer" visible false
  }
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
  save_image -area $area -resolution $resolution $file
}
