# Placed tile: timing, utilization, Vt mix and the scan chain

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FLOW_SCRIPTS)/scan_insert.tcl
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/3_place_summary.txt w]

# Timing, setup at the slow corner and hold at both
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

# Area and Vt mix
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / 1e6}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set vt_count [dict create L 0 R 0 SL 0]
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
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
}
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
puts $report [format "core %.1f um2, SRAM %.1f um2, cells %d (%.1f um2), utilization %.1f%%" \
  $core_area $macro_area $cells $cell_area $utilization]
puts $report "flops $flops"
dict for {vt count} $vt_count {
  puts $report [format "Vt %-2s %6d  %.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}

# Scan chain
set faults [scan_check scan_en {{clk scan_in scan_out}}]
puts $report "scan faults $faults"
close $report

# Worst paths for the run records
report_checks -scenes slow -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/3_place_setup_paths.txt
report_checks -scenes fast -path_delay min -group_path_count 5 -digits 1 \
  > $::env(REPORTS_DIR)/3_place_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $::env(REPORTS_DIR)/3_place_electrical.txt
check_setup -verbose > $::env(REPORTS_DIR)/3_place_check_setup.txt

puts [exec cat $::env(REPORTS_DIR)/3_place_summary.txt]

if {$faults} {
  error "placed tile: scan check failed"
}
exec touch $::env(RESULTS_DIR)/3_place_report.ok
