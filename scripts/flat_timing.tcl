# Flat timing of mld_top with every tile copy read as its own netlist, one
# mode and one corner a session (sta)

source [file dirname [info script]]/report_common.tcl

proc elapsed {step} {
  puts [format "%s done at %.0f s" $step [expr {([clock milliseconds] - $::start) / 1000.0}]]
}

set start [clock milliseconds]
set mode [setting MODE]
set corner [setting CORNER]
set sdc [setting SDC]
set tile_netlist [setting TILE_NETLIST]
set top_netlist [setting TOP_NETLIST]
set tile_spef [setting TILE_SPEF]
set top_spef [setting TOP_SPEF]
set report_file [setting REPORT]
set estimate [setting ESTIMATE 0]
set skipped_copies [setting SKIP_TILE_SPEF none]
set tile_copies [setting TILE_COPIES 8]
set path_count 10
set crossing_count 100
# ENDPOINTS names a file for the hold endpoints of the top's own logic
# below ENDPOINT_LIMIT ps (the cell ECO repairs them), one "pin slack_ps"
# a line; those inside a tile are listed as comments, since the top
# cannot repair them.
set endpoint_file [setting ENDPOINTS none]
set endpoint_limit [setting ENDPOINT_LIMIT 1.0]
set pending [setting PENDING signoff/pending]

# The finishing stage runs this script only for its hold endpoints, before
# the repair that they are for, so it sets LIMITS to 0 and no miss fails it.
set judge [setting LIMITS 1]

file delete $report_file $report_file.miss
foreach file [list $sdc $tile_netlist $top_netlist $tile_spef $top_spef $pending] {
  if {![file exists $file]} {
    error "flat timing: missing $file"
  }
}
set known_misses [pending_rows $pending]

# Liberty and netlists
#
# No Liberty of mld_tile is read, so the tile must link to its netlist.
read_corner_liberty $corner
if {[llength [get_lib_cells -quiet */mld_tile]]} {
  error "flat timing: a Liberty cell mld_tile is loaded"
}
read_verilog $tile_netlist
read_verilog $top_netlist
link_design -no_black_boxes mld_top
if {![sta::network_is_linked]} {
  error "flat timing: mld_top did not link, a module is missing (see the warnings above)"
}
elapsed link

set tiles [get_cells -filter "ref_name == mld_tile" *]
if {[llength $tiles] != $tile_copies} {
  error "flat timing: [llength $tiles] copies of mld_tile in the top, expected $tile_copies"
}
set tile_names [lsort -dictionary [lmap tile $tiles { get_full_name $tile }]]

# A top-level connection to a port that the tile netlist lacks is only a
# link warning, and it leaves the real port open outside.
set open_ports {}
foreach tile $tiles {
  set pins [$tile pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin net] eq "NULL"} {
      lappend open_ports [get_full_name $pin]
    }
  }
  $pins finish
}
if {[llength $open_ports]} {
  error "flat timing: [llength $open_ports] tile ports unconnected in the top, first [lindex $open_ports 0]"
}

# Black boxes
set black_boxes {}
set leaves 0
foreach inst [get_cells -hierarchical *] {
  if {![$inst is_leaf]} continue
  incr leaves
  if {[$inst liberty_cell] eq "NULL"} {
    lappend black_boxes "[get_full_name $inst] ([get_name [$inst cell]])"
  }
}
foreach tile $tiles {
  if {[$tile is_leaf]} {
    lappend black_boxes "[get_full_name $tile] (mld_tile)"
  }
}
if {[llength $black_boxes]} {
  error "flat timing: [llength $black_boxes] black boxes after linking, first [lindex $black_boxes 0]"
}
elapsed "black box check"

# Parasitics, the top's own and one tile SPEF under each copy
proc read_parasitics {} {
  read_spef $::top_spef
  foreach name $::tile_names {
    if {$name in $::skipped_copies} continue
    read_spef -path $name $::tile_spef
  }
}

read_parasitics
set dangling [unloaded_unannotated_drivers]
elapsed "SPEF and annotation check"

# Constraints as sign-off reads them, after the tree
#
# The tile's SRAM has a typical view only and gets the tile's own 10%
# derate, which the top's constraints cannot name. The port budgets need
# the parasitics for the mean clock arrival, and the output loads set
# after them are timed right only once the SPEF is read again.
set ::clock_tree_built 1
puts "scan enable held at [source_scan_case_at_flops $sdc] flops"
set_propagated_clock [all_clocks]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
read_parasitics
elapsed constraints

# Worst slack and TNS, read back from the reports
proc reported_value {command pattern} {
  set text [capture $command]
  if {![regexp $pattern $text -> value] || ![string is double -strict $value]} {
    error "flat timing: cannot parse '$command': [string trim $text]"
  }
  return $value
}

set setup_wns [reported_value {report_worst_slack -max -digits 2} {worst slack max (\S+)}]
set hold_wns [reported_value {report_worst_slack -min -digits 2} {worst slack min (\S+)}]
set setup_tns [reported_value {report_tns -max -digits 2} {tns max (\S+)}]
set hold_tns [reported_value {report_tns -min -digits 2} {tns min (\S+)}]
elapsed "timing update"

# Region of a pin: the tile copy it sits in, or the top
proc region {pin} {
  set name [get_full_name $pin]
  foreach tile $::tile_names {
    if {[string first "$tile/" $name] == 0} {
      return $tile
    }
  }
  return top
}

# Data part of a path, from its endpoint back to the launching clock pin or
# input port. The clock network would put every tile path through the top.
proc data_pins {end} {
  set pins {}
  foreach pin [[$end path] pins] {
    lappend pins $pin
    if {[sta::is_clock $pin]} break
  }
  return $pins
}

# The worst paths of one side, at most count of them over all path groups.
# find_timing_paths frees the path ends of its previous call, so they are
# reported before the next search.
proc worst_paths {side count args} {
  set ends [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 \
    -sort_by_slack {*}$args]
  set ranked [lsort -real -index 0 [lmap end $ends { list [$end slack] $end }]]
  return [lmap entry [lrange $ranked 0 [expr {$count - 1}]] { lindex $entry 1 }]
}

# Full path reports, checked against the worst slack they must start with
proc path_report {title ends worst} {
  set text [capture { sta::report_path_ends $ends }]
  set slacks [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $text]
  if {[llength $slacks] / 2 != [llength $ends] || ![llength $ends]} {
    error "flat timing: $title report holds [expr {[llength $slacks] / 2}] slacks for [llength $ends] paths"
  }
  set first [lindex $slacks 1]
  if {abs($first - $worst) > 0.01 + 0.001 * abs($worst)} {
    error "flat timing: $title report starts at $first ps, worst slack is $worst ps"
  }
  return "$title\n$text"
}

set path_options {-format full_clock_expanded -fields {slew cap fanout hierarchical} -digits 2}
sta::parse_report_path_options flat_timing path_options full 1
set path_text {}

foreach side {max min} title {setup hold} worst [list $setup_wns $hold_wns] {
  lappend path_text [path_report "Worst $path_count $title paths" [worst_paths $side $path_count] $worst]
}

# Paths through the tile ports
#
# Each filtered search times the design again, so both sides share one.
set ends [find_timing_paths -path_delay min_max -through [get_pins -of_objects $tiles] \
  -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
foreach side {max min} title {setup hold} {
  set ranked [lsort -real -index 0 [lmap end $ends {
    if {[$end min_max] ne $side} continue
    list [$end slack] $end
  }]]
  set boundary [lmap entry [lrange $ranked 0 [expr {$path_count - 1}]] { lindex $entry 1 }]
  if {![llength $boundary]} {
    error "flat timing: no $title path through the tile ports"
  }
  set boundary_wns($side) [sta::time_sta_ui [[lindex $boundary 0] slack]]
  lappend path_text [path_report "Worst $path_count $title paths through the tile ports" $boundary $boundary_wns($side)]
}
elapsed "boundary paths"

# Crossings among the worst paths, and failing endpoints
set crossing_lines {}
foreach side {max min} {
  set crossing($side) 0
  set ends [worst_paths $side $crossing_count]
  set examined($side) [llength $ends]
  foreach end $ends {
    set pins [data_pins $end]
    set regions [lsort -unique [lmap pin $pins { region $pin }]]
    if {[llength $regions] > 1} {
      incr crossing($side)
      lappend crossing_lines [format "%-4s %10.2f  %s -> %s  (%s)" $side [sta::time_sta_ui [$end slack]] \
        [get_full_name [lindex $pins end]] [get_full_name [lindex $pins 0]] [join $regions ", "]]
    }
  }
  set failing($side) [llength [find_timing_paths -path_delay $side -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0]]
}
elapsed "path search"

if {$endpoint_file ne "none"} {
  file delete $endpoint_file
  set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -sort_by_slack -slack_max $endpoint_limit]
  if {[llength $ends] >= 1000} {
    error "flat timing: 1000 hold endpoints or more below $endpoint_limit ps, more than the file takes"
  }
  set endpoint_lines {}
  foreach end $ends {
    set pin [$end pin]
    set line [format "%s %.2f" [get_full_name $pin] [sta::time_sta_ui [$end slack]]]
    if {[region $pin] ne "top"} {
      set line "# inside [region $pin]: $line"
    }
    lappend endpoint_lines $line
  }
  set stream [open $endpoint_file.tmp w]
  puts $stream [join $endpoint_lines "\n"]
  close $stream
  file rename -force $endpoint_file.tmp $endpoint_file
  puts "flat timing: [llength $endpoint_lines] hold endpoints below $endpoint_limit ps in $endpoint_file"
}

# Limits
lassign [judge_limits $pending $known_misses [list \
  [list flat-timing/setup/$mode/$corner "flat $mode $corner setup WNS" [format %.2f $setup_wns] least 0 " ps"] \
  [list flat-timing/hold/$mode/$corner "flat $mode $corner hold WNS" [format %.2f $hold_wns] least 0 " ps"]]] \
  verdicts notes misses

# Report
set source [expr {$estimate ? "placement estimate" : "extracted SPEF"}]
set label [expr {$estimate ? " (estimate)" : ""}]
set summary [format "flat %s %s%s: setup WNS %.2f ps TNS %.2f ps (%d failing), hold WNS %.2f ps TNS %.2f ps (%d failing), through the tile ports setup %.2f ps hold %.2f ps, %d of %d setup and %d of %d hold paths cross a tile boundary" \
  $mode $corner $label $setup_wns $setup_tns $failing(max) $hold_wns $hold_tns $failing(min) \
  $boundary_wns(max) $boundary_wns(min) $crossing(max) $examined(max) $crossing(min) $examined(min)]

set report [open $report_file.tmp w]
puts $report "flat timing of mld_top, mode $mode, corner $corner"
puts $report "summary $summary"
puts $report ""
puts $report "parasitics $source"
puts $report "tile_netlist $tile_netlist"
puts $report "top_netlist $top_netlist"
puts $report "tile_spef $tile_spef"
puts $report "top_spef $top_spef"
puts $report "constraints $sdc"
puts $report "tile_copies [join $tile_names { }]"
puts $report "leaf_instances $leaves"
puts $report "drivers_without_load [llength $dangling]"
puts $report ""
puts $report [format "setup_wns_ps %.2f" $setup_wns]
puts $report [format "setup_tns_ps %.2f" $setup_tns]
puts $report "setup_failing_endpoints $failing(max)"
puts $report "setup_crossing_paths $crossing(max) of $examined(max)"
puts $report [format "boundary_setup_wns_ps %.2f" $boundary_wns(max)]
puts $report [format "hold_wns_ps %.2f" $hold_wns]
puts $report [format "hold_tns_ps %.2f" $hold_tns]
puts $report "hold_failing_endpoints $failing(min)"
puts $report "hold_crossing_paths $crossing(min) of $examined(min)"
puts $report [format "boundary_hold_wns_ps %.2f" $boundary_wns(min)]
puts $report ""
foreach line $verdicts {
  puts $report "limit $line"
}
foreach line $notes {
  puts $report $line
}
puts $report ""
puts $report "Worst paths crossing a tile boundary (side, slack ps, start -> end, regions)"
puts $report [expr {[llength $crossing_lines] ? [join $crossing_lines "\n"] : "none"}]
puts $report ""
puts $report [join $path_text "\n"]
puts $report "Drivers without a load and without parasitics"
puts $report [expr {[llength $dangling] ? [join $dangling "\n"] : "none"}]
close $report
puts $summary
puts [join [concat $verdicts $notes] "\n"]

# A run with a miss that no row covers keeps its report as .miss, so that
# make runs it again.
if {$judge && [llength $misses]} {
  file rename -force $report_file.tmp $report_file.miss
  error "flat timing: [join $misses "\nflat timing: "]"
}
file rename -force $report_file.tmp $report_file
