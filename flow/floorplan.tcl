source [file join [file dirname [info script]] setup.tcl]
read_libraries

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_verilog $build/synth.v
link_design $::env(DESIGN_TOP)
set db [ord::get_db]
set block [ord::get_db_block]
set site_width 0.054
set row_height 0.27

# area after scan replacement
# each DFFHQN is counted as the SDFH that will replace it
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regsub {^DFFHQN(x[0-9]+)} [$master getName] {SDFH\1} scan_name]} {
    set master [$db findMaster $scan_name]
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline
set margin $::env(CORE_MARGIN)
if {$::env(DIE_WIDTH) ne "" && $::env(DIE_HEIGHT) ne ""} {
  set die_width $::env(DIE_WIDTH)
  set die_height $::env(DIE_HEIGHT)
} else {
  set core_area [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
  set core_width [expr {sqrt($core_area / $::env(CORE_ASPECT))}]
  set core_height [expr {$core_width * $::env(CORE_ASPECT)}]
  set die_width [expr {ceil($core_width / $site_width) * $site_width + 2 * $margin}]
  set die_height [expr {ceil($core_height / (2 * $row_height)) * 2 * $row_height + 2 * $margin}]
}
set die_width [format %.3f $die_width]
set die_height [format %.3f $die_height]
set core_right [expr {$die_width - $margin}]
set core_top [expr {$die_height - $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
set size_report [open $build/reports/floorplan_size.txt w]
puts $size_report "cell_area_um2 [format %.1f $cell_area]"
puts $size_report "macro_area_um2 [format %.1f $macro_area]"
puts $size_report "DIE_WIDTH $die_width"
puts $size_report "DIE_HEIGHT $die_height"
puts $size_report "utilization_pct [format %.1f [expr {100 * ($cell_area + $macro_area) / (($core_right - $margin) * ($core_top - $margin))}]]"
close $size_report

# macros
set histogram_banks {}
set correlation_banks {}
set lms_banks {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 {
      lappend histogram_banks $name
    }
    fakeram_256x64 {
      if {[string match *corr* $name]} {
        lappend correlation_banks $name
      } elseif {[string match *lms* $name]} {
        lappend lms_banks $name
      }
    }
  }
}
if {[llength $histogram_banks] != 4 || [llength $correlation_banks] != 2 || [llength $lms_banks] != 1} {
  error "expected 4 histogram, 2 correlation and 1 LMS banks, found $histogram_banks, $correlation_banks, $lms_banks"
}

# bank column: correlation banks north, LMS bank south, pins facing west into the channel
set bank_master [$db findMaster fakeram_256x64]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set bank_x [expr {floor(($core_right - $::env(EAST_WIDTH) - $bank_width - $margin) / $site_width) * $site_width + $margin}]
# stacked banks stand apart by a few M4 pitches, because a wire to the lowest pin of one bank is too close to the bank below
set y [expr {$core_top + $::env(SRAM_STACK_GAP)}]
foreach name [concat [lsort -dictionary $correlation_banks] $lms_banks] {
  set y [expr {$y - $::env(SRAM_STACK_GAP) - $bank_height}]
  place_macro -macro_name $name -location [list $bank_x $y] -orientation R0 -exact
}

# histogram column: mirrored, so that its pins face east into the channel
set histogram_master [$db findMaster fakeregfile_128x64]
set histogram_width [ord::dbu_to_microns [$histogram_master getWidth]]
set histogram_height [ord::dbu_to_microns [$histogram_master getHeight]]
set histogram_x [expr {floor(($bank_x - $::env(CHANNEL_WIDTH) - $histogram_width - $margin) / $site_width) * $site_width + $margin}]
set y [expr {$core_top + $::env(SRAM_STACK_GAP)}]
foreach name [lsort -dictionary $histogram_banks] {
  set y [expr {$y - $::env(SRAM_STACK_GAP) - $histogram_height}]
  place_macro -macro_name $name -location [list $histogram_x $y] -orientation MY -exact
}

# pins on tracks
# every SRAM pin sits on the 48 nm grid of its own frame, so each bank is moved down and west, by less than a pitch, until its
# pins are centred on the M4 tracks and the M5 tracks cross them; off-track pins leave the detailed router without access
set tech [$db getTech]
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
set m5_grid [$block findTrackGrid [$tech findLayer M5]]
lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_step
lassign [$m5_grid getGridPatternX 0] m5_origin m5_count m5_step
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set pin [$iterm getBBox]
      break
    }
  }
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set shift_x [expr {($pin_x - $m5_origin) % $m5_step}]
  set shift_y [expr {($pin_y - $m4_origin) % $m4_step}]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x - $shift_x}] [expr {$y - $shift_y}]
  $inst setPlacementStatus FIRM
}

# south-east keep-out
# no cells and no M1 to M5 wiring, for the monitor of the lane group
set keepout_x [expr {$die_width - $::env(KEEPOUT_SIZE)}]
set keepout [list $keepout_x 0 $die_width $::env(KEEPOUT_SIZE)]
create_blockage -region $keepout
foreach layer {M1 M2 M3 M4 M5} {
  create_obstruction -region $keepout -layer $layer
}

# rows
# rows are cut away from the keep-out, and row pieces under 14 um are removed, because they would get no taps
set keepout_left [ord::microns_to_dbu $keepout_x]
set keepout_top [ord::microns_to_dbu $::env(KEEPOUT_SIZE)]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keepout_top || [$box xMax] <= $keepout_left} {
    continue
  }
  set sites [expr {($keepout_left - [$box xMin]) / [$row getSpacing]}]
  odb::dbRow_create $block [$row getName]_west [$row getSite] [$box xMin] [$box yMin] [$row getOrient] HORIZONTAL $sites [$row getSpacing]
  odb::dbRow_destroy $row
}
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO) \
  -row_min_width 14

write_db $build/floorplan.odb
