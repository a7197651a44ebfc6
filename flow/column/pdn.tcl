source [file join [file dirname [info script]] setup.tcl]
read_libraries
read_db $build/floorplan.odb
set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set side_margin $::env(COLUMN_SIDE_MARGIN)
set end_margin $::env(COLUMN_END_MARGIN)

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# margin rails
define_pdn_grid -name column -voltage_domains CORE
add_pdn_stripe -grid column -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid column -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M7 straps
# one pair runs down the middle of each side margin, and the end margins get pairs at the M7 pitch, except over the
# band of chain pins. M7 is used rather than M5, because stacked vias from M5 to M8 would need M6 and M7 pads that
# the deck rejects (M6 too tall, V7 not enclosed).
set chain_start $die_width
set chain_end 0.0
foreach bterm [$block getBTerms] {
  if {[string match chain_* [$bterm getName]]} {
    set box [$bterm getBBox]
    set chain_start [expr {min($chain_start, [ord::dbu_to_microns [$box xMin]])}]
    set chain_end [expr {max($chain_end, [ord::dbu_to_microns [$box xMax]])}]
  }
}
set m7_width 0.16
set m7_spacing 0.096
set m7_pair [expr {2 * $m7_width + $m7_spacing}]
set m7_offsets [list [expr {($side_margin - $m7_pair) / 2.0}] [expr {$die_width - ($side_margin + $m7_pair) / 2.0}]]
for {set x [expr {$side_margin + $::env(COLUMN_M7_PITCH) / 2.0}]} {$x + $m7_pair < $die_width - $side_margin} {set x [expr {$x + $::env(COLUMN_M7_PITCH)}]} {
  if {$x + $m7_pair < $chain_start - 1.0 || $x > $chain_end + 1.0} {
    lappend m7_offsets $x
  }
}
foreach x $m7_offsets {
  add_pdn_stripe -grid column -layer M7 -width $m7_width -spacing $m7_spacing -pitch $die_width -offset [format %.3f $x] -number_of_straps 1
}

# M8 straps
# wide straps at a fixed pitch over the copies, and one narrow pair in each end margin for its rows
set m8_width $::env(COLUMN_M8_WIDTH)
set m8_pitch $::env(COLUMN_M8_PITCH)
set m8_spacing [expr {$m8_pitch / 2.0 - $m8_width}]
set m8_pair [expr {2 * $m8_width + $m8_spacing}]
set span [expr {$die_height - 2 * $end_margin}]
set m8_count [expr {int(($span - 2.0 - $m8_pair) / $m8_pitch) + 1}]
set m8_offset [expr {$end_margin + ($span - ($m8_count - 1) * $m8_pitch - $m8_pair) / 2.0}]
add_pdn_stripe -grid column -layer M8 -width $m8_width -spacing [format %.3f $m8_spacing] -pitch $m8_pitch -offset [format %.3f $m8_offset] -number_of_straps $m8_count
# the deck wants 1 um between M8 edges longer than 1 um, so the end pair is narrow and 1 um apart
set end_pair [expr {2 * 0.8 + 1.0}]
foreach y [list [expr {($end_margin - $end_pair) / 2.0}] [expr {$die_height - ($end_margin + $end_pair) / 2.0}]] {
  add_pdn_stripe -grid column -layer M8 -width 0.8 -spacing 1.0 -pitch $die_height -offset [format %.3f $y] -number_of_straps 1
}

# M9 straps
set m9_width $::env(COLUMN_M9_WIDTH)
set m9_pitch $::env(COLUMN_M9_PITCH)
set m9_spacing [expr {$m9_pitch / 2.0 - $m9_width}]
set m9_count [expr {int(($die_width - 2 * $m9_width - $m9_spacing) / $m9_pitch) + 1}]
set m9_offset [expr {($die_width - ($m9_count - 1) * $m9_pitch - 2 * $m9_width - $m9_spacing) / 2.0}]
add_pdn_stripe -grid column -layer M9 -width $m9_width -spacing [format %.3f $m9_spacing] -pitch $m9_pitch -offset [format %.3f $m9_offset] -number_of_straps $m9_count

add_pdn_connect -grid column -layers {M1 M2}
# pdngen's default via arrays leave less than the deck's cut spacing on V6 and V7, and break the stream's via shapes
# between M8 and M9, so all three get a wider cut pitch
add_pdn_connect -grid column -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid column -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid column -layers {M8 M9} -cut_pitch 0.114

# copies
# the copies' M7 straps are their supply pins, joined to every M8 strap that crosses them
define_pdn_grid -name copies -voltage_domains CORE -macro -cells $::env(COLUMN_BLOCK) -halo {0 0.2 0 0.2}
add_pdn_connect -grid copies -layers {M7 M8} -cut_pitch 0.078

pdngen

write_db $build/pdn.odb
