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
# The session writes no database (the extractor reorders the wires of the
# database that it reads). It writes ECO_CLOCK_LIST, one stage a line:
# instance, delay (ps), flops below, their earliest arrival (ps), the
# mean (ps). The cell ECO's repair step (ECO_CELLS_CLOCK_REMOVE) takes the
# stages out and routes the changed nets.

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
  set predicted [expr {$slack + [eco_clock_shift $launch_chain] - [eco_clock_shift $capture_chain]}]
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
  if {$predicted < $margin} {
    incr unmet
    puts [format "eco clock: %s -> %s (%.1f ps): no further stage to take out, predicted %.1f ps" \
      $start $end $slack $predicted]
  }
}

set stream [open $list_file w]
puts $stream "# Clock delay stages to take out (flow/top/eco_clock.tcl): instance, delay ps, flops below, earliest arrival ps, mean ps"
if {[llength $lines]} {
  puts $stream [join $lines "\n"]
}
close $stream
puts "eco clock: [dict size $removed] delay stages to take out, $unmet paths left below $margin ps"
