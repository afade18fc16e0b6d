# Times in ps, loads in fF.

# CLOCKS
create_clock -name clk_core -period 1250 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 35 [get_clocks {clk_core clk_ring}]
set_clock_uncertainty -hold 10 [get_clocks {clk_core clk_ring}]

# MODE
# Functional mode: no test bypass, no scan shift. The flow (flow_scan_free) leaves
# scan_en free, so that repair buffers its net of 3,742 pins and the shift paths get
# hold repair.
set_case_analysis 0 [get_ports test_mode]
if {![info exists ::flow_scan_free]} {
  set_case_analysis 0 [get_ports scan_en]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only, so they take 10%.
set macro_cells [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ring [at_mean_arrival clk_ring]
# The flow times SS and FF in one session, where at_mean_arrival picks one reference
# register for both corners, and sign-off picks one for each. In record 44 the flow's
# reference came 4.9 ps after sign-off's at SS, and the pass-through inputs kept
# +4.6 ps of hold in sign-off where the flow read +9.5. The flow therefore takes the
# inputs' minimum delay flow_input_hold_margin below 0, and sign-off reads 0.
set input_min 0
if {[info exists ::flow_input_hold_margin]} {
  set input_min [expr {-$::flow_input_hold_margin}]
}

# SAMPLE LINK
set link_inputs [get_ports {smp_valid smp_data[*] smp_first smp_last}]
set_input_delay {*}$core -max 500 $link_inputs
set_input_delay {*}$core -min $input_min $link_inputs
set_output_delay {*}$core -max 500 [get_ports smp_ready]
set_output_delay {*}$core -min 0 [get_ports smp_ready]

# DECIDED OUTPUT
set output_ports [get_ports {out_valid out_data[*] out_offset[*] out_last out_count[*]}]
set_output_delay {*}$core -max 560 $output_ports
set_output_delay {*}$core -min 0 $output_ports
set_input_delay {*}$core -max 560 [get_ports out_ready]
set_input_delay {*}$core -min $input_min [get_ports out_ready]

# PASS-THROUGH
set pass_inputs [get_ports {sbw_in_data[*] sbw_in_ctrl[*]}]
set pass_outputs [get_ports {sbw_out_data[*] sbw_out_ctrl[*]}]
set_input_delay {*}$core -max 625 $pass_inputs
set_input_delay {*}$core -min $input_min $pass_inputs
set_output_delay {*}$core -max 625 $pass_outputs
set_output_delay {*}$core -min 0 $pass_outputs

# REGISTER RING
set ring_inputs [get_ports {ring_si ring_shift ring_upd}]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min $input_min $ring_inputs
set_output_delay {*}$ring -max 4000 [get_ports ring_so]
set_output_delay {*}$ring -min 0 [get_ports ring_so]

# SCAN
# Chains 0 to 36 shift on clk_core, chain 37 on clk_ring. The outside takes 40% of
# each period.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 37} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_inputs [get_ports [concat scan_en $core_scan_in]]
set_input_delay {*}$core -max 500 $core_scan_inputs
set_input_delay {*}$core -min $input_min $core_scan_inputs
set_output_delay {*}$core -max 500 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring -max 4000 [get_ports {scan_in[37]}]
set_input_delay {*}$ring -min $input_min [get_ports {scan_in[37]}]
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[37]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[37]}]
# No sign-off mode times scan_en, since both hold it by case analysis, and it only
# changes around a shift at 100 MHz. In the flow, where it is free, it takes no part
# of the period outside. The top's tree to 3,733 SE pins and the tiles' scan_en pins
# (517 ps of setup in the slow view) then fit in one period, and repair does not
# chase a 1.25 ns transition that scan never makes.
if {[info exists ::flow_scan_free]} {
  set_input_delay {*}$core -max 0 [get_ports scan_en]
}

# RESETS
# Both resets are asserted asynchronously and released through synchronizers in their
# own domains. The assertion is bounded by one period of the domain, and has no hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_core_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_ring_n]
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# RING CROSSING
# Configuration, status and table writes cross between clk_ring and clk_core on a
# four-phase request and acknowledge through two-flop synchronizers, with the data held
# until acknowledged. Each crossing path is bounded by one clk_core period, so the data
# are stable before the synchronized request can be seen. The handshake makes hold
# between the clocks meaningless.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
