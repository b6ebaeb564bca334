# Tile power grid: M1/M2 rails, M3 to M5 straps, M5 straps as the supply pins

source $::env(FLOW_SCRIPTS)/m5_bands.tcl

add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Strap pairs sit between the reserved M5 bands, so the pitch and offset
# come from the band pattern rather than a round number. Note that pdngen
# takes the offset to the centre of the first strap.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set straps [m5_strap_centres [$core xMin] [$core xMax]]
lassign [m5_band_settings] period tracks strap_every
set tracks_x [m5_track_xs]
set m5_pitch [expr {double($period * $strap_every * ([lindex $tracks_x 1] - [lindex $tracks_x 0])) / $dbu}]
set first [lindex $straps 0 0]
set pair [expr {double([lindex $straps 1 0] - $first) / $dbu}]
set offset [expr {double($first - [$core xMin]) / $dbu}]

define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M5}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M3} -width {0.090} -spacing [expr {$pair - 0.090}] \
  -pitch $m5_pitch -offset $offset -starts_with POWER
add_pdn_stripe -grid {core} -layer {M4} -width {0.120} -spacing {0.264} -pitch {6.48} -offset {1.62}
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing [expr {$pair - 0.12}] \
  -pitch $m5_pitch -offset $offset -starts_with POWER
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M3}
add_pdn_connect -grid {core} -layers {M3 M4}
add_pdn_connect -grid {core} -layers {M4 M5}

# The SRAM's supply pins are M4 bars across its width; the M5 straps that
# cross it land on them.
define_pdn_grid -name {sram} -voltage_domains {CORE} -macro -cells {fakeregfile_128x64} \
  -halo {1.08 1.08 1.08 1.08} -grid_over_boundary

# One VIA45 per landing. A cut array widens its M4 to the pin's full
# 0.096 um, and with the SRAM's GDS empty that piece stands alone as an even
# multiple of the M4 width (M4.W.3). The single via's M4 is 0.024 um tall.
add_pdn_connect -grid {sram} -layers {M4 M5} -max_rows 1 -max_columns 1
