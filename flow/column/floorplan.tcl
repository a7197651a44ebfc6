source [file join [file dirname [info script]] setup.tcl]
read_libraries
read_lef $::env(COLUMN_TECH_LEF)
foreach lef [concat $::env(COLUMN_CELL_LEFS) $::env(COLUMN_BLOCK_LEF)] {
  read_lef $lef
}
read_verilog $build/synth.v
link_design $::env(COLUMN_TOP)
set block [ord::get_db_block]

set copies [block_copies]
if {[llength $copies] != 3} {
  error "expected three copies of $::env(COLUMN_BLOCK), found [llength $copies]"
}
set master [[lindex $copies 0] getMaster]
set block_width [ord::dbu_to_microns [$master getWidth]]
set block_height [ord::dbu_to_microns [$master getHeight]]

# outline
# the side margin is a multiple of 1.728 um, the common pitch of the sites and of the M1 to M7 tracks, so that every
# vertical track of a copy lies on one of the column
set side_margin $::env(COLUMN_SIDE_MARGIN)
set end_margin $::env(COLUMN_END_MARGIN)
if {abs($side_margin / 1.728 - round($side_margin / 1.728)) > 1e-6 || abs($end_margin / 0.27 - round($end_margin / 0.27)) > 1e-6} {
  error "side margin $side_margin um is no multiple of 1.728 um, or end margin $end_margin um no multiple of the 0.27 um row"
}
set die_width [format %.3f [expr {$block_width + 2 * $side_margin}]]
set die_height [format %.3f [expr {3 * $block_height + 2 * $end_margin}]]
# the rows start one row in from the north and south edges, so that no rail lies on the die edge
set core_top [format %.3f [expr {$die_height - 0.27}]]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0.27 $die_width $core_top]

# tracks
# unless the block's height is a multiple of 0.192 um, the copies' west and east pins lie on different M4 and M6
# tracks, so those layers get a pattern for each copy, and the router keeps wires on neighbouring patterns apart
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach {layer x_offset x_pitch y_offset y_pitch} {M4 0.009 0.036 0.012 0.048 M6 0.012 0.048 0.016 0.064} {
  set offsets {}
  for {set index 0} {$index < 3} {incr index} {
    set copy_y [expr {$end_margin + $index * $block_height}]
    lappend offsets [format %.3f [expr {fmod($copy_y + $y_offset, $y_pitch)}]]
  }
  foreach offset [lsort -unique -real $offsets] {
    make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $offset -y_pitch $y_pitch
  }
}
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
make_tracks M8 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
make_tracks M9 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080

# copies
# stacked with their edges touching, u_eqa0 at the top, so that each chain_out pin meets the chain_in pin below it
set index 0
foreach copy $copies {
  set y [expr {$end_margin + (2 - $index) * $block_height}]
  place_macro -macro_name [$copy getName] -location [list $side_margin [format %.3f $y]] -orientation R0 -exact
  $copy setPlacementStatus FIRM
  incr index
}

# pins
# each port sits on the die edge beside the pin of the copy that it serves, on the same layer, and a port shared by
# the copies sits beside the middle copy's pin
suppress_message PPL 70
set middle_copy [lindex $copies 1]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set buffers [lmap iterm [$net getITerms] {$iterm getInst}]
  if {[llength $buffers] != 1} {
    error "port [$bterm getName] meets [llength $buffers] cells, not one port buffer"
  }
  set targets {}
  foreach buffer_pin [[lindex $buffers 0] getITerms] {
    if {[$buffer_pin getSigType] ne "SIGNAL" || [$buffer_pin getNet] eq "" || [$buffer_pin getNet] eq $net} {
      continue
    }
    foreach iterm [[$buffer_pin getNet] getITerms] {
      if {[[$iterm getInst] getMaster] eq $master} {
        lappend targets $iterm
      }
    }
  }
  if {[llength $targets] == 3} {
    foreach iterm $targets {
      if {[$iterm getInst] eq $middle_copy} {
        set targets [list $iterm]
      }
    }
  }
  if {[llength $targets] != 1} {
    error "port [$bterm getName] reaches [llength $targets] pins of the copies"
  }
  set iterm [lindex $targets 0]
  set pin_box [$iterm getBBox]
  set copy_box [[$iterm getInst] getBBox]
  set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set width [ord::dbu_to_microns [expr {min([$pin_box dx], [$pin_box dy])}]]
  if {[$pin_box xMin] == [$copy_box xMin]} {
    set location [list 0 [ord::dbu_to_microns $y]]
    set size [list 0.3 $width]
  } elseif {[$pin_box xMax] == [$copy_box xMax]} {
    set location [list $die_width [ord::dbu_to_microns $y]]
    set size [list 0.3 $width]
  } elseif {[$pin_box yMax] == [$copy_box yMax]} {
    set location [list [ord::dbu_to_microns $x] $die_height]
    set size [list $width 0.3]
  } elseif {[$pin_box yMin] == [$copy_box yMin]} {
    set location [list [ord::dbu_to_microns $x] 0]
    set size [list $width 0.3]
  } else {
    error "pin [[$iterm getMTerm] getName] of [[$iterm getInst] getName] is on no edge"
  }
  place_pin -pin_name [$bterm getName] -layer $layer -location [lmap value $location {format %.3f $value}] -pin_size $size -force_to_die_boundary
}

# rows and taps
# rows end at the copies' west and east edges, and one row is left out next to their north and south edges, so that
# the margin's straps can stop short of the copies without cutting a rail
tapcell -distance $::env(COLUMN_TAP_DISTANCE) \
  -tapcell_master $::env(COLUMN_TAP_CELL) \
  -endcap_master $::env(COLUMN_TAP_CELL) \
  -halo_width_x 0 \
  -halo_width_y 0.27

set report [open $build/reports/floorplan_size.txt w]
puts $report "DIE_WIDTH $die_width"
puts $report "DIE_HEIGHT $die_height"
puts $report "BLOCK_WIDTH $block_width"
puts $report "BLOCK_HEIGHT $block_height"
close $report

write_db $build/floorplan.odb
