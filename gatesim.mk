# Gate-level scan shift and four-state reset simulations, included by the project Makefile

FLOW_HOME ?= /opt/orfs/flow

TILE_NETLIST ?= $(CURDIR)/build/mld_tile/results/asap7/mld_tile/base/6_final.v
TOP_NETLIST ?= $(CURDIR)/build/mld_top/results/asap7/mld_top/base/6_final.v
GATESIM_LIBERTY ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
GATESIM_SRAM ?= $(CURDIR)/models/fakeregfile_128x64.sv
GATESIM_OUT ?= $(CURDIR)/build/gatesim
GATESIM_JOBS ?= 2

GATESIM_MODELS = --liberty-dir $(GATESIM_LIBERTY) --sram-model $(GATESIM_SRAM)

# The scripts write a report with RESULT FAIL for a missing netlist, model or
# tool, so every target runs unconditionally.
.PHONY: scan-shift-tile scan-shift-top reset-x-tile reset-x-top gatesim-selftest gatesim

gatesim: scan-shift-tile scan-shift-top reset-x-tile reset-x-top gatesim-selftest

scan-shift-tile:
	python3 scripts/gatesim/scan_shift.py --level tile --tile-netlist $(TILE_NETLIST) $(GATESIM_MODELS) \
	  --jobs $(GATESIM_JOBS) --work $(GATESIM_OUT)/scan-shift-tile --report $(GATESIM_OUT)/scan-shift-tile.rpt

scan-shift-top:
	python3 scripts/gatesim/scan_shift.py --level top --tile-netlist $(TILE_NETLIST) --top-netlist $(TOP_NETLIST) \
	  $(GATESIM_MODELS) --jobs $(GATESIM_JOBS) --work $(GATESIM_OUT)/scan-shift-top \
	  --report $(GATESIM_OUT)/scan-shift-top.rpt

reset-x-tile:
	python3 scripts/gatesim/reset_x.py --level tile --tile-netlist $(TILE_NETLIST) $(GATESIM_MODELS) \
	  --work $(GATESIM_OUT)/reset-x-tile --report $(GATESIM_OUT)/reset-x-tile.rpt

reset-x-top:
	python3 scripts/gatesim/reset_x.py --level top --tile-netlist $(TILE_NETLIST) --top-netlist $(TOP_NETLIST) \
	  $(GATESIM_MODELS) --work $(GATESIM_OUT)/reset-x-top --report $(GATESIM_OUT)/reset-x-top.rpt

# Passes on the tile netlist, fails on a copy with a chain cut or a reset removed
gatesim-selftest:
	python3 scripts/gatesim/selftest.py --tile-netlist $(TILE_NETLIST) $(GATESIM_MODELS) --jobs $(GATESIM_JOBS) \
	  --work $(GATESIM_OUT)/selftest --report $(GATESIM_OUT)/gatesim-selftest.rpt
