set view $::env(FLAT_TIMING_VIEW)
set out $::env(FLAT_TIMING_OUT)
set mode [expr {$view eq "compare" ? "" : $::env(FLAT_TIMING_MODE)}]
set corner [expr {$view eq "compare" ? "" : $::env(FLAT_TIMING_CORNER)}]

# setup where it is tightest, hold where it is tightest, and both at the typical corner
set corner_checks {SS setup TT {setup hold} FF hold}

proc fail {message} {
  puts "FAIL [string trim "$::view $::mode $::corner"]: $message"
  exit 1
}

# a name that matches nothing only warns, and then drops a connection, a parasitic or a constraint,
# so every warning outside the libraries stops the session
proc checked {label script} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $script} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    fail "$label: $message"
  }
  set warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $text]
  if {[llength $warnings]} {
    fail "$label: [llength $warnings] warnings, the first: [lindex $warnings 0]"
  }
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc write_text {path text} {
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

# comparison of the two sessions at each corner
if {$view eq "compare"} {
  set tolerance $::env(FLAT_TIMING_TOLERANCE_PS)
  set report [open $out/report.txt w]
  proc say {line} {
    puts $line
    puts $::report $line
  }

  proc figure {format value} {
    if {$value eq ""} {
      return -
    }
    return [format $format $value]
  }

  set misses {}
  set notes {}
  set compared 0
  set lines {}
  foreach mode $::env(FLAT_TIMING_MODES) {
  foreach corner $::env(FLAT_TIMING_CORNERS) {
    if {![dict exists $corner_checks $corner]} {
      fail "no checks for corner $corner"
    }

    # session results
    foreach side {flat abstract} {
      set path $out/${mode}_${corner}_$side.csv
      if {![file exists $path]} {
        fail "no result $path"
      }
      set slacks($side) {}
      set settings {}
      foreach line [split [string trim [read_text $path]] \n] {
        if {[regexp {^# (\w+) (.*)$} $line -> key value]} {
          dict set settings $key $value
        } elseif {[regexp {^(\w+),(\w+),(\S+),(input|output),(\w+|-),(setup|hold),(-?[0-9]+\.[0-9]+|untimed)$} $line -> \
                     copy group pin direction budget check slack]} {
          dict set slacks($side) "$check $pin" [list $copy $group $slack $direction $budget]
        } elseif {$line ne "copy,group,pin,direction,budget,check,slack_ps"} {
          fail "$path: unparsed line: $line"
        }
      }
      foreach {key wanted} [list parasitics yes clock_tree_built 1 mode $mode] {
        if {![dict exists $settings $key]} {
          fail "$path: no $key line"
        }
        if {[dict get $settings $key] ne $wanted} {
          lappend misses "$mode $corner $side session: $key [dict get $settings $key]"
        }
      }
      set references($side) {}
      dict for {key value} $settings {
        if {[regexp {^reference_(setup|hold)_(\w+)$} $key -> check clock]} {
          if {![regexp {^(\S+) at (-?[0-9]+\.[0-9]+) ps$} $value -> label arrival]} {
            fail "$path: unparsed reference: $value"
          }
          dict set references($side) "$check $clock" $arrival
          lappend notes "$mode $corner $check $side, $clock referenced to $value"
        } elseif {$key eq "extra_sdc"} {
          lappend misses "$mode $corner $side session: constraints added from $value"
        }
      }
    }

    # every check of the corner, on every pin of the mode
    set wanted [lsort [dict get $corner_checks $corner]]
    foreach side {flat abstract} {
      set found [lsort -unique [lmap key [dict keys $slacks($side)] {lindex $key 0}]]
      if {$found ne $wanted} {
        fail "the $side result of $mode at $corner has checks '$found', not '$wanted'"
      }
    }

    # port budgets
    # both sessions count them from the registers, flat from the one nearest the mean arrival and abstract from the
    # arrival that the view stage wrote, so the slacks are compared as they stand and the references only noted
    foreach check $wanted {
      foreach clock [lsort -unique [lmap entry [dict values $slacks(flat)] {lindex $entry 4}]] {
        if {$clock eq "-"} {
          continue
        }
        foreach side {flat abstract} {
          if {![dict exists $references($side) "$check $clock"]} {
            fail "the $side result of $mode at $corner has no $check reference for $clock, which its port budgets need"
          }
        }
        lappend notes [format "%s %s %s %s, abstract reference %+.1f ps from the flat one" $mode $corner $check $clock \
          [expr {[dict get $references(abstract) "$check $clock"] - [dict get $references(flat) "$check $clock"]}]]
      }
    }
    foreach key [dict keys $slacks(abstract)] {
      if {![dict exists $slacks(flat) $key]} {
        fail "[lindex $key 1] is in the abstract result of $mode at $corner and not in the flat one"
      }
    }

    # pins timed on one side only, or apart by more than the tolerance
    set groups {}
    set summary {}
    dict for {pin_check entry} $slacks(flat) {
      lassign $pin_check check pin
      if {![dict exists $slacks(abstract) $pin_check]} {
        fail "$pin is in the flat result of $mode at $corner and not in the abstract one"
      }
      lassign $entry copy group flat direction budget
      lassign [dict get $slacks(abstract) $pin_check] - - abstract abstract_direction abstract_budget
      if {"$abstract_direction $abstract_budget" ne "$direction $budget"} {
        fail "$pin at $corner is $direction with budget $budget flat and $abstract_direction with budget $abstract_budget abstract"
      }
      set key "$check $copy $group"
      if {$key ni $groups} {
        lappend groups $key
        dict set summary $key [dict create pins 0 untimed 0 flat {} abstract {} largest {} missed 0]
      }
      dict update summary $key row {
        dict incr row pins
        foreach side {flat abstract} {
          set value [set $side]
          if {$value ne "untimed" && ([dict get $row $side] eq "" || $value < [dict get $row $side])} {
            dict set row $side $value
          }
        }
        if {$flat eq "untimed" && $abstract eq "untimed"} {
          dict incr row untimed
        } elseif {$flat eq "untimed" || $abstract eq "untimed"} {
          dict incr row missed
          lappend misses "$mode $corner $check $pin: flat $flat, abstract $abstract"
        } else {
          incr compared
          set difference [expr {$abstract - $flat}]
          set largest [dict get $row largest]
          if {$largest eq "" || abs($difference) > abs($largest)} {
            dict set row largest $difference
          }
          if {abs($difference) > $tolerance} {
            dict incr row missed
            lappend misses [format "%s %s %s %s: flat %.1f, abstract %.1f, difference %+.1f ps" \
              $mode $corner $check $pin $flat $abstract $difference]
          }
        }
      }
    }

    # a group without a single timed pin shows a broken setup, not a match
    foreach key $groups {
      set row [dict get $summary $key]
      if {[dict get $row untimed] == [dict get $row pins]} {
        lappend misses "$mode $corner $key: no pin is timed"
      }
      dict with row {
        set cells [list $mode $corner {*}$key $pins $untimed [figure %.1f $flat] [figure %.1f $abstract]]
        if {$flat ne "" && $abstract ne ""} {
          lappend cells [figure %+.1f [expr {$abstract - $flat}]]
        } else {
          lappend cells -
        }
        lappend cells [figure %+.1f $largest] $missed
      }
      lappend lines $cells
    }
  }
  }

  # table
  set format "%-6s %-6s %-6s %-7s %-10s %5s %8s %10s %13s %10s %13s %7s"
  say [format $format mode corner check copy group pins untimed flat_ps abstract_ps diff_ps max_pin_diff misses]
  foreach cells $lines {
    say [format $format {*}$cells]
  }
  say ""
  foreach note $notes {
    say "note: $note"
  }
  set shown 0
  foreach miss $misses {
    puts $report "miss: $miss"
    if {[incr shown] <= 20} {
      puts "miss: $miss"
    }
  }
  if {$shown > 20} {
    puts "miss: ... [expr {$shown - 20}] more in $out/report.txt"
  }
  if {[llength $misses]} {
    say "FAIL flat_timing: [llength $misses] misses, $compared pins compared, tolerance $tolerance ps"
    close $report
    exit 1
  }
  say "PASS flat_timing: $compared pins compared, every one within $tolerance ps"
  close $report
  exit 0
}

set block $::env(BLOCK)
set column $::env(COLUMN)
set copies $::env(COPIES)
if {![dict exists $corner_checks $corner]} {
  fail "no checks for corner $corner"
}
set checks [dict get $corner_checks $corner]
set block_spef $::env(BLOCK_SPEF)
set column_spef $::env(COLUMN_SPEF)
set parasitics [expr {$block_spef ne "" || $column_spef ne ""}]
if {$view eq "flat"} {
  set inputs [list $::env(BLOCK_NETLIST) $::env(COLUMN_NETLIST) $::env(COLUMN_SDC)]
} else {
  set inputs [list $::env(BLOCK_LIB) $::env(COLUMN_NETLIST) $::env(COLUMN_SDC)]
  if {$::env(ABSTRACT_EXTRA_SDC) ne ""} {
    lappend inputs $::env(ABSTRACT_EXTRA_SDC)
  }
}
if {$parasitics} {
  lappend inputs $column_spef
  if {$view eq "flat"} {
    lappend inputs $block_spef
  }
}
foreach path $inputs {
  if {![file isfile $path]} {
    fail "no file $path"
  }
}
set work $out/${mode}_${corner}_$view
file mkdir $work

# libraries
# the kit's come first, so that the session works in ps and fF
suppress_msg 1111 1212
set nldm $::env(PLATFORM_DIR)/lib/NLDM
foreach flavor $::env(VT_FLAVORS) {
  foreach group [list AO_${flavor}VT_${corner}_nldm_211120 INVBUF_${flavor}VT_${corner}_nldm_220122 \
                   OA_${flavor}VT_${corner}_nldm_211120 SIMPLE_${flavor}VT_${corner}_nldm_211120 SEQ_${flavor}VT_${corner}_nldm_220123] {
    set path $nldm/asap7sc7p5t_$group.lib
    if {[file exists $path.gz]} {
      read_liberty $path.gz
    } elseif {[file exists $path]} {
      read_liberty $path
    } else {
      fail "no library $path"
    }
  }
}
if {$view eq "flat"} {
  # the SRAMs have one typical view, which serves both corners
  foreach macro $::env(MACROS) {
    read_liberty $nldm/$macro.lib
  }
} else {
  # a view named for another corner is a swapped file
  set file [open $::env(BLOCK_LIB)]
  set head [read $file 4096]
  close $file
  if {[regexp {library\s*\(\s*"?\w+_(SS|TT|FF)"?\s*\)} $head library named] && $named ne $corner} {
    fail "$::env(BLOCK_LIB) holds $library"
  }
  read_liberty $::env(BLOCK_LIB)
}

# block netlist with buses
# the block's netlist names every port bit on its own (\dsp_obs_adc[0] ), which the column's bus connections can't
# link to, so a run-time copy declares buses, and the block's SPEF gets the same names
set buses {}
if {$view eq "flat"} {
  set text [read_text $::env(BLOCK_NETLIST)]
  if {![regexp -indices "module\\s+$block\\s*\\((\[^;\]*)\\);" $text header ports]} {
    fail "$::env(BLOCK_NETLIST) has no module $block"
  }
  set widths {}
  foreach {match direction name index} [regexp -all -inline {\n\s*(input|output|inout)\s+\\(\w+)\[(\d+)\]\s*;} $text] {
    dict set directions $name $direction
    if {![dict exists $widths $name] || $index >= [dict get $widths $name]} {
      dict set widths $name [expr {$index + 1}]
    }
    dict incr bits $name
  }
  dict for {name width} $widths {
    if {[dict get $bits $name] != $width} {
      fail "$::env(BLOCK_NETLIST): port $name has [dict get $bits $name] of $width bits"
    }
  }
  set buses [dict keys $widths]
  if {[llength $buses]} {
    set names [join $buses |]
    set list {}
    foreach port [split [string range $text {*}$ports] ,] {
      set port [string trim $port]
      regexp "^\\\\($names)\\\[\\d+\\\]\$" $port -> port
      if {$port ni $list} {
        lappend list $port
      }
    }
    set declarations ""
    dict for {name width} $widths {
      append declarations "\n  [dict get $directions $name] \[[expr {$width - 1}]:0\] $name;"
    }
    set body [string range $text [expr {[lindex $header 1] + 1}] end]
    regsub -all "\\n\\s*(?:input|output|inout|wire)\\s+\\\\(?:$names)\\\[\\d+\\\]\\s*;" $body {} body
    regsub -all "\\\\($names)\\\[(\\d+)\\\](\\s)" $body {\1[\2]\3} body
    set text "[string range $text 0 [expr {[lindex $header 0] - 1}]]module $block ([join $list {, }]);$declarations$body"
  }
  set block_netlist $work/$block.v
  write_text $block_netlist $text
  unset text
}

# netlists
if {$view eq "flat"} {
  checked netlists {
    read_verilog $block_netlist
    read_verilog $::env(COLUMN_NETLIST)
    link_design $column
  }
} else {
  checked netlists {
    read_verilog $::env(COLUMN_NETLIST)
    link_design $column
  }
}
foreach copy $copies {
  set cell [get_cells -quiet $copy]
  if {$cell eq "" || [get_property $cell ref_name] ne $block} {
    fail "$column has no instance $copy of $block"
  }
  if {[$cell is_leaf] != ($view eq "abstract")} {
    fail "$copy is [expr {[$cell is_leaf] ? {a leaf cell} : {hierarchical}}] in the $view view"
  }
}

# parasitics
if {$parasitics} {
  checked parasitics {
    read_spef $column_spef
  }
  if {$view eq "flat"} {
    set text [read_text $block_spef]
    if {[llength $buses]} {
      regsub -all "(\\s)($names)\\\\\\\[(\\d+)\\\\\\\](?=\[\\s:\])" $text {\1\2[\3]} text
    }
    write_text $work/$block.spef $text
    unset text
    foreach copy $copies {
      checked "parasitics of $copy" {
        read_spef -path $copy $work/$block.spef
      }
    }
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  puts -nonewline $annotation

  # a driver whose net has no load, such as a clock tree's dummy load, has no wire to extract
  set missing {}
  set floating 0
  set section ""
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
      continue
    }
    if {$section eq "" || ![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [get_ports -quiet $name]
    }
    if {$driver eq ""} {
      fail "unparsed line in the annotation report: $line"
    }
    set loads 0
    set connected [$driver connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
        incr loads
      }
    }
    $connected finish
    if {$loads} {
      lappend missing "$name ($section)"
    } else {
      incr floating
    }
  }
  puts "parasitics: $floating unannotated drivers without a load"
  if {[llength $missing]} {
    fail "[llength $missing] drivers with loads lack parasitics, the first: [lindex $missing 0]"
  }
}

# constraints
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
checked constraints {
  read_sdc $::env(COLUMN_SDC)
}
set extra_sdc [expr {$view eq "abstract" ? $::env(ABSTRACT_EXTRA_SDC) : ""}]
if {$extra_sdc ne ""} {
  checked "extra constraints" {
    read_sdc $extra_sdc
  }
}

# worst slack through each chain, west and east pin of every copy
# flat, that is the worst path through the leaf loads on the far side of the block's pin, and abstract, through the
# pin itself; the budget is the clock of the column port that the pin faces, or - where it faces another copy
# A pin's own slack can't serve: its required time is the endpoint's, with the reconvergence credit of the endpoint's
# worst path, and a path from another copy shares far less of the clock tree (R06 column at SS, the chain's valid
# bit: 28.0 ps of credit inside the copy against 4.5 ps from the copy before).
set csv [open $work.csv.new w]
puts $csv "# parasitics [expr {$parasitics ? {yes} : {no}}]"
puts $csv "# clock_tree_built $::clock_tree_built"
puts $csv "# mode $mode"
if {$extra_sdc ne ""} {
  puts $csv "# extra_sdc $extra_sdc"
}
# the column's constraints name the register arrival that each clock's port budgets count from
foreach check $checks {
  foreach clock [lsort [array names ::register_clock_latency]] {
    lassign $::register_clock_latency($clock) label early late
    puts $csv "# reference_${check}_$clock $label at [format %.1f [expr {$check eq "setup" ? $late : $early}]] ps"
  }
}
puts $csv "copy,group,pin,direction,budget,check,slack_ps"
# the scan ports carry data only in shift, and the functional mode cuts their paths
# in shift, OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so the flat session has no
# clock at the flops behind the gates, where some chains start or end; the scan ports are therefore not compared here
set groups [dict get {
  func {
    chain_in clk chain_in_*
    chain_out clk chain_out_*
    dsp_in clk dsp_obs_*
    dsp_out clk {dsp_lane_sel* dsp_coef_*}
    axi_in axi_clk {s_axi_awvalid s_axi_awaddr* s_axi_awprot* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid
      s_axi_araddr* s_axi_arprot* s_axi_rready}
    axi_out axi_clk {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp* irq}
  }
  shift {
    chain_in clk chain_in_*
    chain_out clk chain_out_*
  }
} $mode]
foreach copy $copies {
  foreach {group port_clock patterns} $groups {
    set pins [get_pins -quiet [lmap pattern $patterns {string cat $copy/ $pattern}]]
    if {![llength $pins]} {
      fail "$copy has no $group pins"
    }
    foreach pin $pins {
      set direction [sta::pin_direction $pin]
      set inward [expr {$direction eq "input"}]
      set budget $port_clock
      set ends {}
      set connected [$pin connected_pin_iterator]
      while {[$connected has_next]} {
        set other [$connected next]
        if {![$other is_leaf] && ![$other is_top_level_port]} {
          continue
        }
        set name [get_full_name $other]
        set inside [expr {[$other is_leaf] && [string match $copy/* $name]}]
        if {$view eq "flat" && [$other is_load] && $inside == $inward} {
          lappend ends $other
        }
        if {!$inside && ($inward ? [$other is_driver] : [$other is_load])} {
          foreach neighbour $copies {
            if {$neighbour ne $copy && [string match $neighbour/* $name]} {
              set budget -
            }
          }
        }
      }
      $connected finish
      if {$view eq "abstract"} {
        set ends [list $pin]
      }
      foreach check $checks {
        set worst untimed
        if {[llength $ends]} {
          set path_delay [dict get {setup max hold min} $check]
          foreach path [sta::find_timing_paths -through $ends -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1] {
            set slack [get_property $path slack]
            if {[string is double -strict $slack] && abs($slack) < 1e20 && ($worst eq "untimed" || $slack < $worst)} {
              set worst $slack
            }
          }
        }
        if {$worst ne "untimed"} {
          set worst [format %.3f $worst]
        }
        puts $csv "$copy,$group,[get_full_name $pin],$direction,$budget,$check,$worst"
      }
    }
  }
}
close $csv
file rename -force $work.csv.new $work.csv
puts "$view $mode $corner: [llength $copies] copies timed, results in $work.csv"
