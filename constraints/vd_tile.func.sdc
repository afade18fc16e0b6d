# Times in ps, loads in fF.

# CLOCK
create_clock -name clk_core -period 1250 [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# MODE
# The flow (flow_scan_free) leaves scan_en free, so that repair buffers its net and the
# shift paths get hold repair.
if {![info exists ::flow_scan_free]} {
  # Scan shift is off in the functional mode.
  set_case_analysis 0 [get_ports scan_en]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
# The tile's timing views (timing_views) leave the clock port's driver out, since
# write_timing_model would add its delay to every arc.
if {![info exists ::timing_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk_core]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# NEIGHBOR LOOP
# The loop leaves 1,070 ps of data path: launch tile 140, channel 100, capture tile 830.
# The plan's first split gave the launch 120 ps, which a path metric register driving
# pins on both the west and east edges missed by 16 ps after the clock tree, while the
# capture side kept 35 ps to spare. Each tile is held to its share after the 5% derate,
# rounded to 10 ps. Inputs: 1,250 less 35 uncertainty, 25 setup and 872 (830 derated)
# gives 318, taken as 320. Outputs: 1,250 less 35 and 147 (140 derated) gives 1,068,
# taken as 1,070.
set pm_inputs [get_ports {pm_lo_in[*] pm_hi_in[*]}]
set pm_outputs [get_ports {pm_lo_out[*] pm_hi_out[*]}]
set_input_delay {*}$outside -max 320 $pm_inputs
set_input_delay {*}$outside -min 0 $pm_inputs
set_output_delay {*}$outside -max 1070 $pm_outputs
set_output_delay {*}$outside -min 0 $pm_outputs

# STALL AND RESET
# stall and rst_n reach only clock-gate enables. The tile's share is 450 ps (473 derated)
# to the gate's clock pin, which sees the edge about 60 ps before the flops: 1,250 less
# 35, 60 and 473 leaves 682, taken as 680. With ideal clocks, before the tree, the
# tile therefore sees 60 ps more than its share.
set hold_inputs [get_ports {stall rst_n}]
set_input_delay {*}$outside -max 680 $hold_inputs
set_input_delay {*}$outside -min 0 $hold_inputs

# BROADCAST AND LOAD BUS
# Registered at both ends. The wire across the middle channel from the top's broadcast
# register takes 60% of the period, the tile 40%.
set broadcast_inputs [get_ports {smp_valid smp_pair[*] smp_first ld_valid ld_addr[*] ld_data[*] penalty[*]}]
set_input_delay {*}$outside -max 750 $broadcast_inputs
set_input_delay {*}$outside -min 0 $broadcast_inputs

# EDGE TIES
# The top ties edge_lo and edge_hi of each tile to constants, so they never switch. They
# stay timed, but the outside, a tie cell and its wire, takes only 20% of the period.
# Each reaches about 34 compare cells across the tile and then a path metric register,
# unregistered, which with the broadcast budget missed setup by 14 to 59 ps after
# routing, as placement varied.
set tie_inputs [get_ports {edge_lo edge_hi}]
set_input_delay {*}$outside -max 250 $tie_inputs
set_input_delay {*}$outside -min 0 $tie_inputs

# DECISIONS AND LOCAL BEST
# Registered in the tile and again in the top, split as the broadcast.
set result_outputs [get_ports {dec_valid dec[*] best_pm[*] best_state[*]}]
set_output_delay {*}$outside -max 750 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

# SCAN
# The outside takes 40% of the period.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 500 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
