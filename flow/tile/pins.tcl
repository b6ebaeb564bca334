# Tile pins by interface, on free M5 tracks of the north and south edges

source $::env(FLOW_SCRIPTS)/m5_bands.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set width [$die xMax]
set height [$die yMax]

# Bits of the named ports in the order given, each bus from bit 0 up
proc tile_pin_names {block bases} {
  set names {}
  foreach base $bases {
    set bits {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {$name eq $base} {
        lappend bits [list -1 $name]
      } elseif {[regexp "^${base}\\\[(\\d+)\\\]\$" $name -> bit]} {
        lappend bits [list $bit $name]
      }
    }
    if {![llength $bits]} {
      error "tile pins: no port $base"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend names [lindex $bit 1]
    }
  }
  return $names
}

# Spread the pins evenly over the free tracks between x_low and x_high
proc tile_place_row {names x_low x_high y dbu} {
  set tracks [m5_pin_xs $x_low $x_high]
  set count [llength $names]
  if {$count > [llength $tracks]} {
    error "tile pins: $count pins for [llength $tracks] free tracks"
  }
  set step [expr {double([llength $tracks]) / $count}]
  for {set index 0} {$index < $count} {incr index} {
    set x [lindex $tracks [expr {int($index * $step + $step / 2)}]]
    place_pin -pin_name [lindex $names $index] -layer M5 \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -pin_size {0.024 0.192} -force_to_die_boundary
  }
}

set edge_gap [expr {round(1.0 * $dbu)}]

# South edge: feeder write port at the west end, control near the centre
set feeder [tile_pin_names $block {fd_valid fd_start fd_bank fd_mark fd_seq fd_addr fd_data fd_free}]
tile_place_row $feeder $edge_gap [expr {round(0.40 * $width)}] 0 $dbu
set control [tile_pin_names $block {rst_n scan_en scan_in}]
tile_place_row $control [expr {round(0.43 * $width)}] [expr {round(0.48 * $width)}] 0 $dbu

set centre_tracks [m5_pin_xs [expr {round(0.49 * $width)}] [expr {round(0.51 * $width)}]]
set centre [lindex $centre_tracks [expr {[llength $centre_tracks] / 2}]]
place_pin -pin_name clk -layer M5 -location [list [expr {double($centre) / $dbu}] 0] \
  -pin_size {0.024 0.192} -force_to_die_boundary

# North edge: bank commands at the west end, results and counts at the east end
set bank [tile_pin_names $block {mx_valid mx_dump mx_bank mx_row mx_data}]
tile_place_row $bank $edge_gap [expr {round(0.30 * $width)}] $height $dbu
set results [tile_pin_names $block {rs_valid rs_seq rs_mark rs_data lc_valid lc_row lc_data scan_out}]
tile_place_row $results [expr {round(0.50 * $width)}] [expr {$width - $edge_gap}] $height $dbu

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} {
    continue
  }
  if {![llength [$bterm getBPins]]} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "tile pins: no place for [join $unplaced]"
}
