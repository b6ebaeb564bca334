# Shared procedures of the view trace sessions (flat and view-based)

source [file dirname [info script]]/../../scripts/report_common.tcl

# Tile copy of a pin, or top
proc tile_of {name} {
  if {[regexp {^(tiles\[[0-9]+\]\.tile)/} $name -> tile]} {
    return $tile
  }
  return top
}

# Key of a path through a tile port, the same in both kinds of session:
# out:<top endpoint> for a tile output into the top, in:<tile port> for a
# top path into a tile. Flat paths name the port by the port net inside the
# tile, which carries the port's name.
proc path_key {end} {
  set pins [[$end path] pins]
  set end_pin [lindex $pins 0]
  set end_name [get_full_name $end_pin]
  set end_tile [tile_of $end_name]
  if {$end_tile eq "top"} {
    foreach pin $pins {
      if {[tile_of [get_full_name $pin]] ne "top"} {
        return out:$end_name
      }
    }
    return ""
  }
  if {[$end_pin is_hierarchical] || [[$end_pin instance] is_leaf] && [get_name [[$end_pin instance] cell]] eq "mld_tile"} {
    return in:$end_name
  }

  # Flat: the first pin inside the tile, seen from the start
  set inside ""
  foreach pin $pins {
    if {[tile_of [get_full_name $pin]] ne $end_tile} break
    set inside $pin
  }
  if {$inside eq "" || $inside eq $pin} {
    return ""
  }
  set net [$inside net]
  return in:[get_full_name $net]
}

proc dump_keys {file side count} {
  set tiles [get_cells -filter "ref_name == mld_tile" *]
  set ends [find_timing_paths -path_delay $side -through [get_pins -of_objects $tiles] \
    -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  set out [open $file w]
  foreach end $ends {
    set key [path_key $end]
    if {$key eq ""} continue
    set pins [[$end path] pins]
    puts $out [format "%s\t%.3f\t%s\t%s" $key [sta::time_sta_ui [$end slack]] \
      [get_full_name [lindex $pins end]] [get_full_name [lindex $pins 0]]]
  }
  close $out
  puts "dumped [llength $ends] $side paths to $file"
}

# The chosen path in full, derated and then with every derate at 1
proc report_chosen {file side through to} {
  set out [open $file w]
  set options [list -path_delay $side -through [get_pins $through] -to [get_pins $to] \
    -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 4]
  puts $out "derated"
  puts $out [capture { report_checks {*}$options }]
  close $out
}
