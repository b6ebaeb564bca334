# Top level flow on OpenROAD-flow-scripts, included by the project Makefile

TOP_CONFIG = $(CURDIR)/flow/top/config.mk
TOP_WORK = $(CURDIR)/build/mld_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/mld_top/base
TOP_LOGS = $(TOP_WORK)/logs/asap7/mld_top/base
TOP_REPORTS = $(TOP_WORK)/reports/asap7/mld_top/base

TOP_RTL_FILES = $(filter-out rtl/mld_tile% rtl/mld_sram.sv,$(wildcard rtl/*.sv))
TOP_SDC = constraints/mld_top.sdc constraints/mld_top_shift.sdc flow/top/flow_constraints.tcl
TOP_FLOOR_SCRIPTS = flow/top/pins.tcl flow/top/macro_place.tcl flow/top/post_floorplan.tcl \
  flow/top/pdn.tcl flow/top/scan_chains.tcl flow/top/layer_rc.tcl
TOP_PLACE_SCRIPTS = flow/top/pre_global_place.tcl flow/top/post_global_place.tcl flow/top/post_resize.tcl \
  flow/top/post_detail_place.tcl flow/top/scan_chains.tcl

# Early tile abstract, from the tile's placed database unless told otherwise
TILE_VIEW_SOURCE ?= $(TILE_RESULTS)/3_place.odb
TILE_VIEWS ?= $(TOP_WORK)/views
TILE_VIEW_FILES = $(TILE_VIEWS)/mld_tile.lef $(TILE_VIEWS)/mld_tile_slow.lib $(TILE_VIEWS)/mld_tile_typical.lib \
  $(TILE_VIEWS)/mld_tile_fast.lib

TOP_OPENROAD ?= openroad

# Placement depends on the thread count, so it is fixed here for repeatable runs.
TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) \
  WORK_HOME=$(TOP_WORK) NUM_CORES=4 TILE_VIEWS=$(TILE_VIEWS)

.PHONY: top-views top-synth top-floorplan top-place top-clean

top-views: $(TILE_VIEW_FILES)
top-synth: $(TOP_WORK)/synth.v
top-floorplan: $(TOP_WORK)/synth.v $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_WORK)/synth.v $(TOP_WORK)/placed.odb

# One corner a session, since a second corner in the same session would
# give the fast view the slow clock-to-output times. The tile flow names
# no typical corner, so its Liberty list is given here. Each view is
# tested for, because the run target loses the script's exit status.
$(TILE_VIEW_FILES) &: $(TILE_VIEW_SOURCE) $(TILE_SDC) flow/top/tile_views.tcl flow/scripts/write_abstract.tcl
	rm -f $(TILE_VIEW_FILES)
	for corner in slow typical fast; do \
	  $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TILE_CONFIG) \
	    WORK_HOME=$(TOP_WORK)/views_run NUM_CORES=4 CORNERS=$$corner \
	    TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(SRAM_LIB)' \
	    TILE_VIEW_ODB=$(abspath $(TILE_VIEW_SOURCE)) \
	    TILE_VIEW_DIR=$(abspath $(TILE_VIEWS)) RUN_SCRIPT=$(CURDIR)/flow/top/tile_views.tcl \
	    RUN_LOG_NAME_STEM=tile_views_$$corner run; \
	  test -f $(TILE_VIEWS)/mld_tile_$$corner.lib || exit 1; \
	done
	test -f $(TILE_VIEWS)/mld_tile.lef

$(TOP_RESULTS)/1_synth.odb: $(TOP_RTL_FILES) $(TOP_SDC) $(TOP_CONFIG) $(TILE_VIEW_FILES)
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) DONT_USE_CELLS="$(DONT_USE_SYNTH)" synth

# The netlist under a fixed name for the early sign-off check
$(TOP_WORK)/synth.v: $(TOP_RESULTS)/1_synth.odb
	cp $(TOP_RESULTS)/1_2_yosys.v $@

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_FLOOR_SCRIPTS) $(SHARED_SCRIPTS)
	$(TOP_ORFS) clean_floorplan
	$(TOP_ORFS) DONT_USE_CELLS="$(DONT_USE_BASE)" do-floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_PLACE_SCRIPTS)
	$(TOP_ORFS) clean_place
	$(TOP_ORFS) DONT_USE_CELLS="$(DONT_USE_BASE)" do-place

# Placed timing, area, Vt mix, scan check and a picture, then the database
# under a fixed name for the early sign-off check. The flow's run target
# pipes through tee and loses the exit status, so the report leaves a
# marker file that is tested here.
$(TOP_WORK)/placed.odb: $(TOP_RESULTS)/3_place.odb flow/top/report_place.tcl flow/top/place_image.tcl
	rm -f $@ $(TOP_WORK)/placed.png $(TOP_RESULTS)/3_place_report.ok
	$(TOP_ORFS) DONT_USE_CELLS="$(DONT_USE_BASE)" RUN_SCRIPT=$(CURDIR)/flow/top/report_place.tcl \
	  RUN_LOG_NAME_STEM=3_report_place run
	test -f $(TOP_RESULTS)/3_place_report.ok
	QT_QPA_PLATFORM=offscreen TOP_IMAGE_ODB=$(TOP_RESULTS)/3_place.odb TOP_IMAGE=$(TOP_WORK)/placed.png \
	  $(TOP_OPENROAD) -no_splash -gui -exit flow/top/place_image.tcl
	test -s $(TOP_WORK)/placed.png
	cp $(TOP_RESULTS)/3_place.odb $@

top-clean:
	rm -rf $(TOP_WORK)
