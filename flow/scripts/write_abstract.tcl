# LEF abstract of a hardened block with its reserved M5 bands open to the top

source $::env(FLOW_SCRIPTS)/m5_bands.tcl

# M5 obstructions over the wires of every track outside the bands, so that a
# top-level wire on a band track keeps its spacing from them.
proc abstract_m5_obstructions {} {
  lassign [m5_band_settings] period tracks strap_every
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set half [expr {[[[ord::get_db_tech] findLayer M5] getWidth] / 2}]
  set xs [m5_track_xs]
  set count [llength $xs]
  set rects {}
  for {set first 0} {$first < $count} {incr first $period} {
    set low_index [expr {$first + $tracks}]
    if {$low_index >= $count} {
      break
    }
    set high_index [expr {min($first + $period - 1, $count - 1)}]
    set x_low [expr {[lindex $xs $low_index] - $half}]
    if {$high_index == $count - 1} {
      set x_high [$die xMax]
    } else {
      set x_high [expr {[lindex $xs $high_index] + $half}]
    }
    lappend rects [format "     RECT  %.3f %.3f %.3f %.3f ;" \
      [expr {double($x_low) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
      [expr {double($x_high) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  }
  return $rects
}

# Write the stock abstract with whole-layer obstructions, then widen them to
# the die and open the bands on M5.
proc write_block_abstract {path} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  write_abstract_lef -bloat_occupied_layers $path

  set file [open $path r]
  set text [read $file]
  close $file
  if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text range]} {
    error "abstract: no OBS section in $path"
  }
  set layers [regexp -all -inline {LAYER (\S+) ;} [string range $text {*}$range]]

  set die_rect [format "     RECT  %.3f %.3f %.3f %.3f ;" \
    [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  set lines [list "" "  OBS"]
  foreach {match layer} $layers {
    # Implant layers say only which Vt flavours the tile uses, which changes
    # with every repair, and no level above reads them.
    set type [[[ord::get_db_tech] findLayer $layer] getType]
    if {$type ne "ROUTING" && $type ne "CUT"} {
      continue
    }
    lappend lines "    LAYER $layer ;"
    if {$layer eq "M5"} {
      lappend lines {*}[abstract_m5_obstructions]
    } else {
      lappend lines $die_rect
    }
  }
  lappend lines "  END" ""
  set text [string replace $text {*}$range [join $lines "\n"]]

  set file [open $path w]
  puts -nonewline $file $text
  close $file
  puts "abstract: $path, M5 open on [llength [m5_band_ranges]] bands"
}
