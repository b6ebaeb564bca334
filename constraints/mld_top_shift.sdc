# mld_top, scan shift at 100 MHz on both clocks (ps, fF)

# Shift clocks on the two clock pins
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 150 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan enable is held high for the whole shift, which selects SI at every
# scan flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# Electrical limits
set_max_transition 200 [current_design]
set_max_fanout 32 [current_design]

# Neighbours at the package edge, clocks included
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Tester budget of 4 ns at every port, on the clock of the logic behind it
source /opt/signoff/sdc.tcl

set compute [at_mean_arrival clk]
set compute_inputs [get_ports {rst_n smp_valid smp_data[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set compute_outputs [get_ports {dec_valid dec_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$compute -max 4000 $compute_inputs
set_input_delay {*}$compute -min 0 $compute_inputs
set_output_delay {*}$compute -max 4000 $compute_outputs
set_output_delay {*}$compute -min 0 $compute_outputs

set register [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[9]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] scan_out[9]}]
set_input_delay {*}$register -max 4000 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 4000 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# The compute reset has the tester budget too. Its only loads are the
# reset synchronizer's first flops, which take their scan inputs in shift,
# so no path starts at rst_n in this mode, and the bound and hold exception
# that functional mode gives it would match nothing here.

# Crossings between clk and reg_clk
#
# The chains never cross between the clocks. The functional crossings keep
# their functional bounds and have no hold checks, for the same reasons.
set_max_delay 1700 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
