source [file join [file dirname [info script]] .. flow setup.tcl]

set database $build/final.odb
if {[info exists ::env(CLOCK_TARGETS_DB)] && $::env(CLOCK_TARGETS_DB) ne ""} {
  set database $::env(CLOCK_TARGETS_DB)
}
set spef ""
if {[info exists ::env(CLOCK_TARGETS_SPEF)]} {
  set spef $::env(CLOCK_TARGETS_SPEF)
}
set clock_layer M5
if {[info exists ::env(CTS_WIRE_LAYER)] && $::env(CTS_WIRE_LAYER) ne ""} {
  set clock_layer $::env(CTS_WIRE_LAYER)
}
set clocks {clk axi_clk}
set insertion_limit 350.0
set skew_limit 80.0
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL clock_targets: $message"
}

proc number {value what} {
  if {![string is double -strict $value] || !(abs($value) < 1e6)} {
    error "$what is '$value', not a time"
  }
  return $value
}

# dummy loads of the tree builder drive nothing, so their outputs need no parasitics
proc has_load {pin} {
  set others [$pin connected_pin_iterator]
  set found 0
  while {[$others has_next]} {
    if {[[$others next] is_load]} {
      set found 1
    }
  }
  $others finish
  return $found
}

proc measure {} {
  global database spef clock_layer clocks build platform constraints_dir

  # slow corner only
  foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    if {![file readable $lib]} {
      error "missing Liberty $lib"
    }
    read_liberty $lib
  }
  if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
    error "time unit is [sta::unit_scale time] s, not 1 ps"
  }
  if {![file readable $database]} {
    error "missing database $database"
  }
  read_db $database
  set block [ord::get_db_block]
  puts "database: $database"

  # constraints, then parasitics so that the SDC loads are seen by the SPEF reader
  set ::clock_tree_built 1
  read_constraints $constraints_dir/kochab_eqa.func.sdc
  if {$spef ne "" && [file readable $spef]} {
    read_spef $spef
    puts "parasitics: SPEF $spef"
  } else {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer $clock_layer
    set reason "no SPEF given"
    if {$spef ne ""} {
      set reason "no SPEF at $spef"
    }
    set guided 0
    foreach net [$block getNets] {
      if {[llength [$net getGuides]]} {
        set guided 1
        break
      }
    }
    if {$guided} {
      estimate_parasitics -global_routing
      puts "parasitics: estimated from the global route guides (clock wires as $clock_layer), $reason"
    } else {
      estimate_parasitics -placement
      puts "parasitics: estimated from placement (clock wires as $clock_layer), $reason"
    }
  }

  # every clock driver must carry parasitics
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)$} $annotation -> missing missing_list partial partial_list]} {
    error "unparsed parasitic annotation report: [string range $annotation 0 200]"
  }
  set clock_drivers {}
  foreach name [concat $missing_list $partial_list] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "unannotated driver $name is not found"
    }
    if {[llength [get_property $pin clocks]] && [has_load $pin]} {
      lappend clock_drivers $name
    }
  }
  if {[llength $clock_drivers]} {
    error "[llength $clock_drivers] clock drivers without parasitics, first [lindex $clock_drivers 0]"
  }
  puts "parasitics: $missing unannotated and $partial partly annotated drivers, none on a clock net"

  # clock pins of registers and SRAMs
  # the timer counts only the SRAM clock pins that have timing checks, so every Liberty clock pin of an SRAM is added
  set owner [dict create]
  foreach clock $clocks {
    if {![llength [get_clocks -quiet $clock]]} {
      error "clock $clock is not defined"
    }
    set sinks($clock) {}
  }
  set candidates [all_registers -clock_pins]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      set name [$inst getName]/[$mterm getName]
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        error "SRAM pin $name is not found by the timer"
      }
      if {[get_property $pin is_clock] && ![get_property $pin is_register_clock]} {
        lappend candidates $pin
      }
    }
  }
  set unclocked {}
  foreach pin $candidates {
    set name [get_full_name $pin]
    set reaching [get_property $pin clocks]
    if {[llength $reaching] != 1} {
      lappend unclocked "$name ([llength $reaching] clocks)"
      continue
    }
    set clock [get_name [lindex $reaching 0]]
    if {$clock ni $clocks} {
      error "$name is clocked by $clock"
    }
    if {![dict exists $owner $name]} {
      dict set owner $name $clock
      lappend sinks($clock) $pin
    }
  }
  if {[llength $unclocked]} {
    error "[llength $unclocked] clock pins not reached by exactly one clock, first [lindex $unclocked 0]"
  }

  # arrivals at the slow corner
  # the OCV derates of the SDC are timing margins, not delay of the tree, so they are removed and the late arrival
  # is read without them; the driving cell of the SDC stays on the clock port
  unset_timing_derate
  set results {}
  foreach clock $clocks {
    if {![llength $sinks($clock)]} {
      error "no register or SRAM clock pins on $clock"
    }
    set sources [get_property [get_clocks $clock] sources]
    if {[llength $sources] != 1} {
      error "$clock has [llength $sources] sources"
    }
    set port [sta::find_pin [get_full_name [lindex $sources 0]]]
    set origin [number [get_property $port arrival_max_rise] "arrival at the $clock port"]
    set port_net 0.0
    set others [$port connected_pin_iterator]
    while {[$others has_next]} {
      set other [$others next]
      if {[$other is_load]} {
        set port_net [expr {max($port_net, [number [get_property $other arrival_max_rise] "arrival at [get_full_name $other]"] - $origin)}]
      }
    }
    $others finish
    set earliest 1e30
    set latest -1e30
    set sram_pins 0
    foreach pin $sinks($clock) {
      set name [get_full_name $pin]
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if {![string match SDFH* $master] && ![string match DFFH* $master] && ![string match fakeram_* $master] && ![string match fakeregfile_* $master]} {
        error "$name is on $master, which is not a known rising-edge register or SRAM"
      }
      if {[string match fake* $master]} {
        incr sram_pins
      }
      set arrival [expr {[number [get_property $pin arrival_max_rise] "arrival at $name"] - $origin}]
      if {$arrival < $earliest} {
        set earliest $arrival
        set earliest_pin $name
      }
      if {$arrival > $latest} {
        set latest $arrival
        set latest_pin $name
      }
    }
    lappend results [list $clock [llength $sinks($clock)] $sram_pins $earliest $latest $earliest_pin $latest_pin $port_net]
  }

  # utilization
  # standard cells without fill and taps, plus the SRAMs as placed, over the core
  set cell_area 0.0
  set tap_area 0.0
  set fill_area 0.0
  set sram_area 0.0
  set unplaced {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {![$inst isPlaced]} {
      lappend unplaced [$inst getName]
    }
    switch -- [$master getType] {
      BLOCK {
        set sram_area [expr {$sram_area + $area}]
      }
      CORE_WELLTAP {
        set tap_area [expr {$tap_area + $area}]
      }
      CORE_SPACER {
        set fill_area [expr {$fill_area + $area}]
      }
      default {
        set cell_area [expr {$cell_area + $area}]
      }
    }
  }
  if {[llength $unplaced]} {
    error "[llength $unplaced] instances are not placed, first [lindex $unplaced 0]"
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  if {$core_area <= 0.0 || $cell_area <= 0.0} {
    error "core area $core_area um2 and cell area $cell_area um2 give no utilization"
  }
  set areas [list $core_area $cell_area $tap_area $fill_area $sram_area]
  return [list $results $areas]
}

if {[catch {measure} measured]} {
  fail $measured
  puts "FAIL clock_targets"
  exit 1
}
lassign $measured results areas

# clock table
puts ""
puts [format "%-8s %6s %9s %12s %13s %8s %16s %11s  %s" clock pins sram_pins earliest_ps insertion_ps skew_ps insertion_limit skew_limit result]
foreach row $results {
  lassign $row clock count sram_pins earliest latest earliest_pin latest_pin port_net
  set skew [expr {$latest - $earliest}]
  set verdict PASS
  if {$latest > $insertion_limit || $skew > $skew_limit} {
    set verdict FAIL
  }
  puts [format "%-8s %6d %9d %12.1f %13.1f %8.1f %16.0f %11.0f  %s" $clock $count $sram_pins $earliest $latest $skew $insertion_limit $skew_limit $verdict]
  lappend pins $clock $earliest_pin $latest_pin $port_net
}
puts ""
foreach {clock earliest_pin latest_pin port_net} $pins {
  puts [format "%-8s earliest %s, latest %s, port net reaches its loads at %.1f ps" $clock $earliest_pin $latest_pin $port_net]
}

# utilization table
lassign $areas core_area cell_area tap_area fill_area sram_area
puts ""
puts [format "%-34s %10s" area um2]
puts [format "%-34s %10.1f" core $core_area]
puts [format "%-34s %10.1f" "standard cells (no fill or taps)" $cell_area]
puts [format "%-34s %10.1f" SRAMs $sram_area]
puts [format "%-34s %10.1f" taps $tap_area]
puts [format "%-34s %10.1f" fill $fill_area]
puts [format "utilization %.1f%% (standard cells and SRAMs over the core), %.1f%% with taps" \
  [expr {100.0 * ($cell_area + $sram_area) / $core_area}] [expr {100.0 * ($cell_area + $sram_area + $tap_area) / $core_area}]]
puts ""

# verdict
foreach row $results {
  lassign $row clock count sram_pins earliest latest
  if {$latest > $insertion_limit} {
    fail "$clock insertion [format %.1f $latest] ps is over $insertion_limit ps"
  }
  if {$latest - $earliest > $skew_limit} {
    fail "$clock skew [format %.1f [expr {$latest - $earliest}]] ps is over $skew_limit ps"
  }
}
if {[llength $failures]} {
  puts "FAIL clock_targets"
  exit 1
}
puts "PASS clock_targets"
