# Top-level scan chains, one per clock domain, on the shared scan procedures

source $::env(FLOW_SCRIPTS)/scan_insert.tcl

proc top_scan_chains {} {
  return {{clk scan_in[8] scan_out[8]} {reg_clk scan_in[9] scan_out[9]}}
}

proc top_scan_first_stage {inst} {
  return [regexp {_sync[./]meta} [$inst getName]]
}

# A chain's last flop drives its scan output port, and a synchronizer's
# first stage must feed only its second stage. The shared order is kept,
# except that when it ends on a first stage, the last flop that is not one
# moves to the end.
if {[info commands scan_order_shared] ne ""} {
  rename scan_order_shared ""
}
rename scan_order scan_order_shared
proc scan_order {flops} {
  set ordered [scan_order_shared $flops]
  set last [expr {[llength $ordered] - 1}]
  if {$last < 1 || ![top_scan_first_stage [lindex $ordered $last]]} {
    return $ordered
  }
  for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
    if {![top_scan_first_stage [lindex $ordered $index]]} {
      set tail [lindex $ordered $index]
      set ordered [lreplace $ordered $index $index]
      lappend ordered $tail
      return $ordered
    }
  }
  error "scan: every flop of the chain is a synchronizer's first stage"
}
