# Picture of the placed top, cells coloured by unit and the power grid hidden

read_db $::env(TOP_IMAGE_ODB)

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

# Highlight groups: 0 feeder, 1 sequencer, 2 combiner, 3 register port,
# 4 reset and top-level cells such as repeaters
set colours {feeder 0 sequencer 1 combiner 2 registers 3 port 3 port_clk_side 3 reset 4}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set unit ""
  regexp {^([^/]+)/} [$inst getName] -> unit
  set group 4
  if {[dict exists $colours $unit]} {
    set group [dict get $colours $unit]
  }
  gui::highlight_inst [$inst getName] $group
}

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
save_image -area $area -width 2400 $::env(TOP_IMAGE)
