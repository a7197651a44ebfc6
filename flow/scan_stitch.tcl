source [file join [file dirname [info script]] setup.tcl]
read_libraries
read_db $build/place.odb
source $platform/setRC.tcl
read_constraints $constraints_dir/kochab_eqa.flow.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set db [ord::get_db]
set block [ord::get_db_block]

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# clock domains
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [plain [[lindex $bterms 0] getName]]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  set box [$inst getBBox]
  dict lappend flops $clock [list $inst [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# chains per clock
set chain_clocks {}
foreach {clock count} $::env(SCAN_CHAINS) {
  if {![dict exists $flops $clock]} {
    error "no flop is clocked by $clock"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend chain_clocks $clock
  }
}
dict for {clock members} $flops {
  if {$clock ni $::env(SCAN_CHAINS)} {
    error "[llength $members] flops on clock '$clock' have no chain"
  }
}

# serpentine order
proc serpentine {members pitch} {
  set xs [lsort -real [lmap member $members {lindex $member 1}]]
  set ys [lsort -real [lmap member $members {lindex $member 2}]]
  set low [expr {[llength $members] / 20}]
  set high [expr {[llength $members] - 1 - $low}]
  set width [expr {[lindex $xs $high] - [lindex $xs $low]}]
  set height [expr {[lindex $ys $high] - [lindex $ys $low]}]
  if {$width >= $height} {
    # an even number of stripes brings the chain back to the east edge, where its ports are
    set across 2
    set along 1
    set stripes [expr {max(2, 2 * int(ceil($height / (2.0 * $pitch))))}]
    set first -decreasing
    set second -increasing
  } else {
    # an odd number of stripes ends the chain in the south, near its scan_out
    set across 1
    set along 2
    set stripes [expr {2 * int(ceil(($width / $pitch - 1) / 2.0)) + 1}]
    set first -decreasing
    set second -increasing
  }
  set sorted [lsort -real -decreasing -index $across $members]
  set size [expr {double([llength $sorted]) / $stripes}]
  set order {}
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set piece [lrange $sorted [expr {int(round($stripe * $size))}] [expr {int(round(($stripe + 1) * $size)) - 1}]]
    set direction [expr {$stripe % 2 ? $second : $first}]
    lappend order {*}[lsort -real $direction -index $along $piece]
  }
  return $order
}

# ports
set bterms [dict create]
foreach bterm [$block getBTerms] {
  dict set bterms [plain [$bterm getName]] $bterm
}

proc distance_to_port {inst bterm} {
  set box [$inst getBBox]
  set port [$bterm getBBox]
  return [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$port xMin] + [$port xMax]) / 2) + abs(([$box yMin] + [$box yMax]) / 2 - ([$port yMin] + [$port yMax]) / 2)}]
}

# bands from north to south
set chains {}
foreach {clock count} $::env(SCAN_CHAINS) {
  set members [lsort -real -decreasing -index 2 [dict get $flops $clock]]
  set size [expr {double([llength $members]) / $count}]
  for {set band 0} {$band < $count} {incr band} {
    set piece [lrange $members [expr {int(round($band * $size))}] [expr {int(round(($band + 1) * $size)) - 1}]]
    set order [lmap member [serpentine $piece $::env(SCAN_STRIPE_PITCH)] {lindex $member 0}]

    # the chain starts at whichever end lies nearer its scan_in, so that the port's wire is short and its hold
    # repair does not depend on a long route
    set in_bterm [dict get $bterms "scan_in\[[llength $chains]\]"]
    if {[distance_to_port [lindex $order end] $in_bterm] < [distance_to_port [lindex $order 0] $in_bterm]} {
      set order [lreverse $order]
    }

    # a synchronizer's first stage must not end a chain, so it trades places with its predecessor
    if {[string match $::env(SYNC_FIRST_STAGE) [plain [[lindex $order end] getName]]]} {
      set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
    }
    if {[llength $order] > $::env(SCAN_MAX_LENGTH)} {
      error "a chain on $clock would hold [llength $order] flops, over $::env(SCAN_MAX_LENGTH)"
    }
    lappend chains $order
  }
}

# port buffers
set buffer_master [$db findMaster $::env(SCAN_PORT_BUFFER)]
set die_right [[$block getDieArea] xMax]

proc place_near {inst bterm} {
  global die_right
  set box [$bterm getBBox]
  set x [expr {$die_right - [ord::microns_to_dbu 3.0] - [[$inst getMaster] getWidth]}]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus PLACED
}

# stitching
# SI leaves the D net and takes the QN of the flop before it, or the buffered scan_in
set report [open $build/reports/scan_chains.txt w]
puts $report "# generated by flow/scan_stitch.tcl from $build/place.odb"
puts $report "# a flop with parity 1 holds the inverse of the bit shifted in at scan_in, since every SDFH drives the next SI from QN"
set index 0
foreach order $chains {
  set clock [lindex $chain_clocks $index]
  set in_bterm [dict get $bterms "scan_in\[$index\]"]
  set out_bterm [dict get $bterms "scan_out\[$index\]"]

  set in_buffer [odb::dbInst_create $block $buffer_master scan_in_${index}_buffer]
  set in_net [odb::dbNet_create $block scan_chain_${index}_in]
  [$in_buffer findITerm A] connect [$in_bterm getNet]
  [$in_buffer findITerm Y] connect $in_net
  place_near $in_buffer $in_bterm

  set previous $in_net
  set parity 0
  puts $report "chain $index clock $clock in scan_in\[$index\] out scan_out\[$index\] flops [llength $order] out_parity [expr {[llength $order] % 2}]"
  set position 0
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    puts $report "$position $parity [plain [$inst getName]]"
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block scan_chain_${index}_$position]
    }
    set previous [$output getNet]
    set parity [expr {1 - $parity}]
    incr position
  }

  # scan_out loses its tie cell, or leaves a tie net that other ports share, for a buffer of its own
  set out_net [$out_bterm getNet]
  if {[llength [$out_net getBTerms]] == 1} {
    foreach iterm [$out_net getITerms] {
      if {![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        error "scan_out\[$index\] has a load or driver other than a tie cell"
      }
      odb::dbInst_destroy [$iterm getInst]
    }
  } else {
    $out_bterm disconnect
    set out_net [odb::dbNet_create $block scan_chain_${index}_out]
    $out_bterm connect $out_net
  }
  set out_buffer [odb::dbInst_create $block $buffer_master scan_out_${index}_buffer]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm Y] connect $out_net
  place_near $out_buffer $out_bterm
  incr index
}
close $report
if {$index != [llength $chain_clocks]} {
  error "stitched $index chains for [llength $chain_clocks] clocks"
}
global_connect

# chain check
set traced 0
for {set chain 0} {$chain < $index} {incr chain} {
  set net [[[$block findInst scan_in_${chain}_buffer] findITerm Y] getNet]
  set length 0
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI" || [[$iterm getInst] getName] eq "scan_out_${chain}_buffer"} {
        set next $iterm
      }
    }
    if {$next eq ""} {
      error "chain $chain breaks after $length flops at [$net getName]"
    }
    if {[[$next getMTerm] getName] ne "SI"} {
      break
    }
    incr length
    set net [[[$next getInst] findITerm QN] getNet]
  }
  if {$length != [llength [lindex $chains $chain]]} {
    error "chain $chain traces $length flops, not [llength [lindex $chains $chain]]"
  }
  incr traced $length
}
puts "scan chains: $index, flops: $traced"

# legalization and repair
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
global_connect
check_placement -verbose

write_db $build/scan_stitch.odb
