source [file join [file dirname [info script]] setup.tcl]
set step $::env(ECO_STEP)
set reports $build/reports

# threshold flavors, slowest first; the kit draws every cell with the same outline and pins in each flavor
set flavors {R L SL}

proc flavor_step {master direction} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base flavor]} {
    return ""
  }
  set index [expr {[lsearch $::flavors $flavor] + $direction}]
  if {$index < 0 || $index >= [llength $::flavors]} {
    return ""
  }
  return $base[lindex $::flavors $index]
}

# the timer names cells without the database's escapes
proc output_pins {inst} {
  set pins {}
  set iterator [[sta::find_instance [string map {\\ {}} [$inst getName]]] pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[$pin is_driver]} {
      lappend pins $pin
    }
  }
  $iterator finish
  return $pins
}

# the clock network stays as built: its buffers, gates and every cell that drives or gates a clock net
proc clock_cell {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master] || [regexp {^(clkbuf|clock_)} [$inst getName]]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    if {[$iterm isOutputSignal] || ![regexp {^(SDF|DFF)} $master]} {
      return 1
    }
  }
  if {[info exists ::sta_ready]} {
    foreach pin [output_pins $inst] {
      if {[sta::is_clock $pin]} {
        return 1
      }
    }
  }
  return 0
}

proc swap {inst master} {
  set to [[ord::get_db] findMaster $master]
  set from [$inst getMaster]
  if {$to eq "NULL" || [regsub {_(R|L|SL)$} $master {}] ne [regsub {_(R|L|SL)$} [$from getName] {}] ||
      [$to getWidth] != [$from getWidth] || [$to getHeight] != [$from getHeight]} {
    error "eco: $master is no other flavor of [$from getName] for [$inst getName]"
  }
  if {[clock_cell $inst]} {
    error "eco: [$inst getName] ([[$inst getMaster] getName]) is on the clock network, refusing to swap it"
  }
  $inst swapMaster $to
}

# proposals of every session, merged: a setup or slew swap wins over a hold swap of the same cell
proc merged_swaps {block} {
  set swaps [dict create]
  foreach file [glob -nocomplain $::reports/eco_propose_*.txt] {
    set stream [open $file]
    foreach line [split [string trim [read $stream]] \n] {
      if {$line eq ""} {
        continue
      }
      if {![regexp {^swap (\S+) (\S+) (\S+) (setup|hold|slew)$} $line -> name from to kind]} {
        error "[file tail $file]: unparsed line: $line"
      }
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
        error "[file tail $file]: $name is no $from in this database"
      }
      if {[dict exists $swaps $name]} {
        lassign [dict get $swaps $name] kept_to kept_kind
        set rank [lsearch $::flavors [regsub {.*_} $to {}]]
        set kept_rank [lsearch $::flavors [regsub {.*_} $kept_to {}]]
        if {$kept_kind in {setup slew} && ($kind eq "hold" || $rank <= $kept_rank)} {
          continue
        }
        if {$kept_kind eq "hold" && $kind eq "hold" && $rank >= $kept_rank} {
          continue
        }
      }
      dict set swaps $name [list $to $kind $from]
    }
    close $stream
  }
  return $swaps
}

# results of the sign-off timing
if {$step eq "plan"} {
  set timing [open $reports/final_timing.txt]
  set results [split [string trim [read $timing]] \n]
  close $timing
  set expected [expr {[llength $::env(TIMING_MODES)] * [llength $::env(VIEW_CORNERS)]}]
  if {[llength $results] != $expected} {
    error "final_timing.txt holds [llength $results] results, expected $expected"
  }
  set repairs {}
  foreach line $results {
    if {![regexp {^timing (\S+) +(\S+) setup_ps +(-?[0-9.]+) hold_ps +(-?[0-9.]+) slew_violations (\d+) load_violations (\d+)$} $line -> mode corner setup hold slew load]} {
      error "final_timing.txt: unparsed line: $line"
    }
    if {$setup < 0 || $hold < 0 || $slew > 0} {
      lappend repairs "swap $mode $corner"
    }
    if {$load > 0} {
      lappend repairs "route $mode $corner"
    }
  }
  set plan [open $reports/eco_plan.txt w]
  puts -nonewline $plan [join [lmap repair $repairs {string cat $repair \n}] {}]
  close $plan
  exit
}

# one sign-off mode at one corner, as the timing of the final database has it
if {$step in {propose room}} {
  set mode $::env(TIMING_MODE)
  set corner $::env(TIMING_CORNER)
  set corner_libs [dict create SS SLOW_LIBS TT TYPICAL_LIBS FF FAST_LIBS]
  define_corners $corner
  foreach lib [concat $::env([dict get $corner_libs $corner]) $::env(MACRO_LIBS)] {
    read_liberty -corner $corner $lib
  }
  read_db $build/final.odb
  set ::clock_tree_built 1
  read_constraints $constraints_dir/kochab_eqa.$mode.sdc
  read_spef -corner $corner $build/final.spef
  set ::sta_ready 1
  set block [ord::get_db_block]
  set setup_before [sta::time_sta_ui [sta::worst_slack_scene $corner max]]
  set hold_before [sta::time_sta_ui [sta::worst_slack_scene $corner min]]
  puts [format "eco: %s %s before swaps, setup %.1f ps, hold %.1f ps" $mode $corner $setup_before $hold_before]
}

# pin slacks come in ps, the session's unit, and need no conversion
proc pin_slack {pin side} {
  return [get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
}

proc room {inst} {
  set room ""
  foreach pin [output_pins $inst] {
    set slack [pin_slack $pin max]
    if {$room eq "" || $slack < $room} {
      set room $slack
    }
  }
  return $room
}

# cells of the data path, the ends last; ports and clock cells are no candidates
proc path_cells {path_end} {
  set cells {}
  set ends {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[clock_cell $inst] || $inst in $cells || $inst in $ends} {
      continue
    }
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      lappend ends $inst
    } else {
      lappend cells $inst
    }
  }
  return [concat $cells $ends]
}

if {$step eq "propose"} {
  set margin $::env(ECO_SWAP_MARGIN)
  set original [dict create]
  set kinds [dict create]
  foreach side {max min} kind {setup hold} direction {1 -1} {
    set ends [find_timing_paths -path_delay $side -slack_max [expr {$margin - 0.001}] -group_path_count 200 -endpoint_path_count 1 -sort_by_slack]
    set endpoints {}
    foreach path_end $ends {
      lappend endpoints [get_property $path_end endpoint]
    }
    puts "eco: $mode $corner, [llength $endpoints] $kind endpoints under $margin ps"
    foreach endpoint $endpoints {
      # each cell moves one flavor a pass, so a cell can go from one end of the range to the other in two
      for {set pass 0} {$pass < 2 && [pin_slack $endpoint $side] < $margin} {incr pass} {
        set path_end [lindex [find_timing_paths -path_delay $side -to $endpoint -group_path_count 1] 0]
        foreach inst [path_cells $path_end] {
          set name [$inst getName]
          set from [[$inst getMaster] getName]
          set to [flavor_step $from $direction]
          if {$to eq "" || ([dict exists $kinds $name] && [dict get $kinds $name] ne $kind)} {
            continue
          }
          set before [pin_slack $endpoint $side]
          swap $inst $to
          set after [pin_slack $endpoint $side]
          # a hold swap keeps room for setup here too; the slow corner of each mode checks it again
          if {$after <= $before + 0.05 || ($kind eq "hold" && [room $inst] < $::env(ECO_SWAP_ROOM))} {
            swap $inst $from
            continue
          }
          if {![dict exists $original $name]} {
            dict set original $name $from
          }
          dict set kinds $name $kind
          puts [format "eco: %s %s %s %s %s -> %s, %s slack at %s %.1f -> %.1f ps" $mode $corner $kind $name $from $to $kind [get_full_name $endpoint] $before $after]
          if {$after >= $margin} {
            break
          }
        }
      }
    }
  }

  # slew: the driver of each pin over its limit moves to a faster flavor, which drives the same wire with a stronger
  # stage; a swap stays only where it lowers the count of pins over their limit
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set slew_report [sta::redirect_string_end]
  set slew_pins {}
  foreach line [split $slew_report \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      lappend slew_pins $name
    }
  }
  set slew_count [sta::max_slew_violation_count]
  if {[llength $slew_pins] < $slew_count} {
    error "eco: $mode $corner has $slew_count pins over their slew limit, but the report names [llength $slew_pins]"
  }
  puts "eco: $mode $corner, $slew_count pins over their slew limit"
  foreach name $slew_pins {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "eco: no pin $name"
    }
    set net [$pin net]
    set drivers {}
    set iterator [$net pin_iterator]
    while {[$iterator has_next]} {
      set other [$iterator next]
      if {[$other is_driver] && ![$other is_top_level_port]} {
        lappend drivers [sta::sta_to_db_inst [$other instance]]
      }
    }
    $iterator finish
    foreach inst $drivers {
      set inst_name [$inst getName]
      set from [[$inst getMaster] getName]
      set to [flavor_step $from 1]
      if {$to eq "" || [clock_cell $inst] || ([dict exists $kinds $inst_name] && [dict get $kinds $inst_name] eq "hold")} {
        continue
      }
      swap $inst $to
      set count [sta::max_slew_violation_count]
      if {$count >= $slew_count} {
        swap $inst $from
        continue
      }
      if {![dict exists $original $inst_name]} {
        dict set original $inst_name $from
      }
      dict set kinds $inst_name slew
      puts "eco: $mode $corner slew $inst_name $from -> $to, pins over the limit $slew_count -> $count"
      set slew_count $count
    }
  }

  set out [open $reports/eco_propose_${mode}_$corner.txt w]
  dict for {name from} $original {
    puts $out "swap $name $from [[[$block findInst $name] getMaster] getName] [dict get $kinds $name]"
  }
  close $out
  puts [format "eco: %s %s after %d swaps, setup %.1f ps, hold %.1f ps" $mode $corner [dict size $original] \
    [sta::time_sta_ui [sta::worst_slack_scene $corner max]] [sta::time_sta_ui [sta::worst_slack_scene $corner min]]]
  exit
}

# setup through every swapped cell at the slow corner, with all the swaps in place
if {$step eq "room"} {
  set swaps [merged_swaps $block]
  dict for {name swap} $swaps {
    swap [$block findInst $name] [lindex $swap 0]
  }
  set setup_after [sta::time_sta_ui [sta::worst_slack_scene $corner max]]
  set hold_after [sta::time_sta_ui [sta::worst_slack_scene $corner min]]
  puts [format "eco: %s %s after %d swaps, setup %.1f ps, hold %.1f ps" $mode $corner [dict size $swaps] $setup_after $hold_after]
  # swaps change no wire and only one cell's delay each, so a drop of the worst setup below both its old value and zero
  # means the session lost something (a clock cell, a unit or a parasitic), not a real path
  if {$setup_after < min($setup_before, 0.0) - 0.05} {
    error "eco: setup at $mode $corner fell from $setup_before to $setup_after ps with the swaps"
  }
  set out [open $reports/eco_room_$mode.txt w]
  dict for {name swap} $swaps {
    puts $out [format "room %s %s %.1f" $name [lindex $swap 1] [room [$block findInst $name]]]
  }
  close $out
  exit
}

# the swaps that keep their room in every mode, on the final database without its fillers, which the final stage
# places again to match the flavors of their new neighbours
if {$step eq "apply"} {
  read_libraries
  read_db $build/final.odb
  set block [ord::get_db_block]
  set swaps [merged_swaps $block]
  set rooms [dict create]
  foreach mode $::env(TIMING_MODES) {
    set stream [open $reports/eco_room_$mode.txt]
    foreach line [split [string trim [read $stream]] \n] {
      if {![regexp {^room (\S+) (setup|hold|slew) (-?[0-9.]+|inf)$} $line -> name kind slack]} {
        error "eco_room_$mode.txt: unparsed line: $line"
      }
      dict set rooms $name $mode $slack
    }
    close $stream
  }
  set list [open $reports/eco_swaps.txt w]
  set applied 0
  dict for {name swap} $swaps {
    lassign $swap to kind from
    set inst [$block findInst $name]
    set kept 1
    foreach mode $::env(TIMING_MODES) {
      if {![dict exists $rooms $name $mode]} {
        error "eco: $name was not timed in $mode with the swaps"
      }
      if {$kind eq "hold" && [dict get $rooms $name $mode] < $::env(ECO_SWAP_ROOM)} {
        puts "eco: $name kept as $from, [dict get $rooms $name $mode] ps of setup room in $mode"
        set kept 0
      }
    }
    if {$kept} {
      swap $inst $to
      incr applied
      puts $list "$name $from $to $kind [join [lmap mode $::env(TIMING_MODES) {format %s:%.1f $mode [dict get $rooms $name $mode]}]]"
      puts "eco: $kind swap $name $from -> $to"
    }
  }
  close $list
  if {$applied == 0} {
    puts "eco: no swap applies, final.odb is kept"
    exit
  }
  remove_fillers
  write_db $build/eco.odb
  puts "eco: $applied cells swapped"
}
