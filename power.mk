# Idle, half-rate and full-load power at the typical corner, from the
# testbench's activity on the final netlists

POWER_WORK = build/power
POWER_BENCH = build/power/bench/mld_power_probe
POWER_MODES = workload half idle

POWER_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
POWER_TILE_NETLIST ?= $(TILE_RESULTS)/6_final.v
POWER_TOP_SPEF ?= $(TOP_RESULTS)/6_final.spef
POWER_TILE_SPEF ?= $(TILE_RESULTS)/6_final.spef
POWER_CLOCK_TREE ?= 1
POWER_CLOCK_TRANSITION ?= 25

POWER_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
POWER_LIBS = $(foreach vt,LVT RVT SLVT,$(POWER_LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
  $(POWER_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz $(POWER_LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
  $(POWER_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib $(POWER_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz) \
  $(POWER_LIB_DIR)/fakeregfile_128x64.lib
POWER_SRAM_CELLS = fakeregfile*

POWER_BENCH_FILES := $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"]))') \
  models/fakeregfile_128x64.sv scripts/power/ICGx1_ASAP7_75t_L.sv \
  $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["bench"]["files"]))') \
  scripts/power/mld_power_probe.sv
POWER_SCOPE ?= mld_power_probe.bench.dut
POWER_ACTIVITY = $(foreach mode,$(POWER_MODES),$(POWER_WORK)/$(mode).activity)

.PHONY: power power-placed power-selftest

power: $(POWER_WORK)/power.rpt

# Before routing: netlists and placement parasitics of the placed
# databases, with ideal clocks. The databases are read as they stand and
# never rebuilt from here.
POWER_PLACED = $(POWER_WORK)/placed

power-placed:
	mkdir -p $(POWER_PLACED)
	test -f $(TILE_WORK)/placed.odb && test -f $(TOP_WORK)/placed.odb
	POWER_LIBS="$(POWER_LIBS)" POWER_ODB=$(TILE_WORK)/placed.odb POWER_NETLIST=$(POWER_PLACED)/mld_tile.v \
	  POWER_SPEF=$(POWER_PLACED)/mld_tile.spef \
	  openroad -exit -no_init scripts/power/placed_views.tcl > $(POWER_PLACED)/mld_tile.log 2>&1
	POWER_LIBS="$(POWER_LIBS) $(TILE_VIEWS)/mld_tile_typical.lib" POWER_ODB=$(TOP_WORK)/placed.odb \
	  POWER_NETLIST=$(POWER_PLACED)/mld_top.v POWER_SPEF=$(POWER_PLACED)/mld_top.spef \
	  openroad -exit -no_init scripts/power/placed_views.tcl > $(POWER_PLACED)/mld_top.log 2>&1
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) power POWER_WORK=$(POWER_PLACED) POWER_CLOCK_TREE=0 \
	  POWER_TOP_NETLIST=$(POWER_PLACED)/mld_top.v POWER_TILE_NETLIST=$(POWER_PLACED)/mld_tile.v \
	  POWER_TOP_SPEF=$(POWER_PLACED)/mld_top.spef POWER_TILE_SPEF=$(POWER_PLACED)/mld_tile.spef

# Bench with the dump wrapper
$(POWER_BENCH): $(POWER_BENCH_FILES) design.json
	mkdir -p $(dir $@)
	verilator --binary --timing --trace -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module mld_power_probe --Mdir $(dir $@)obj -o ../$(notdir $@) \
	  $(POWER_BENCH_FILES) > $(dir $@)build.log 2>&1

# Each run goes twice: once to find its window, then to dump it
$(POWER_WORK)/%.activity: $(POWER_BENCH) scripts/power/window.py scripts/power/activity.py \
  $(POWER_TOP_NETLIST) $(POWER_TILE_NETLIST)
	mkdir -p $(POWER_WORK)
	$(POWER_BENCH) +test=$* > $(POWER_WORK)/$*.bench.log 2>&1
	window=$$(python3 scripts/power/window.py $(POWER_WORK)/$*.bench.log $*) && \
	  $(POWER_BENCH) +test=$* +dump_file=$(POWER_WORK)/$*.vcd $$window \
	    > $(POWER_WORK)/$*.dump.log 2>&1 && \
	  python3 scripts/power/activity.py --vcd $(POWER_WORK)/$*.vcd --scope $(POWER_SCOPE) --top mld_top \
	    --netlist $(POWER_TILE_NETLIST) --netlist $(POWER_TOP_NETLIST) \
	    --start-ns $$(echo $$window | sed 's/.*start_ns=\([0-9.]*\).*/\1/') \
	    --end-ns $$(echo $$window | sed 's/.*end_ns=\([0-9.]*\).*/\1/') --out $@.part
	rm -f $(POWER_WORK)/$*.vcd
	mv $@.part $@

# One timing session annotates and reports all three modes
$(POWER_WORK)/figures.txt: $(POWER_ACTIVITY) scripts/power/power.tcl $(POWER_TOP_SPEF) $(POWER_TILE_SPEF) constraints/mld_top.sdc
	POWER_LIBS="$(POWER_LIBS)" POWER_SRAM_CELLS="$(POWER_SRAM_CELLS)" \
	POWER_TOP_NETLIST=$(POWER_TOP_NETLIST) POWER_TILE_NETLIST=$(POWER_TILE_NETLIST) \
	POWER_TOP_SPEF=$(POWER_TOP_SPEF) POWER_TILE_SPEF=$(POWER_TILE_SPEF) \
	POWER_CLOCK_TREE=$(POWER_CLOCK_TREE) POWER_CLOCK_TRANSITION=$(POWER_CLOCK_TRANSITION) \
	POWER_SDC=constraints/mld_top.sdc POWER_OUT_DIR=$(POWER_WORK) POWER_FIGURES=$@.part \
	POWER_MODES="$(foreach mode,$(POWER_MODES),$(mode) $(POWER_WORK)/$(mode).activity)" \
	  sta -no_init -exit scripts/power/power.tcl > $(POWER_WORK)/power.log 2>&1
	mv $@.part $@

$(POWER_WORK)/power.rpt: $(POWER_WORK)/figures.txt scripts/power/report.py
	python3 scripts/power/report.py --figures $< --out $@ \
	  --activity $(foreach mode,$(POWER_MODES),$(mode)=$(POWER_WORK)/$(mode).activity)

# The run must refuse a dump read at the wrong scope, where no register is
# found, and a timing session must refuse pins that are not in the netlists.
POWER_SELFTEST = $(POWER_WORK)/selftest

power-selftest: $(POWER_BENCH) $(POWER_TOP_NETLIST) $(POWER_TILE_NETLIST)
	mkdir -p $(POWER_SELFTEST)
	$(POWER_BENCH) +test=idle > $(POWER_SELFTEST)/idle.bench.log 2>&1
	window=$$(python3 scripts/power/window.py $(POWER_SELFTEST)/idle.bench.log idle) && \
	  $(POWER_BENCH) +test=idle +dump_file=$(POWER_SELFTEST)/idle.vcd $$window > $(POWER_SELFTEST)/idle.dump.log 2>&1 && \
	  echo "$$window" | sed 's/.*start_ns=\([0-9.]*\).*end_ns=\([0-9.]*\).*/--start-ns \1 --end-ns \2/' \
	    > $(POWER_SELFTEST)/window.txt
	python3 scripts/power/activity.py --vcd $(POWER_SELFTEST)/idle.vcd --scope $(POWER_SCOPE) --top mld_top \
	  --netlist $(POWER_TILE_NETLIST) --netlist $(POWER_TOP_NETLIST) $$(cat $(POWER_SELFTEST)/window.txt) \
	  --out $(POWER_SELFTEST)/good.activity > $(POWER_SELFTEST)/good.log 2>&1
	! python3 scripts/power/activity.py --vcd $(POWER_SELFTEST)/idle.vcd --scope $(basename $(POWER_SCOPE)) \
	  --top mld_top --netlist $(POWER_TILE_NETLIST) --netlist $(POWER_TOP_NETLIST) $$(cat $(POWER_SELFTEST)/window.txt) \
	  --out $(POWER_SELFTEST)/scope.activity > $(POWER_SELFTEST)/scope.log 2>&1
	grep -q "FAIL only 0 of [0-9]* registers" $(POWER_SELFTEST)/scope.log
	test ! -f $(POWER_SELFTEST)/scope.activity
	sed 's#^tiles\[#tile[#' $(POWER_SELFTEST)/good.activity > $(POWER_SELFTEST)/renamed.activity
	! POWER_LIBS="$(POWER_LIBS)" POWER_SRAM_CELLS="$(POWER_SRAM_CELLS)" \
	  POWER_TOP_NETLIST=$(POWER_TOP_NETLIST) POWER_TILE_NETLIST=$(POWER_TILE_NETLIST) \
	  POWER_TOP_SPEF= POWER_TILE_SPEF= POWER_CLOCK_TREE=0 POWER_CLOCK_TRANSITION=$(POWER_CLOCK_TRANSITION) \
	  POWER_SDC=constraints/mld_top.sdc POWER_OUT_DIR=$(POWER_SELFTEST) POWER_FIGURES=$(POWER_SELFTEST)/figures.txt \
	  POWER_MODES="idle $(POWER_SELFTEST)/renamed.activity" \
	  sta -no_init -exit scripts/power/power.tcl > $(POWER_SELFTEST)/renamed.log 2>&1
	grep -q "pins of .* are not in the netlists" $(POWER_SELFTEST)/renamed.log
	rm -f $(POWER_SELFTEST)/idle.vcd
	@echo "power self-test: a dump at the wrong scope and pins outside the netlists are both refused"
