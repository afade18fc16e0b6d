set corner $::env(CORNER)
set signoff_out $::env(SIGNOFF_OUT)
set kit $::env(KIT)
set failures 0

proc required {file} {
  if {![file exists $file]} {
    error "$file is missing"
  }
  return $file
}

proc verdict {ok name text} {
  puts [format "%-5s %-26s %s" [expr {$ok ? "pass" : "FAIL"}] $name $text]
  if {!$ok} {
    incr ::failures
  }
}

proc ps {value} {
  return [format %.1f [expr {$value * 1e12}]]
}

# LIBRARIES
set libs [lsort [glob -nocomplain $::env(KIT_LIB)/asap7sc7p5t_*VT_${corner}_*.lib]]
if {[llength $libs] == 0} {
  error "no $corner Liberty in $::env(KIT_LIB)"
}
suppress_msg 1212
foreach lib $libs {
  read_liberty $lib
}
foreach macro {fakeram7_128x64 fakeram_256x64 fakeregfile_64x64} {
  read_liberty [required $kit/lib/NLDM/$macro.lib]
}

# NETLISTS
read_verilog [required $signoff_out/vd_tile/layout/final.v]
read_verilog [required $signoff_out/vd_top/layout/final.v]
link_design vd_top
set tiles [get_cells -filter "ref_name == vd_tile" *]
if {[llength $tiles] != 8} {
  error "vd_top holds [llength $tiles] tiles, not 8"
}

# PARASITICS
# The extractor's SPEF may name a divider other than the slash when flat names hold one.
proc read_parasitics {file args} {
  set handle [open [required $file]]
  set divider /
  while {[gets $handle line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
  }
  close $handle
  sta::set_path_divider $divider
  read_spef {*}$args $file
  sta::set_path_divider /
}
read_parasitics $signoff_out/vd_top/parasitics/$corner.spef
foreach tile $tiles {
  read_parasitics $signoff_out/vd_tile/parasitics/$corner.spef -path [get_full_name $tile]
}

# CONSTRAINTS
# The top's functional SDC on the flat design, with the tree built and clocks propagated as
# at sign-off.
set ::clock_tree_built 1
source [required constraints/vd_top.func.sdc]
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# Drivers left without parasitics, unloaded clock-tree dummies aside.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL"} continue
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend unannotated $name
  }
}
verdict [expr {[llength $unannotated] == 0}] parasitics_$corner \
  [expr {[llength $unannotated] ? "[llength $unannotated] loaded drivers unannotated, first [lindex $unannotated 0]" : "every loaded net of the top and the eight tiles annotated"}]
