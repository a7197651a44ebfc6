source [file join [file dirname [info script]] setup.tcl]
read_libraries
read_db $build/scan.odb
source $platform/setRC.tcl
read_constraints $constraints_dir/kochab_eqa.flow.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# buffers
# the buffers that abc left are removed, and every switching port gets a buffer of its own
remove_buffers
buffer_ports -inputs -outputs

# chain edge cells
# each chain pin's buffer and registers are packed into the rows next to its edge, as near its x as the
# rows allow, and held there, because the timing-driven placer otherwise pulls the registers that feed the
# summary select towards their loads
source [file join [file dirname [info script]] chain_edge.tcl]
set block [ord::get_db_block]
set site [ord::microns_to_dbu 0.054]
set rows [dict create north {} south {}]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows north [list [$box yMax] $row]
  dict lappend rows south [list [$box yMin] $row]
}
dict set rows north [lmap item [lsort -integer -decreasing -index 0 [dict get $rows north]] {lindex $item 1}]
dict set rows south [lmap item [lsort -integer -increasing -index 0 [dict get $rows south]] {lindex $item 1}]

# rows already hold taps, so their cells take room first
set taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc row_free {taken y x0 x1 row} {
  set rbox [$row getBBox]
  if {$x0 < [$rbox xMin] || $x1 > [$rbox xMax]} {
    return 0
  }
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      lassign $span s0 s1
      if {$x0 < $s1 && $x1 > $s0} {
        return 0
      }
    }
  }
  return 1
}

set edge_cells {}
set chain_pins {}
foreach bterm [$block getBTerms] {
  if {[string match chain_* [$bterm getName]]} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend chain_pins [list [expr {([$box xMin] + [$box xMax]) / 2}] $bterm]
  }
}
foreach item [lsort -integer -index 0 $chain_pins] {
  lassign $item pin_x bterm
  set edge [expr {[$bterm getIoType] eq "INPUT" ? "north" : "south"}]
  lassign [chain_edge_cells $bterm] cells registers

  # hold buffers go behind the port buffer, so that the pin's own net stays at the pin
  [$bterm getNet] setDoNotTouch 1

  # nearest the pin first: the port buffer of an input, the register of an output
  if {$edge eq "north"} {
    set order [concat $cells $registers]
  } else {
    set order [concat $registers [lreverse $cells]]
  }
  foreach inst $order {
    set width [[$inst getMaster] getWidth]
    # room beside each cell keeps the band near the placement density, for pin access and the hold buffers
    set room [expr {[chain_register $inst] ? 5 * $site : 6 * $site}]
    set centre [expr {$pin_x - $width / 2}]
    set placed 0
    foreach row [dict get $rows $edge] {
      set y [[$row getBBox] yMin]
      for {set step 0} {$step <= 80 && !$placed} {incr step} {
        foreach sign {1 -1} {
          set x [expr {(($centre + $sign * $step * $site) / $site) * $site}]
          if {[row_free $taken $y $x [expr {$x + $width + $room}] $row]} {
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            dict lappend taken $y [list $x [expr {$x + $width + $room}]]
            lappend edge_cells $inst
            set placed 1
            break
          }
        }
      }
      if {$placed} {
        break
      }
    }
    if {!$placed} {
      error "no room next to the $edge edge for [$inst getName]"
    }
  }
}
puts "chain edge cells: [llength $edge_cells]"

# timing-driven placement buffers nets of its own, so supplies are connected after it
# the edge cells stay fixed to the end, so that legalization moves their neighbours and not them
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
global_connect
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
write_db $build/gplace.odb
