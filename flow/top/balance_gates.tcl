# Gated branches brought into line

# The tree builder leaves a clock gate's branch early by up to 200 ps, and
# with it the gate, which then samples its enable that much ahead of the
# flops that launch it. Delay stages in front of each early gate bring its
# flops to the mean arrival of the ungated flops, or of all flops when every
# flop has a gate. Arrivals are read at the slow corner.
proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc clock_sinks {net} {
  set gates {}
  set flops {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [clock_loads $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        lappend gates $inst
      } elseif {[[$inst getMaster] isSequential]} {
        lappend flops $iterm
      }
    }
  }
  return [list $gates $flops]
}

proc mean_arrival {flops} {
  set sum 0.0
  set count 0
  foreach iterm $flops {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$sum / $count}]
}

set block [ord::get_db_block]
set stage_master [[ord::get_db] findMaster $::env(GATE_DELAY_CELL)]
set stage_delay $::env(GATE_DELAY_PS)
lassign [clock_sinks [$block findNet $::env(TOP_FLOP_CLOCK_NET)]] gates ungated
set gated {}
foreach gate $gates {
  lappend gated {*}[lindex [clock_sinks [[$gate findITerm GCLK] getNet]] 1]
}
set target [mean_arrival [expr {[llength $ungated] ? $ungated : $gated}]]
if {$target eq ""} {
  error "gate balance: no flop behind $::env(TOP_FLOP_CLOCK_NET)"
}

set stages 0
set moved 0
foreach gate $gates {
  lassign [clock_sinks [[$gate findITerm GCLK] getNet]] inner flops
  set arrival [mean_arrival $flops]
  if {$arrival eq ""} {
    continue
  }
  set count [expr {int(floor(($target - $arrival) / $stage_delay))}]
  if {$count <= 0} {
    continue
  }
  set location [$gate getLocation]
  for {set stage 0} {$stage < $count} {incr stage} {
    set buffer [odb::dbInst_create $block $stage_master "[$gate getName]_delay$stage"]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    set clock_net [[$gate findITerm CLK] getNet]
    set delayed [odb::dbNet_create $block "[$gate getName]_delay${stage}_clk"]
    $delayed setSigType CLOCK
    [$buffer findITerm A] connect $clock_net
    [$buffer findITerm Y] connect $delayed
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $delayed
  }
  incr stages $count
  incr moved
}
puts [format "gate balance: target %.1f ps, %d delay stages in front of %d of %d clock gates" \
  $target $stages $moved [llength $gates]]
