# Picture of the top's clock tree: trunk, tree buffers, gates and their delay
# stages, with the other cells hidden

read_db $::env(TOP_IMAGE_ODB)

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

# Highlight groups: 0 trunk, 1 tree buffers, 2 clock gates, 3 free-running
# gates, 4 delay stages in front of gates, 5 flops behind free-running gates
proc clock_output {inst} {
  set net [[$inst findITerm Y] getNet]
  return [expr {$net ne "NULL" && [$net getSigType] eq "CLOCK"}]
}

set counts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set group ""
  if {[string match clk_trunk* $name] || [string match clk_tile_tap* $name]} {
    set group 0
  } elseif {[string match ICG* $master]} {
    set group [expr {[string match *free_gate* $name] ? 3 : 2}]
  } elseif {[regexp {_delay[0-9]+$} $name]} {
    set group 4
  } elseif {[string match BUF* $master] && [clock_output $inst]} {
    set group 1
  } elseif {[[$inst getMaster] isSequential] && [$inst findITerm CLK] ne "NULL"} {
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL" && [string match *free_gate* [$net getName]]} {
      set group 5
    }
  }
  if {$group ne ""} {
    gui::highlight_inst $name $group
    dict incr counts $group
  }
}
puts "clock image: [lsort -stride 2 -index 0 $counts]"

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Instances/Macro" visible true
save_image -area $area -width 2400 $::env(TOP_IMAGE)
