# Threshold voltage ECO on the routed top: one round of the finishing
# stage's swap loop (top.mk runs the rounds)
#
# Only cells are swapped between the kit's threshold voltage variants.
# ASAP7's R, L and SL variants of a cell have the same outline and the same
# pin shapes (their LEF macros differ only in the implant layer of the
# obstruction), so a swap leaves every wire where it is, no net needs
# routing again, and the extraction of the routed database stays valid for
# every round. No router or global route is loaded.
#
# Each round reads the database that the last round wrote, with the
# extraction of round 0, times it, chooses its swaps on that timing
# and writes them; the timing of the next round shows their effect. Swaps
# are not timed inside the session: after a swap, the session's annotation
# of the swapped cell's nets is not valid (on run P, 80 swaps read as
# -799.9 ps of setup in the session and as -28.1 ps from a fresh
# extraction of the written database), and reading the parasitics again in
# the same session stopped the tool (an index out of range in the timing
# graph).
#
# A round chooses:
#  - slew: the driver of each signal net with a load over the slew limit
#    goes to SLVT;
#  - setup: on each path below the setup margin at the slow corner, the
#    cells with the largest stage delays go to SLVT until the estimated
#    gain covers the miss;
#  - hold: on each path below the hold margin at the fast corner, LVT and
#    SLVT cells go to RVT, largest stage delay first.
# On a hold path the capture register comes first, and on a setup path the
# capture register or clock gate comes last. A cell is swapped only with
# room in the other check, taken over all its pins (a register's data pins
# carry its own checks), for the change that its stage delay suggests, and
# only once in the whole loop. A path that has no cell left to swap is
# listed.
#
# Files, in the results folder: round 0 extracts the routed database
# ECO_VT_INPUT into the objects folder's eco_vt.spef. Round n reads
# ECO_VT_INPUT (round 1) or
# 6_1_eco_vt_<n-1>.odb and writes 6_1_eco_vt_<n>.odb, and appends its
# swaps to the reports folder's 6_1_eco_vt_swaps.txt. It leaves
# 6_1_eco_vt_<n>.count with the number of swaps it made, which ends the
# loop at 0.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TOP_FLOW)/eco_procs.tcl

proc eco_vt_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set eco_round [eco_vt_env ECO_VT_ROUND 1]
set eco_setup_margin [eco_vt_env ECO_VT_SETUP_MARGIN 2.0]
set eco_hold_margin [eco_vt_env ECO_VT_HOLD_MARGIN 2.0]
# Slew limit (ps): the constraints' 200 ps less the flow's 10% margin
set eco_max_slew [eco_vt_env ECO_VT_MAX_SLEW_PS 180]
# Fraction of a stage's slow-corner delay that a swap is expected to change
set eco_gain [eco_vt_env ECO_VT_GAIN 0.2]
set eco_paths [eco_vt_env ECO_VT_PATHS 1000]

if {$eco_round <= 1} {
  set eco_input [eco_vt_env ECO_VT_INPUT 6_1_fill_unrepaired.odb]
} else {
  set eco_input 6_1_eco_vt_[expr {$eco_round - 1}].odb
}
set eco_output 6_1_eco_vt_$eco_round.odb
set eco_sdc 5_route.sdc
set eco_spef $::env(OBJECTS_DIR)/eco_vt.spef
set eco_swap_file $::env(REPORTS_DIR)/6_1_eco_vt_swaps.txt
file delete -force $::env(RESULTS_DIR)/6_1_eco_vt_$eco_round.count

load_design $eco_input $eco_sdc
set_propagated_clock [all_clocks]

# Round 0 only extracts, in a session that writes no database: the
# extractor reorders the routed wires in the database it reads, and a
# database written after it lost short M2 pieces on their way to the GDS
# (ten wires, vias or pins missing at sign-off's LVS on run P).
if {$eco_round == 0} {
  eco_extract $eco_spef
  eco_report as_routed
  set log [open $eco_swap_file w]
  puts $log "# Threshold voltage swaps of the finishing stage's ECO (flow/top/eco_vt.tcl): round, kind, instance, from, to"
  close $log
  close [open $::env(RESULTS_DIR)/6_1_eco_vt_0.count w]
  exit
}
foreach corner {slow fast} {
  read_spef -corner $corner $eco_spef
}
eco_report round_$eco_round

# Cells already swapped in an earlier round
set eco_done [dict create]
set log [open $eco_swap_file r]
foreach line [split [read $log] "\n"] {
  set fields [split $line " "]
  if {[llength $fields] == 5 && [string index $line 0] ne "#"} {
    dict set eco_done [lindex $fields 2] 1
  }
}
close $log

# The variant of a standard cell's master, or "" for anything else (the
# tiles, the SRAMs, and cells without the variant loaded)
proc eco_vt_variant {ref vt} {
  if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $ref -> base]} {
    return ""
  }
  set name ${base}_ASAP7_75t_$vt
  if {[get_lib_cells -quiet */$name] eq ""} {
    return ""
  }
  return $name
}

proc eco_vt_of {ref} {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $ref -> vt]} {
    return $vt
  }
  return ""
}

# Stages of a path: a list of {instance delay} for each cell whose input
# and output follow each other on the path, the launching register's clock
# to output included
proc eco_vt_stages {path_end} {
  set stages {}
  set prev_inst ""
  set prev_arr 0.0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arr [get_property $point arrival]
    set inst [get_cells -quiet -of_objects $pin]
    set inst_name ""
    if {$inst ne ""} {
      set inst_name [get_full_name $inst]
      if {$inst_name eq $prev_inst && [get_property $pin direction] eq "output"} {
        lappend stages [list $inst [expr {$arr - $prev_arr}]]
      }
    }
    set prev_inst $inst_name
    set prev_arr $arr
  }
  return $stages
}

# Worst slack (ps) over an instance's pins, min or max. The inputs count
# too: a register's data pins carry its own setup and hold checks, and an
# SLVT register needs more hold time than an LVT one (SDFHx1: 6.0 against
# 3.3 ps at the fast corner on run P, where a swapped capture register
# took its hold from -5.7 to -8.4 ps).
proc eco_vt_inst_slack {inst min_max} {
  set worst 1e30
  foreach pin [get_pins -quiet -of_objects $inst] {
    set slack [get_property $pin slack_$min_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Chosen swaps of this round: instance name -> {kind from to}
set eco_chosen [dict create]

proc eco_vt_free {name ref vt} {
  return [expr {![dict exists $::eco_done $name] && ![dict exists $::eco_chosen $name]
    && [eco_vt_of $ref] ne $vt && [eco_vt_variant $ref $vt] ne ""}]
}

proc eco_vt_choose {kind inst ref vt} {
  dict set ::eco_chosen [get_full_name $inst] \
    [list $kind $ref [eco_vt_variant $ref $vt] [sta::sta_to_db_inst $inst]]
}

# Slew: drivers of nets over the limit go to SLVT, with hold room for the
# change
proc eco_vt_slew {limit_ps hold_margin} {
  set over 0
  set picked 0
  foreach net [get_nets -hierarchical *] {
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL"} {
      continue
    }
    set worst 0.0
    foreach pin [sta::net_load_pins $net] {
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
    if {$worst <= $limit_ps} {
      continue
    }
    incr over
    foreach driver [sta::net_driver_pins $net] {
      set inst [get_cells -quiet -of_objects $driver]
      if {$inst eq ""} {
        continue
      }
      set ref [get_property $inst ref_name]
      if {[eco_vt_free [get_full_name $inst] $ref SL]
          && [eco_vt_inst_slack $inst min] >= $hold_margin + 5.0} {
        eco_vt_choose slew $inst $ref SL
        incr picked
      }
    }
  }
  puts [format "eco vt slew: %d nets over %.0f ps, %d drivers to SL" $over $limit_ps $picked]
}

# Setup or hold swaps on the paths below the margin
proc eco_vt_paths {kind margin other_margin gain max_paths} {
  if {$kind eq "setup"} {
    set delay max
    set corner slow
    set other min
    set vt SL
  } else {
    set delay min
    set corner fast
    set other max
    set vt R
  }
  set ends [find_timing_paths -path_delay $delay -corner $corner -group_path_count $max_paths \
    -endpoint_path_count 1 -sort_by_slack -slack_max $margin]
  # Everything is read from the paths first: a slack query on a pin starts
  # a search that frees the path ends (the tool stopped with a segmentation
  # fault when the queries came between them).
  set records {}
  foreach path_end $ends {
    set stages [eco_vt_stages $path_end]
    # A hold path's capture register is a candidate too, ahead of the
    # path's cells: the slower variant needs less hold time, which helps
    # where the path has no cell at all (a tile's output straight into a
    # register). Its stage delay is set to give it the largest setup room.
    # On a setup path the capture register or clock gate comes last, with
    # no estimated gain (the faster variant's setup time is not smaller
    # everywhere in the tables).
    set capture [get_cells -quiet -of_objects [$path_end pin]]
    if {$capture ne "" && [regexp {^(SDF|DFF|ASYNC_DFF|ICG)} [get_property $capture ref_name]]} {
      if {$kind eq "hold"} {
        set stages [linsert $stages 0 [list $capture 1e6]]
      } else {
        lappend stages [list $capture 0.0]
      }
    }
    lappend records [list [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e12}] $stages]
  }
  set path_count [llength $ends]
  set ends {}
  set picked 0
  set stuck 0
  foreach record $records {
    lassign $record endpoint slack path_stages
    set need [expr {$margin - $slack}]
    set stages {}
    foreach stage $path_stages {
      lassign $stage inst stage_delay
      set ref [get_property $inst ref_name]
      if {$kind eq "hold" && [eco_vt_of $ref] eq "R"} {
        continue
      }
      if {[eco_vt_free [get_full_name $inst] $ref $vt]} {
        lappend stages [list $inst $stage_delay]
      }
    }
    set gained 0.0
    set on_path 0
    foreach stage [lsort -real -decreasing -index 1 $stages] {
      if {$gained >= $need} {
        break
      }
      lassign $stage inst stage_delay
      set name [get_full_name $inst]
      if {[dict exists $::eco_chosen $name]} {
        continue
      }
      # A hold path's stage delays are the fast corner's, about half the
      # slow corner's. A faster register also needs 2 to 3 ps more hold time
      # at its data pins, so a setup swap keeps at least 4 ps in hand.
      if {$kind eq "setup"} {
        set room [expr {$other_margin + max(4.0, 0.5 * $gain * $stage_delay) + 1.0}]
      } elseif {$stage_delay >= 1e6} {
        set room [expr {$other_margin + 15.0}]
      } else {
        set room [expr {$other_margin + 2.0 * $gain * 2.0 * $stage_delay + 2.0}]
      }
      if {[eco_vt_inst_slack $inst $other] < $room} {
        continue
      }
      eco_vt_choose $kind $inst [get_property $inst ref_name] $vt
      incr picked
      incr on_path
      if {$stage_delay >= 1e6} {
        # The register's gain is not known: the path is timed again first.
        break
      }
      set gained [expr {$gained + $gain * $stage_delay}]
    }
    if {$on_path == 0 && $gained < $need} {
      incr stuck
      if {$stuck <= 40} {
        puts [format "eco vt %s: no cell to swap on the path to %s (%.1f ps)" $kind $endpoint $slack]
      }
    }
  }
  puts [format "eco vt %s: %d paths below %.1f ps, %d cells to %s, %d paths with none" \
    $kind $path_count $margin $picked $vt $stuck]
}

proc eco_vt_count {} {
  set counts [dict create L 0 R 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set vt [eco_vt_of [[$inst getMaster] getName]]
    if {$vt ne ""} {
      dict incr counts $vt
    }
  }
  return $counts
}

puts "eco vt round $eco_round: cells by threshold voltage: [eco_vt_count]"
eco_vt_slew $eco_max_slew $eco_hold_margin
eco_vt_paths setup $eco_setup_margin $eco_hold_margin $eco_gain $eco_paths
eco_vt_paths hold $eco_hold_margin $eco_setup_margin $eco_gain $eco_paths

# The swaps go into the database last; nothing is timed after them.
set db [ord::get_db]
set log [open $eco_swap_file a]
foreach name [lsort [dict keys $eco_chosen]] {
  lassign [dict get $eco_chosen $name] kind from to inst
  set master [$db findMaster $to]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco vt: cannot swap $name to $to"
  }
  if {![$inst swapMaster $master]} {
    error "eco vt: swap of $name to $to refused"
  }
  puts $log "$eco_round $kind $name $from $to"
}
close $log
puts "eco vt round $eco_round: [dict size $eco_chosen] swaps"

orfs_write_db $::env(RESULTS_DIR)/$eco_output
set count [open $::env(RESULTS_DIR)/6_1_eco_vt_$eco_round.count w]
puts $count [dict size $eco_chosen]
close $count
