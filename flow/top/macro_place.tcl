# Tiles in two rows of four, all R0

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

# A corner off the 0.432 um by 2.16 um grid would put the tile's pins and
# bands off the top's tracks.
dict for {index inst} $tiles {
  set column [expr {$index % 4}]
  set row [expr {$index / 4}]
  set x [expr {$origin_x + $column * $column_pitch}]
  set y [expr {$origin_y + $row * $row_pitch}]
  if {round($x * $dbu) % 432 || round($y * $dbu) % 2160} {
    error "macro placement: tile $index at $x $y is off the 0.432 by 2.16 um grid"
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  puts "tile $index [$inst getName] at $x $y R0"
}
