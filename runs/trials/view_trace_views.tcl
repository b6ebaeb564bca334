# View-based timing of mld_top for the view trace, one corner a session
# (openroad), read as sign-off reads it: the top layout, the tile's Liberty
# view, sign-off's SPEF, the SDC and propagated clocks

source [file dirname [info script]]/view_trace_common.tcl

set corner [setting CORNER]
set out_dir [setting OUT_DIR]
set views [setting VIEWS]
set label [setting LABEL]
set spef_corner [dict get {slow SS fast FF} $corner]
file mkdir $out_dir

# Sign-off's copies of the sequential Liberty, the rest as the platform has them
set signoff_liberty build/signoff/mld_top/liberty/opt/orfs/flow/platforms/asap7/lib/NLDM
foreach file [corner_liberty $corner] {
  if {[regexp {_SEQ_} $file]} {
    set file $signoff_liberty/[file tail $file]
  }
  read_liberty $file
}
read_liberty $views/mld_tile_$corner.lib
read_db build/signoff/mld_top/layout/final.odb

# Hierarchical names in the flat database hold the SPEF's divider, as in
# sign-off's own reading.
set spef build/signoff/mld_top/parasitics/$spef_corner.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
report_parasitic_annotation

set ::clock_tree_built 1
source constraints/mld_top.sdc
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
puts "worst [capture { report_worst_slack -min -digits 2 }] [capture { report_worst_slack -max -digits 2 }]"

foreach {name side through to} [setting CHOSEN] {
  report_chosen $out_dir/${label}_${corner}_$name.rpt $side $through $to
}
foreach tile [get_cells -filter "ref_name == mld_tile" *] {
  set pin [get_pins [get_full_name $tile]/clk]
  catch { puts "clock slew [get_full_name $pin] [get_property $pin slew_min_rise] [get_property $pin slew_max_rise]" } message
  puts $message
}
if {![setting SKIP_DUMP 0]} { dump_keys $out_dir/${label}_${corner}_min.tsv min 3000 }
if {![setting SKIP_DUMP 0]} { dump_keys $out_dir/${label}_${corner}_max.tsv max 3000 }

set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
foreach {name side through to} [setting CHOSEN] {
  report_chosen $out_dir/${label}_${corner}_${name}_nominal.rpt $side $through $to
}
