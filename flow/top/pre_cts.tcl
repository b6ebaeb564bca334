# Placed clk trunk for the tiles, a delay chain for the top's own flops,
# and clock gates cloned by column

set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set ::trunk_dbu $dbu

lassign $::env(TILE_ORIGIN) origin_x origin_y
lassign $::env(TILE_PITCH) column_pitch row_pitch
set tile_width [expr {double([[[ord::get_db] findMaster mld_tile] getWidth]) / $dbu}]
set ::trunk_origin_x $origin_x
set ::trunk_pitch $column_pitch
set ::trunk_gap [expr {$column_pitch - $tile_width}]

# The trunk runs along the south strip, 3.24 um below the south row, with
# the root at the port, a branch for each half of the array and a tap under
# each column's south tile clock pin, so that its legs are equal.
set trunk_y [expr {$origin_y - 3.24}]
set tap_xs {}
for {set column 0} {$column < 4} {incr column} {
  lappend tap_xs [expr {$origin_x + $column * $column_pitch + $tile_width / 2}]
}
set branch_xs [list [expr {([lindex $tap_xs 0] + [lindex $tap_xs 1]) / 2}] \
  [expr {([lindex $tap_xs 2] + [lindex $tap_xs 3]) / 2}]]
set root_x [expr {([lindex $branch_xs 0] + [lindex $branch_xs 1]) / 2}]

proc trunk_buffer {name x y input_net} {
  set inst [odb::dbInst_create [ord::get_db_block] $::trunk_master $name]
  $inst setLocation [expr {round($x * $::trunk_dbu)}] [expr {round($y * $::trunk_dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create [ord::get_db_block] ${name}_out]
  $output_net setSigType CLOCK
  [$inst findITerm Y] connect $output_net
  return $output_net
}

proc sink_column {iterm} {
  set box [[$iterm getInst] getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $::trunk_dbu}]
  set column [expr {int(floor(($x - $::trunk_origin_x + $::trunk_gap / 2) / $::trunk_pitch))}]
  return [expr {max(0, min(3, $column))}]
}

# Middle of a group of sinks, in database units
proc sink_centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# Sinks leave the port net first, so that only the root stays on it.
set clk_net [$block findNet clk]
set sinks {}
foreach iterm [$clk_net getITerms] {
  lappend sinks $iterm
  $iterm disconnect
}

# A tile's own tree takes about 400 ps at the slow corner, so its pins must
# see the clock that much ahead of the top's flops. The tiles therefore
# come straight off the trunk, and the flops hang on a chain of delay
# stages at the root, below which the tree builder works.
set root_net [trunk_buffer clk_trunk_root $root_x $trunk_y $clk_net]
set trunk_nets [list [$root_net getName]]
set flop_net $root_net
for {set stage 0} {$stage < $::env(TRUNK_DELAY_STAGES)} {incr stage} {
  set flop_net [trunk_buffer clk_trunk_delay_$stage $root_x [expr {$trunk_y - 1.08}] $flop_net]
  lappend trunk_nets [$flop_net getName]
}
set trunk_nets [lrange $trunk_nets 0 end-1]

set tile_tap_nets {}
foreach branch_x $branch_xs side {west east} {
  set branch_net [trunk_buffer clk_trunk_$side $branch_x $trunk_y $root_net]
  lappend trunk_nets [$branch_net getName]
  foreach tap_x $tap_xs {
    if {abs($tap_x - $branch_x) < $column_pitch} {
      set column [llength $tile_tap_nets]
      set tap_net [trunk_buffer clk_tile_tap_$column $tap_x $trunk_y $branch_net]
      lappend tile_tap_nets $tap_net
      lappend trunk_nets [$tap_net getName]
    }
  }
}
if {[llength $tile_tap_nets] != 4} {
  error "clock trunk: expected 4 tile taps, built [llength $tile_tap_nets]"
}

foreach iterm $sinks {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    $iterm connect [lindex $tile_tap_nets [sink_column $iterm]]
  } else {
    $iterm connect $flop_net
  }
}

# Flops without a clock gate of their own get one that is open in every
# cycle (its enable is the inverse of its test enable), one for each module.
# Left on the trunk's net, they got a register tree of their own from the
# tree builder, behind a delay chain that shared little with the gated
# branches, and launched 100 ps after the gates that their paths enable.
# With these gates every flop of the top sits one gate behind the trunk.
set scan_en_net [$block findNet scan_en]
set gate_master ""
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gate_master [$inst getMaster]
    break
  }
}
set inverter_master [[ord::get_db] findMaster INVx2_ASAP7_75t_R]
set free_flops [dict create]
foreach iterm [$flop_net getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || ![[$inst getMaster] isSequential]
      || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set module [regsub {/[^/]*$} [$inst getName] ""]
  if {$module eq [$inst getName]} {
    set module top
  }
  dict lappend free_flops $module $iterm
}
set free_gates 0
dict for {module iterms} $free_flops {
  set name [expr {$module eq "top" ? "free_gate" : "$module/free_gate"}]
  set gate [odb::dbInst_create $block $gate_master $name]
  set inverter [odb::dbInst_create $block $inverter_master "${name}_inverter"]
  foreach inst [list $gate $inverter] {
    $inst setLocation {*}[sink_centre $iterms]
    $inst setPlacementStatus PLACED
  }
  set enable [odb::dbNet_create $block "${name}_enable"]
  [$inverter findITerm A] connect $scan_en_net
  [$inverter findITerm Y] connect $enable
  [$gate findITerm ENA] connect $enable
  [$gate findITerm SE] connect $scan_en_net
  [$gate findITerm CLK] connect $flop_net
  set gated [odb::dbNet_create $block "${name}_gclk"]
  $gated setSigType CLOCK
  [$gate findITerm GCLK] connect $gated
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $gated
  }
  incr free_gates
}
puts "clock trunk: $free_gates free-running gates for [llength [join [dict values $free_flops]]] ungated flops"

# Clock gates are cloned into groups of at most CLOCK_GATE_GROUP flops
# within one column and one strip. The feeder's staging gates each drive up to 300
# flops, and a gated tree that large put the gate 300 ps ahead of its
# flops, which no enable path could meet. Each clone sits among its own
# flops and shares the gate's enable.
proc sink_x {iterm} {
  set box [[$iterm getInst] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Strip of a sink: 0 south of the tile rows, 1 the middle channel, 2 north
# of them. Run C grouped by column only: the reset stage's copies in the
# north and south strips shared one clone in the middle channel, and the
# tree builder gave each copy an 85 um leaf from there, whose slew missed
# the limit at the typical corner.
set ::strip_rows {}
set tile_height [expr {double([[[ord::get_db] findMaster mld_tile] getHeight]) / $dbu}]
foreach row {0 1} {
  lappend ::strip_rows [expr {($origin_y + $row * $row_pitch + $tile_height / 2) * $dbu}]
}
proc sink_strip {iterm} {
  set box [[$iterm getInst] getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set strip 0
  foreach row_y $::strip_rows {
    if {$y > $row_y} {
      incr strip
    }
  }
  return $strip
}

set group_size $::env(CLOCK_GATE_GROUP)
set group_span $::env(CLOCK_GATE_SPAN)
set clones 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  if {[[$gate findITerm CLK] getNet] ne $flop_net} {
    continue
  }
  set columns [dict create]
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      dict lappend columns [list [sink_column $iterm] [sink_strip $iterm]] $iterm
    }
  }

  # Groups run west to east within each column and strip, of equal size, and each
  # spans at most CLOCK_GATE_SPAN, so that a clone's leaf nets stay short.
  set groups {}
  dict for {column iterms} $columns {
    set iterms [lsort -command {apply {{a b} {expr {[sink_x $a] - [sink_x $b]}}}} $iterms]
    set span [expr {double([sink_x [lindex $iterms end]] - [sink_x [lindex $iterms 0]]) / $::trunk_dbu}]
    set count [expr {max(int(ceil(double([llength $iterms]) / $group_size)), int(ceil($span / $group_span)))}]
    set size [expr {int(ceil(double([llength $iterms]) / $count))}]
    for {set first 0} {$first < [llength $iterms]} {incr first $size} {
      lappend groups [lrange $iterms $first [expr {$first + $size - 1}]]
    }
  }

  # The gate keeps the first group.
  foreach iterms [lrange $groups 1 end] {
    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$clones"]
    $clone setLocation {*}[sink_centre $iterms]
    $clone setPlacementStatus PLACED
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set gated [odb::dbNet_create $block "[$clone getName]_gclk"]
    $gated setSigType CLOCK
    [$clone findITerm GCLK] connect $gated
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $gated
    }
    incr clones
  }

  # The original gate moves to the middle of its own group.
  set iterms [lindex $groups 0]
  $gate setLocation {*}[sink_centre $iterms]
}
puts "clock trunk: $clones clock gate clones, [llength [$flop_net getITerms]] pins on [$flop_net getName]"

# The chains are stitched again now that each clone drives its own group,
# with the flops of one group together (scan_chains.tcl).
source $::env(TOP_FLOW)/scan_chains.tcl
scan_stitch [top_scan_chains]
if {[scan_check scan_en [top_scan_chains]]} {
  error "scan check failed after restitching by clock gate"
}

# The trunk is kept as placed. The tree builder finds the rest of the clock
# network from the constraints, gated branches included.
set_cts_config -skip_nets [join $trunk_nets " "]
