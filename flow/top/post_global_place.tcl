# Fences down, port buffers in, and the scan chains restitched in placement order

source $::env(TOP_FLOW)/scan_chains.tcl

set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# The count registers in the column bands may move again.
set released 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [string match "combiner/count*" [$inst getName]]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "count registers released: $released"

# Port buffers come after the fences so that each sits at its own pin
# rather than in the strip of the logic it serves.
buffer_ports

# Reset fan-out
#
# The reset pipeline's last stage reaches some 830 pins over the whole die,
# and its buffered wire across the strip was trial R's worst setup path
# after global routing (-48.8 ps into a combiner gate's enable). The RTL
# lets that stage be cloned in layout, so each column of each strip gets a
# copy beside its loads. Loads in the register side's clock domain stay on
# the original, which the crossing check names. The copies come after the
# port buffers, since buffer_ports refuses a netlist edited behind the
# parasitics estimate, and the estimate is made again at the end.
lassign $::env(TILE_ORIGIN) origin_x origin_y
lassign $::env(TILE_PITCH) column_pitch row_pitch
set dbu [$block getDbUnitsPerMicron]
set reset_flop [$block findInst {reset/pipelined_rst_n$_DFF_P_}]
set reset_inverter "NULL"
foreach iterm [[[$reset_flop findITerm QN] getNet] getITerms] {
  if {[$iterm isInputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
    set reset_inverter [$iterm getInst]
  }
}
if {$reset_inverter eq "NULL"} {
  error "reset fan-out: no inverter after [$reset_flop getName]"
}
set core_middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
set reset_groups [dict create]
foreach iterm [[[$reset_inverter findITerm Y] getNet] getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || [string match port/* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set column [expr {max(0, min(3, int(floor(($x / double($dbu) - $origin_x) / $column_pitch))))}]
  dict lappend reset_groups [expr {$y > $core_middle ? "north" : "south"}]$column $iterm
}
set copies 0
dict for {group iterms} $reset_groups {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set x [expr {$x / [llength $iterms]}]
  set y [expr {$y / [llength $iterms]}]
  set flop [odb::dbInst_create $block [$reset_flop getMaster] "reset/pipelined_rst_n_$group\$_DFF_P_"]
  set inverter [odb::dbInst_create $block [$reset_inverter getMaster] "reset/pipelined_rst_n_${group}_inverter"]
  foreach pin {CLK D SE SI} {
    [$flop findITerm $pin] connect [[$reset_flop findITerm $pin] getNet]
  }
  set inverted [odb::dbNet_create $block "reset/pipelined_rst_n_${group}_inverted"]
  set copy [odb::dbNet_create $block "reset/pipelined_rst_n_$group"]
  [$flop findITerm QN] connect $inverted
  [$inverter findITerm A] connect $inverted
  [$inverter findITerm Y] connect $copy
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $copy
  }
  foreach inst [list $flop $inverter] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  incr copies
}
puts "reset fan-out: $copies copies of the last stage, [llength [[[$reset_inverter findITerm Y] getNet] getITerms]] pins left on the original"

scan_stitch [top_scan_chains]
if {[scan_check scan_en [top_scan_chains]]} {
  error "scan check failed after restitching"
}
estimate_parasitics -placement
