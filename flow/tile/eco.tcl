# Routed-tile ECO before the final reports
#
# The ungated branch of the input valid registers (fd_valid_q, mx_valid_q,
# rst_n_q and the phase counter) is balanced by a chain of delay buffers
# and lands about 47 ps after the mean arrival at the port registers, over
# the 44.4 ps that port budgets allow. We swap the chain's last buffers to
# the SLVT cell of the same footprint, which takes about 2 ps each off the
# branch at SS without touching placement or routing.

set block [ord::get_db_block]
set swap_count 6
set swap_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]

set flop [$block findInst {mx_valid_q$_DFF_P_}]
if {$flop eq "NULL"} {
  error "eco: no mx_valid_q register"
}

# Walk up the clock from the register and take the delay buffers nearest it.
set swapped {}
set iterm [$flop findITerm CLK]
while {[llength $swapped] < $swap_count} {
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    break
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match "delaybuf_*" [$inst getName]] && $master eq "BUFx12f_ASAP7_75t_L"} {
    $inst swapMaster $swap_master
    lappend swapped [$inst getName]
  }
  set iterm [$inst findITerm A]
  if {$iterm eq "NULL"} {
    break
  }
}
if {[llength $swapped] != $swap_count} {
  error "eco: found [llength $swapped] of $swap_count delay buffers on the valid registers' clock"
}
puts "eco: [join $swapped] now BUFx12f_ASAP7_75t_SL"

# Scan input hold
#
# The scan input reaches the chain's first flop through the port buffer and
# a hold buffer only, and the tile with pins off the bands' last track
# missed hold there by 1.8 ps at FF. The LVT buffers on that path move to
# RVT, which delays it by about 2 ps, and the leaf clock buffer of that
# flop to SLVT, which brings its capture edge about 3 ps earlier. All keep
# their footprint, so no wire moves.
proc vt_twin {inst flavour} {
  set name [regsub {_ASAP7_75t_[LRS]+$} [[$inst getMaster] getName] "_ASAP7_75t_$flavour"]
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco: no $name for [$inst getName]"
  }
  $inst swapMaster $master
  return "[$inst getName] $name"
}

set net [[$block findBTerm scan_in] getNet]
set first_flop "NULL"
set scan_swaps {}
for {set depth 0} {$depth < 8 && $first_flop eq "NULL"} {incr depth} {
  set buffer "NULL"
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set first_flop [$iterm getInst]
    } elseif {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffer [$iterm getInst]
    }
  }
  if {$first_flop ne "NULL" || $buffer eq "NULL"} {
    break
  }
  if {[string match *_ASAP7_75t_L [[$buffer getMaster] getName]]} {
    lappend scan_swaps [vt_twin $buffer R]
  }
  set net [[$buffer findITerm Y] getNet]
}
if {$first_flop eq "NULL"} {
  error "eco: no scan flop behind the scan input"
}
set leaf [[[$first_flop findITerm CLK] getNet] getFirstOutput]
if {$leaf eq "NULL" || ![string match BUF*_ASAP7_75t_L [[[$leaf getInst] getMaster] getName]]} {
  error "eco: no LVT leaf clock buffer at [$first_flop getName]"
}
lappend scan_swaps [vt_twin [$leaf getInst] SL]
puts "eco: scan input path [join $scan_swaps {, }]"
