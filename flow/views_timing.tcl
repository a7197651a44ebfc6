set_thread_count $::env(THREADS)
set build $::env(FLOW_BUILD)
set top $::env(DESIGN_TOP)
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set constraints_dir [file normalize [file join [file dirname [info script]] .. constraints]]
suppress_message STA 1111
suppress_message STA 1212

# one corner a session, because with several loaded every view gets the slow corner's clock-to-output
switch $corner {
  SS {
    set libraries $::env(SLOW_LIBS)
  }
  TT {
    set libraries $::env(TYPICAL_LIBS)
  }
  FF {
    set libraries $::env(FAST_LIBS)
  }
}
foreach lib [concat $libraries $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $build/final.odb

# parasitics
# the kit has one set of extraction rules, so every corner's SPEF has the same values
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/${top}_$corner.spef
read_spef $views/${top}_$corner.spef

# constraints without driving cells, loads or port budgets
# write_timing_model would count the driving cells into the arcs and the port loads into every output arc on top of
# the load axis of its tables, so the run-time copy drops them; it sets the port budgets aside itself, and the derating
# below puts delays of its own on the inputs
set copies $build/views_sdc
file mkdir $copies
foreach name {common flow} {
  set source [open $constraints_dir/kochab_eqa.$name.sdc]
  set text [read $source]
  close $source
  set copy [open $copies/kochab_eqa.$name.sdc w]
  puts -nonewline $copy [regsub -all -line {^set_(driving_cell|load|input_delay|output_delay) .*$} $text {}]
  close $copy
}
set ::clock_tree_built 1
read_sdc $copies/kochab_eqa.flow.sdc
set_clock_latency -source 0 [all_clocks]

# input edges
# the arcs have no input slew axis, so every input, the clocks too, gets the edge of the constraints' driving cell
# (BUFx2_ASAP7_75t_L at 10 ps in and 1.44 fF out in the kit's tables), which is close to what the column's leaf
# buffers and the next copy's output buffers deliver
lassign [dict get {SS {13.9 12.4} TT {9.3 8.4} FF {6.9 6.5}} $corner] rise fall
set_input_transition -rise $rise [all_inputs]
set_input_transition -fall $fall [all_inputs]

# register arrival
# a level that instantiates the views counts its port budgets from the copies' registers, which it can't see, so each
# corner's view comes with the early and late arrival at the register that the block's own budgets count from
array unset ::clock_arrival::chosen
foreach clock [all_clocks] {
  at_mean_arrival [get_name $clock]
}
set arrival_file [open $views/${top}_$corner.arrival w]
puts $arrival_file "# written by flow/views_timing.tcl from $build/final.odb at $corner"
puts $arrival_file "# clock, early and late arrival (ps), register"
foreach key [lsort [array names ::clock_arrival::chosen]] {
  set pin $::clock_arrival::chosen($key)
  set clock [lindex [split $key ,] 0]
  puts $arrival_file [format "%s %.3f %.3f %s" $clock [get_property $pin arrival_min_rise] \
    [get_property $pin arrival_max_rise] [get_full_name $pin]]
}
close $arrival_file

if {[info exists ::env(VIEW_ARRIVAL_ONLY)] && $::env(VIEW_ARRIVAL_ONLY)} {
  exit
}

# the scan enable is left free, so that one view carries the functional and the shift arcs
set lib_file $views/${top}_$corner.lib
write_timing_model -library_name ${top}_$corner -cell_name $top $lib_file

# derated setup and hold arcs
# write_timing_model sets the derating aside, so a check arc lacks the late data path and the early capture clock (or
# the reverse for hold), and the column's derating scales delay arcs only. Each check arc therefore gets the change
# of its input's worst slack when the derating is taken away, with the input launched at the edge of the arc's clock.
set inputs [all_inputs -no_clocks]
set clocks [all_clocks]
# paths between the clocks are cut, so that each pass sees the arcs of its own clock only
foreach clock $clocks {
  foreach other $clocks {
    if {$other ne $clock} {
      set_false_path -from $clock -to $other
    }
  }
}
proc input_slacks {state} {
  foreach clock $::clocks {
    set_input_delay 0 -clock $clock $::inputs
    foreach port $::inputs {
      set name [string map {\\ {}} [get_full_name $port]]
      foreach {check min_max} {setup max hold min} {
        foreach edge {rise fall} {
          dict set ::slacks $state [get_name $clock] $name $check $edge [get_property $port slack_${min_max}_$edge]
        }
      }
    }
    unset_input_delay -clock $clock $::inputs
  }
}
set slacks {}
input_slacks derated
unset_timing_derate
input_slacks plain

# rewrite the check values of the written model
set source [open $lib_file]
set lines [split [read $source] \n]
close $source
set raised 0
set largest 0.0
set pin ""
set related ""
set check ""
set edge ""
set text {}
foreach line $lines {
  if {[regexp {^\s*pin\("(.*)"\)\s*\{} $line -> name]} {
    set pin [string map {\\ {}} $name]
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set related ""
    set check ""
    set edge ""
  } elseif {[regexp {related_pin\s*:\s*"(\w+)"} $line -> related]} {
  } elseif {[regexp {timing_type\s*:\s*(setup|hold)_(rising|falling)\s*;} $line -> check]} {
  } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> edge]} {
  } elseif {$check ne "" && $edge ne "" && [regexp {^(\s*values\(")([-+0-9.eE]+)("\);.*)$} $line -> head value tail]} {
    set found {}
    foreach state {plain derated} {
      set slack ""
      if {[dict exists $slacks $state $related $pin $check $edge]} {
        set slack [dict get $slacks $state $related $pin $check $edge]
      }
      if {![string is double -strict $slack] || abs($slack) > 1e20} {
        error "$pin has a $check arc at $related ($edge) and no $check slack $state"
      }
      lappend found $slack
    }
    set change [expr {[lindex $found 0] - [lindex $found 1]}]
    if {$change < 0} {
      error "$check of $pin at $related ($edge) gains [format %.2f [expr {-$change}]] ps from the derating"
    }
    set line "$head[format %.5f [expr {$value + $change}]]$tail"
    set largest [expr {max($largest, $change)}]
    incr raised
    set edge ""
  }
  lappend text $line
}
set copy [open $lib_file w]
puts -nonewline $copy [join $text \n]
close $copy
puts "derating: $raised check values raised, by up to [format %.1f $largest] ps"

# early derate of the clock-to-output arcs
# each arc carries the late path, and the level above scales it early by VIEW_EARLY_DERATE where a cell gets 0.95, so
# at every load of the arc's table the early path without derates must reach derate / 0.95 of the arc
set derate $::env(VIEW_EARLY_DERATE)
set limit [expr {1 - $derate / 0.95}]
set arcs {}
set loads {}
set pin ""
set direction ""
set related ""
set edge ""
foreach line $text {
  if {[regexp {^\s*pin\("(.*)"\)\s*\{} $line -> name]} {
    set pin [string map {\\ {}} $name]
    set direction ""
  } elseif {[regexp {direction\s*:\s*(\w+)\s*;} $line -> direction]} {
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set related ""
    set edge ""
  } elseif {[regexp {related_pin\s*:\s*"(\w+)"} $line -> related]} {
  } elseif {$direction eq "output" && [regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
  } elseif {$edge ne "" && [regexp {^\s*index_1\("([^"]*)"\)} $line -> index]} {
    set index [lmap value [split $index ,] {string trim $value}]
    if {$loads eq ""} {
      set loads $index
    } elseif {$index ne $loads} {
      error "$pin: the $edge arc has loads $index, not $loads"
    }
  } elseif {$edge ne "" && [regexp {^\s*values\("([^"]*)"\)} $line -> values]} {
    if {[dict exists $arcs $pin] && [dict get $arcs $pin clock] ne $related} {
      error "$pin has clock-to-output arcs from [dict get $arcs $pin clock] and $related"
    }
    dict set arcs $pin clock $related
    dict set arcs $pin $edge [lmap value [split $values ,] {string trim $value}]
    set edge ""
  }
}
if {![dict size $arcs] || $loads eq ""} {
  error "$lib_file has no clock-to-output arc"
}
set outputs {}
foreach port [all_outputs] {
  dict set outputs [string map {\\ {}} [get_full_name $port]] [sta::get_port_pin $port]
}
set largest -1.0
set worst ""
foreach load $loads {
  # a load set once the arrivals are known reaches them only through parasitics read again
  set_load $load [all_outputs]
  read_spef $views/${top}_$corner.spef
  dict for {name arc} $arcs {
    if {![dict exists $outputs $name]} {
      error "$lib_file has an arc to $name, which is no output"
    }
    foreach edge {rise fall} {
      set late [lindex [dict get $arc $edge] [lsearch -exact $loads $load]]
      set early [get_property [dict get $outputs $name] arrival_min_$edge]
      if {![string is double -strict $early] || abs($early) > 1e20 || $late <= 0} {
        error "$name has a $edge arc of $late ps at $load fF and no early path"
      }
      set spread [expr {1 - $early / $late}]
      if {$spread > $largest} {
        set largest $spread
        set worst [format "%s %s at %s fF, %.1f against %.1f ps" $name $edge $load $early $late]
      }
    }
  }
}
puts [format "clock to output: early paths up to %.2f%% faster than the arcs (%s), and an early derate of %s covers %.2f%%" \
  [expr {100 * $largest}] $worst $derate [expr {100 * $limit}]]

# the level above checks its own derate against this line
set arrival_file [open $views/${top}_$corner.arrival a]
puts $arrival_file [format "# clock_to_output_spread %.5f %s" $largest [lindex $worst 0]]
close $arrival_file
if {$largest > $limit} {
  error "an early derate of $derate makes the views optimistic: $worst"
}
