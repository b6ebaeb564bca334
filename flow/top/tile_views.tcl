# Early tile abstract for the top level, one timing corner a session

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_SCRIPTS)/write_abstract.tcl
source $::env(FLOW_SCRIPTS)/timing_views.tcl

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

# The tile's own constraints, without driving cells
set ::tile_views 1
source_without_driving_cells $::env(TILE_SDC)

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

# Edges at the tile pins
#
# A view's arcs have no axis for the transition at a clock or data pin,
# and the top delivers a different one to each pin and copy (run PE: clock
# 9.8 to 51.6 ps at FF and 15.5 to 58.8 ps at SS, data up to 121.3 and
# 175.7 ps). Every early path in the view therefore starts from an ideal
# edge, and every late one from an edge at least as slow as any the top
# delivers. An ideal edge also keeps the early clock no later than flat
# timing has it, because the tile alone turns an edge at its port into a
# slower one at its first clock buffer (a 10 ps edge came 1.5 ps late at FF).
set slowest_edges [dict get {slow {60 180} typical {60 180} fast {55 125}} $view_corner]
set data_inputs [lmap port [all_inputs] { if {[get_full_name $port] eq "clk"} continue; set port }]
bound_port_edges [get_ports clk] [lindex $slowest_edges 0] $data_inputs [lindex $slowest_edges 1]

set lib $views/mld_tile_$view_corner.lib
write_timing_model -scene $view_corner -library_name mld_tile_$view_corner $lib

# Early arcs, and input margins with the tile's own derates. Run PE's top
# read hold 10 ps better than flat timing did from views without them.
correct_timing_view $lib $data_inputs "tile views" -at_port_load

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
