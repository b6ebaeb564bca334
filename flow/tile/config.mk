# mld_tile on OpenROAD-flow-scripts, ASAP7

TILE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TILE_FLOW)/../..)
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow/scripts

export PLATFORM = asap7
export DESIGN_NAME = mld_tile
export DESIGN_NICKNAME = mld_tile

# Synthesis

TILE_RTL ?= $(addprefix $(PROJECT_ROOT)/rtl/,mld_pkg.sv mld_clock_gate.sv mld_sram.sv) \
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/mld_tile*.sv))
export VERILOG_FILES = $(TILE_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/mld_tile.sdc
export ABC_CLOCK_PERIOD_IN_PS = 888.8

# The slow corner drives mapping. Flops and clock buffers come from the
# first Vt, and SLVT is added only by timing repair after placement.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Flat synthesis, mapped for speed without the stock full and half adders.
# Kept hierarchy left about 1,600 gates with a constant input where a tie
# crossed a module boundary, and cost 12% more cells and 80 ps.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 0

# The SRAM is a black box with the platform's views. The same Liberty
# stands in at both corners because the platform has only a typical view,
# which the constraints derate by 10%.
SRAM_LEF = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(SRAM_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB)
export GDS_ALLOW_EMPTY = fakeregfile.*

# Timing corners for every stage after synthesis
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB)

# Floorplan
#
# Synthesis at one survivor gives 30,338 cells, 4,664 flops and 4,240 um2
# of standard cells beside the SRAM. Scan swaps each DFFHQNx1 (0.2916 um2)
# for an SDFHx1 (0.3645 um2), so the cells come to
# 4,240 + 4,664 * 0.0729 = 4,580 um2, or 8,481 um2 at 54%. The SRAM takes
# 338 um2 with its 1.08 um keep-out and the half-filled strip in front of
# its pins another 73 um2, so the core needs 8,892 um2. The outline is
# 134.784 by 66.96 um, the nearest to 2:1 whose width is a whole number of
# 3.456 um steps (sites of 0.054 um and M5 band periods of 1.152 um line up
# there) and whose height is a whole number of 2.16 um steps (rows of
# 0.27 um on the M4 pitch). Its core of 133.704 by 65.88 um (8,808 um2)
# puts the cells at 54.5%.
export DIE_AREA = 0 0 134.784 66.960
export CORE_AREA = 0.540 0.540 134.244 66.420

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4

# One third of the M5 tracks, 8 of every 24, in vertical bands for the
# top level's buses. Power straps go in every fourth gap.
export M5_BAND_PERIOD = 24
export M5_BAND_TRACKS = 8
export M5_STRAP_EVERY = 4

export FOOTPRINT_TCL = $(TILE_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(TILE_FLOW)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TILE_FLOW)/macro_place.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(TILE_FLOW)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW)/post_global_place.tcl
export PRE_RESIZE_TCL = $(TILE_FLOW)/pre_resize.tcl
export POST_RESIZE_TCL = $(TILE_FLOW)/post_resize.tcl
export POST_DETAIL_PLACE_TCL = $(TILE_FLOW)/post_detail_place.tcl
export TNS_END_PERCENT = 100

export FLOW_SCRIPTS
export SKIP_REPORT_METRICS ?= 1

# Clock tree, routing and finishing
include $(TILE_FLOW)/closure.mk
