# Cells, nets, repeaters and sign-off markers of a north-strip window against windows elsewhere in the strip

proc window_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# WINDOW_DB names the placed or routed top, WINDOW_X and WINDOW_WIDTH give
# the windows' west edges and width in um (the first window is the one
# under study), WINDOW_SECTIONS the sections to print, WINDOW_RUN the run's
# name and WINDOW_REPORT a file for a copy. WINDOW_VIOLATIONS and
# WINDOW_SLEW take sign-off's router markers and slow-corner slew report.
set database [window_env WINDOW_DB ""]
if {$database eq "" || ![file exists $database]} {
  error "window report: no database '$database' (set WINDOW_DB)"
}
read_db $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set window_xs [window_env WINDOW_X {345 100 250 300 450}]
set window_width [expr {round([window_env WINDOW_WIDTH 35] * $dbu)}]
set halo [expr {round([window_env TILE_HALO 1.08] * $dbu)}]
set band_height [expr {round([window_env NORTH_BAND_HEIGHT 8.64] * $dbu)}]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Strip edges from the north tiles
set tiles_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set tiles_top [expr {max($tiles_top, [[$inst getBBox] yMax])}]
  }
}
if {!$tiles_top} {
  error "window report: no tile in $database"
}
set north_bottom [expr {$tiles_top + $halo}]
set band_top [expr {$north_bottom + $band_height}]
set strip_top [$core yMax]

# Unit of a cell from its hierarchical name
#
# Generate scopes stay apart where placement can keep them apart: the master
# rows, the holdings, and the coefficient shadows by the master row that
# they load (coef[k] goes to row k / 6).
proc window_plain {name} {
  return [string map {\\ {}} $name]
}

proc window_class {name master} {
  set plain [window_plain $name]
  if {[regexp {^(clkbuf|clkload|delaybuf|cts)} $plain]} {
    return "(clock tree)"
  }
  set parts [split $plain /]
  if {[llength $parts] == 1} {
    if {[regexp {^(BUF|HB)} $master]} {
      return "(top)/buffers"
    }
    return "(top)"
  }
  set unit [lindex $parts 0]
  set leaf [lindex $parts 1]
  if {[llength $parts] > 2} {
    if {$unit eq "sequencer"} {
      regsub {\..*$} $leaf {} leaf
      return "$unit/$leaf"
    }
    regsub -all {\[\d+\]} $leaf {[*]} leaf
    return "$unit/$leaf"
  }
  if {[regexp {^coef\[(\d+)\]\.} $leaf -> index]} {
    return "$unit/coef\[row [expr {$index / 6}]\]"
  }
  if {[regexp {^(master_row|holding)\[(\d+)\]\.} $leaf -> scope index]} {
    return "$unit/$scope\[$index\]"
  }
  if {[regexp {^([A-Za-z_]+)\[\d+\]\.} $leaf -> scope]} {
    return "$unit/$scope\[*\]"
  }
  if {[regexp {^([A-Za-z_]+)(\[\d+\])?\$} $leaf -> register]} {
    return "$unit/$register"
  }
  if {[regexp {^(BUF|HB)} $master]} {
    return "$unit/buffers"
  }
  return "$unit/logic"
}

proc window_physical {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

proc window_sequential {master} {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]
}

proc window_buffer {master} {
  return [regexp {^(BUF|HB)} [$master getName]]
}

# Cells, their classes and centres
set cells {}
set inst_class [dict create]
set inst_plain [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [window_physical $master]} {
    continue
  }
  lappend cells $inst
  dict set inst_class $inst [window_class [$inst getName] [$master getName]]
  dict set inst_plain [window_plain [$inst getName]] $inst
}

# Combinational cones that the read and write paths select through, traced
# back from their capture flops to the nearest flop, gate or pin
proc window_cone {label unit endpoints} {
  set todo {}
  foreach iterm $endpoints {
    lappend todo [$iterm getNet]
  }
  set seen [dict create]
  set count 0
  while {[llength $todo]} {
    set net [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [window_sequential $master]} {
        continue
      }
      set class [dict get $::inst_class $inst]
      if {$class eq "$unit/logic"} {
        dict set ::inst_class $inst "$unit/$label"
        incr count
      } elseif {![regexp {/buffers$} $class]} {
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend todo [$input getNet]
        }
      }
    }
  }
  return $count
}

proc window_endpoints {pattern pin} {
  set endpoints {}
  dict for {name inst} $::inst_plain {
    if {[string match $pattern $name]} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend endpoints $iterm
      }
    }
  }
  if {![llength $endpoints]} {
    error "window report: no endpoint $pattern/$pin"
  }
  return $endpoints
}

set cone_report {}
foreach {label unit pattern pin} {
  {read selection} registers {port_clk_side/read_data*} D
  {bank write mux} combiner {combiner/mx_data*} D
  {row read mux} combiner {combiner/current*} D
  {row update} combiner {combiner/master_row*.value*} D
  {shadow write decode} registers {registers/coef*.gate/*} ENA
} {
  set count [window_cone $label $unit [window_endpoints $pattern $pin]]
  lappend cone_report [format "  %-22s %5d cells of %s, traced back from %s/%s" $label $count $unit $pattern $pin]
}

# Read selection cells behind each bit of the read data
proc window_cone_cells {net unit} {
  set todo [list $net]
  set seen [dict create]
  set found [dict create]
  while {[llength $todo]} {
    set net [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict get $::inst_class $inst] ne "$unit/read selection" && ![window_buffer [$inst getMaster]]} {
        continue
      }
      dict set found $inst 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend todo [$input getNet]
        }
      }
    }
  }
  return [dict keys $found]
}

set bit_cells [dict create]
dict for {name inst} $inst_plain {
  if {[regexp {^port_clk_side/read_data\[(\d+)\]} $name -> bit]} {
    set cone [window_cone_cells [[$inst findITerm D] getNet] registers]
    dict set bit_cells $bit $cone
  }
}
set low_bits {}
set high_bits {}
set shared [dict create]
dict for {bit cone} $bit_cells {
  if {$bit < 7} {
    lappend low_bits [llength $cone]
  } else {
    lappend high_bits [llength $cone]
  }
  foreach inst $cone {
    dict incr shared $inst
  }
}
set private 0
dict for {inst uses} $shared {
  if {$uses == 1} {
    incr private
  }
}
proc window_mean {values} {
  if {![llength $values]} {
    return 0.0
  }
  return [expr {double([tcl::mathop::+ {*}$values]) / [llength $values]}]
}
lappend cone_report [format "  read selection behind each read_data bit: %.0f cells for bits 0 to 6, %.0f for bits 7 to 31, %d of %d cells serve one bit only" \
  [window_mean $low_bits] [window_mean $high_bits] $private [dict size $shared]]

# Output
set report_lines {}
set sections [window_env WINDOW_SECTIONS {cones density units spread pins nets repeaters pull markers slew}]
set section head
proc out {line} {
  if {$::section ne "head" && $::section ni $::sections} {
    return
  }
  lappend ::report_lines $line
  puts $line
}

set run [window_env WINDOW_RUN ""]
out "# generated by flow/top/report_window.tcl from $database[expr {$run eq "" ? "" : " (run $run)"}]"
out [format "north strip y %.2f to %.2f um (die top %.2f), column bands up to %.2f um" \
  [um $north_bottom] [um $strip_top] [um [$die yMax]] [um $band_top]]
set section cones
out ""
out "Combinational cells by the paths that they select for"
foreach line $cone_report {
  out $line
}

# Density of a window, from the strip's cells listed once
set strip_cells {}
foreach inst $cells {
  set box [$inst getBBox]
  if {[$box yMax] <= $north_bottom} {
    continue
  }
  set pins 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      incr pins
    }
  }
  set block_cell [regexp {^(registers|port_clk_side)/} [dict get $inst_class $inst]]
  lappend strip_cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $pins $block_cell]
}

proc window_density {x0 x1 y0 y1} {
  set area 0.0
  set block_area 0.0
  set block_pins 0
  set pins 0
  set count 0
  foreach cell $::strip_cells {
    lassign $cell xmin ymin xmax ymax cell_pins block_cell
    if {$xmax <= $x0 || $xmin >= $x1 || $ymax <= $y0 || $ymin >= $y1} {
      continue
    }
    set overlap [expr {double(min($x1, $xmax) - max($x0, $xmin)) * (min($y1, $ymax) - max($y0, $ymin))}]
    set area [expr {$area + $overlap}]
    if {$block_cell} {
      set block_area [expr {$block_area + $overlap}]
    }
    set cx [expr {($xmin + $xmax) / 2}]
    set cy [expr {($ymin + $ymax) / 2}]
    if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
      incr count
      incr pins $cell_pins
      if {$block_cell} {
        incr block_pins $cell_pins
      }
    }
  }
  set window_area [expr {double($x1 - $x0) * ($y1 - $y0)}]
  return [list [expr {100.0 * $area / $window_area}] [expr {$pins / ($window_area / 1e6)}] $count \
    [expr {100.0 * $block_area / $window_area}] [expr {$block_pins / ($window_area / 1e6)}]]
}

proc window_inside {inst x0 x1 y0 y1} {
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  return [expr {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1}]
}

set section density
out ""
out "Windows [um $window_width] um wide (cell area by overlap, pins of the cells centred inside)"
out "(register block: registers/* and port_clk_side/*, its share of the window's area)"
out [format "%-16s %-46s %-23s %s" "window x (um)" "strip above the bands" "bands" "whole strip"]
out [format "%-16s %-46s %-23s %s" "" "area  pins/um2  cells  reg. block (pins/um2)" "area  pins/um2  cells" "area  pins/um2"]
foreach x $window_xs {
  set x0 [expr {round($x * $dbu)}]
  set x1 [expr {$x0 + $window_width}]
  lassign [window_density $x0 $x1 $band_top $strip_top] area_upper pins_upper count_upper block_upper block_pins
  lassign [window_density $x0 $x1 $north_bottom $band_top] area_band pins_band count_band
  lassign [window_density $x0 $x1 $north_bottom $strip_top] area_whole pins_whole
  out [format "%-16s %5.1f%%  %6.2f  %5d    %5.1f%% (%5.2f)       %5.1f%%  %6.2f  %5d    %5.1f%%  %6.2f" \
    "$x to [expr {$x + [um $window_width]}]" $area_upper $pins_upper $count_upper $block_upper $block_pins \
    $area_band $pins_band $count_band $area_whole $pins_whole]
}

# Sweep in 5 um steps over the part above the bands
set best_area {0 0}
set best_pins {0 0}
for {set x0 [$core xMin]} {$x0 + $window_width <= [$core xMax]} {incr x0 [expr {5 * $dbu}]} {
  lassign [window_density $x0 [expr {$x0 + $window_width}] $band_top $strip_top] area pins
  if {$area > [lindex $best_area 0]} {
    set best_area [list $area $x0]
  }
  if {$pins > [lindex $best_pins 0]} {
    set best_pins [list $pins $x0]
  }
}
lassign [window_density [$core xMin] [$core xMax] $band_top $strip_top] area pins
out [format "whole strip above the bands: area %.1f%%, pins %.2f per um2" $area $pins]
out [format "densest above the bands (5 um steps): area %.1f%% at x %.1f, pins %.2f per um2 at x %.1f" \
  [lindex $best_area 0] [um [lindex $best_area 1]] [lindex $best_pins 0] [um [lindex $best_pins 1]]]

# Units in the windows
set x0 [expr {round([lindex $window_xs 0] * $dbu)}]
set x1 [expr {$x0 + $window_width}]
set y0 $north_bottom
set y1 $strip_top
set section units
out ""
out "Units in the windows (whole strip height): cells / area in um2, the first window's largest 18"
set per_window [dict create]
set classes [dict create]
foreach x $window_xs {
  set wx0 [expr {round($x * $dbu)}]
  set wx1 [expr {$wx0 + $window_width}]
  foreach inst $cells {
    if {[window_inside $inst $wx0 $wx1 $y0 $y1]} {
      set class [dict get $inst_class $inst]
      set master [$inst getMaster]
      dict set classes $class 1
      dict incr per_window "$x $class count"
      if {![dict exists $per_window "$x $class area"]} {
        dict set per_window "$x $class area" 0.0
      }
      dict set per_window "$x $class area" [expr {[dict get $per_window "$x $class area"] + [$master getWidth] * [$master getHeight] / 1e6}]
    }
  }
}
set header [format "%-34s" unit]
foreach x $window_xs {
  append header [format "%16s" "x $x"]
}
out $header
set rows {}
foreach class [dict keys $classes] {
  set first 0
  if {[dict exists $per_window "[lindex $window_xs 0] $class count"]} {
    set first [dict get $per_window "[lindex $window_xs 0] $class area"]
  }
  lappend rows [list $first $class]
}
set shown_rows 0
foreach row [lsort -real -decreasing -index 0 $rows] {
  set class [lindex $row 1]
  if {[incr shown_rows] > 18} {
    break
  }
  set line [format "%-34s" $class]
  set shown 0
  foreach x $window_xs {
    if {[dict exists $per_window "$x $class count"]} {
      append line [format "%16s" [format "%d / %.1f" [dict get $per_window "$x $class count"] [dict get $per_window "$x $class area"]]]
      incr shown
    } else {
      append line [format "%16s" -]
    }
  }
  out $line
}

# Where the units sit over the whole strip
set section spread
out ""
out "North-strip units: cells, x centroid and 10% to 90% x range (um), share centred in the window"
out "(units with at least 5% in the window, and the register port's and combiner's other units of 30 cells or more)"
set spread [dict create]
foreach inst $cells {
  set box [$inst getBBox]
  if {[$box yMin] < $north_bottom} {
    continue
  }
  dict lappend spread [dict get $inst_class $inst] [expr {([$box xMin] + [$box xMax]) / 2}]
}
set rows {}
dict for {class xs} $spread {
  set xs [lsort -integer $xs]
  set count [llength $xs]
  set inside 0
  set sum 0.0
  foreach x $xs {
    set sum [expr {$sum + $x}]
    if {$x >= $x0 && $x < $x1} {
      incr inside
    }
  }
  lappend rows [list $class $count [um [expr {$sum / $count}]] \
    [um [lindex $xs [expr {$count / 10}]]] [um [lindex $xs [expr {(9 * $count) / 10}]]] [expr {100.0 * $inside / $count}]]
}
set shown 0
foreach row [lsort -real -decreasing -index 5 $rows] {
  lassign $row class count centroid low high share
  if {$count < 5 || ($share < 5.0 && ![regexp {^(registers|port|port_clk_side|combiner)/} $class])} {
    continue
  }
  if {$count < 30 && $share < 5.0} {
    continue
  }
  if {[incr shown] > 32} {
    break
  }
  out [format "%-34s %6d  %6.1f  %6.1f to %6.1f  %5.1f%%" $class $count $centroid $low $high $share]
}

set section pins
# Register port pins
out ""
set pin_ranges [dict create]
foreach bterm [$block getBTerms] {
  if {![regexp {^(reg_[a-z_]+)} [$bterm getName] -> base]} {
    continue
  }
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    continue
  }
  set x [[lindex [[lindex $bpins 0] getBoxes] 0] xMin]
  dict lappend pin_ranges $base $x
}
set line "register port pins (x um):"
foreach base [lsort [dict keys $pin_ranges]] {
  set xs [lsort -integer [dict get $pin_ranges $base]]
  append line [format " %s %.1f to %.1f," $base [um [lindex $xs 0]] [um [lindex $xs end]]]
}
out [string trimright $line ,]

# Logical nets through repair buffers
proc window_location {object} {
  if {[string match "*dbBTerm*" $object]} {
    set box [lindex [[lindex [$object getBPins] 0] getBoxes] 0]
  } else {
    set box [[$object getInst] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc window_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![window_buffer [[$driver getInst] getMaster]]} {
      return $net
    }
    set input "NULL"
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "NULL"} {
      return $net
    }
    set net $input
  }
  return $net
}

# Terminals of a buffered net: {class x y is_inside_flag object}
proc window_terminals {root} {
  if {[dict exists $::terminal_cache $root]} {
    return [dict get $::terminal_cache $root]
  }
  set terminals {}
  set todo [list $root]
  set nets 0
  while {[llength $todo] && $nets < 64} {
    set net [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    incr nets
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[window_buffer $master] && [$iterm isInputSignal]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend todo [$output getNet]
          }
        }
        continue
      }
      if {[window_buffer $master]} {
        continue
      }
      if {[$master isBlock]} {
        set class "tile [$inst getName]"
      } elseif {[dict exists $::inst_class $inst]} {
        set class [dict get $::inst_class $inst]
      } else {
        continue
      }
      lappend terminals [list $class {*}[window_location $iterm] $inst]
    }
    foreach bterm [$net getBTerms] {
      regsub {\[\d+\]$} [$bterm getName] {} base
      lappend terminals [list "pin $base" {*}[window_location $bterm] $bterm]
    }
  }
  dict set ::terminal_cache $root $terminals
  return $terminals
}

proc window_bus {net} {
  set name [window_plain [$net getName]]
  if {[regexp {(^|/)(_\d+_|net\d+|wire\d+|[a-z_]*slew\d+|split\d+|clone\d+|rebuffer\d+|place\d+)$} $name]} {
    return ""
  }
  regsub -all {\[\d+\]} $name {[*]} name
  return $name
}

# Nets between the window's cells and the rest
set terminal_cache [dict create]
set roots [dict create]
foreach inst $cells {
  if {![window_inside $inst $x0 $x1 $y0 $y1]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set roots [window_root $net] 1
  }
}

set groups [dict create]
set wide 0
set internal 0
foreach root [dict keys $roots] {
  set terminals [window_terminals $root]
  if {[llength $terminals] > 300} {
    incr wide
    continue
  }
  set inside_classes {}
  set outside {}
  foreach terminal $terminals {
    lassign $terminal class x y object
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      lappend inside_classes $class
    } else {
      set dx [expr {max(0, $x0 - $x, $x - $x1)}]
      set dy [expr {max(0, $y0 - $y, $y - $y1)}]
      lappend outside [list $class [expr {$dx + $dy}] $x]
    }
  }
  if {![llength $outside]} {
    incr internal
    continue
  }
  set bus [window_bus $root]
  set far_classes [lsort -unique [lmap terminal $outside {lindex $terminal 0}]]
  set near_classes [lsort -unique $inside_classes]
  if {$bus eq ""} {
    set bus "(unnamed) [join $near_classes {, }] -> [join $far_classes {, }]"
  }
  set far 0
  set far_x 0
  foreach terminal $outside {
    if {[lindex $terminal 1] >= $far} {
      set far [lindex $terminal 1]
      set far_x [lindex $terminal 2]
    }
  }
  if {![dict exists $groups $bus]} {
    dict set groups $bus [dict create nets 0 far {} far_x {} near {} ends {}]
  }
  set group [dict get $groups $bus]
  dict incr group nets
  dict lappend group far $far
  dict lappend group far_x $far_x
  dict set group near [lsort -unique [concat [dict get $group near] $near_classes]]
  dict set group ends [lsort -unique [concat [dict get $group ends] $far_classes]]
  dict set groups $bus $group
}

proc window_short {text width} {
  if {[string length $text] > $width} {
    return "[string range $text 0 [expr {$width - 4}]]..."
  }
  return $text
}

set section nets
out ""
out "Nets from the window's cells to cells and pins outside it, by bus (through repair buffers)"
out "  $internal nets stay inside, $wide nets with over 300 loads (clocks, resets, scan enable) left out"
out "  distance from the window's edge to the farthest end (um), and that end's mean x"
out [format "  %-40s %5s %7s %7s %7s  %s" bus nets median max "far x" "inside -> outside"]
set rows {}
dict for {bus group} $groups {
  set distances [lsort -integer [dict get $group far]]
  set median [lindex $distances [expr {[llength $distances] / 2}]]
  lappend rows [list $bus [dict get $group nets] [um $median] [um [lindex $distances end]] \
    [um [window_mean [dict get $group far_x]]] "[join [dict get $group near] {, }] -> [join [dict get $group ends] {, }]"]
}
set shown 0
foreach row [lsort -integer -decreasing -index 1 $rows] {
  lassign $row bus count median far far_x ends
  if {[string match "(unnamed)*" $bus]} {
    set bus "(unnamed)"
  }
  out [format "  %-40s %5d %7.1f %7.1f %7.1f  %s" [window_short $bus 40] $count $median $far $far_x [window_short $ends 90]]
  if {[incr shown] == 20} {
    out "  ([expr {[llength $rows] - 20}] smaller groups left out)"
    break
  }
}

# Repeaters in the window by the net that they repeat
set repeated [dict create]
foreach inst $cells {
  if {![window_buffer [$inst getMaster]] || ![window_inside $inst $x0 $x1 $y0 $y1]} {
    continue
  }
  if {[dict get $inst_class $inst] eq "(clock tree)"} {
    continue
  }
  set input "NULL"
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input [$iterm getNet]
    }
  }
  if {$input eq "NULL"} {
    continue
  }
  set root [window_root $input]
  set bus [window_bus $root]
  set terminals [window_terminals $root]
  set driver_class "?"
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal] && [dict exists $inst_class [$iterm getInst]]} {
      set driver_class [dict get $inst_class [$iterm getInst]]
    } elseif {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      set driver_class "tile"
    }
  }
  if {[llength [$root getBTerms]]} {
    set driver_class "pin [[lindex [$root getBTerms] 0] getName]"
  }
  set load_classes [lsort -unique [lmap terminal $terminals {lindex $terminal 0}]]
  if {$bus eq ""} {
    set bus "(unnamed)"
  }
  set key "$bus: $driver_class -> [join $load_classes {, }]"
  if {[llength $terminals] > 300} {
    set key "$bus: $driver_class -> over 300 loads"
  }
  if {![dict exists $repeated $key]} {
    dict set repeated $key {0 0.0}
  }
  lassign [dict get $repeated $key] count area
  set master [$inst getMaster]
  dict set repeated $key [list [incr count] [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]]
}
set section repeaters
out ""
out "Repeaters centred in the window (whole strip height), by the net that they repeat"
set rows {}
set total_count 0
set total_area 0.0
dict for {key value} $repeated {
  lappend rows [list $key {*}$value]
  incr total_count [lindex $value 0]
  set total_area [expr {$total_area + [lindex $value 1]}]
}
out [format "  %d repeaters, %.1f um2" $total_count $total_area]
set shown 0
foreach row [lsort -real -decreasing -index 2 $rows] {
  lassign $row key count area
  out [format "  %5d %7.1f um2  %s" $count $area [window_short $key 110]]
  if {[incr shown] == 14} {
    break
  }
}

# Pull on the window's units: every net of a cell pulls it towards the net's
# other pins, each net with a total weight of one as in a clique model
set section pull
out ""
out "Pull on the window's units: net weight on their pins (1 per net), share and mean x of the pins outside"
out [format "  %-30s %7s %7s %7s  %s" unit weight outside "mean x" "largest pulls from outside"]
set pull [dict create]
foreach inst $cells {
  if {![window_inside $inst $x0 $x1 $y0 $y1]} {
    continue
  }
  set class [dict get $inst_class $inst]
  if {![dict exists $pull $class]} {
    dict set pull $class [dict create weight 0.0 outside 0.0 sum_x 0.0 from {}]
  }
  set entry [dict get $pull $class]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terminals [window_terminals [window_root $net]]
    if {[llength $terminals] > 300 || [llength $terminals] < 2} {
      continue
    }
    set weight [expr {1.0 / ([llength $terminals] - 1)}]
    foreach terminal $terminals {
      lassign $terminal far_class x y object
      if {$object eq $inst} {
        continue
      }
      dict set entry weight [expr {[dict get $entry weight] + $weight}]
      if {!($x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1)} {
        dict set entry outside [expr {[dict get $entry outside] + $weight}]
        dict set entry sum_x [expr {[dict get $entry sum_x] + $weight * $x}]
        set from [dict get $entry from]
        if {![dict exists $from $far_class]} {
          dict set from $far_class 0.0
        }
        dict set from $far_class [expr {[dict get $from $far_class] + $weight}]
        dict set entry from $from
      }
    }
  }
  dict set pull $class $entry
}
set rows {}
dict for {class entry} $pull {
  lappend rows [list $class [dict get $entry weight]]
}
set shown 0
foreach row [lsort -real -decreasing -index 1 $rows] {
  lassign $row class weight
  if {$weight < 20 || [incr shown] > 14} {
    continue
  }
  set entry [dict get $pull $class]
  set outside [dict get $entry outside]
  set mean_x 0.0
  if {$outside > 0} {
    set mean_x [um [expr {[dict get $entry sum_x] / $outside}]]
  }
  set targets {}
  dict for {far_class amount} [dict get $entry from] {
    lappend targets [list $far_class $amount]
  }
  set largest {}
  foreach target [lrange [lsort -real -decreasing -index 1 $targets] 0 2] {
    lappend largest [format "%s %.0f" [lindex $target 0] [lindex $target 1]]
  }
  out [format "  %-30s %7.0f %6.0f%% %7.1f  %s" [window_short $class 30] $weight [expr {100.0 * $outside / $weight}] $mean_x [join $largest ", "]]
}

# Router markers from sign-off
set net_plain [dict create]
proc window_net_units {name} {
  if {![dict exists $::net_plain $name]} {
    return "?"
  }
  set net [dict get $::net_plain $name]
  if {[$net getSigType] in {POWER GROUND}} {
    return "supply"
  }
  set driver "?"
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set class "tile"
    } elseif {[dict exists $::inst_class $inst]} {
      set class [dict get $::inst_class $inst]
    } else {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set driver $class
    } else {
      lappend loads $class
    }
  }
  foreach bterm [$net getBTerms] {
    set driver "pin [$bterm getName]"
  }
  return "$driver -> [join [lsort -unique $loads] {, }]"
}

set violations [window_env WINDOW_VIOLATIONS ""]
if {$violations ne ""} {
  if {![file exists $violations]} {
    error "window report: no router markers file $violations"
  }
  foreach net [$block getNets] {
    dict set net_plain [window_plain [$net getName]] $net
  }
  set stream [open $violations]
  set markers 0
  set in_window 0
  set by_type [dict create]
  set by_net [dict create]
  set marker_pairs {}
  while {[gets $stream line] >= 0} {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^(.+?): (\S+) and (\S+) at ([-\d.]+) ([-\d.]+) um$} $line -> rule first second x y]} {
      error "window report: unparsed marker line: $line"
    }
    incr markers
    if {$x >= [um $x0] && $x < [um $x1] && $y >= [um $y0] && $y < [um $y1]} {
      incr in_window
    }
    dict incr by_type $rule
    lappend marker_pairs [list $first $second]
    foreach party [list $first $second] {
      dict lappend by_net $party $rule
    }
  }
  close $stream
  set section markers
  out ""
  out "Router markers ([file tail $violations]): $markers, $in_window of them in the window"
  foreach rule [lsort [dict keys $by_type]] {
    out [format "  %-28s %3d" $rule [dict get $by_type $rule]]
  }
  out "  nets and cells with three markers or more, driver -> loads in [file tail $database]"
  set party_unit [dict create]
  foreach party [lsort [dict keys $by_net]] {
    if {[regsub {^inst:} $party "" inst_name]} {
      set class [expr {[dict exists $inst_plain $inst_name] ? [dict get $inst_class [dict get $inst_plain $inst_name]] : {?}}]
      set where "cell $class"
    } else {
      set where [window_net_units $party]
      set class [lindex [split $where >] 0]
      regsub { -$} $class "" class
    }
    set unit [lindex [split [string trim $class] /] 0]
    dict set party_unit $party $unit
    if {[llength [dict get $by_net $party]] >= 3} {
      out [format "  %-52s %2d  %s" [window_short $party 52] [llength [dict get $by_net $party]] [window_short $where 100]]
    }
  }
  out "  markers by the units that drive their two nets (or own the cell)"
  set pairs [dict create]
  foreach pair $marker_pairs {
    set units [lsort [lmap party $pair {dict get $party_unit $party}]]
    dict incr pairs [join $units " and "]
  }
  set rows {}
  dict for {pair count} $pairs {
    lappend rows [list $pair $count]
  }
  foreach row [lsort -integer -decreasing -index 1 $rows] {
    out [format "  %3d  %s" [lindex $row 1] [lindex $row 0]]
  }
}

# Slew misses from sign-off
set slew_report [window_env WINDOW_SLEW ""]
if {$slew_report ne ""} {
  if {![file exists $slew_report]} {
    error "window report: no slew report $slew_report"
  }
  set stream [open $slew_report]
  set seen [dict create]
  set misses 0
  set inside 0
  set crossing 0
  set found 0
  set worst {}
  while {[gets $stream line] >= 0} {
    if {![regexp {^(\S+)/(\w+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+) \(VIOLATED\)} $line -> inst_name pin limit slew slack]} {
      continue
    }
    if {[dict exists $seen "$inst_name/$pin"]} {
      continue
    }
    dict set seen "$inst_name/$pin" 1
    incr misses
    if {![dict exists $inst_plain $inst_name]} {
      continue
    }
    incr found
    set inst [dict get $inst_plain $inst_name]
    set driver_x ""
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      foreach net_iterm [[$iterm getNet] getITerms] {
        if {[$net_iterm isOutputSignal]} {
          set driver_x [lindex [window_location $net_iterm] 0]
        }
      }
    }
    set x [lindex [window_location $iterm] 0]
    set where elsewhere
    if {[window_inside $inst $x0 $x1 $y0 $y1]} {
      set where inside
      incr inside
    } elseif {$driver_x ne "" && [$inst getBBox] ne "" && [lindex [$inst getLocation] 1] >= $y0 && \
      (($x < $x0 && $driver_x >= $x0) || ($x >= $x1 && $driver_x < $x1))} {
      set where crossing
      incr crossing
    }
    lappend worst [list "$inst_name/$pin" $slew $where [expr {$driver_x eq "" ? "-" : [format %.0f [um $driver_x]]}] [format %.0f [um $x]]]
  }
  close $stream
  if {!$misses} {
    error "window report: no slew miss parsed from $slew_report"
  }
  set section slew
  out ""
  out "Slew misses ([file tail [file dirname $slew_report]]/[file tail $slew_report]): $misses, $found found in [file tail $database],"
  out "  $inside with the pin in the window, $crossing more on north-strip nets whose driver is across or in the window"
  out [format "  %-52s %6s  %-10s %8s %6s" pin slew where "driver x" "pin x"]
  foreach miss [lsort -real -decreasing -index 1 $worst] {
    lassign $miss name slew where driver_x x
    if {$where ne "elsewhere"} {
      out [format "  %-52s %3.0f ps  %-10s %8s %6s" $name [expr {1000 * $slew}] $where $driver_x $x]
    }
  }
}

set output [window_env WINDOW_REPORT ""]
if {$output ne ""} {
  set stream [open $output w]
  puts $stream [join $report_lines \n]
  close $stream
}
