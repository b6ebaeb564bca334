# Clock ECO on the routed top: delay stages taken out ahead of late launches
#
# The tree builder balances its branches before the flow's clock net
# repair, which then buffers the long wires of a few branches. On run D the
# north strip's branch beyond x 440 um got two such buffers (82 ps at the
# slow corner) on top of the builder's own delay stages, so six gates there
# clocked their flops at 658 to 669 ps against a mean of 586 ps over all
# the top's flops. The top's setup misses started there: the combiner's
# column flops into partial sums clocked at 560 ps, and the holdings' entry
# flags into the output gate's enable.
#
# This session reads the routed database, extracts it, and chooses delay
# stages to take out: for each setup path below the margin at the slow
# corner, the builder's delay stages (ECO_CLOCK_DELAY_PATTERN) on the launch
# register's clock path that the capture's clock path does not share, the
# launch side first, until the path is predicted to meet the margin. A
# stage is taken out only if
#  - every flop below it still sees its clock no earlier than the mean
#    arrival of all the top's flops (the balance the tree was built for),
#  - every setup check captured below it from outside keeps
#    ECO_CLOCK_ROOM_PS beyond the stage's delay,
#  - no hardened block's clock pin lies below it, and at most
#    ECO_CLOCK_MAX_FLOPS flops do.
# Hold is not judged here: the paths launched below a stage lose its delay
# at the fast corner too, and the cell ECO after the threshold voltage ECO
# repairs them from a fresh extraction, as it does every hold miss.
#
# A path that no stage taken out can meet gets delay stages in front of
# the clock gate nearest its capture register instead (ECO_CLOCK_DELAY_STAGES
# at most, GATE_DELAY_CELL at GATE_DELAY_PS each, the stages that the flow
# already puts in front of gates). Run F's worst path launched at 772 ps
# behind two clock net repair buffers and captured at 495 ps, below a gate
# clone of the partial sums that the tree had clocked 93 ps before the
# mean, and the late branch had no builder stage to take out. A gate is
# delayed only if
#  - every setup path launched below it to a register outside it keeps
#    ECO_CLOCK_ROOM_PS beyond the added delay,
#  - no register below it is a port register (sign-off holds their skew to
#    the port budgets) and no hardened block's clock pin lies below it,
#  - the hold paths captured below it from outside keep no worse than
#    -ECO_CLOCK_HOLD_PS after the added delay at the fast corner (taken
#    as ECO_CLOCK_FAST_RATIO of the slow corner's), which the cell ECO's
#    hold chains repair.
#
# The session writes no database (the extractor reorders the wires of the
# database that it reads). It writes ECO_CLOCK_LIST, one change a line:
# a stage to take out as instance, delay (ps), flops below, their earliest
# arrival (ps), the mean (ps); a gate to delay as the word delay, the gate,
# stages, delay (ps), flops below, setup room of the paths they launch
# (ps). The cell ECO's repair step (ECO_CELLS_CLOCK_REMOVE) makes the
# changes and routes the changed nets.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TOP_FLOW)/eco_procs.tcl

proc eco_clock_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set margin [eco_clock_env ECO_CLOCK_SETUP_PS 5.0]
set room [eco_clock_env ECO_CLOCK_ROOM_PS 20.0]
set max_flops [eco_clock_env ECO_CLOCK_MAX_FLOPS 200]
set max_paths [eco_clock_env ECO_CLOCK_PATHS 50]
set pattern [eco_clock_env ECO_CLOCK_DELAY_PATTERN delaybuf_*]
set delay_stages_max [eco_clock_env ECO_CLOCK_DELAY_STAGES 0]
set stage_ps [eco_clock_env GATE_DELAY_PS 18.0]
set hold_floor [expr {-[eco_clock_env ECO_CLOCK_HOLD_PS 40.0]}]
set fast_ratio [eco_clock_env ECO_CLOCK_FAST_RATIO 0.65]
set list_file $::env(ECO_CLOCK_LIST)
file delete -force $list_file

load_design [eco_clock_env ECO_CLOCK_INPUT 6_1_fill_unrepaired.odb] 5_route.sdc
set_propagated_clock [all_clocks]
eco_extract $::env(ECO_CLOCK_SPEF)
eco_report clock_choice

set block [ord::get_db_block]

proc eco_clock_is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc eco_clock_is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# Arrival (ps) of a rising clock edge at an instance's pin, slow corner
proc eco_clock_arrival {inst pin} {
  set sta_pin [sta::find_pin [$inst getName]/$pin]
  if {$sta_pin eq "" || $sta_pin eq "NULL"} {
    error "eco clock: no pin [$inst getName]/$pin"
  }
  set arrival [get_property $sta_pin arrival_max_rise]
  if {$arrival eq ""} {
    error "eco clock: no arrival at [$inst getName]/$pin"
  }
  return $arrival
}

# Clock path of a sink, from the cell that drives its clock pin up to the
# root: buffers and gates, nearest first
proc eco_clock_chain {inst pin} {
  set chain {}
  while {1} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    lappend chain $inst
    if {[eco_clock_is_gate $inst]} {
      set pin CLK
    } elseif {[eco_clock_is_buffer $inst]} {
      set pin A
    } else {
      break
    }
  }
  return $chain
}

# Sinks below a buffer: {flops gates blocks}
array set below_cache {}
proc eco_clock_below {inst} {
  global below_cache
  set key [$inst getName]
  if {[info exists below_cache($key)]} {
    return $below_cache($key)
  }
  set flops {}
  set gates {}
  set blocks {}
  set stack [list $inst]
  while {[llength $stack]} {
    set stack [lassign $stack cell]
    set out [expr {[eco_clock_is_gate $cell] ? "GCLK" : "Y"}]
    set net [[$cell findITerm $out] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      if {[eco_clock_is_buffer $sink]} {
        lappend stack $sink
      } elseif {[eco_clock_is_gate $sink]} {
        lappend gates $sink
        lappend stack $sink
      } elseif {[[$sink getMaster] isBlock]} {
        lappend blocks $sink
      } elseif {[[$sink getMaster] isSequential]} {
        lappend flops $sink
      }
    }
  }
  set below_cache($key) [list $flops $gates $blocks]
  return $below_cache($key)
}

# Mean clock arrival over all the top's flops
set sum 0.0
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [eco_clock_is_gate $inst]} {
    continue
  }
  if {[$inst findITerm CLK] eq "NULL" || [[$inst findITerm CLK] getNet] eq "NULL"} {
    continue
  }
  set sum [expr {$sum + [eco_clock_arrival $inst CLK]}]
  incr count
}
if {$count == 0} {
  error "eco clock: no flop with a clock"
}
set target [expr {$sum / $count}]
puts [format "eco clock: mean clock arrival of %d flops %.1f ps at the slow corner" $count $target]

# Setup paths below the margin, read in full before any other query
set ends [find_timing_paths -path_delay max -corner slow -group_path_count $max_paths \
  -endpoint_path_count 1 -sort_by_slack -slack_max $margin]
# The database instance of a path's start or end pin, or NULL at a port
proc eco_clock_pin_inst {pin} {
  if {[$pin is_top_level_port]} {
    return NULL
  }
  return [sta::sta_to_db_inst [$pin instance]]
}

set records {}
foreach path_end $ends {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  lappend records [list [get_full_name $start] [get_full_name $end] [get_property $path_end slack] \
    [eco_clock_pin_inst $start] [eco_clock_pin_inst $end]]
}
set ends {}
puts "eco clock: [llength $records] setup paths below $margin ps at the slow corner"

# Slack (ps) of the setup checks captured below a stage from outside it
proc eco_clock_room_into {flops gates} {
  set inside [dict create]
  foreach flop $flops {
    dict set inside $flop 1
  }
  set pins {}
  foreach flop $flops {
    foreach name {D SI SE} {
      set pin [sta::find_pin [$flop getName]/$name]
      if {$pin ne "" && $pin ne "NULL"} {
        lappend pins $pin
      }
    }
  }
  foreach gate $gates {
    lappend pins [sta::find_pin [$gate getName]/ENA]
  }
  set ends [find_timing_paths -to $pins -path_delay max -corner slow -group_path_count 5000 \
    -endpoint_path_count 20 -sort_by_slack]
  set worst 1e30
  foreach path_end $ends {
    if {[dict exists $inside [eco_clock_pin_inst [get_property $path_end startpoint]]]} {
      continue
    }
    set worst [expr {min($worst, [get_property $path_end slack])}]
  }
  return $worst
}

# Delay stages taken out: instance name -> delay (ps)
set removed [dict create]
proc eco_clock_shift {chain} {
  set shift 0.0
  foreach inst $chain {
    if {[dict exists $::removed [$inst getName]]} {
      set shift [expr {$shift + [dict get $::removed [$inst getName]]}]
    }
  }
  return $shift
}

# Delay added in front of gates: gate name -> delay (ps)
set delayed [dict create]
proc eco_clock_added {chain} {
  set added 0.0
  foreach inst $chain {
    if {[dict exists $::delayed [$inst getName]]} {
      set added [expr {$added + [dict get $::delayed [$inst getName]]}]
    }
  }
  return $added
}

# Port registers: the registers that a data input reaches or that reach a
# data output, with no register between. The clocks and the scan ports are
# not data ports: the scan enable reaches every scan flop, and the shift
# mode's port skew limit (0.5 ns) is more than ECO_CLOCK_DELAY_STAGES can add.
set port_registers [dict create]
set data_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni {clk reg_clk scan_en} && ![string match scan_in* $name]} {
    lappend data_inputs $port
  }
}
set data_outputs {}
foreach port [all_outputs] {
  if {![string match scan_out* [get_full_name $port]]} {
    lappend data_outputs $port
  }
}
set port_pins {}
foreach path_end [find_timing_paths -from $data_inputs -path_delay max -corner slow \
    -group_path_count 100000 -endpoint_path_count 1] {
  lappend port_pins [get_property $path_end endpoint]
}
foreach port $data_outputs {
  foreach path_end [find_timing_paths -to $port -path_delay max -corner slow \
      -group_path_count 1000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
    lappend port_pins [get_property $path_end startpoint]
  }
}
foreach pin $port_pins {
  if {[$pin is_top_level_port]} {
    continue
  }
  dict set port_registers [sta::sta_to_db_inst [$pin instance]] 1
}
puts "eco clock: [dict size $port_registers] port registers"
unset port_pins

# Worst setup slack (ps) of the paths launched below a gate into registers
# outside it, and worst hold slack (ps) at the fast corner of the paths
# captured below it from outside
proc eco_clock_gate_room {flops} {
  set inside [dict create]
  set clocks {}
  set ins {}
  foreach flop $flops {
    dict set inside $flop 1
    lappend clocks [sta::find_pin [$flop getName]/CLK]
    foreach name {D SI SE} {
      set pin [sta::find_pin [$flop getName]/$name]
      if {$pin ne "" && $pin ne "NULL"} {
        lappend ins $pin
      }
    }
  }
  set out 1e30
  foreach path_end [find_timing_paths -from $clocks -path_delay max -corner slow \
      -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
    set end_inst [eco_clock_pin_inst [get_property $path_end endpoint]]
    if {$end_inst ne "NULL" && [dict exists $inside $end_inst]} {
      continue
    }
    set out [get_property $path_end slack]
    break
  }
  # A path launched below the same gate keeps its hold slack
  set hold 1e30
  foreach path_end [find_timing_paths -to $ins -path_delay min -corner fast \
      -group_path_count 5000 -endpoint_path_count 20 -sort_by_slack] {
    set start_inst [eco_clock_pin_inst [get_property $path_end startpoint]]
    if {$start_inst ne "NULL" && [dict exists $inside $start_inst]} {
      continue
    }
    set hold [get_property $path_end slack]
    break
  }
  return [list $out $hold]
}

# The gate nearest a capture register on its clock path, or NULL; a gate
# whose enable is the endpoint is its own
proc eco_clock_capture_gate {capture capture_chain} {
  if {[eco_clock_is_gate $capture]} {
    return $capture
  }
  foreach inst $capture_chain {
    if {[eco_clock_is_gate $inst]} {
      return $inst
    }
  }
  return NULL
}

set lines {}
set unmet 0
foreach record $records {
  lassign $record start end slack launch capture
  if {$launch eq "NULL" || $capture eq "NULL"} {
    puts "eco clock: $start -> $end: a port at either end, left alone"
    continue
  }
  set launch_chain [eco_clock_chain $launch CLK]
  set capture_chain [eco_clock_chain $capture CLK]
  if {[eco_clock_is_gate $capture]} {
    set capture_chain [linsert $capture_chain 0 $capture]
  }
  set predicted [expr {$slack + [eco_clock_shift $launch_chain] - [eco_clock_shift $capture_chain]
                       + [eco_clock_added $capture_chain] - [eco_clock_added $launch_chain]}]
  if {$predicted >= $margin} {
    continue
  }
  foreach stage $launch_chain {
    set name [$stage getName]
    if {$stage in $capture_chain || [dict exists $removed $name]
        || ![eco_clock_is_buffer $stage] || ![string match $pattern $name]} {
      continue
    }
    lassign [eco_clock_below $stage] flops gates blocks
    if {[llength $blocks] || [llength $flops] > $max_flops || [llength $flops] == 0} {
      continue
    }
    set delay [expr {[eco_clock_arrival $stage Y] - [eco_clock_arrival $stage A]}]
    set earliest 1e30
    foreach flop $flops {
      set arrival [expr {[eco_clock_arrival $flop CLK] - [eco_clock_shift [eco_clock_chain $flop CLK]]}]
      set earliest [expr {min($earliest, $arrival)}]
    }
    if {$earliest - $delay < $target} {
      puts [format "eco clock: %s (%.1f ps) kept: its earliest flop would come at %.1f ps" \
        $name $delay [expr {$earliest - $delay}]]
      continue
    }
    set into [eco_clock_room_into $flops $gates]
    # Stages already taken out above or below this one move the same captures
    set moved [eco_clock_shift [eco_clock_chain [lindex $flops 0] CLK]]
    if {$into - $moved - $delay < $room} {
      puts [format "eco clock: %s (%.1f ps) kept: setup into its flops %.1f ps" $name $delay [expr {$into - $moved}]]
      continue
    }
    dict set removed $name $delay
    set predicted [expr {$predicted + $delay}]
    lappend lines [format "%s %.1f %d %.1f %.1f" $name $delay [llength $flops] $earliest $target]
    puts [format "eco clock: %s out (%.1f ps, %d flops below from %.1f ps, setup into them %.1f ps): %s -> %s predicted %.1f ps" \
      $name $delay [llength $flops] $earliest [expr {$into - $moved}] $start $end $predicted]
    if {$predicted >= $margin} {
      break
    }
  }
  set gate [eco_clock_capture_gate $capture $capture_chain]
  if {$predicted < $margin && $delay_stages_max > 0 && $gate ne "NULL" && $gate ni $launch_chain} {
    set gate_name [$gate getName]
    lassign [eco_clock_below $gate] flops gates blocks
    set ports {}
    foreach flop $flops {
      if {[dict exists $port_registers $flop]} {
        lappend ports [$flop getName]
      }
    }
    set already [expr {[dict exists $delayed $gate_name] ? [dict get $delayed $gate_name] : 0.0}]
    set have [expr {int(round($already / $stage_ps))}]
    if {[llength $blocks] || [llength $ports]} {
      puts "eco clock: $gate_name kept: [llength $blocks] hardened blocks and [llength $ports] port registers\
 below it [lrange $ports 0 2]"
    } elseif {$have < $delay_stages_max} {
      lassign [eco_clock_gate_room $flops] out hold
      # The slacks were read before any change: the delay already added here
      # is taken off them.
      set out_left [expr {$out - $already - $room}]
      set hold_left [expr {$hold - $fast_ratio * $already - $hold_floor}]
      set want [expr {int(ceil(($margin - $predicted) / $stage_ps))}]
      set fit [expr {min($delay_stages_max - $have, int(floor($out_left / $stage_ps)),
                         int(floor($hold_left / ($fast_ratio * $stage_ps))))}]
      set stages [expr {min($want, $fit)}]
      if {$stages < 1} {
        puts [format "eco clock: %s kept: setup out of its flops %.1f ps, hold into them %.1f ps" \
          $gate_name [expr {$out - $already}] [expr {$hold - $fast_ratio * $already}]]
      } else {
        set add [expr {$stages * $stage_ps}]
        dict set delayed $gate_name [expr {$already + $add}]
        set predicted [expr {$predicted + $add}]
        lappend lines [format "delay %s %d %.1f %d %.1f" $gate_name $stages $add [llength $flops] \
          [expr {$out - $already}]]
        puts [format "eco clock: %d delay stages before %s (%.1f ps, %d flops below, setup out of them %.1f ps,\
 hold into them %.1f ps): %s -> %s predicted %.1f ps" $stages $gate_name $add [llength $flops] \
          [expr {$out - $already}] [expr {$hold - $fast_ratio * $already}] $start $end $predicted]
      }
    }
  }
  if {$predicted < $margin} {
    incr unmet
    puts [format "eco clock: %s -> %s (%.1f ps): no further stage to take out, predicted %.1f ps" \
      $start $end $slack $predicted]
  }
}

set stream [open $list_file w]
puts $stream "# Clock changes (flow/top/eco_clock.tcl). A stage to take out: instance, delay ps, flops below,\
 earliest arrival ps, mean ps. A gate to delay: delay, gate, stages, delay ps, flops below, setup room ps"
if {[llength $lines]} {
  puts $stream [join $lines "\n"]
}
close $stream
puts "eco clock: [dict size $removed] delay stages to take out, [dict size $delayed] gates to delay,\
 $unmet paths left below $margin ps"
