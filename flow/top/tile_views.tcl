# Tile abstract for the top level, one timing corner a session

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_SCRIPTS)/m5_bands.tcl

if {[llength $::env(CORNERS)] != 1} {
  error "tile views: one corner a session, got '$::env(CORNERS)'"
}
set view_corner $::env(CORNERS)
set odb_file $::env(TILE_VIEW_ODB)
set views $::env(TILE_VIEW_DIR)
file mkdir $views

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $odb_file

# Only the clock is set. write_timing_model would fold a clock driving cell
# into every arc, and the top applies its own uncertainty and derates, so
# none of them is repeated in the view. scan_en is left free so that one
# view serves the functional and the shift mode alike.
create_clock -name clk -period 888.8 [get_ports clk]

source $::env(PLATFORM_DIR)/setRC.tcl

# Wires from placement on, the built tree from CTS on
set stage 0
regexp {^([0-9])_} [file tail $odb_file] -> stage
if {$stage >= 3} {
  estimate_parasitics -placement
}
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene $view_corner -library_name mld_tile_$view_corner $views/mld_tile_$view_corner.lib
puts "tile views: $views/mld_tile_$view_corner.lib from [file tail $odb_file]"

if {$view_corner ne "slow"} {
  exit
}

# LEF
#
# The bloated abstract blocks M1 to M5 over the whole tile. Its M5 blockage
# is cut again around the reserved bands, which the top uses for its buses
# to the farther tile of each column.
set raw $views/mld_tile_raw.lef
write_abstract_lef -bloat_occupied_layers $raw

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set height [expr {double([$die yMax] - [$die yMin]) / $dbu}]

set m5_rects {}
set x_free 0.0
foreach range [m5_band_ranges] {
  lassign $range band_low band_high
  set band_low [expr {double($band_low - [$die xMin]) / $dbu}]
  set band_high [expr {double($band_high - [$die xMin]) / $dbu}]
  if {$band_low > $x_free} {
    lappend m5_rects [list $x_free $band_low]
  }
  set x_free [expr {max($x_free, $band_high)}]
}
if {$x_free < $width} {
  lappend m5_rects [list $x_free $width]
}

set in [open $raw r]
set out [open $views/mld_tile.lef w]
set in_obs 0
set layer ""
set bands 0
while {[gets $in line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
  }
  if {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    puts $out $line
    continue
  }
  # Every blockage covers the full outline, which the bloated view stops
  # short of at the core edge.
  if {$in_obs && [regexp {^\s*RECT} $line]} {
    if {$layer eq "M5"} {
      foreach rect $m5_rects {
        puts $out [format "     RECT  %.3f 0 %.3f %.3f ;" {*}$rect $height]
      }
      incr bands
    } else {
      puts $out [format "     RECT  0 0 %.3f %.3f ;" $width $height]
    }
    continue
  }
  puts $out $line
}
close $in
close $out
file delete $raw

if {$bands != 1} {
  error "tile views: expected one M5 blockage in the abstract, found $bands"
}
puts "tile views: $views/mld_tile.lef, [llength [m5_band_ranges]] M5 bands left open"
