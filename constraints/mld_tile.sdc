# mld_tile, functional mode (ps, fF)

# Compute clock
create_clock -name clk -period 888.8 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, which also stands in at the slow and
# fast corners, so its own delays get twice the usual derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Scan enable is held low in functional operation. Every SE pin and every
# clock gate's test enable is then constant, and the shift paths into SI
# are still checked because SDFH times SI whatever SE is.
set_case_analysis 0 [get_ports scan_en]

# Electrical limits
set_max_transition 200 [current_design]
set_max_fanout 32 [current_design]

# Neighbours in the top level: the tile buses are driven by top-level
# registers or repeaters, and each output sees a repeater's input plus up
# to about 50 um of M5.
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
# Every tile bus is registered at both ends. Of the 864 ps left after
# uncertainty, the top-level side needs about 270 ps at the farther tile of
# a column (clock to output 60, about 90 um of repeated M5/M6 180, skew 30)
# and the tile side about 130 ps (port buffer, wire to the edge register,
# setup). Each side gets its need plus half of the 464 ps spare, so 500 ps
# stays outside the pin in both directions. The minimum delays are zero:
# the tile alone carries any hold fix at its edge registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budgeted_inputs [get_ports {rst_n fd_valid fd_addr* fd_data* fd_start fd_seq* fd_bank fd_mark mx_* scan_in}]
set_input_delay {*}$outside -max 500 $budgeted_inputs
set_input_delay {*}$outside -min 0 $budgeted_inputs
set_output_delay {*}$outside -max 500 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
