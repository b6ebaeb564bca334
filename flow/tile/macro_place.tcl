# SRAM at the west edge, mirrored so its pins face east into the core

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend srams $inst
  }
}
if {[llength $srams] != 1} {
  error "macro placement: expected one fakeregfile_128x64, found [llength $srams]"
}
set sram [lindex $srams 0]
set master [$sram getMaster]

# Centred on the core height, on a 2.16 um step so that its M4 pins stay on
# track and its edges on the row grid.
set step [expr {round(2.16 * $dbu)}]
set centre [expr {([$core yMin] + [$core yMax]) / 2}]
set y [expr {(($centre - [$master getHeight] / 2) / $step) * $step}]
set x [$core xMin]

place_macro -macro_name [$sram getName] \
  -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
  -orientation MY -exact
$sram setPlacementStatus FIRM

puts "SRAM [$sram getName] at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] MY"

# Keep the strip in front of the SRAM pins free of logic in global
# placement, so that the hold buffers its inputs need can later be legalized
# next to them. The blockage is soft for that reason, and it starts clear of
# the row end caps.
set halo [expr {round(1.62 * $dbu)}]
set strip [expr {round(4.32 * $dbu)}]
set box [$sram getBBox]
set x_low [expr {[$box xMax] + $halo}]
create_blockage -region [list [expr {double($x_low) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
  [expr {double($x_low + $strip) / $dbu}] [expr {double([$box yMax]) / $dbu}]] -soft
