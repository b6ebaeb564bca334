# Early tile abstract for the top level, one timing corner a session

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_SCRIPTS)/write_abstract.tcl

if {[llength $::env(CORNERS)] != 1} {
  error "tile views: one corner a session, got '$::env(CORNERS)'"
}
set view_corner $::env(CORNERS)
set odb_file $::env(TILE_VIEW_ODB)
set views $::env(TILE_VIEW_DIR)
file mkdir $views

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $odb_file
source $::env(PLATFORM_DIR)/setRC.tcl

# The stage comes from the flow's file name: wires from placement on, the
# built tree from CTS on.
set stage 0
regexp {^([0-9])_} [file tail $odb_file] -> stage
if {$stage >= 4} {
  set ::clock_tree_built 1
}

# The tile's own constraints, read without the clock port's driving cell,
# which write_timing_model would count into every arc. Port delays, loads
# and derates are set aside by write_timing_model itself.
set ::tile_views 1
source $::env(TILE_SDC)

# The final tile comes with its extracted parasitics beside it.
set spef_file [file rootname $odb_file].spef
if {$stage >= 6} {
  if {![file exists $spef_file]} {
    error "tile views: no parasitics $spef_file for [file tail $odb_file]"
  }
  read_spef $spef_file
} elseif {$stage >= 3} {
  estimate_parasitics -placement
}
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

set lib $views/mld_tile_$view_corner.lib
write_timing_model -scene $view_corner -library_name mld_tile_$view_corner $lib

# write_timing_model takes the clock insertion delay from the propagated
# clock network even when the clock is ideal. Before the tree is built that
# is the delay of unbuffered clock gates (several nanoseconds), so the early
# view states no insertion delay at all until a view from CTS replaces it.
if {$stage < 4} {
  set file [open $lib r]
  set text [read $file]
  close $file
  set cleared 0
  while {[regexp -indices {_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("[-0-9.e]+"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("[-0-9.e]+"\);} $text range]} {
    set group [string range $text {*}$range]
    regsub -all {values\("[-0-9.e]+"\)} $group {values("0.00000")} group
    regsub {_clock_tree_path;} $group {_clock_tree_path_cleared;} group
    set text [string replace $text {*}$range $group]
    incr cleared
  }
  regsub -all {_clock_tree_path_cleared;} $text {_clock_tree_path;} text
  set file [open $lib w]
  puts -nonewline $file $text
  close $file
  if {$cleared != 2} {
    error "tile views: expected a min and a max clock tree path in $lib, found $cleared"
  }
}
puts "tile views: $lib from [file tail $odb_file]"

if {$view_corner eq "slow"} {
  write_block_abstract $views/mld_tile.lef
}
