# Homespun-MLD build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8

# Content stamps
#
# A checkout is laid anew each time, so file dates say nothing. Each stage
# depends on a stamp that holds the checksums of its committed inputs and
# is rewritten only when they change, so a stage reruns when the content
# of its inputs changes and never merely because of a date.
STAMPS = $(CURDIR)/build/stamps
stamp = $(STAMPS)/$(1).sha256

$(STAMPS)/%.sha256: FORCE
	@mkdir -p $(STAMPS)
	@{ sha256sum $(patsubst $(CURDIR)/%,%,$(sort $(STAMP_INPUTS_$*))); \
	  $(if $(STAMP_SETTINGS_$*),echo "settings: $(STAMP_SETTINGS_$*)";) } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "stamp: $* changed"; fi

.PHONY: FORCE
FORCE:

# Tile flow on OpenROAD-flow-scripts

TILE_CONFIG = $(CURDIR)/flow/tile/config.mk
TILE_WORK = $(CURDIR)/build/mld_tile
TILE_RESULTS = $(TILE_WORK)/results/asap7/mld_tile/base

TILE_RTL = rtl/mld_pkg.sv rtl/mld_clock_gate.sv rtl/mld_sram.sv $(wildcard rtl/mld_tile*.sv)
TILE_SDC = constraints/mld_tile.sdc
SHARED_SCRIPTS = flow/scripts/scan_insert.tcl flow/scripts/m5_bands.tcl
TILE_FLOOR_SCRIPTS = flow/tile/pins.tcl flow/tile/post_floorplan.tcl flow/tile/macro_place.tcl flow/tile/pdn.tcl
TILE_PLACE_SCRIPTS = flow/tile/post_global_place.tcl flow/tile/pre_resize.tcl flow/tile/post_resize.tcl \
  flow/tile/post_detail_place.tcl

# The platform overwrites DONT_USE_CELLS, so it goes on the command line.
# DFFHQx4 has no scan twin. Synthesis also leaves out SDFH and SLVT, which
# come in later through the scan swap and timing repair.
DONT_USE_BASE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*
DONT_USE_SYNTH = $(DONT_USE_BASE) SDF* *_ASAP7_75t_SL

TILE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TILE_CONFIG) \
  WORK_HOME=$(TILE_WORK) NUM_CORES=$(NUM_CORES)

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-image tile-clean

tile-synth: $(TILE_RESULTS)/1_synth.odb
tile-floorplan: $(TILE_RESULTS)/2_floorplan.odb
tile-place: $(TILE_WORK)/placed.odb
tile-cts: $(TILE_RESULTS)/4_cts.odb

STAMP_INPUTS_tile-synth = $(TILE_RTL) $(TILE_SDC) $(TILE_CONFIG)
STAMP_INPUTS_tile-floorplan = $(TILE_FLOOR_SCRIPTS) $(SHARED_SCRIPTS)
STAMP_INPUTS_tile-place = $(TILE_PLACE_SCRIPTS)
STAMP_INPUTS_tile-report = flow/tile/report_place.tcl

$(TILE_RESULTS)/1_synth.odb: $(call stamp,tile-synth)
	$(TILE_ORFS) clean_synth
	# The flow builds 1_2_yosys.v and 1_2_yosys.sdc by one rule with two targets,
	# which a parallel make runs twice at once (both write mem.json); build it once first.
	$(TILE_ORFS) DONT_USE_CELLS="$(DONT_USE_SYNTH)" $(TILE_RESULTS)/1_2_yosys.v
	$(TILE_ORFS) DONT_USE_CELLS="$(DONT_USE_SYNTH)" synth

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_RESULTS)/1_synth.odb $(call stamp,tile-floorplan)
	$(TILE_ORFS) clean_floorplan
	$(TILE_ORFS) DONT_USE_CELLS="$(DONT_USE_BASE)" do-floorplan

$(TILE_RESULTS)/3_place.odb: $(TILE_RESULTS)/2_floorplan.odb $(call stamp,tile-place)
	$(TILE_ORFS) clean_place
	$(TILE_ORFS) DONT_USE_CELLS="$(DONT_USE_BASE)" do-place

# Placed timing, utilization, Vt mix and the scan check, then the database
# under a fixed name for the early sign-off check.
$(TILE_WORK)/placed.odb: $(TILE_RESULTS)/3_place.odb $(call stamp,tile-report)
	rm -f $@ $(TILE_RESULTS)/3_place_report.ok
	$(TILE_ORFS) DONT_USE_CELLS="$(DONT_USE_BASE)" RUN_SCRIPT=$(CURDIR)/flow/tile/report_place.tcl \
	  RUN_LOG_NAME_STEM=3_report_place run
	test -f $(TILE_RESULTS)/3_place_report.ok
	cp $(TILE_RESULTS)/3_place.odb $@

# Picture of the placed tile (needs klayout)
ASAP7_LEF = $(FLOW_HOME)/platforms/asap7/lef
IMAGE_LEFS = $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(ASAP7_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(ASAP7_LEF)/fakeregfile_128x64.lef

tile-image: $(TILE_WORK)/placed.png

$(TILE_WORK)/placed.png: $(TILE_WORK)/placed.odb
	echo 'read_db $(TILE_WORK)/placed.odb; write_def $(TILE_WORK)/placed.def' > $(TILE_WORK)/write_def.tcl
	openroad -exit -no_init $(TILE_WORK)/write_def.tcl
	klayout -zz -r flow/scripts/layout_image.py -rd def_file=$(TILE_WORK)/placed.def \
	  -rd "lef_files=$(IMAGE_LEFS)" -rd image_file=$@

# Clock tree, routing and finishing
TILE_CLOSURE = flow/tile/closure.mk
STAMP_INPUTS_tile-cts = $(TILE_CLOSURE) $(TILE_SDC) flow/tile/pre_cts.tcl flow/tile/post_cts.tcl
STAMP_INPUTS_tile-route = $(TILE_CLOSURE) flow/tile/post_global_route.tcl
STAMP_INPUTS_tile-final = $(TILE_CLOSURE) flow/tile/eco.tcl

# Picture of the routed tile
tile-routed-image: $(TILE_WORK)/routed.png

$(TILE_WORK)/routed.png: $(TILE_RESULTS)/6_final.gds flow/scripts/layout_image.py
	klayout -zz -r flow/scripts/layout_image.py -rd def_file=$(TILE_RESULTS)/6_final.def \
	  -rd "lef_files=$(IMAGE_LEFS)" -rd image_file=$@

$(TILE_RESULTS)/4_cts.odb: $(TILE_RESULTS)/3_place.odb $(call stamp,tile-cts)
	$(TILE_ORFS) clean_cts
	$(TILE_ORFS) DONT_USE_CELLS="$(DONT_USE_BASE)" do-cts

$(TILE_RESULTS)/5_1_grt.odb: $(TILE_RESULTS)/4_cts.odb $(call stamp,tile-route)
	$(TILE_ORFS) clean_route
	$(TILE_ORFS) DONT_USE_CELLS="$(DONT_USE_BASE)" do-grt

$(TILE_RESULTS)/5_route.odb: $(TILE_RESULTS)/5_1_grt.odb
	rm -f $(TILE_RESULTS)/5_2_route.odb $(TILE_RESULTS)/5_3_fillcell.odb $@
	$(TILE_ORFS) DONT_USE_CELLS="$(DONT_USE_BASE)" do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The flow's final stage writes the database, netlist, DEF and SPEF, then
# the GDS is merged from the DEF.
$(TILE_RESULTS)/6_final.gds: $(TILE_RESULTS)/5_route.odb $(call stamp,tile-final)
	rm -f $(TILE_RESULTS)/6_*.odb $(TILE_RESULTS)/6_final.* 
	$(TILE_ORFS) DONT_USE_CELLS="$(DONT_USE_BASE)" do-finish
	$(TILE_ORFS) DONT_USE_CELLS="$(DONT_USE_BASE)" do-gds
	test -s $(TILE_RESULTS)/6_final.odb

$(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.v $(TILE_RESULTS)/6_final.spef: $(TILE_RESULTS)/6_final.gds

.PHONY: tile-grt tile-route tile-final tile-routed-image
tile-grt: $(TILE_RESULTS)/5_1_grt.odb
tile-route: $(TILE_RESULTS)/5_route.odb
tile-final: $(TILE_RESULTS)/6_final.gds

tile-clean:
	rm -rf $(TILE_WORK)

# Top level, continuous integration, the project's own checks and sign-off
include flow/top/top.mk
include ci.mk
include gatesim.mk
include power.mk
include reports.mk
include signoff.mk
