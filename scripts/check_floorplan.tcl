# Floorplan and scan targets of a placed level
#
# openroad -exit -no_init scripts/check_floorplan.tcl with LEVEL (mld_tile or
# mld_top), ODB and FLOW_CONFIG in the environment. Prints one line per
# target and fails on the first run with any miss.

set level $::env(LEVEL)
read_db $::env(ODB)
source [file join [file dirname [info script]] .. flow scripts scan_insert.tcl]

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set misses 0

proc target {name ok detail} {
  global misses
  if {$ok} {
    puts [format "PASS  %-22s %s" $name $detail]
  } else {
    puts [format "MISS  %-22s %s" $name $detail]
    incr misses
  }
}

proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}

# Outline
set width [um [$die dx]]
set height [um [$die dy]]
set aspect [expr {$width / $height}]
if {$level eq "mld_tile"} {
  target outline [expr {abs($aspect - 2.0) <= 0.05}] [format "%.2f x %.2f um, aspect %.3f, planned 2:1" $width $height $aspect]
} else {
  target outline [expr {$aspect >= 2.5 && $aspect <= 3.5}] [format "%.2f x %.2f um, aspect %.3f, planned about 3:1" $width $height $aspect]
}

# Utilization of the standard-cell area
set macro_area 0.0
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
if {$level eq "mld_tile"} {
  target utilization [expr {$utilization >= 48.0 && $utilization <= 60.0}] [format "%.1f%%, started at 54%%" $utilization]
} else {
  target utilization [expr {$utilization <= 70.0}] [format "%.1f%% of the strips and channels" $utilization]
}

# Macros: placement, orientation and spacing
if {$level eq "mld_tile"} {
  set srams [lsearch -all -inline -glob [lmap inst $macros {[$inst getMaster] getName}] fakeregfile_128x64]
  set sram [lindex $macros 0]
  set ok [expr {[llength $macros] == 1 && [llength $srams] == 1}]
  target sram_count $ok "[llength $macros] macro(s)"
  if {$ok} {
    set box [$sram getBBox]
    target sram_orientation [expr {[$sram getOrient] eq "MY"}] "[$sram getOrient], pins face the core"
    target sram_west_edge [expr {[$box xMin] == [$core xMin]}] [format "x %.3f um, core starts at %.3f um" [um [$box xMin]] [um [$core xMin]]]
    set intruders 0
    set halo [expr {round(1.08 * $dbu)}]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} continue
      set cell [$inst getBBox]
      if {[$cell xMin] < [$box xMax] + $halo && [$cell xMax] > [$box xMin] - $halo &&
          [$cell yMin] < [$box yMax] + $halo && [$cell yMax] > [$box yMin] - $halo &&
          ![regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
        incr intruders
      }
    }
    target sram_keepout [expr {$intruders == 0}] "$intruders cells inside the 1.08 um halo"
  }
} else {
  set tiles {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "mld_tile"} {
      lappend tiles $inst
    }
  }
  target tile_count [expr {[llength $tiles] == 8}] "[llength $tiles] mld_tile instances"
  set bad_orient 0
  set rows {}
  set columns {}
  foreach inst $tiles {
    if {[$inst getOrient] ne "R0"} {
      incr bad_orient
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] $inst
    dict lappend columns [$box xMin] $inst
  }
  target tile_orientation [expr {$bad_orient == 0}] "$bad_orient tiles not in R0"
  target tile_grid [expr {[dict size $rows] == 2 && [dict size $columns] == 4}] "[dict size $rows] rows, [dict size $columns] columns"
  set row_bottoms [lsort -integer [dict keys $rows]]
  set column_lefts [lsort -integer [dict keys $columns]]
  set widest 0.0
  if {[llength $tiles] == 8} {
    set tile_width [[[lindex $tiles 0] getMaster] getWidth]
    set tile_height [[[lindex $tiles 0] getMaster] getHeight]
    for {set index 1} {$index < [llength $column_lefts]} {incr index} {
      set gap [um [expr {[lindex $column_lefts $index] - [lindex $column_lefts [expr {$index - 1}]] - $tile_width}]]
      set widest [expr {max($widest, $gap)}]
    }
    if {[llength $row_bottoms] == 2} {
      set gap [um [expr {[lindex $row_bottoms 1] - [lindex $row_bottoms 0] - $tile_height}]]
      set widest [expr {max($widest, $gap)}]
    }
  }
  target channels [expr {$widest > 0.0 && $widest <= 10.0}] [format "widest channel %.2f um, limit 10 um" $widest]
}

# Pin sides
proc pin_side {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box yMin] <= [$die yMin]} {
    return S
  } elseif {[$box yMax] >= [$die yMax]} {
    return N
  } elseif {[$box xMin] <= [$die xMin]} {
    return W
  }
  return E
}

if {$level eq "mld_tile"} {
  set sides {clk S rst_n S fd_ S scan_in S scan_en S mx_ N rs_ N lc_ N scan_out N}
} else {
  set sides {clk S rst_n S smp_ S scan_in S scan_en S dec_ N reg_ N scan_out N}
}
set wrong {}
set unplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set expected ""
  dict for {prefix side} $sides {
    if {[string first $prefix $name] == 0} {
      set expected $side
      break
    }
  }
  if {$expected eq ""} {
    lappend wrong "$name (no side planned)"
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    incr unplaced
    continue
  }
  if {[pin_side $bterm] ne $expected} {
    lappend wrong "$name on [pin_side $bterm], planned $expected"
  }
}
target pin_sides [expr {[llength $wrong] == 0 && $unplaced == 0}] "[llength $wrong] misplaced, $unplaced unplaced [lrange $wrong 0 4]"

# Routing layers from the flow's settings
set config [open $::env(FLOW_CONFIG)]
set settings [read $config]
close $config
set top_layer ""
regexp -line {^export MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $settings -> top_layer
if {$level eq "mld_tile"} {
  target routing_layers [expr {$top_layer eq "M5"}] "MAX_ROUTING_LAYER $top_layer, planned M5"
  set m5 [[ord::get_db_tech] findLayer M5]
  set blocked 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m5} {
      set blocked [expr {$blocked + [$box getDX]}]
    }
  }
  set share [expr {100.0 * $blocked / [$die dx]}]
  target m5_reservation [expr {$share >= 30.0 && $share <= 37.0}] [format "%.1f%% of the width blocked on M5, planned one third" $share]
} else {
  target routing_layers [expr {$top_layer eq "M7"}] "MAX_ROUTING_LAYER $top_layer, planned M7"
}

# Supplies and macro legality
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      incr floating
    }
  }
}
target supplies [expr {$floating == 0}] "$floating supply pins off their nets"
set illegal 0
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr illegal
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    incr illegal
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set near [$other getBBox]
    if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      incr illegal
    }
  }
}
target macro_legality [expr {$illegal == 0}] "$illegal macro faults (outside the core, not fixed, or overlapping)"

# Scan chains
set flops 0
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[scan_is_sequential $master]} {
    incr flops
    if {![scan_is_scan_flop $master]} {
      incr plain
    }
  }
}
target scan_flops [expr {$flops > 0 && $plain == 0}] "$flops flops, $plain without scan"
if {$level eq "mld_tile"} {
  set chains {{clk scan_in scan_out}}
} else {
  set chains {{clk scan_in[8] scan_out[8]} {reg_clk scan_in[9] scan_out[9]}}
}
set faults [scan_check scan_en $chains]
target scan_chains [expr {$faults == 0}] "$faults faults on [llength $chains] chain(s)"

if {$misses} {
  puts "FLOORPLAN CHECK FAIL: $misses target(s) missed"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
