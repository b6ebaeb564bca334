# Standard-cell power at the typical corner from gate-level activity, one figure per activity file

foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_DESIGN)

set parasitics "none"
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  set parasitics $::env(POWER_SPEF)
}

# Constraints
#
# Before the clock tree exists the clocks stay ideal. They get a leaf
# transition typical of the built tree, because the unbuffered clock nets
# would otherwise give slews of several nanoseconds.
set ::clock_tree_built $::env(POWER_CLOCK_TREE)
source $::env(POWER_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
} else {
  set_clock_transition $::env(POWER_CLOCK_TRANSITION) [all_clocks]
}

set scene [sta::cmd_scene]

# Macros, whose power is given apart: the SRAM in a tile, the tiles at the top
set macros [get_cells -filter "ref_name =~ $::env(POWER_MACROS)" *]
if {[llength $macros] != $::env(POWER_MACRO_COUNT)} {
  error "gate power: [llength $macros] cells match $::env(POWER_MACROS), expected $::env(POWER_MACRO_COUNT)"
}

# Units by instance name, the first pattern that matches
set unit_names {}
set unit_cells [dict create]
foreach {unit pattern} $::env(POWER_UNITS) {
  if {![dict exists $unit_cells $unit]} {
    lappend unit_names $unit
    dict set unit_cells $unit {}
  }
}
if {[llength $unit_names]} {
  foreach cell [get_cells *] {
    if {[lsearch -exact $macros $cell] >= 0} {
      continue
    }
    set name [get_full_name $cell]
    foreach {unit pattern} $::env(POWER_UNITS) {
      if {[string match $pattern $name]} {
        dict lappend unit_cells $unit $cell
        break
      }
    }
  }
}

# Net drivers
#
# A net counts as annotated when its driver is: a cell output or, for the
# nets that come in from outside, the input port.
set drivers {}
foreach pin [get_pins -hierarchical -filter "direction == output" *] {
  if {[$pin net] ne "NULL"} {
    lappend drivers [get_full_name $pin]
  }
}
foreach port [get_ports -filter "direction == input" *] {
  lappend drivers [get_full_name $port]
}
set all_pins [get_pins -hierarchical *]

set figures [open $::env(POWER_FIGURES) w]
puts $figures "netlist $::env(POWER_NETLIST)"
puts $figures "parasitics $parasitics"
puts $figures "clock_tree $::clock_tree_built"
puts $figures "nets [llength $drivers]"

foreach {run pins} $::env(POWER_RUNS) {

  # Annotation
  #
  # Each run's pin list comes from one scope of an activity file, and the
  # previous run's activities are cleared first, so that a pin missing from
  # this list shows as such. A name outside the netlist fails the run.
  unset_power_activity -pins $all_pins
  unset_power_activity -input_ports [all_inputs -no_clocks]
  set annotated 0
  set unknown {}
  set source ""
  set stream [open $pins r]
  while {[gets $stream line] >= 0} {
    if {[string index $line 0] eq "#"} {
      if {[lindex $line 1] eq "activity"} {
        set source [lrange $line 2 3]
      }
      continue
    }
    lassign $line path density duty
    set pin [sta::find_pin $path]
    if {$pin eq "NULL" || $pin eq ""} {
      lappend unknown $path
      continue
    }
    sta::set_power_pin_activity $pin $density $duty
    incr annotated
  }
  close $stream
  if {[llength $unknown]} {
    error "gate power: [llength $unknown] pins of $pins are not in the netlist, such as [lindex $unknown 0]"
  }
  if {[llength $source] != 2} {
    error "gate power: $pins names no activity file"
  }
  puts $figures "$run activity [join $source]"

  set summary_file $::env(POWER_OUT_DIR)/$run.annotation.txt
  report_activity_annotation -report_unannotated > $summary_file
  set stream [open $summary_file r]
  set summary [read $stream]
  close $stream
  if {![regexp {unannotated\s+(\d+)} $summary -> unannotated]} {
    error "gate power: no annotation summary for $run"
  }
  set missing [dict create]
  set listing 0
  foreach line [split $summary "\n"] {
    if {[string match "Unannotated pins:*" $line]} {
      set listing 1
    } elseif {$listing && [string trim $line] ne ""} {
      dict set missing [string trim $line] 1
    }
  }
  set covered 0
  foreach driver $drivers {
    if {![dict exists $missing $driver]} {
      incr covered
    }
  }
  puts $figures "$run pins_annotated $annotated"
  puts $figures "$run pins_total [expr {$annotated + $unannotated}]"
  puts $figures "$run nets_annotated $covered"
  if {$covered < $::env(POWER_LEAST) * [llength $drivers]} {
    close $figures
    error "gate power: $run annotates $covered of [llength $drivers] nets, at least [expr {100 * $::env(POWER_LEAST)}]% needed"
  }

  # Power by group and by unit, in watts
  set groups [sta::design_power $scene]
  lassign $groups internal switching leakage total
  puts $figures "$run total $total"
  puts $figures "$run internal $internal"
  puts $figures "$run switching $switching"
  puts $figures "$run leakage $leakage"
  foreach group {sequential combinational clock macro pad} offset {7 11 15 19 23} {
    puts $figures "$run $group [lindex $groups $offset]"
  }
  set in_macros 0.0
  foreach macro $macros {
    set in_macros [expr {$in_macros + [lindex [sta::instance_power $macro $scene] 3]}]
  }
  puts $figures "$run macros $in_macros"
  foreach unit $unit_names {
    set in_unit 0.0
    foreach cell [dict get $unit_cells $unit] {
      set in_unit [expr {$in_unit + [lindex [sta::instance_power $cell $scene] 3]}]
    }
    puts $figures "$run unit $unit [llength [dict get $unit_cells $unit]] $in_unit"
  }
  report_power > $::env(POWER_OUT_DIR)/$run.power.txt
  flush $figures
}

close $figures
