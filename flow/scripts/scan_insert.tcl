# Full scan on an OpenROAD database: DFFHQN becomes SDFH and the flops of
# each clock domain are stitched into one chain, in placement order once the
# design is placed. SDFH has only QN, so every chain inverts at each stage,
# which the shift patterns must allow for.

proc scan_is_buffer {master} {
  return [regexp {^(BUF|INV|HB)[^_]*_ASAP7} [$master getName]]
}

proc scan_is_scan_flop {master} {
  return [regexp {^SDFH} [$master getName]]
}

proc scan_is_sequential {master} {
  return [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]
}

proc scan_output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc scan_input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc scan_net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Port whose clock reaches this pin, through buffers, inverters and gates
proc scan_clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} {
      set net [$clock_pin getNet]
    } elseif {[scan_is_buffer [$inst getMaster]]} {
      set net [[scan_input_iterm $inst] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Swap every DFFHQNx1..3 for the SDFH of the same drive and Vt, with SE on
# the scan enable port and SI left open for the stitcher.
proc scan_swap {scan_enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable]
    [$block findBTerm $scan_enable] connect $enable_net
  }

  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx[123]_ASAP7} [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }

  foreach inst $flops {
    regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$master eq "NULL"} {
      error "scan: no SDFHx${drive}_ASAP7_75t_$vt loaded"
    }
    set name [$inst getName]
    set placed [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
        continue
      }
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
    odb::dbInst_destroy $inst

    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $enable_net
    if {$placed ne "NONE" && $placed ne "UNPLACED"} {
      $inst setOrient $orient
      $inst setLocation {*}$location
      $inst setPlacementStatus PLACED
    }
  }
  puts "scan: [llength $flops] flops swapped to SDFH"
  return [llength $flops]
}

# Chain order: by name before placement, else a serpentine of horizontal
# stripes from the south edge up, each stripe about as tall as the step
# between its flops, the top stripe running west to east.
proc scan_order {flops} {
  set placed 1
  foreach inst $flops {
    if {![$inst isPlaced]} {
      set placed 0
    }
  }
  if {!$placed} {
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops]
  }

  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set width [expr {[$core xMax] - [$core xMin]}]
  set height [expr {[$core yMax] - [$core yMin]}]
  set stripes [expr {max(1, round(sqrt([llength $flops] * double($height) / $width)))}]
  set stripe_height [expr {double($height) / $stripes}]

  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set stripe [expr {min($stripes - 1, int(($y - [$core yMin]) / $stripe_height))}]
    if {($stripes - 1 - $stripe) % 2 == 0} {
      set along $x
    } else {
      set along [expr {-$x}]
    }
    lappend keyed [list $stripe $along [$inst getName] $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $entry 3]
  }
  return $ordered
}

# Net from which the first SI of the chain is fed: the scan input port's
# net, followed through the buffers that port buffering put after it.
proc scan_head_net {bterm} {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $net
  }
  for {set depth 0} {$depth < 16} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [scan_is_buffer [[$iterm getInst] getMaster]]} {
        set next [[scan_output_iterm [$iterm getInst]] getNet]
      }
    }
    if {$next eq "NULL"} {
      return $net
    }
    set net $next
  }
  return $net
}

# The pin that the chain's last QN drives: the scan output port itself or
# the input of the buffers in front of it. A buffer counts only while it
# drives nothing but the chain, since after repair the last flop's QN can
# reach its functional loads through the same buffer. A tie cell left from
# the RTL's constant is removed.
proc scan_tail_load {bterm} {
  set block [ord::get_db_block]
  set load $bterm
  set net [$bterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[scan_is_buffer [$inst getMaster]]} {
      if {[$net getITermCount] + [$net getBTermCount] > 2} {
        break
      }
      set load [scan_input_iterm $inst]
      set net [$load getNet]
      continue
    }
    if {[regexp {^TIE} [[$inst getMaster] getName]]} {
      $load disconnect
      if {[$net getITermCount] + [$net getBTermCount] <= 1} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
      }
    }
    break
  }
  return $load
}

# Remove buffers and inverters that drive nothing any more
proc scan_sweep {} {
  set block [ord::get_db_block]
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![scan_is_buffer [$inst getMaster]]} {
        continue
      }
      set output [scan_output_iterm $inst]
      set net [$output getNet]
      if {$net ne "NULL" && ([$net getITermCount] > 1 || [$net getBTermCount] > 0)} {
        continue
      }
      set input_net [[scan_input_iterm $inst] getNet]
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      if {$input_net ne "NULL" && [$input_net getITermCount] + [$input_net getBTermCount] == 0} {
        odb::dbNet_destroy $input_net
      }
      incr removed
      set again 1
    }
  }
  return $removed
}

# Stitch one chain per entry of chains, each {clock_port scan_in scan_out},
# from the scan flops that the clock port reaches. Earlier chain wiring is
# taken apart first, so this also restitches after placement.
proc scan_stitch {chains} {
  set block [ord::get_db_block]

  set domains {}
  foreach inst [$block getInsts] {
    if {[scan_is_scan_flop [$inst getMaster]]} {
      dict lappend domains [scan_clock_port [$inst findITerm CLK]] $inst
    }
  }
  foreach clock [dict keys $domains] {
    if {[lsearch -index 0 $chains $clock] < 0} {
      error "scan: [llength [dict get $domains $clock]] flops on clock '$clock' have no chain"
    }
  }

  foreach chain $chains {
    lassign $chain clock scan_in scan_out
    if {![dict exists $domains $clock]} {
      error "scan: no flops on clock $clock"
    }
    set flops [scan_order [dict get $domains $clock]]
    set head [scan_head_net [$block findBTerm $scan_in]]
    set tail [scan_tail_load [$block findBTerm $scan_out]]

    foreach inst $flops {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
    }
    $tail disconnect

    set previous $head
    foreach inst $flops {
      [$inst findITerm SI] connect $previous
      set previous [scan_net_of [$inst findITerm QN] "[$inst getName]_scan_q"]
    }
    $tail connect $previous
    puts "scan: chain $scan_in -> $scan_out on $clock, [llength $flops] flops"
  }
  set removed [scan_sweep]
  if {$removed} {
    puts "scan: removed $removed idle buffers from the old chain"
  }
}

# SI pins, and the scan output port, reached from a net through buffers
# and inverters
proc scan_reached {net scan_out {depth 0}} {
  set found {}
  if {$depth > 32} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $scan_out} {
      lappend found [list port $scan_out]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[scan_is_scan_flop [$inst getMaster]] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[scan_is_buffer [$inst getMaster]]} {
      set next [[scan_output_iterm $inst] getNet]
      if {$next ne "NULL"} {
        lappend found {*}[scan_reached $next $scan_out [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

# Every flop a scan flop with SE on the enable, every chain unbroken from
# its input port to its output port. Returns the number of faults.
proc scan_check {scan_enable chains} {
  set block [ord::get_db_block]
  set faults 0
  set scan_flops {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![scan_is_sequential $master]} {
      continue
    }
    if {![scan_is_scan_flop $master]} {
      puts "scan check: [$inst getName] is a [$master getName], not a scan flop"
      incr faults
      continue
    }
    lappend scan_flops $inst
    set se_net [[$inst findITerm SE] getNet]
    set source ""
    for {set depth 0} {$depth < 32 && $se_net ne "NULL"} {incr depth} {
      if {[$se_net getBTermCount]} {
        set source [[lindex [$se_net getBTerms] 0] getName]
        break
      }
      set driver [scan_driver $se_net]
      if {$driver eq "NULL" || ![scan_is_buffer [[$driver getInst] getMaster]]} {
        break
      }
      set se_net [[scan_input_iterm [$driver getInst]] getNet]
    }
    if {$source ne $scan_enable} {
      puts "scan check: SE of [$inst getName] is not driven from $scan_enable"
      incr faults
    }
  }

  set visited {}
  foreach chain $chains {
    lassign $chain clock scan_in scan_out
    set net [[$block findBTerm $scan_in] getNet]
    set length 0
    while {1} {
      if {$net eq "NULL"} {
        puts "scan check: chain from $scan_in breaks after $length flops"
        incr faults
        break
      }
      set reached [scan_reached $net $scan_out]
      if {[llength $reached] != 1} {
        puts "scan check: chain from $scan_in forks or breaks after $length flops ([llength $reached] loads)"
        incr faults
        break
      }
      lassign [lindex $reached 0] kind object
      if {$kind eq "port"} {
        break
      }
      if {[dict exists $visited [$object getName]]} {
        puts "scan check: chain from $scan_in loops at [$object getName]"
        incr faults
        break
      }
      dict set visited [$object getName] 1
      incr length
      set net [[$object findITerm QN] getNet]
    }
    puts "scan check: chain $scan_in -> $scan_out has $length flops"
  }
  if {[dict size $visited] != [llength $scan_flops]} {
    puts "scan check: [dict size $visited] of [llength $scan_flops] scan flops are on a chain"
    incr faults
  }
  puts "scan check: [llength $scan_flops] scan flops, $faults faults"
  return $faults
}
