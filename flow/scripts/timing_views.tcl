# Corrections to the Liberty views that write_timing_model writes for a hardened block

namespace eval timing_views {}

# Constraints without driving cells
#
# write_timing_model would count a driving cell's delay into every arc, and
# OpenSTA lets no later set_input_transition replace one, so the command is
# stubbed while the SDC is read and bound_port_edges sets the edges instead.
# Port delays, loads and derates are set aside by write_timing_model itself.
proc source_without_driving_cells {sdc} {
  rename ::set_driving_cell ::timing_views::set_driving_cell
  proc ::set_driving_cell {args} {}
  try {
    uplevel #0 [list source $sdc]
  } finally {
    rename ::set_driving_cell {}
    rename ::timing_views::set_driving_cell ::set_driving_cell
  }
}

# A view's arcs have no axis for the transition at a pin, so every early
# path starts from an ideal edge and every late one from the bound given
# for its ports (pairs of ports and bound).
proc bound_port_edges {args} {
  set_input_transition -min 0 [all_inputs]
  foreach {ports bound} $args {
    set_input_transition -max $bound $ports
  }
}

# Earliest or latest arrival at a pin over all of its paths. A path
# iterator reads the arrivals as they stand, so a timing query must have
# brought them up to date.
proc timing_views::pin_arrival {name side transition} {
  set vertex [lindex [[sta::find_pin $name] vertices] 0]
  set arrival ""
  set paths [$vertex path_iterator $transition $side]
  while {[$paths has_next]} {
    set time [sta::time_sta_ui [[$paths next] arrival]]
    set arrival [expr {$arrival eq "" ? $time : [tcl::mathfunc::$side $arrival $time]}]
  }
  $paths finish
  return $arrival
}

# Arrival of the worst path to each output. An output whose check on this
# side is a false path takes its earliest or latest arrival instead, so
# that its arc can still be lowered.
proc timing_views::output_arrivals {side transition} {
  set arrivals {}
  foreach end [find_timing_paths -path_delay $side -${transition}_to [all_outputs] \
      -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [lindex [[$end path] pins] 0]
    dict set arrivals [get_full_name $pin] [sta::time_sta_ui [[$end path] arrival]]
  }
  foreach port [all_outputs] {
    set name [get_full_name $port]
    if {![dict exists $arrivals $name]} {
      set arrival [pin_arrival $name $side $transition]
      if {$arrival ne ""} {
        dict set arrivals $name $arrival
      }
    }
  }
  return $arrivals
}

# Required time at each data input, from its worst slack and its arrival.
# The port budgets stay as the SDC set them, because an input delay with a
# reference pin can be neither replaced nor unset.
proc timing_views::input_required {inputs} {
  set required {}
  foreach port $inputs {
    set name [get_full_name $port]
    foreach side {max min} {
      foreach transition {rise fall} {
        set slack [get_property $port slack_${side}_$transition]
        set arrival [pin_arrival $name $side $transition]
        set value ""
        if {[string is double -strict $slack] && $arrival ne ""} {
          set value [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
        }
        dict set required $name $side $transition $value
      }
    }
  }
  return $required
}

proc timing_views::shift_values {line offset} {
  if {![regexp {^(\s*values\(")([^"]*)("\);\s*)$} $line -> head numbers tail]} {
    return $line
  }
  set shifted [lmap value [split $numbers ,] { format %.5f [expr {[string trim $value] + $offset}] }]
  return "$head[join $shifted ,]$tail"
}

proc timing_views::shift_tables {lines offsets} {
  set shifted {}
  set table ""
  foreach line $lines {
    regexp {^\s*(\w+)\(.*\{\s*$} $line -> table
    if {[dict exists $offsets $table]} {
      set line [shift_values $line [dict get $offsets $table]]
    }
    lappend shifted $line
  }
  return $shifted
}

# A load-indexed table of a timing group at one load, interpolated as
# OpenSTA reads it
proc timing_views::table_value {lines table load} {
  variable label
  set current ""
  set index ""
  set values ""
  foreach line $lines {
    regexp {^\s*(\w+)\(.*\{\s*$} $line -> current
    if {$current eq $table} {
      regexp {index_1\("([^"]*)"\)} $line -> index
      regexp {values\("([^"]*)"\)} $line -> values
    }
  }
  set index [lmap value [split $index ,] { string trim $value }]
  set values [lmap value [split $values ,] { string trim $value }]
  if {[llength $index] < 2 || [llength $index] != [llength $values]} {
    error "$label: no load-indexed $table table"
  }
  set lower 0
  while {$lower < [llength $index] - 2 && $load > [lindex $index $lower+1]} {
    incr lower
  }
  lassign [lrange $index $lower $lower+1] x0 x1
  lassign [lrange $values $lower $lower+1] y0 y1
  return [expr {$y0 + ($load - $x0) * ($y1 - $y0) / ($x1 - $x0)}]
}

# One timing group of a pin, as it goes into the view
proc timing_views::view_timing_group {pin group} {
  variable label
  variable earliest
  variable latest
  variable derated_required
  variable nominal_required
  variable early_arcs
  variable moved_checks
  variable largest_shift
  variable largest_margin
  variable port_loads

  set text [join $group "\n"]
  if {![regexp {timing_type : (\w+);} $text -> type]} {
    return $group
  }
  set offsets {}
  switch $type {
    rising_edge {
      foreach transition {rise fall} {
        set known [dict exists $latest($transition) $pin]
        if {$known != [dict exists $earliest($transition) $pin]} {
          error "$label: $pin has a $transition arrival on one side only"
        }
        set offset 0.0
        if {$known && [dict exists $port_loads $pin]} {
          set late_arc [table_value $group cell_$transition [dict get $port_loads $pin]]
          set offset [expr {[dict get $earliest($transition) $pin] - $late_arc}]
        } elseif {$known} {
          set offset [expr {[dict get $earliest($transition) $pin] - [dict get $latest($transition) $pin]}]
        }
        if {$offset > 0.001} {
          error "$label: earliest $transition arrival at $pin is [expr {$offset}] ps after the late arc"
        }
        dict set offsets cell_$transition $offset
      }
      # OpenSTA keeps only one of two timing groups that differ in their
      # tables alone, and a distinct sdf_cond keeps both.
      set early [concat [list [lindex $group 0] {        sdf_cond : "early";}] \
        [shift_tables [lrange $group 1 end] $offsets]]
      incr early_arcs
      set largest_shift [expr {min($largest_shift, [dict get $offsets cell_rise], [dict get $offsets cell_fall])}]
      return [concat $group $early]
    }
    setup_rising - hold_rising {
      set side [expr {$type eq "setup_rising" ? "max" : "min"}]
      foreach transition {rise fall} {
        set derated [dict get $derated_required $pin $side $transition]
        set nominal [dict get $nominal_required $pin $side $transition]
        if {$derated eq "" || $nominal eq ""} {
          error "$label: no $side required time at $pin ($transition) for its check"
        }
        set offset [expr {$side eq "max" ? $nominal - $derated : $derated - $nominal}]
        if {$offset < -0.001} {
          error "$label: the derates ease the $side check at $pin ($transition) by [expr {-$offset}] ps"
        }
        dict set offsets ${transition}_constraint $offset
        set largest_margin [expr {max($largest_margin, $offset)}]
      }
      incr moved_checks
      return [shift_tables $group $offsets]
    }
  }
  return $group
}

# Early arcs and the block's own variation
#
# write_timing_model gives each output one arc from the latest arrival at
# the port, which the parent then also reads for hold, and it times the
# input checks with the derates set aside. So each output gets a second
# arc, lowered to the earliest arrival (the parent derates both arcs
# itself), and each check margin gets the change that the block's derates
# make to the worst required time at that input. The derates stay unset
# afterwards.
#
# With -at_port_load the early arc is lowered until it reads the earliest
# arrival at the load that the SDC puts on the port, instead of by the
# spread between earliest and latest arrival. write_timing_model's table
# reads later than the block's own latest arrival at the same load where a
# weak buffer drives the port (run PE's top, BUFx2 at 5 fF: 5 to 7 ps at
# FF and 10 to 14 ps at SS), and an arc lowered by the spread alone keeps
# that much of it for hold.
proc correct_timing_view {lib data_inputs label args} {
  namespace upvar timing_views earliest earliest latest latest \
    derated_required derated_required nominal_required nominal_required \
    early_arcs early_arcs moved_checks moved_checks largest_shift largest_shift \
    largest_margin largest_margin port_loads port_loads
  set timing_views::label $label
  set port_loads {}
  if {"-at_port_load" in $args} {
    foreach port [all_outputs] {
      dict set port_loads [get_full_name $port] [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
    }
  }

  # The block timed with and without its derates
  set derated_required [timing_views::input_required $data_inputs]
  unset_timing_derate
  set nominal_required [timing_views::input_required $data_inputs]
  foreach transition {rise fall} {
    set earliest($transition) [timing_views::output_arrivals min $transition]
    set latest($transition) [timing_views::output_arrivals max $transition]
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
      lappend view_lines {*}[timing_views::view_timing_group $pin $group]
    }
  }
  if {$depth != 0} {
    error "$label: unbalanced timing group in $lib"
  }
  if {!$early_arcs || !$moved_checks} {
    error "$label: $early_arcs early arcs and $moved_checks moved checks in $lib"
  }
  set file [open $lib w]
  puts $file [join $view_lines "\n"]
  close $file
  puts [format "%s: %d early output arcs (down by up to %.2f ps), %d checks with the block's derates (up by up to %.2f ps)" \
    $label $early_arcs [expr {-$largest_shift}] $moved_checks $largest_margin]
}
