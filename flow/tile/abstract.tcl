# Tile abstract: LEF with the M5 bands open, and a timing view of one corner
#
# Run once per corner with CORNERS set to that corner alone: with several
# corners loaded, every view would get the slow clock-to-output.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_SCRIPTS)/write_abstract.tcl

# The views are timed from our own constraints, read fresh and without the
# clock port's driving cell, which write_timing_model would count into
# every arc. The flow's saved SDC has that cell, so it is not read.
set stem $::env(ABSTRACT_SOURCE)
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stem.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::tile_views 1
set ::clock_tree_built 1
source $::env(TILE_SDC)
if {[file exists $::env(RESULTS_DIR)/$stem.spef]} {
  read_spef $::env(RESULTS_DIR)/$stem.spef
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

set corner [lindex $::env(CORNERS) 0]
write_timing_model -scene $corner $::env(RESULTS_DIR)/mld_tile_$corner.lib
write_block_abstract $::env(RESULTS_DIR)/mld_tile.lef
