read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set failures 0

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc result {name problems detail} {
  global failures
  if {[llength $problems]} {
    puts "FAIL $name: [lindex $problems 0][expr {[llength $problems] > 1 ? " (and [expr {[llength $problems] - 1}] more)" : ""}]"
    incr failures
  } else {
    puts "PASS $name: $detail"
  }
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# outline
set problems {}
set ratio [expr {$die_width / $die_height}]
if {$ratio < 0.6 || $ratio > 0.73} {
  lappend problems "width to height is [format %.3f $ratio], not about 2:3"
}
if {$::env(DIE_WIDTH) ne "" && abs($die_width - $::env(DIE_WIDTH)) > 0.001} {
  lappend problems "die width $die_width differs from DIE_WIDTH $::env(DIE_WIDTH)"
}
if {$::env(DIE_HEIGHT) ne "" && abs($die_height - $::env(DIE_HEIGHT)) > 0.001} {
  lappend problems "die height $die_height differs from DIE_HEIGHT $::env(DIE_HEIGHT)"
}
result outline $problems "$die_width x $die_height um"

# utilization
# cells, taps and macros over the core; repair may add a few points to the floorplan's target
# fillers are left out, so that a final database reads like a placed one
set area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  set area [expr {$area + [um [$box getDX]] * [um [$box getDY]]}]
}
set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
set target $::env(CORE_UTILIZATION)
set problems {}
if {$utilization < $target - 2 || $utilization > $target + 6} {
  lappend problems "[format %.1f $utilization]% is outside $target% -2/+6"
}
result utilization $problems "[format %.1f $utilization]% for a target of $target%"

# keep-out
# the south-east corner holds no cell, no row, and no M1 to M5 shape, and is blocked for routing on M1 to M5
set keepout [ord::microns_to_dbu $::env(KEEPOUT_SIZE)]
set keepout_left [expr {[$die xMax] - $keepout}]
proc in_keepout {box} {
  global keepout keepout_left die
  return [expr {[$box xMax] > $keepout_left && [$box xMin] < [$die xMax] && [$box yMin] < $keepout && [$box yMax] > [$die yMin]}]
}
set problems {}
foreach inst [$block getInsts] {
  if {[in_keepout [$inst getBBox]]} {
    lappend problems "[plain [$inst getName]] lies in the keep-out"
  }
}
foreach row [$block getRows] {
  if {[in_keepout [$row getBBox]]} {
    lappend problems "row [$row getName] reaches into the keep-out"
  }
}
set low_layers {M1 M2 M3 M4 M5}
set covered [dict create]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  if {$layer in $low_layers && [$box xMin] <= $keepout_left && [$box xMax] >= [$die xMax] && [$box yMin] <= [$die yMin] && [$box yMax] >= $keepout} {
    dict set covered $layer 1
  }
}
foreach layer $low_layers {
  if {![dict exists $covered $layer]} {
    lappend problems "no routing blockage covers the keep-out on $layer"
  }
}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in $low_layers && [in_keepout $box]} {
        lappend problems "[$net getName] has an [[$box getTechLayer] getName] shape in the keep-out"
      }
    }
  }
}
result keepout $problems "$::env(KEEPOUT_SIZE) x $::env(KEEPOUT_SIZE) um clear, M1 to M5 blocked"

# rows
# a row under 14 um gets no taps, so no such row may remain beside a macro
set problems {}
foreach row [$block getRows] {
  if {[um [[$row getBBox] dx]] < 14.0} {
    lappend problems "row [$row getName] is [um [[$row getBBox] dx]] um wide"
  }
}
result rows $problems "[llength [$block getRows]] rows, none under 14 um"

# macros
# histogram banks in one mirrored column with pins east, correlation and LMS banks in one column with pins west,
# a channel of at least 14 um between them and an east strip of at least 14 um
set columns [dict create fakeregfile_128x64 {} fakeram_256x64 {}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $columns $master]} {
    dict lappend columns $master $inst
  }
}
proc pins_face {inst} {
  set box [$inst getBBox]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
    incr count
  }
  return [expr {$sum / $count < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east"}]
}
proc column {insts orient face} {
  set problems {}
  set ordered [lsort -command {apply {{a b} {expr {[[$b getBBox] yMax] - [[$a getBBox] yMax]}}}} $insts]
  set first [lindex $ordered 0]
  set previous ""
  foreach inst $ordered {
    set name [plain [$inst getName]]
    if {[$inst getOrient] ne $orient} {
      lappend problems "$name is [$inst getOrient], not $orient"
    }
    if {[pins_face $inst] ne $face} {
      lappend problems "$name has its pins facing [pins_face $inst]"
    }
    if {[[$inst getBBox] xMin] != [[$first getBBox] xMin]} {
      lappend problems "$name is out of its column"
    }
    if {$previous ne "" && [[$previous getBBox] yMin] - [[$inst getBBox] yMax] != [ord::microns_to_dbu $::env(SRAM_STACK_GAP)]} {
      lappend problems "$name is not $::env(SRAM_STACK_GAP) um below [plain [$previous getName]]"
    }
    set previous $inst
  }
  return $problems
}
set histogram [dict get $columns fakeregfile_128x64]
set banks [dict get $columns fakeram_256x64]
set problems {}
if {[llength $histogram] != 4 || [llength $banks] != 3} {
  lappend problems "found [llength $histogram] histogram and [llength $banks] bank macros"
} else {
  lappend problems {*}[column $histogram MY east]
  lappend problems {*}[column $banks R0 west]
  set bank_names [lmap inst [lsort -command {apply {{a b} {expr {[[$b getBBox] yMax] - [[$a getBBox] yMax]}}}} $banks] {plain [$inst getName]}]
  if {![string match *lms* [lindex $bank_names end]] || [llength [lsearch -all $bank_names *corr*]] != 2} {
    lappend problems "bank column from north to south is $bank_names"
  }
  set channel [um [expr {[[[lindex $banks 0] getBBox] xMin] - [[[lindex $histogram 0] getBBox] xMax]}]]
  set east_strip [um [expr {[$core xMax] - [[[lindex $banks 0] getBBox] xMax]}]]
  if {$channel < 14.0} {
    lappend problems "channel is $channel um"
  }
  if {$east_strip < 14.0} {
    lappend problems "east strip is $east_strip um"
  }
}
if {[llength $problems]} {
  result macros $problems ""
} else {
  result macros {} "channel $channel um, east strip $east_strip um"
}

# pins
set sides {
  west {{dsp_*} {clk} {axi_clk} {rst_n} {axi_rst_n}}
  east {{s_axi_*} {irq} {scan_*}}
  north {{chain_in_*}}
  south {{chain_out_*}}
}
set side_layers {west {M4 M6} east {M4 M6} north {M5 M7} south {M5 M7}}
set pins [dict create]
set problems {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [plain [$bterm getName]]
  set placed [$bterm getBPins]
  if {[llength $placed] != 1} {
    lappend problems "$name has [llength $placed] pins"
    continue
  }
  set box [lindex [[lindex $placed 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict set pins $name [list $layer $x $y]
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } else {
    lappend problems "$name is not on the die edge"
    continue
  }
  set expected ""
  dict for {edge patterns} $sides {
    foreach pattern $patterns {
      if {$expected eq "" && [string match $pattern $name]} {
        set expected $edge
      }
    }
  }
  if {$side ne $expected} {
    lappend problems "$name is on the $side edge, not $expected"
  }
  if {$layer ni [dict get $side_layers $side]} {
    lappend problems "$name is on $layer"
  }
}
set straps [dict create]
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach strap [$wire getWires] {
      if {![$strap isVia] && [[$strap getTechLayer] getName] in {M4 M5 M6 M7}} {
        dict lappend straps [[$strap getTechLayer] getName] [list $net [$strap xMin] [$strap yMin] [$strap xMax] [$strap yMax]]
      }
    }
  }
}
dict for {name pin} $pins {
  lassign $pin layer x y
  if {![dict exists $straps $layer]} {
    continue
  }
  foreach strap [dict get $straps $layer] {
    lassign $strap net x0 y0 x1 y1
    if {$x > $x0 - 100 && $x < $x1 + 100 && $y > $y0 - 100 && $y < $y1 + 100} {
      lappend problems "$name lies within 0.1 um of a $net strap on $layer"
    }
  }
}
result pin_sides $problems "[dict size $pins] pins, west and east on M4 and M6, north and south on M5 and M7"

set problems {}
lassign [dict get $pins clk] layer clock_x clock_y
lassign [dict get $pins axi_clk] layer axi_x axi_y
if {abs($clock_y - $axi_y) > 1000 || abs(($clock_y + $axi_y) / 2.0 - ([$die yMin] + [$die yMax]) / 2.0) > 2000} {
  lappend problems "clk at [um $clock_y] and axi_clk at [um $axi_y] um are not side by side at mid-height"
}
result clock_pins $problems "clk at [um $clock_y] um, axi_clk at [um $axi_y] um"

set problems {}
set band_end 0
dict for {name pin} $pins {
  if {![string match chain_in_* $name]} {
    continue
  }
  set output [string map {chain_in_ chain_out_} $name]
  lassign $pin layer x y
  if {![dict exists $pins $output]} {
    lappend problems "$output is missing"
    continue
  }
  lassign [dict get $pins $output] out_layer out_x out_y
  if {$out_x != $x || $out_layer ne $layer} {
    lappend problems "$output is at [um $out_x] um on $out_layer, $name at [um $x] um on $layer"
  }
  set band_end [expr {max($band_end, $x)}]
}
if {$band_end >= $keepout_left} {
  lappend problems "the chain band reaches the keep-out"
}
result chain_pins $problems "every chain_out bit at the x of its chain_in bit"

# chain registers
# every chain pin reaches its registers through buffers only, each register lies within 10 um of its pin, and the
# port and hold buffers on the way within 15 um, so that the wire a timing view lumps into the pin stays short
source [file join [file dirname [info script]] .. flow chain_edge.tcl]
proc distance_to {inst x y} {
  set box [$inst getBBox]
  return [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]]
}
set problems {}
set farthest [dict create register {0 {}} buffer {0 {}}]
foreach bterm [$block getBTerms] {
  set name [plain [$bterm getName]]
  if {![string match chain_* $name]} {
    continue
  }
  if {[catch {chain_edge_cells $bterm} found]} {
    lappend problems $found
    continue
  }
  lassign $found cells registers
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach kind {register buffer} insts [list $registers $cells] limit {10.0 15.0} {
    foreach inst $insts {
      set distance [distance_to $inst $pin_x $pin_y]
      if {$distance > [lindex [dict get $farthest $kind] 0]} {
        dict set farthest $kind [list $distance $name]
      }
      if {$distance > $limit} {
        lappend problems "[plain [$inst getName]] on $name lies [format %.1f $distance] um from its pin"
      }
    }
  }
}
lassign [dict get $farthest register] register_distance register_pin
lassign [dict get $farthest buffer] buffer_distance buffer_pin
result chain_registers $problems "registers within 10 um of their chain pins (farthest [format %.1f $register_distance] um, $register_pin), buffers within 15 um (farthest [format %.1f $buffer_distance] um, $buffer_pin)"

# routing layers
# signals use M1 to M7, and M8 and M9 are left to the top
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set problems {}
if {[lsearch $layer_order $::env(MAX_ROUTING_LAYER)] > [lsearch $layer_order M7]} {
  lappend problems "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER)"
}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in {M8 M9}} {
        lappend problems "[$net getName] has a shape on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net {VDD VSS} {
  set pin_layers {}
  foreach pin [[$block findBTerm $net] getBPins] {
    foreach box [$pin getBoxes] {
      lappend pin_layers [[$box getTechLayer] getName]
    }
  }
  if {[lsort -unique $pin_layers] ne "M7"} {
    lappend problems "$net pins are on [lsort -unique $pin_layers]"
  }
}
result routing_layers $problems "signals $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), supply pins on M7, nothing on M8 or M9"

# scan cells
# every register is an SDFH whose SE is driven from scan_en through buffers only, as is the SE of every clock gate
proc from_scan_enable {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_en"} {
        return 1
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}
set problems {}
set scan_flops 0
set gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [plain [$inst getName]]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    lappend problems "$name is a $master"
  } elseif {[regexp {^(SDFH|ICG)} $master]} {
    if {![from_scan_enable [$inst findITerm SE]]} {
      lappend problems "$name has SE off scan_en"
    }
    if {[string match SDFH* $master]} {
      incr scan_flops
    } else {
      incr gates
    }
  }
}
if {$scan_flops == 0} {
  lappend problems "no scan flops"
}
result scan_cells $problems "$scan_flops scan flops and $gates clock gates on scan_en"

exit [expr {$failures > 0}]
