# Homespun-MLD build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8

# Tile flow on OpenROAD-flow-scripts

TILE_CONFIG = $(CURDIR)/flow/tile/config.mk
TILE_WORK = $(CURDIR)/build/mld_tile
TILE_RESULTS = $(TILE_WORK)/results/asap7/mld_tile/base

TILE_RTL = $(wildcard rtl/*.sv)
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

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-image tile-abstract tile-clean

tile-synth: $(TILE_RESULTS)/1_synth.odb
tile-floorplan: $(TILE_RESULTS)/2_floorplan.odb
tile-place: $(TILE_WORK)/placed.odb
tile-cts: $(TILE_RESULTS)/4_cts.odb

$(TILE_RESULTS)/1_synth.odb: $(TILE_RTL) $(TILE_SDC) $(TILE_CONFIG)
	$(TILE_ORFS) clean_synth
	$(TILE_ORFS) DONT_USE_CELLS="$(DONT_USE_SYNTH)" synth

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_RESULTS)/1_synth.odb $(TILE_FLOOR_SCRIPTS) $(SHARED_SCRIPTS)
	$(TILE_ORFS) clean_floorplan
	$(TILE_ORFS) DONT_USE_CELLS="$(DONT_USE_BASE)" do-floorplan

$(TILE_RESULTS)/3_place.odb: $(TILE_RESULTS)/2_floorplan.odb $(TILE_PLACE_SCRIPTS)
	$(TILE_ORFS) clean_place
	$(TILE_ORFS) DONT_USE_CELLS="$(DONT_USE_BASE)" do-place

# Placed timing, utilization, Vt mix and the scan check, then the database
# under a fixed name for the early sign-off check.
$(TILE_WORK)/placed.odb: $(TILE_RESULTS)/3_place.odb flow/tile/report_place.tcl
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

$(TILE_RESULTS)/4_cts.odb: $(TILE_RESULTS)/3_place.odb flow/tile/pre_cts.tcl flow/tile/post_cts.tcl
	$(TILE_ORFS) clean_cts
	$(TILE_ORFS) DONT_USE_CELLS="$(DONT_USE_BASE)" do-cts

# LEF and one timing view per corner, each corner in a session of its own
TILE_ABSTRACT_SOURCE ?= 6_final

tile-abstract: $(TILE_RESULTS)/$(TILE_ABSTRACT_SOURCE).odb flow/tile/abstract.tcl flow/scripts/write_abstract.tcl
	rm -f $(TILE_RESULTS)/mld_tile_slow.lib $(TILE_RESULTS)/mld_tile_fast.lib $(TILE_RESULTS)/mld_tile.lef
	for corner in slow fast; do \
	  $(TILE_ORFS) DONT_USE_CELLS="$(DONT_USE_BASE)" CORNERS=$$corner ABSTRACT_SOURCE=$(TILE_ABSTRACT_SOURCE) \
	    RUN_SCRIPT=$(CURDIR)/flow/tile/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner run || exit 1; \
	  test -f $(TILE_RESULTS)/mld_tile_$$corner.lib || exit 1; \
	done

tile-clean:
	rm -rf $(TILE_WORK)

# Top level and continuous integration
include flow/top/top.mk
include ci.mk
