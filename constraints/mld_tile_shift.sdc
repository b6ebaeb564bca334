# mld_tile, scan shift at 100 MHz (ps, fF)

# Shift clock on the compute clock pin
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its own delays get twice the usual derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Scan enable is held high for the whole shift, which selects SI at every
# flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# Electrical limits
set_max_transition 200 [current_design]
set_max_fanout 32 [current_design]

# Neighbours in the top level, as in functional mode
set data_inputs [get_ports {rst_n fd_valid fd_addr* fd_data* fd_start fd_seq* fd_bank fd_mark mx_* scan_en scan_in}]
set data_outputs [get_ports {fd_free* rs_* lc_* scan_out}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_load 10 $data_outputs

# A driving cell on the clock port would be counted into every arc of the
# tile's timing views, so the step that writes them sets tile_views first.
if {![info exists ::tile_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
}

# Port budgets
#
# The top level gives its tester 4 ns at each scan port, and its chain
# wiring to a tile takes well under 1 ns, so 5 ns stays outside the pin.
# The data ports keep the same split; in shift they feed only D pins that
# SE has deselected.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budgeted_inputs [get_ports {rst_n fd_valid fd_addr* fd_data* fd_start fd_seq* fd_bank fd_mark mx_* scan_in}]
set_input_delay {*}$outside -max 5000 $budgeted_inputs
set_input_delay {*}$outside -min 0 $budgeted_inputs
set_output_delay {*}$outside -max 5000 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
