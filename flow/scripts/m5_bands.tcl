# Reserved M5 bands, power strap sites and pin tracks of a hardened block

# Track k of M5 belongs to a band when (k mod period) < band tracks. Straps
# sit in the gap of every strap_every-th period, VDD on gap track 4 and VSS
# on gap track 11, so each pair keeps clear of both bands around it.
proc m5_band_settings {} {
  set period 24
  set tracks 8
  set strap_every 4
  if {[info exists ::env(M5_BAND_PERIOD)]} {
    set period $::env(M5_BAND_PERIOD)
  }
  if {[info exists ::env(M5_BAND_TRACKS)]} {
    set tracks $::env(M5_BAND_TRACKS)
  }
  if {[info exists ::env(M5_STRAP_EVERY)]} {
    set strap_every $::env(M5_STRAP_EVERY)
  }
  return [list $period $tracks $strap_every]
}

# x of every M5 track in database units
proc m5_track_xs {} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer M5]
  set grid [$block findTrackGrid $layer]
  if {$grid == "NULL"} {
    error "no M5 track grid, make tracks first"
  }
  return [$grid getGridX]
}

# {x_low x_high} of each band, covering the wires of its tracks
proc m5_band_ranges {} {
  lassign [m5_band_settings] period tracks strap_every
  set half [expr {[[[ord::get_db_tech] findLayer M5] getWidth] / 2}]
  set xs [m5_track_xs]
  set ranges {}
  for {set first 0} {$first < [llength $xs]} {incr first $period} {
    set last [expr {min($first + $tracks - 1, [llength $xs] - 1)}]
    lappend ranges [list [expr {[lindex $xs $first] - $half}] [expr {[lindex $xs $last] + $half}]]
  }
  return $ranges
}

# {x_centre net} of every strap whose pair lies wholly inside x_low..x_high
proc m5_strap_centres {x_low x_high} {
  lassign [m5_band_settings] period tracks strap_every
  set xs [m5_track_xs]
  set straps {}
  set group 0
  for {set first 0} {$first + $period <= [llength $xs]} {incr first $period} {
    if {$group % $strap_every == 1} {
      set power [lindex $xs [expr {$first + $tracks + 4}]]
      set ground [lindex $xs [expr {$first + $tracks + 11}]]
      if {$power - 60 >= $x_low && $ground + 60 <= $x_high} {
        lappend straps [list $power VDD] [list $ground VSS]
      }
    }
    incr group
  }
  return $straps
}

# M5 tracks free for pins: outside the bands, two tracks from any strap,
# and only every other track so each pin has an open neighbour. The last
# track of a period is left out too, since it lies one pitch from the next
# band's blockage.
proc m5_pin_xs {x_low x_high} {
  lassign [m5_band_settings] period tracks strap_every
  set xs [m5_track_xs]
  set strap_xs {}
  foreach strap [m5_strap_centres $x_low $x_high] {
    lappend strap_xs [lindex $strap 0]
  }
  set pitch [expr {[lindex $xs 1] - [lindex $xs 0]}]
  set free {}
  for {set index 0} {$index < [llength $xs]} {incr index} {
    set slot [expr {$index % $period}]
    if {$slot < $tracks + 1 || ($slot - $tracks) % 2 == 0 || $slot == $period - 1} {
      continue
    }
    set x [lindex $xs $index]
    if {$x < $x_low || $x > $x_high} {
      continue
    }
    set clear 1
    foreach strap_x $strap_xs {
      if {abs($x - $strap_x) <= 2 * $pitch} {
        set clear 0
      }
    }
    if {$clear} {
      lappend free $x
    }
  }
  return $free
}

# Routing blockages on the bands over the whole block
proc m5_block_bands {} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer M5]
  set die [$block getDieArea]
  set count 0
  foreach range [m5_band_ranges] {
    lassign $range x_low x_high
    odb::dbObstruction_create $block $layer $x_low [$die yMin] $x_high [$die yMax]
    incr count
  }
  puts "M5 bands: $count routing blockages"
}
