# Placed top: timing at the slow corner, the top's own cells, Vt mix and the scan chains

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(TOP_FLOW)/scan_chains.tcl

# Timed in the functional mode as sign-off reads it, with scan_en held low,
# rather than with the flow's constraints
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(TOP_FUNC_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/3_place_summary.txt w]

# Timing
set setup_wns [sta::worst_slack -max -corner slow]
set setup_tns [sta::total_negative_slack -max -corner slow]
set hold_slow [sta::worst_slack -min -corner slow]
set hold_fast [sta::worst_slack -min -corner fast]
puts $report [format "setup WNS (slow)  %.1f ps" $setup_wns]
puts $report [format "setup TNS (slow)  %.1f ps" $setup_tns]
puts $report [format "hold WNS (slow)   %.1f ps" $hold_slow]
puts $report [format "hold WNS (fast)   %.1f ps" $hold_fast]
set failing 0
foreach path [find_timing_paths -scenes slow -path_delay max -group_path_count 100000 -slack_max 0] {
  incr failing
}
puts $report "setup endpoints failing (slow)  $failing"

# Cells of the top's own logic by unit, Vt mix and area
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / 1e6}]
set macro_area 0.0
set cell_area 0.0
set cells 0
set flops 0
set buffers 0
set physical 0
set vt_count [dict create L 0 R 0 SL 0]
set units [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    incr physical
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
    dict incr vt_count $vt
  }
  if {[scan_is_sequential $master]} {
    incr flops
  }
  if {[scan_is_buffer $master]} {
    incr buffers
  }
  set unit "(top)"
  regexp {^([^/]+)/} [$inst getName] -> unit
  dict incr units $unit
}
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
puts $report [format "core %.1f um2, tiles %.1f um2, cells %d (%.1f um2), utilization %.1f%% outside the tiles" \
  $core_area $macro_area $cells $cell_area $utilization]
puts $report "flops $flops, buffers and inverters $buffers, taps and end caps $physical"
dict for {vt count} $vt_count {
  puts $report [format "Vt %-2s %6d  %.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}
foreach unit [lsort [dict keys $units]] {
  puts $report [format "cells in %-16s %6d" $unit [dict get $units $unit]]
}

# Where the units sit: share of each unit's cells in the south strip, the
# north strip and elsewhere (channels)
lassign $::env(TILE_ORIGIN) origin_x origin_y
lassign $::env(TILE_PITCH) column_pitch row_pitch
set dbu [$block getDbUnitsPerMicron]
set south_top [expr {round($origin_y * $dbu)}]
set north_bottom [expr {round(($origin_y + $row_pitch) * $dbu) + [[[ord::get_db] findMaster mld_tile] getHeight]}]
set places [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set unit "(top)"
  regexp {^([^/]+)/} [$inst getName] -> unit
  set y [lindex [$inst getLocation] 1]
  if {$y < $south_top} {
    dict incr places "$unit south"
  } elseif {$y >= $north_bottom} {
    dict incr places "$unit north"
  } else {
    dict incr places "$unit between"
  }
}
foreach unit [lsort [dict keys $units]] {
  set line [format "placed %-16s" $unit]
  foreach where {south north between} {
    set count 0
    if {[dict exists $places "$unit $where"]} {
      set count [dict get $places "$unit $where"]
    }
    append line [format "  %s %5d" $where $count]
  }
  puts $report $line
}

# Scan chains
set faults [scan_check scan_en [top_scan_chains]]
puts $report "scan faults $faults"
close $report

# Worst paths
report_checks -scenes slow -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/3_place_setup_paths.txt
report_checks -scenes fast -path_delay min -group_path_count 5 -digits 1 \
  > $::env(REPORTS_DIR)/3_place_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $::env(REPORTS_DIR)/3_place_electrical.txt
check_setup -verbose > $::env(REPORTS_DIR)/3_place_check_setup.txt

puts [exec cat $::env(REPORTS_DIR)/3_place_summary.txt]

if {$faults} {
  error "placed top: scan check failed"
}
exec touch $::env(RESULTS_DIR)/3_place_report.ok
