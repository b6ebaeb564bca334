# Flat timing across the hierarchy and per-level figures, included by the
# project Makefile

REPORT_TILE_RESULTS = build/mld_tile/results/asap7/mld_tile/base
REPORT_TOP_RESULTS = build/mld_top/results/asap7/mld_top/base
REPORT_STA = FLOW_HOME=$(FLOW_HOME) sta -no_init -exit
REPORT_OPENROAD = FLOW_HOME=$(FLOW_HOME) openroad -no_init -exit -threads 2

# Known misses
#
# A figure over its limit fails its run unless PENDING has a row for its
# key (flat-timing/setup/func/slow, level-metrics/slvt/mld_top and so on).
# The runs do not depend on the file, because any edit of a sign-off row
# would then time the whole design again. Remove the reports to judge them
# against a changed file.
PENDING ?= signoff/pending

.PHONY: flat-timing level-metrics reports-selftest

# Flat timing
#
# Final netlists and one SPEF per level and corner, by default those the
# sign-off runs extract. In a SPEF path % stands for the sign-off's name of
# the corner (SS for slow, FF for fast). For the flow's single
# 6_final.spef, give its path without %.
#
# FLAT_ESTIMATE=1 times netlists written from earlier databases with
# placement-estimated parasitics instead, into reports marked as estimates.
FLAT_DIR ?= build/flat_timing
FLAT_MODES = func shift
FLAT_CORNERS = slow fast
FLAT_SDC_func = constraints/mld_top.sdc
FLAT_SDC_shift = constraints/mld_top_shift.sdc
FLAT_SCRIPTS = scripts/flat_timing.tcl scripts/report_common.tcl
FLAT_ESTIMATE ?= 0

ifeq ($(FLAT_ESTIMATE),1)
FLAT_TILE_ODB ?= $(REPORT_TILE_RESULTS)/4_cts.odb
FLAT_TOP_ODB ?= build/mld_top/placed.odb
FLAT_ESTIMATE_DIR = $(FLAT_DIR)/estimate
FLAT_TILE_NETLIST = $(FLAT_ESTIMATE_DIR)/mld_tile.v
FLAT_TOP_NETLIST = $(FLAT_ESTIMATE_DIR)/mld_top.v
FLAT_TILE_SPEF = $(FLAT_ESTIMATE_DIR)/mld_tile.spef
FLAT_TOP_SPEF = $(FLAT_ESTIMATE_DIR)/mld_top.spef
FLAT_SUFFIX = _estimate
else
FLAT_TILE_NETLIST ?= $(REPORT_TILE_RESULTS)/6_final.v
FLAT_TOP_NETLIST ?= $(REPORT_TOP_RESULTS)/6_final.v
FLAT_TILE_SPEF ?= build/signoff/mld_tile/parasitics/%.spef
FLAT_TOP_SPEF ?= build/signoff/mld_top/parasitics/%.spef
FLAT_SUFFIX =
endif

flat_spef = $(patsubst %,$(1),$(2))
FLAT_SPEF_CORNER_slow = SS
FLAT_SPEF_CORNER_fast = FF
FLAT_REPORTS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode)_$(corner)$(FLAT_SUFFIX).rpt))

flat-timing: $(FLAT_DIR)/summary$(FLAT_SUFFIX).txt

$(FLAT_DIR)/summary$(FLAT_SUFFIX).txt: $(FLAT_REPORTS)
	grep -h '^summary ' $^ | sed 's/^summary //' > $@
	test `wc -l < $@` -eq $(words $^)
	cat $@
	grep -h -e '^limit ' -e '^note: ' $^ | sed 's/^limit //'

# The placement estimate does not depend on the corner, so one SPEF per
# level serves both.
define flat_estimate
$(FLAT_DIR)/estimate/$(1).v $(FLAT_DIR)/estimate/$(1).spef &: $(2) scripts/flat_timing_estimate.tcl scripts/report_common.tcl
	mkdir -p $(FLAT_DIR)/estimate
	CORNER=slow ODB=$(2) NETLIST=$(FLAT_DIR)/estimate/$(1).v SPEF=$(FLAT_DIR)/estimate/$(1).spef \
	  $(REPORT_OPENROAD) scripts/flat_timing_estimate.tcl > $(FLAT_DIR)/estimate/$(1).log 2>&1 \
	  || { tail -20 $(FLAT_DIR)/estimate/$(1).log; exit 1; }
endef
ifeq ($(FLAT_ESTIMATE),1)
$(eval $(call flat_estimate,mld_tile,$(FLAT_TILE_ODB)))
$(eval $(call flat_estimate,mld_top,$(FLAT_TOP_ODB)))
endif

define flat_run
$(FLAT_DIR)/$(1)_$(2)$(FLAT_SUFFIX).rpt: $(FLAT_TILE_NETLIST) $(FLAT_TOP_NETLIST) \
    $(call flat_spef,$(FLAT_TILE_SPEF),$(FLAT_SPEF_CORNER_$(2))) $(call flat_spef,$(FLAT_TOP_SPEF),$(FLAT_SPEF_CORNER_$(2))) $(FLAT_SDC_$(1)) $(FLAT_SCRIPTS)
	mkdir -p $(FLAT_DIR)
	MODE=$(1) CORNER=$(2) SDC=$(FLAT_SDC_$(1)) ESTIMATE=$(FLAT_ESTIMATE) PENDING=$(PENDING) \
	  TILE_NETLIST=$(FLAT_TILE_NETLIST) TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	  TILE_SPEF=$(call flat_spef,$(FLAT_TILE_SPEF),$(FLAT_SPEF_CORNER_$(2))) TOP_SPEF=$(call flat_spef,$(FLAT_TOP_SPEF),$(FLAT_SPEF_CORNER_$(2))) \
	  REPORT=$$@ $(REPORT_STA) scripts/flat_timing.tcl > $(FLAT_DIR)/$(1)_$(2)$(FLAT_SUFFIX).log 2>&1 \
	  || { tail -20 $(FLAT_DIR)/$(1)_$(2)$(FLAT_SUFFIX).log; exit 1; }
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_run,$(mode),$(corner)))))

# Level figures
#
# Each level's final database at both corners, with parasitics from the
# SPEF named here (% for the corner) or estimated from placement when none
# is given. The top reads the tile's timing views for the load of its
# clock pins.
METRICS_DIR ?= build/metrics
METRICS_LEVELS = mld_tile mld_top
METRICS_CORNERS = slow fast
METRICS_ODB_mld_tile ?= $(REPORT_TILE_RESULTS)/6_final.odb
METRICS_ODB_mld_top ?= $(REPORT_TOP_RESULTS)/6_final.odb
METRICS_SPEF_mld_tile ?=
METRICS_SPEF_mld_top ?=
METRICS_SDC_mld_tile = constraints/mld_tile.sdc
METRICS_SDC_mld_top = constraints/mld_top.sdc
METRICS_LIBERTY_mld_tile =
METRICS_LIBERTY_mld_top = build/mld_top/views/mld_tile_%.lib
METRICS_CLOCKS_mld_tile = clk
METRICS_CLOCKS_mld_top = clk reg_clk
METRICS_SCRIPTS = scripts/level_metrics.tcl scripts/report_common.tcl
METRICS_FIGURES = core_area_um2 macro_area_um2 macro_halo_area_um2 std_cell_area_um2 utilization_pct cells \
  flops clock_gates open_clock_gates gated_flops flop_gating_pct slvt_cells slvt_count_pct slvt_area_pct
METRICS_CLOCK_FIGURES = sinks_% insertion_min_%_ps insertion_mean_%_ps insertion_max_%_ps \
  arrival_spread_%_ps skew_setup_%_ps skew_hold_%_ps

level-metrics: $(foreach level,$(METRICS_LEVELS),$(METRICS_DIR)/$(level).rpt)

# The corner parts repeat the area and flop figures, which are kept once,
# and the figures go ahead of the comments. Every figure must then appear
# exactly once.
METRICS_PARTS = $(foreach corner,$(METRICS_CORNERS),$(METRICS_DIR)/$(1)_$(corner).txt)

define metrics_level
$(METRICS_DIR)/$(1).rpt: $(METRICS_PARTS)
	{ grep -hv '^#' $(METRICS_PARTS) | awk 'NF && !seen[$$$$0]++'; grep -h '^#' $(METRICS_PARTS) | awk '!seen[$$$$0]++'; } > $$@.tmp
	for figure in $(METRICS_FIGURES) $(addprefix unclocked_flops_,$(METRICS_CORNERS)) \
	    $(foreach clock,$(METRICS_CLOCKS_$(1)),$(foreach corner,$(METRICS_CORNERS), \
	    $(addprefix $(clock)_,$(subst %,$(corner),$(METRICS_CLOCK_FIGURES))))); do \
	  test `grep -c "^$$$$figure " $$@.tmp` -eq 1 || { echo "$(1): figure $$$$figure missing or repeated"; exit 1; }; \
	done
	mv $$@.tmp $$@
	grep -v '^#' $$@
	sed -n -e 's/^# limit //p' -e 's/^# note:/note:/p' $$@
endef
$(foreach level,$(METRICS_LEVELS),$(eval $(call metrics_level,$(level))))

define metrics_corner
$(METRICS_DIR)/$(1)_$(2).txt: $(METRICS_ODB_$(1)) $(METRICS_SDC_$(1)) $(METRICS_SCRIPTS) \
    $(if $(METRICS_SPEF_$(1)),$(call flat_spef,$(METRICS_SPEF_$(1)),$(2))) \
    $(if $(METRICS_LIBERTY_$(1)),$(call flat_spef,$(METRICS_LIBERTY_$(1)),$(2)))
	mkdir -p $(METRICS_DIR)
	LEVEL=$(1) CORNER=$(2) ODB=$(METRICS_ODB_$(1)) SDC=$(METRICS_SDC_$(1)) PENDING=$(PENDING) \
	  SPEF=$(if $(METRICS_SPEF_$(1)),$(call flat_spef,$(METRICS_SPEF_$(1)),$(2))) \
	  EXTRA_LIBERTY=$(if $(METRICS_LIBERTY_$(1)),$(call flat_spef,$(METRICS_LIBERTY_$(1)),$(2))) \
	  REPORT=$$@ $(REPORT_OPENROAD) scripts/level_metrics.tcl > $(METRICS_DIR)/$(1)_$(2).log 2>&1 \
	  || { tail -20 $(METRICS_DIR)/$(1)_$(2).log; exit 1; }
endef
$(foreach level,$(METRICS_LEVELS),$(foreach corner,$(METRICS_CORNERS),$(eval $(call metrics_corner,$(level),$(corner)))))

# Self-test
#
# Each damaged input must stop the run for its own reason: one tile copy
# without its SPEF, a tile netlist that lacks mld_tile, a tile port renamed
# in the tile netlist only, a missing SPEF, a missing database, and misses
# without their pending rows. The misses are made sure of with a scan input
# delay cut to 100 ps and a copy of the tile with every cell at SLVT.
REPORT_SELFTEST_DIR = $(FLAT_DIR)/selftest
REPORT_SELFTEST_FLAT = MODE=func CORNER=slow SDC=$(FLAT_SDC_func) ESTIMATE=$(FLAT_ESTIMATE) PENDING=$(PENDING) \
  TILE_NETLIST=$(FLAT_TILE_NETLIST) TOP_NETLIST=$(FLAT_TOP_NETLIST) \
  TILE_SPEF=$(call flat_spef,$(FLAT_TILE_SPEF),SS) TOP_SPEF=$(call flat_spef,$(FLAT_TOP_SPEF),SS)

reports-selftest: $(FLAT_TILE_NETLIST) $(FLAT_TOP_NETLIST) $(call flat_spef,$(FLAT_TILE_SPEF),SS) \
    $(call flat_spef,$(FLAT_TOP_SPEF),SS) $(FLAT_SCRIPTS) $(METRICS_SCRIPTS) $(METRICS_ODB_mld_tile) \
    scripts/damage_vt.tcl
	@rm -rf $(REPORT_SELFTEST_DIR)
	@mkdir -p $(REPORT_SELFTEST_DIR)
	@echo "reports self-test: skipped_spef: one tile copy without its SPEF, must be refused"
	@! $(REPORT_SELFTEST_FLAT) SKIP_TILE_SPEF='tiles[3].tile' REPORT=$(REPORT_SELFTEST_DIR)/skipped_spef.rpt \
	  $(REPORT_STA) scripts/flat_timing.tcl > $(REPORT_SELFTEST_DIR)/skipped_spef.log 2>&1
	@grep -q -F 'loaded drivers without parasitics, first tiles[3].tile/' $(REPORT_SELFTEST_DIR)/skipped_spef.log
	@test ! -e $(REPORT_SELFTEST_DIR)/skipped_spef.rpt
	@echo 'module mld_spare (input a, output y); assign y = a; endmodule' > $(REPORT_SELFTEST_DIR)/no_tile.v
	@echo "reports self-test: no_tile: a tile netlist that lacks mld_tile, must be refused"
	@! $(REPORT_SELFTEST_FLAT) TILE_NETLIST=$(REPORT_SELFTEST_DIR)/no_tile.v REPORT=$(REPORT_SELFTEST_DIR)/no_tile.rpt \
	  $(REPORT_STA) scripts/flat_timing.tcl > $(REPORT_SELFTEST_DIR)/no_tile.log 2>&1
	@grep -q 'module mld_tile not found' $(REPORT_SELFTEST_DIR)/no_tile.log
	@grep -q 'mld_top did not link' $(REPORT_SELFTEST_DIR)/no_tile.log
	@test ! -e $(REPORT_SELFTEST_DIR)/no_tile.rpt
	@sed 's/\bscan_out\b/scan_tail/g' $(FLAT_TILE_NETLIST) > $(REPORT_SELFTEST_DIR)/renamed_port.v
	@echo "reports self-test: renamed_port: a tile port renamed in the tile netlist only, must be refused"
	@! $(REPORT_SELFTEST_FLAT) TILE_NETLIST=$(REPORT_SELFTEST_DIR)/renamed_port.v REPORT=$(REPORT_SELFTEST_DIR)/renamed_port.rpt \
	  $(REPORT_STA) scripts/flat_timing.tcl > $(REPORT_SELFTEST_DIR)/renamed_port.log 2>&1
	@grep -q -F 'tile ports unconnected in the top, first tiles[0].tile/scan_tail' $(REPORT_SELFTEST_DIR)/renamed_port.log
	@echo "reports self-test: absent_spef: a missing SPEF, must be refused"
	@! $(REPORT_SELFTEST_FLAT) TOP_SPEF=$(REPORT_SELFTEST_DIR)/absent.spef REPORT=$(REPORT_SELFTEST_DIR)/absent_spef.rpt \
	  $(REPORT_STA) scripts/flat_timing.tcl > $(REPORT_SELFTEST_DIR)/absent_spef.log 2>&1
	@grep -q 'missing $(REPORT_SELFTEST_DIR)/absent.spef' $(REPORT_SELFTEST_DIR)/absent_spef.log
	@sed '/set_case_analysis.*scan_en/d' $(FLAT_SDC_func) > $(REPORT_SELFTEST_DIR)/no_scan_case.sdc
	@echo "reports self-test: no_scan_case: constraints without the case on scan_en, must be refused"
	@! $(REPORT_SELFTEST_FLAT) SDC=$(REPORT_SELFTEST_DIR)/no_scan_case.sdc REPORT=$(REPORT_SELFTEST_DIR)/no_scan_case.rpt \
	  $(REPORT_STA) scripts/flat_timing.tcl > $(REPORT_SELFTEST_DIR)/no_scan_case.log 2>&1
	@grep -q '0 case analyses on scan_en in $(REPORT_SELFTEST_DIR)/no_scan_case.sdc, expected one' \
	  $(REPORT_SELFTEST_DIR)/no_scan_case.log
	@test ! -e $(REPORT_SELFTEST_DIR)/no_scan_case.rpt
	@echo "reports self-test: absent_odb: a missing database, must be refused"
	@! LEVEL=mld_tile CORNER=slow ODB=$(REPORT_SELFTEST_DIR)/absent.odb SDC=$(METRICS_SDC_mld_tile) \
	  REPORT=$(REPORT_SELFTEST_DIR)/absent_odb.rpt $(REPORT_OPENROAD) scripts/level_metrics.tcl > $(REPORT_SELFTEST_DIR)/absent_odb.log 2>&1
	@grep -q 'missing $(REPORT_SELFTEST_DIR)/absent.odb' $(REPORT_SELFTEST_DIR)/absent_odb.log
	@grep -v -e '^flat-timing' -e '^level-metrics' $(PENDING) > $(REPORT_SELFTEST_DIR)/pending
	@sed '/-from \[get_ports {scan_in\[\*\]}\]/s/^set_max_delay 888.8 /set_max_delay 100 /' $(FLAT_SDC_func) \
	  > $(REPORT_SELFTEST_DIR)/scan_delay.sdc
	@grep -q '^set_max_delay 100 ' $(REPORT_SELFTEST_DIR)/scan_delay.sdc
	@echo "reports self-test: scan_delay: a setup miss without its pending row, must be refused"
	@! $(REPORT_SELFTEST_FLAT) SDC=$(REPORT_SELFTEST_DIR)/scan_delay.sdc PENDING=$(REPORT_SELFTEST_DIR)/pending \
	  REPORT=$(REPORT_SELFTEST_DIR)/scan_delay.rpt $(REPORT_STA) scripts/flat_timing.tcl > $(REPORT_SELFTEST_DIR)/scan_delay.log 2>&1
	@grep -q -F 'and $(REPORT_SELFTEST_DIR)/pending has no row flat-timing/setup/func/slow' $(REPORT_SELFTEST_DIR)/scan_delay.log
	@test ! -e $(REPORT_SELFTEST_DIR)/scan_delay.rpt
	@ODB=$(METRICS_ODB_mld_tile) BAD_ODB=$(REPORT_SELFTEST_DIR)/slvt.odb \
	  $(REPORT_OPENROAD) scripts/damage_vt.tcl > $(REPORT_SELFTEST_DIR)/slvt_odb.log 2>&1
	@echo "reports self-test: slvt: an SLVT share over its limit without its pending row, must be refused"
	@! LEVEL=mld_tile CORNER=slow ODB=$(REPORT_SELFTEST_DIR)/slvt.odb SDC=$(METRICS_SDC_mld_tile) PENDING=$(REPORT_SELFTEST_DIR)/pending \
	  REPORT=$(REPORT_SELFTEST_DIR)/slvt.rpt $(REPORT_OPENROAD) scripts/level_metrics.tcl > $(REPORT_SELFTEST_DIR)/slvt.log 2>&1
	@grep -q -F 'and $(REPORT_SELFTEST_DIR)/pending has no row level-metrics/slvt/mld_tile' $(REPORT_SELFTEST_DIR)/slvt.log
	@test ! -e $(REPORT_SELFTEST_DIR)/slvt.rpt
	@echo "reports self-test: every damaged input and every miss without its row was refused, as expected; the logs are in $(REPORT_SELFTEST_DIR)"
