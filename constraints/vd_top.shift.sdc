# Times in ps, loads in fF.

# CLOCKS
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 35 [get_clocks {clk_core clk_ring}]
set_clock_uncertainty -hold 10 [get_clocks {clk_core clk_ring}]

# MODE
# Scan shift: synchronizers bypassed, every flop takes its scan input, every clock gate open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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

# PORTS
# The outside takes 40% of the shift period. Chain 37 and the ring ports are on clk_ring,
# the rest on clk_core.
set ring_inputs [get_ports {ring_si ring_shift ring_upd scan_in[37]}]
set ring_outputs [get_ports {ring_so scan_out[37]}]
set core_inputs {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if {$name ni {ring_si ring_shift ring_upd scan_in[37] rst_core_n rst_ring_n test_mode scan_en}} {
    lappend core_inputs $name
  }
}
set core_outputs {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  if {$name ni {ring_so scan_out[37]}} {
    lappend core_outputs $name
  }
}
set_input_delay {*}$core -max 4000 [get_ports $core_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_inputs]
set_output_delay {*}$core -max 4000 [get_ports $core_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_outputs]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# RESETS
# In test mode the reset pins act on their domains directly. They stay asynchronous and
# bounded, with no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# RING CROSSING
# The ring's handshake crosses as in the functional mode: bounded by one period of the
# faster clock in that mode, with no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
