# The nets on run C's worst setup path and slew miss, by database: openroad -exit -no_init runs/trials/run_c_net_history.tcl, from the project root
# (locations in database units, 1,000 to the um)
foreach f {3_place.odb 4_cts.odb 5_1_grt.odb 6_1_fill.odb} {
  set db [odb::dbDatabase_create]
  odb::read_db $db build/mld_top/results/asap7/mld_top/base/$f
  set block [[$db getChip] getBlock]
  foreach {iname pin} {sequencer/wire28176 Y {tiles\[0\].tile} mx_valid} {
    set inst [$block findInst $iname]
    if {$inst eq "NULL"} { puts "$f $iname missing"; continue }
    set net [[$inst findITerm $pin] getNet]
    set out {}
    foreach it [$net getITerms] { lappend out "[[$it getInst] getName]/[[$it getMTerm] getName]@[[$it getInst] getLocation]" }
    puts "$f $iname/$pin [$net getName]: $out"
  }
  odb::dbDatabase_destroy $db
}
