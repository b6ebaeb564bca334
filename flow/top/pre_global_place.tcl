# Fences for global placement: the feeder in the south strip and the rest of
# the top's logic in the north strip above the column bands, with each
# column's count registers placed in its band beforehand

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

lassign $::env(TILE_ORIGIN) origin_x origin_y
lassign $::env(TILE_PITCH) column_pitch row_pitch
set halo $::env(TILE_HALO)
set channel $::env(TILE_CHANNEL)
set band_height $::env(NORTH_BAND_HEIGHT)
set south_top [expr {round(($origin_y - $halo) * $dbu)}]
set tile_height [[[ord::get_db] findMaster mld_tile] getHeight]
set north_bottom [expr {round(($origin_y + $row_pitch + $halo) * $dbu) + $tile_height}]
set band_top [expr {$north_bottom + round($band_height * $dbu)}]

# The fences hold only while cells are spread, and post_global_place.tcl
# takes them down again. Every movable cell joins one of them, which also
# keeps the channels between the tiles empty for the repeaters and clock
# buffers that come later. The column bands split at the channels' middles.
set strips [dict create \
  south [list [$core xMin] [$core yMin] [$core xMax] $south_top] \
  north [list [$core xMin] $band_top [$core xMax] [$core yMax]]]
set bands [dict create]
for {set column 0} {$column < 4} {incr column} {
  set x_low [$core xMin]
  if {$column > 0} {
    set x_low [expr {round(($origin_x + $column * $column_pitch - $channel / 2.0) * $dbu)}]
  }
  set x_high [$core xMax]
  if {$column < 3} {
    set x_high [expr {round(($origin_x + ($column + 1) * $column_pitch - $channel / 2.0) * $dbu)}]
  }
  dict set bands $column [list $x_low $x_high]
}

set groups [dict create]
set members [dict create]
dict for {strip box} $strips {
  set region [odb::dbRegion_create $block "${strip}_fence"]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$box
  dict set groups $strip [odb::dbGroup_create $region "${strip}_fence"]
  dict set members $strip 0
}

# Tile t sits in column t mod 4. The result holding entries stay in the
# shared part, because the sequencer's compare-and-load loop crossed the
# strip twice when spread over the columns.
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^combiner/count\\?\[(\d+)\\?\]} $name -> tile]} {
    set bit -1
    regexp {data\\?\[(\d+)\\?\]} $name -> bit
    dict lappend counts [expr {$tile % 4}] [list $bit $tile $inst]
    continue
  }
  set strip north
  if {[string match "feeder/*" $name]} {
    set strip south
  }
  [dict get $groups $strip] addInst $inst
  dict incr members $strip
}
dict for {strip count} $members {
  if {!$count} {
    error "placement fences: no cell for $strip"
  }
  puts "placement fence $strip: $count cells"
}

# Count registers
#
# As fences of their own, the four bands held too few cells, and global
# placement diverged in them (GPL-0307) while the strips were still spread
# out. The registers are placed here instead, in bit order along six rows
# of their band, and held in place until global placement is done.
set band_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $north_bottom && [$box yMax] <= $band_top} {
    lappend band_rows [list [$box yMin] [$row getOrient] [$row getSite]]
  }
}
set band_rows [lsort -integer -index 0 -unique $band_rows]
set row_count [llength $band_rows]
set used_rows 6
if {$row_count < 2 * $used_rows} {
  error "placement fences: $row_count rows in the column bands"
}
for {set column 0} {$column < 4} {incr column} {
  if {![dict exists $counts $column]} {
    error "placement fences: no count register for column $column"
  }
  set cells [lsort -integer -index 0 [lsort -integer -index 1 [dict get $counts $column]]]
  lassign [dict get $bands $column] x_low x_high
  set site_width [[lindex $band_rows 0 2] getWidth]
  set per_row [expr {int(ceil([llength $cells] / double($used_rows)))}]
  set step [expr {($x_high - $x_low) / double($per_row)}]
  set index 0
  foreach cell $cells {
    set inst [lindex $cell 2]
    set slot [expr {$index / $used_rows}]
    set row [lindex $band_rows [expr {($index % $used_rows) * $row_count / $used_rows + $row_count / (2 * $used_rows)}]]
    set x [expr {$x_low + round(($slot + 0.5) * $step)}]
    set x [expr {$x - ($x - [$core xMin]) % $site_width}]
    $inst setOrient [lindex $row 1]
    $inst setLocation $x [lindex $row 0]
    $inst setPlacementStatus FIRM
    incr index
  }
  puts "column band $column: [llength $cells] count cells placed"
}
