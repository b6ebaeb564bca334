# mld_top, functional mode (ps, fF)

# Compute clock
create_clock -name clk -period 888.8 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register port clock
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 150 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan enable is held low in functional operation, which deselects SI at
# every scan flop and leaves each clock gate to its functional enable.
set_case_analysis 0 [get_ports scan_en]

# Electrical limits
set_max_transition 200 [current_design]
set_max_fanout 32 [current_design]

# Neighbours at the package edge
set data_ports {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk reg_clk}} {
    lappend data_ports $port
  }
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_ports

# A driving cell on a clock port would be counted into every arc of the
# top's timing views, so the step that writes them sets block_views first.
if {![info exists ::block_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk reg_clk}]
}
set_load 5 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl

set compute [at_mean_arrival clk]
set samples [get_ports {smp_valid smp_data[*]}]
set decisions [get_ports {dec_valid dec_data[*]}]
set_input_delay {*}$compute -max 355 $samples
set_input_delay {*}$compute -min 0 $samples
set_output_delay {*}$compute -max 440 $decisions
set_output_delay {*}$compute -min 0 $decisions

# reg_rst_n comes from the requester's side of the port and takes its
# budget, although its own synchronizer would also absorb an asynchronous
# assertion.
set register [at_mean_arrival reg_clk]
set requests [get_ports {reg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*]}]
set answers [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register -max 2250 $requests
set_input_delay {*}$register -min 0 $requests
set_output_delay {*}$register -max 2250 $answers
set_output_delay {*}$register -min 0 $answers

# Scan ports
#
# The chains idle in functional operation. scan_en holds SI deselected at
# every flop and no scan output is sampled, so these ports get no budget.
# A zero port delay anchors each path, a bound of one compute cycle keeps
# it timed, and its hold check is dropped.
set compute_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set compute_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$compute 0 $compute_scan_in
set_output_delay {*}$compute 0 $compute_scan_out
set_input_delay {*}$register 0 [get_ports {scan_in[9]}]
set_output_delay {*}$register 0 [get_ports {scan_out[9]}]
set_max_delay 888.8 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_max_delay 888.8 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# Asynchronous compute reset
#
# rst_n may fall at any time and enters through its own two-flop
# synchronizer. Its zero input delay only anchors the path, which is
# bounded by one compute cycle instead, and its hold check is dropped
# because the synchronizer absorbs any arrival.
set_input_delay {*}$compute 0 [get_ports rst_n]
set_max_delay 888.8 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Crossings between clk and reg_clk
#
# The request level crosses into clk through a two-flop synchronizer, and
# address, write flag and write data cross beside it, held since the same
# reg_clk edge. clk samples them no earlier than two compute cycles after
# that edge (1777.6 ps), so these paths are bounded at 1700 ps, which
# leaves room for uncertainty and skew within clk.
set_max_delay 1700 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]

# The acknowledge level and the compute side's reset cross into reg_clk
# through two-flop synchronizers, and the read data beside them, held
# since the acknowledge rose. These are bounded by one compute cycle.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]

# Hold checks between the two clocks are dropped because the receiving
# side never samples a bit while it changes.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
