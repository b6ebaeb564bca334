# mld_top after placement: clock tree, routing and finishing

# Clock tree
#
# pre_cts.tcl places the tiles' clk trunk and clones the wide clock gates.
# post_cts.tcl brings the gated branches into line and repairs, after the
# constraints are read again with the tree built.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TOP_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
export TOP_FLOW_SDC = $(SDC_FILE)
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L

# One stage at the root separates the flops' net, which the tree builder
# buffers and balances, from the placed trunk that feeds the tiles. The
# builder reads each tile's insertion delay from its timing view and puts
# the delay that balances the tiles against the flops ahead of the trunk.
export TRUNK_DELAY_STAGES = 1

# Largest group of flops behind one clock gate, and its widest span in um;
# larger gates are cloned.
export CLOCK_GATE_GROUP = 32
export CLOCK_GATE_SPAN = 48

# Delay stages in front of the clock gates, one BUFx2 with its short wire
# (about 18 ps at the slow corner), and the net whose ungated flops set the
# arrival that each gated branch is brought to
export GATE_DELAY_CELL = BUFx2_ASAP7_75t_L
export GATE_DELAY_PS = 18
export TOP_FLOP_CLOCK_NET = clk_trunk_delay_0_out

# Repair margins (ps). The hold margin is twice the tile's, because the
# first routed top lost up to 14 ps of hold between the estimates and the
# extracted wires, most of it on paths into the tiles' ports.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Electrical repair keeps 10% in hand, as in the tile, and after the tree
# it also puts a repeater on every signal wire longer than 175 um, the
# shortest limit at which the resizer expects no extra wire delay.
export SLEW_MARGIN = 10
export CAP_MARGIN = 10
export SIGNAL_WIRE_LIMIT = 175

# Routing
#
# Global routing is followed by a round of electrical, setup and hold
# repair on the routed estimates, because the tree stage cannot see the
# long wires of the strips and repairs no hold across the tile ports.
#
# Global routing may keep a little overflow so that its map can be read,
# and then the flow stops at its first incremental route. Detailed routing
# runs only on a global route without overflow.
export SKIP_INCREMENTAL_REPAIR = 0
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/pre_global_route.tcl
export GLOBAL_ROUTE_ARGS = -allow_congestion -congestion_iterations 20 -verbose
# Detailed routing stops after nine rounds, so that a routed database
# reaches the finishing stage and the sign-off run even when a few
# violations are left. Run I came down to 84 violations in nine rounds
# (after the sixth, 298 of its 308 lay around x 340 to 380 um and y 170
# to 190 um in the north strip), and its tenth round took 27 minutes
# without removing one.
# The router counts its rounds from 0 and runs the one this names, so 8
# gives nine rounds (a bound of 9 ran a tenth, 27-minute round in run I's
# restart).
export DETAILED_ROUTE_END_ITERATION = 8
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/post_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Finishing: the tile's own GDS goes into the merge, and the SRAM inside it
# has no layout of its own.
TILE_GDS ?= $(PROJECT_ROOT)/build/mld_tile/results/asap7/mld_tile/base/6_final.gds
export ADDITIONAL_GDS = $(TILE_GDS)
export GDS_ALLOW_EMPTY = fakeregfile.*

# The single-cut stacks that post_pdn.tcl removes leave their M6 and M7
# fill behind, which fails the final report's grid connectivity check.
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/pre_final_report.tcl

# Post-route repair (post_detail_route.tcl, eco_procs.tcl), in the
# router's session after its antenna repair: clock nets with slow edges,
# electrical, setup and hold repair on the extracted wires, delay buffers
# on single pins for the hold misses left, and an incremental route. Setup
# repair is bounded as at the tree and at global routing.
#
# The hook is not set. On the full top (run P) the setup repair stopped the
# tool with a segmentation fault inside the router's pin access, which the
# router runs on every changed cell once it has routed in the session. To
# try it, add POST_DETAIL_ROUTE_TCL=$(TOP_FLOW)/post_detail_route.tcl to the
# make command line.
export ECO_SETUP_ITERATIONS = 400
# Clock sinks over this edge (ps, the worst corner's) get a buffer next to
# them; sign-off allows 60 ps at TT on clock pins. The placed trunk to the
# tiles and the register clock keep their balance and are left alone.
export ECO_CLOCK_SLEW_PS = 60
export ECO_CLOCK_KEEP_NETS = clk_trunk_* clk_tile_tap_* reg_clk
export ECO_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
# Delay buffers on single input pins for the hold misses left after repair
export ECO_HOLD_BUFFER = BUFx2_ASAP7_75t_R
export ECO_HOLD_LEG_BUFFERS = 200
