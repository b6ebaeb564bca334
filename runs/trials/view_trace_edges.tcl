# Transitions that the top delivers at the tile pins, one corner a session
# (openroad), read as view_trace_views.tcl reads the top

source [file dirname [info script]]/view_trace_common.tcl

set corner [setting CORNER]
set views [setting VIEWS]
set spef_corner [dict get {slow SS fast FF} $corner]
set signoff_liberty build/signoff/mld_top/liberty/opt/orfs/flow/platforms/asap7/lib/NLDM
foreach file [corner_liberty $corner] {
  if {[regexp {_SEQ_} $file]} {
    set file $signoff_liberty/[file tail $file]
  }
  read_liberty $file
}
read_liberty $views/mld_tile_$corner.lib
read_db build/signoff/mld_top/layout/final.odb
set spef build/signoff/mld_top/parasitics/$spef_corner.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set ::clock_tree_built 1
source constraints/mld_top.sdc
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }

set slowest {}
foreach tile [get_cells -filter "ref_name == mld_tile" *] {
  foreach pin [get_pins -of_objects $tile -filter "direction == input"] {
    set name [get_name [$pin port]]
    set kind [expr {$name eq "clk" ? "clock" : "data"}]
    foreach side {min max} {
      set slew [get_property $pin slew_$side]
      if {![string is double -strict $slew]} continue
      set key $kind,$side
      if {$side eq "min"} {
        if {![dict exists $slowest $key] || $slew < [lindex [dict get $slowest $key] 0]} {
          dict set slowest $key [list $slew [get_full_name $pin]]
        }
      } elseif {![dict exists $slowest $key] || $slew > [lindex [dict get $slowest $key] 0]} {
        dict set slowest $key [list $slew [get_full_name $pin]]
      }
    }
  }
}
dict for {key value} $slowest {
  puts "edge $corner $key $value"
}
