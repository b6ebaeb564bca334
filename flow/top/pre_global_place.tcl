# Fences for global placement: the feeder in the south strip, the rest of the top's logic in the north strip

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

lassign $::env(TILE_ORIGIN) origin_x origin_y
lassign $::env(TILE_PITCH) column_pitch row_pitch
set halo $::env(TILE_HALO)
set south_top [expr {round(($origin_y - $halo) * $dbu)}]
set tile_height [[[ord::get_db] findMaster mld_tile] getHeight]
set north_bottom [expr {round(($origin_y + $row_pitch + $halo) * $dbu) + $tile_height}]

# The fences hold only while cells are spread, and post_global_place.tcl
# takes them down again. Every movable cell joins one of the two, which
# also keeps the channels between the tiles empty for the repeaters and
# clock buffers that come later.
set strips [dict create \
  south [list [$core xMin] [$core yMin] [$core xMax] $south_top] \
  north [list [$core xMin] $north_bottom [$core xMax] [$core yMax]]]
set groups [dict create]
dict for {strip box} $strips {
  set region [odb::dbRegion_create $block "${strip}_strip"]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$box
  dict set groups $strip [odb::dbGroup_create $region "${strip}_strip"]
}

set members [dict create south 0 north 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed]} {
    continue
  }
  set strip north
  if {[string match "feeder/*" [$inst getName]]} {
    set strip south
  }
  [dict get $groups $strip] addInst $inst
  dict incr members $strip
}
puts "placement fences: [dict get $members south] cells south, [dict get $members north] cells north"
