# Flat timing of mld_top for the view trace, one corner a session (sta)

source [file dirname [info script]]/view_trace_common.tcl

set corner [setting CORNER]
set out_dir [setting OUT_DIR]
set spef_corner [dict get {slow SS fast FF} $corner]
set tile_spef build/signoff/mld_tile/parasitics/$spef_corner.spef
set top_spef build/signoff/mld_top/parasitics/$spef_corner.spef
file mkdir $out_dir

read_corner_liberty $corner
read_verilog build/mld_tile/results/asap7/mld_tile/base/6_final.v
read_verilog build/mld_top/results/asap7/mld_top/base/6_final.v
link_design -no_black_boxes mld_top
set tile_names [lmap tile [get_cells -filter "ref_name == mld_tile" *] { get_full_name $tile }]

proc read_parasitics {} {
  read_spef $::top_spef
  foreach name $::tile_names {
    read_spef -path $name $::tile_spef
  }
}
read_parasitics

# As scripts/flat_timing.tcl reads them
set ::clock_tree_built 1
source constraints/mld_top.sdc
set_propagated_clock [all_clocks]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
read_parasitics
puts "worst [capture { report_worst_slack -min -digits 2 }] [capture { report_worst_slack -max -digits 2 }]"

foreach {name side through to} [setting CHOSEN] {
  report_chosen $out_dir/flat_${corner}_$name.rpt $side $through $to
}
if {![setting SKIP_DUMP 0]} { dump_keys $out_dir/flat_${corner}_min.tsv min 3000 }
if {![setting SKIP_DUMP 0]} { dump_keys $out_dir/flat_${corner}_max.tsv max 3000 }

# Nominal delays: every derate at 1
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
set_timing_derate -early 1.0 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.0 -cell_delay [get_lib_cells */fakeregfile_128x64]
foreach {name side through to} [setting CHOSEN] {
  report_chosen $out_dir/flat_${corner}_${name}_nominal.rpt $side $through $to
}
