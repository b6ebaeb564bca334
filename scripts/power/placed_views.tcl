# Netlist and estimated parasitics of a placed database, for power runs before routing

foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_ODB)
write_verilog $::env(POWER_NETLIST)

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement -spef_file $::env(POWER_SPEF)
