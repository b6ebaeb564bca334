# Early tile abstract for the top level, one timing corner a session

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_SCRIPTS)/write_abstract.tcl

if {[llength $::env(CORNERS)] != 1} {
  error "tile views: one corner a session, got '$::env(CORNERS)'"
}
set view_corner $::env(CORNERS)
set odb_file $::env(TILE_VIEW_ODB)
set views $::env(TILE_VIEW_DIR)
file mkdir $views

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $odb_file
source $::env(PLATFORM_DIR)/setRC.tcl

# The stage comes from the flow's file name: wires from placement on, the
# built tree from CTS on.
set stage 0
regexp {^([0-9])_} [file tail $odb_file] -> stage
if {$stage >= 4} {
  set ::clock_tree_built 1
}

# The tile's own constraints, read without driving cells. write_timing_model
# would count a driving cell's delay into every arc, and OpenSTA lets no
# later set_input_transition replace one, so the command is stubbed while
# the SDC is read and the edges at the pins are set further down. Port
# delays, loads and derates are set aside by write_timing_model itself.
set ::tile_views 1
rename ::set_driving_cell ::tile_views_set_driving_cell
proc ::set_driving_cell {args} {}
source $::env(TILE_SDC)
rename ::set_driving_cell {}
rename ::tile_views_set_driving_cell ::set_driving_cell

# The final tile comes with its extracted parasitics beside it.
set spef_file [file rootname $odb_file].spef
if {$stage >= 6} {
  if {![file exists $spef_file]} {
    error "tile views: no parasitics $spef_file for [file tail $odb_file]"
  }
  read_spef $spef_file
} elseif {$stage >= 3} {
  estimate_parasitics -placement
}
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# Edges at the tile pins
#
# A view's arcs have no axis for the transition at a clock or data pin,
# and the top delivers a different one to each pin and copy (run PE: clock
# 9.8 to 51.6 ps at FF and 15.5 to 58.8 ps at SS, data up to 121.3 and
# 175.7 ps). Every early path in the view therefore starts from an ideal
# edge, and every late one from an edge at least as slow as any the top
# delivers. An ideal edge also keeps the early clock no later than flat
# timing has it, because the tile alone turns an edge at its port into a
# slower one at its first clock buffer (a 10 ps edge came 1.5 ps late at FF).
set slowest_edges [dict get {slow {60 180} typical {60 180} fast {55 125}} $view_corner]
set data_inputs [lmap port [all_inputs] { if {[get_full_name $port] eq "clk"} continue; set port }]
set_input_transition -min 0 [all_inputs]
set_input_transition -max [lindex $slowest_edges 0] [get_ports clk]
set_input_transition -max [lindex $slowest_edges 1] $data_inputs

set lib $views/mld_tile_$view_corner.lib
write_timing_model -scene $view_corner -library_name mld_tile_$view_corner $lib

# Early arcs and the tile's own variation
#
# write_timing_model gives each output one arc from the latest arrival at
# the port, which the top then also reads for hold, and it times the input
# checks with the derates set aside. Run PE's top read hold 10 ps better
# from such views than flat timing did. So each output gets a second arc,
# lowered to the earliest arrival (the top derates both arcs itself), and
# each check margin gets the change that the tile's derates make to the
# worst required time at that input.
proc output_arrivals {side transition} {
  set arrivals {}
  foreach end [find_timing_paths -path_delay $side -${transition}_to [all_outputs] \
      -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [lindex [[$end path] pins] 0]
    dict set arrivals [get_full_name $pin] [sta::time_sta_ui [[$end path] arrival]]
  }
  return $arrivals
}

# Required time at each data input, from its worst slack and its arrival.
# The port budgets stay as the SDC set them, because an input delay with a
# reference pin can be neither replaced nor unset.
proc input_required {inputs} {
  set required {}
  foreach port $inputs {
    set vertex [lindex [[sta::find_pin [get_full_name $port]] vertices] 0]
    foreach side {max min} {
      foreach transition {rise fall} {
        set slack [get_property $port slack_${side}_$transition]
        set arrival ""
        set paths [$vertex path_iterator $transition $side]
        while {[$paths has_next]} {
          set time [sta::time_sta_ui [[$paths next] arrival]]
          set arrival [expr {$arrival eq "" ? $time : [tcl::mathfunc::$side $arrival $time]}]
        }
        $paths finish
        set value ""
        if {[string is double -strict $slack] && $arrival ne ""} {
          set value [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
        }
        dict set required [get_full_name $port] $side $transition $value
      }
    }
  }
  return $required
}

# The tile timed with and without its derates
set derated_required [input_required $data_inputs]
unset_timing_derate
set nominal_required [input_required $data_inputs]
foreach transition {rise fall} {
  set earliest($transition) [output_arrivals min $transition]
  set latest($transition) [output_arrivals max $transition]
}

proc shift_values {line offset} {
  if {![regexp {^(\s*values\(")([^"]*)("\);\s*)$} $line -> head numbers tail]} {
    return $line
  }
  set shifted [lmap value [split $numbers ,] { format %.5f [expr {[string trim $value] + $offset}] }]
  return "$head[join $shifted ,]$tail"
}

# One timing group of a pin, as it goes into the view
proc view_timing_group {pin group} {
  set text [join $group "\n"]
  if {![regexp {timing_type : (\w+);} $text -> type]} {
    return $group
  }
  set offsets {}
  switch $type {
    rising_edge {
      foreach transition {rise fall} {
        set known [dict exists $::latest($transition) $pin]
        if {$known != [dict exists $::earliest($transition) $pin]} {
          error "tile views: $pin has a $transition arrival on one side only"
        }
        set offset 0.0
        if {$known} {
          set offset [expr {[dict get $::earliest($transition) $pin] - [dict get $::latest($transition) $pin]}]
        }
        if {$offset > 0.001} {
          error "tile views: earliest $transition arrival at $pin is [expr {$offset}] ps after the latest"
        }
        dict set offsets cell_$transition $offset
      }
      # OpenSTA keeps only one of two timing groups that differ in their
      # tables alone, and a distinct sdf_cond keeps both.
      set early [list [lindex $group 0] {        sdf_cond : "early";}]
      set table ""
      foreach line [lrange $group 1 end] {
        regexp {^\s*(\w+)\(.*\{\s*$} $line -> table
        if {[dict exists $offsets $table]} {
          set line [shift_values $line [dict get $offsets $table]]
        }
        lappend early $line
      }
      incr ::early_arcs
      set ::largest_shift [expr {min($::largest_shift, [dict get $offsets cell_rise], [dict get $offsets cell_fall])}]
      return [concat $group $early]
    }
    setup_rising - hold_rising {
      set side [expr {$type eq "setup_rising" ? "max" : "min"}]
      foreach transition {rise fall} {
        set derated [dict get $::derated_required $pin $side $transition]
        set nominal [dict get $::nominal_required $pin $side $transition]
        if {$derated eq "" || $nominal eq ""} {
          error "tile views: no $side required time at $pin ($transition) for its check"
        }
        set offset [expr {$side eq "max" ? $nominal - $derated : $derated - $nominal}]
        if {$offset < -0.001} {
          error "tile views: the derates ease the $side check at $pin ($transition) by [expr {-$offset}] ps"
        }
        dict set offsets ${transition}_constraint $offset
        set ::largest_margin [expr {max($::largest_margin, $offset)}]
      }
      set moved {}
      set table ""
      foreach line $group {
        regexp {^\s*(\w+)\(.*\{\s*$} $line -> table
        if {[dict exists $offsets $table]} {
          set line [shift_values $line [dict get $offsets $table]]
        }
        lappend moved $line
      }
      incr ::moved_checks
      return $moved
    }
  }
  return $group
}

# The view rewritten group by group
set file [open $lib r]
set lines [split [read -nonewline $file] "\n"]
close $file
set early_arcs 0
set moved_checks 0
set largest_shift 0.0
set largest_margin 0.0
set view_lines {}
set pin ""
set depth 0
foreach line $lines {
  if {$depth == 0} {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    if {[regexp {^\s*timing\(\) \{\s*$} $line]} {
      set group [list $line]
      set depth 1
    } else {
      lappend view_lines $line
    }
    continue
  }
  lappend group $line
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {$depth == 0} {
    lappend view_lines {*}[view_timing_group $pin $group]
  }
}
if {$depth != 0} {
  error "tile views: unbalanced timing group in $lib"
}
if {!$early_arcs || !$moved_checks} {
  error "tile views: $early_arcs early arcs and $moved_checks moved checks in $lib"
}
set file [open $lib w]
puts $file [join $view_lines "\n"]
close $file
puts [format "tile views: %d early output arcs (down by up to %.2f ps), %d checks with the tile's derates (up by up to %.2f ps)" \
  $early_arcs [expr {-$largest_shift}] $moved_checks $largest_margin]

# write_timing_model takes the clock insertion delay from the propagated
# clock network even when the clock is ideal. Before the tree is built that
# is the delay of unbuffered clock gates (several nanoseconds), so the early
# view states no insertion delay at all until a view from CTS replaces it.
if {$stage < 4} {
  set file [open $lib r]
  set text [read $file]
  close $file
  set cleared 0
  while {[regexp -indices {_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("[-0-9.e]+"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("[-0-9.e]+"\);} $text range]} {
    set group [string range $text {*}$range]
    regsub -all {values\("[-0-9.e]+"\)} $group {values("0.00000")} group
    regsub {_clock_tree_path;} $group {_clock_tree_path_cleared;} group
    set text [string replace $text {*}$range $group]
    incr cleared
  }
  regsub -all {_clock_tree_path_cleared;} $text {_clock_tree_path;} text
  set file [open $lib w]
  puts -nonewline $file $text
  close $file
  if {$cleared != 2} {
    error "tile views: expected a min and a max clock tree path in $lib, found $cleared"
  }
}
puts "tile views: $lib from [file tail $odb_file]"

if {$view_corner eq "slow"} {
  write_block_abstract $views/mld_tile.lef
}
