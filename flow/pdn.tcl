# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# the M5 straps sit between the M7 stripes, so that no via of the grid lands in a stripe
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set centres {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
}
set centres [lsort -real $centres]
if {[llength $centres] < 2} {
  error "the M7 stripes are missing"
}
set stripe_pitch [expr {([lindex $centres end] - [lindex $centres 0]) / ([llength $centres] - 1)}]
set strap_width 0.216
set strap_offset [expr {([lindex $centres 0] + [lindex $centres 1]) / 2.0 - $core_left - 1.5 * $strap_width}]

# core grid: rails, lower straps, mesh on M8 and M9 with the pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_width \
  -pitch [format %.3f $stripe_pitch] -offset [format %.3f $strap_offset]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# cut pitches keep the V6 and V8 arrays at the deck's spacing
# The stacks from M5 to M8 keep to six rows of cuts, because their M6 pads would otherwise span the
# M8 strap's 1.6 um and break the 640 nm limit on the height of horizontal M6 (M6.W.2).
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros: M4 supply pins up to the M5 straps
define_pdn_grid -name macros -macro -default -voltage_domains CORE \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid macros -layers {M4 M5}
