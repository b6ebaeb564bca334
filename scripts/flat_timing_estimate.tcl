# Netlist and placement-estimated SPEF of one level, for flat timing before
# the level is routed and extracted

source [file dirname [info script]]/report_common.tcl

set corner [setting CORNER]
set odb_file [setting ODB]
set netlist [setting NETLIST]
set spef [setting SPEF]
if {![file exists $odb_file]} {
  error "no database at $odb_file"
}

read_corner_liberty $corner
read_db $odb_file
set block [ord::get_db_block]

# Physical cells have no signal pins and stay out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      incr signals [expr {[$term getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}

file mkdir [file dirname $netlist] [file dirname $spef]
write_verilog -remove_cells $physical $netlist

set_estimate_rc
estimate_parasitics -placement -spef_file $spef
if {![file exists $spef] || [file size $spef] == 0} {
  error "estimate_parasitics wrote no SPEF to $spef"
}
puts "estimate: [$block getName] at $corner, netlist $netlist, SPEF $spef"
