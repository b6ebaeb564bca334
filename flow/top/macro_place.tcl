# Tiles in two rows of four, all R0, and soft blockages over the channels

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

lassign $::env(TILE_ORIGIN) origin_x origin_y
lassign $::env(TILE_PITCH) column_pitch row_pitch

# Tile t goes to column t mod 4, south row for 0 to 3 and north row for 4 to 7.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mld_tile"} {
    continue
  }
  if {![regexp {tiles\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    error "macro placement: no tile index in [$inst getName]"
  }
  dict set tiles $index $inst
}
if {[dict size $tiles] != 8} {
  error "macro placement: expected 8 mld_tile instances, found [dict size $tiles]"
}

dict for {index inst} $tiles {
  set column [expr {$index % 4}]
  set row [expr {$index / 4}]
  set x [expr {$origin_x + $column * $column_pitch}]
  set y [expr {$origin_y + $row * $row_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  puts "tile $index [$inst getName] at $x $y R0"
}

# Channels
#
# Only repeaters and clock buffers belong between the tiles. Soft
# blockages keep global placement out of the channels but let repair and
# the clock tree put buffers there.
set master [[dict get $tiles 0] getMaster]
set tile_width [$master getWidth]
set tile_height [$master getHeight]
set south_y [expr {round($origin_y * $dbu)}]
set north_y [expr {round(($origin_y + $row_pitch) * $dbu)}]

set channels {}
for {set row 0} {$row < 2} {incr row} {
  set y [expr {$row ? $north_y : $south_y}]
  for {set column 0} {$column < 3} {incr column} {
    set x [expr {round(($origin_x + $column * $column_pitch) * $dbu) + $tile_width}]
    set next_x [expr {round(($origin_x + ($column + 1) * $column_pitch) * $dbu)}]
    lappend channels [list $x $y $next_x [expr {$y + $tile_height}]]
  }
}
lappend channels [list [$core xMin] [expr {$south_y + $tile_height}] [$core xMax] $north_y]

foreach box $channels {
  set blockage [odb::dbBlockage_create $block {*}$box]
  $blockage setSoft
}
puts "macro placement: [llength $channels] channels under soft blockages"
