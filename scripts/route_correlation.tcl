set step $::env(ROUTE_CORRELATION_STEP)
set out $::env(ROUTE_CORRELATION_OUT)

proc fail {message} {
  puts "FAIL route_correlation $::step: $message"
  exit 1
}

# Tcl stops on a comparison with NaN, so the comparison is caught
proc finite {value limit} {
  return [expr {[string is double -strict $value] && ![catch {expr {abs($value) < $limit}} small] && $small}]
}

proc time_ps {value what} {
  if {![finite $value 1e-6]} {
    fail "$what is '$value', not a time"
  }
  return [format %.3f [sta::time_sta_ui $value]]
}

# one session for each database, at one mode and corner
if {$step in {grt routed}} {
  source [file join [file dirname [info script]] .. flow setup.tcl]
  set constraints_dir $::env(ROUTE_CORRELATION_CONSTRAINTS)
  set mode $::env(TIMING_MODE)
  set corner $::env(TIMING_CORNER)
  set database $::env(ROUTE_CORRELATION_DB)

  set corner_libs [dict create SS SLOW_LIBS TT TYPICAL_LIBS FF FAST_LIBS]
  if {![dict exists $corner_libs $corner]} {
    fail "no libraries for corner '$corner'"
  }
  set sdc $constraints_dir/kochab_eqa.$mode.sdc
  foreach path [list $database $sdc] {
    if {![file readable $path]} {
      fail "cannot read $path"
    }
  }

  # libraries as in the sign-off timing
  define_corners $corner
  foreach lib [concat $::env([dict get $corner_libs $corner]) $::env(MACRO_LIBS)] {
    read_liberty -corner $corner $lib
  }
  read_db $database
  set ::clock_tree_built 1
  read_constraints $sdc

  # parasitics
  # the global routes come back from the guides that the grt stage wrote, and are estimated with that stage's wire
  # settings, so the slack matches the one that its timing repair saw
  if {$step eq "grt"} {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
      -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
    if {![grt::have_routes]} {
      fail "$database holds no global routes"
    }
    estimate_parasitics -global_routing
  } else {
    set spef $::env(ROUTE_CORRELATION_SPEF)
    if {![file readable $spef]} {
      fail "cannot read $spef"
    }
    read_spef -corner $corner $spef

    # drivers of nets without loads are missing from the SPEF (unused address and protection inputs, clock tree
    # dummy loads), so only a driver with loads stops the session
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially} $annotation -> count names partial]} {
      fail "no parasitic annotation report: $annotation"
    }
    if {[llength $names] != $count || $partial > 0} {
      fail "parasitics incomplete in $spef: $annotation"
    }
    set loaded {}
    foreach name $names {
      if {[string first / $name] < 0} {
        set net [get_nets -quiet $name]
      } else {
        set net [get_nets -quiet -of_objects [get_pins $name]]
      }
      if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter direction==input]] +
          [llength [get_ports -quiet -of_objects $net -filter direction==output]] > 0} {
        lappend loaded $name
      }
    }
    if {[llength $loaded]} {
      fail "[llength $loaded] loaded drivers have no parasitics in $spef, the first: [lindex $loaded 0]"
    }
    puts "$count drivers without loads and without parasitics"
  }
  puts [format "worst setup %.2f ps, worst hold %.2f ps" \
    [sta::time_sta_ui [sta::worst_slack_scene $corner max]] [sta::time_sta_ui [sta::worst_slack_scene $corner min]]]

  # worst path to every endpoint
  # launch is the arrival at the startpoint's output (clock latency and clock-to-output), data the rest of the path.
  # Nothing in the loop may query a pin's timing, because a new search frees the path ends and OpenROAD crashes.
  set file [open $out/$step.csv w]
  puts $file "check,endpoint,slack_ps,startpoint,launch_ps,data_ps,capture_ps"
  foreach {check min_max} {setup max hold min} {
    set ends [find_timing_paths -path_delay $min_max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e30]
    if {[llength $ends] == 0} {
      fail "no $check paths"
    }
    foreach end $ends {
      set endpoint [get_full_name [$end pin]]
      set start [[$end path] start_path]
      set launch [time_ps [$start arrival] "launch of $endpoint"]
      set arrival [time_ps [$end data_arrival_time] "arrival at $endpoint"]
      puts $file [join [list $check $endpoint [time_ps [$end slack] "slack of $endpoint"] [get_full_name [$start pin]] \
        $launch [format %.3f [expr {$arrival - $launch}]] [time_ps [$end target_clk_delay] "capture of $endpoint"]] ,]
    }
    puts "$check: [llength $ends] endpoints"
  }
  close $file
  exit 0
}

if {$step ne "compare"} {
  fail "unknown step"
}

# comparison
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set count $::env(ROUTE_CORRELATION_COUNT)

proc read_endpoints {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  set file [open $path]
  gets $file header
  if {$header ne "check,endpoint,slack_ps,startpoint,launch_ps,data_ps,capture_ps"} {
    fail "$path: unexpected header '$header'"
  }
  set endpoints [dict create setup {} hold {}]
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    lassign $fields check endpoint slack startpoint launch data capture
    if {[llength $fields] != 7 || ![dict exists $endpoints $check]} {
      fail "$path: cannot read '$line'"
    }
    foreach value [list $slack $launch $data $capture] {
      if {![finite $value 1e6]} {
        fail "$path: cannot read '$line'"
      }
    }
    # an endpoint in two path groups keeps its worst path
    if {[dict exists $endpoints $check $endpoint] && [lindex [dict get $endpoints $check $endpoint] 0] <= $slack} {
      continue
    }
    dict set endpoints $check $endpoint [list $slack $startpoint $launch $data $capture]
  }
  close $file
  return $endpoints
}

proc worst {endpoints count} {
  set pairs {}
  dict for {endpoint record} $endpoints {
    lappend pairs [list $endpoint [lindex $record 0]]
  }
  return [lmap pair [lrange [lsort -real -index 1 $pairs] 0 [expr {$count - 1}]] {lindex $pair 0}]
}

proc percentile {sorted fraction} {
  set index [expr {max(0, int(ceil($fraction * [llength $sorted])) - 1)}]
  return [lindex $sorted $index]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

set grt [read_endpoints $out/grt.csv]
set routed [read_endpoints $out/routed.csv]

set csv [open $out/endpoints.csv w]
puts $csv "mode,corner,check,endpoint,slack_grt_ps,slack_routed_ps,difference_ps,clock_ps,data_ps,other_ps,startpoint_grt,startpoint_routed"
set summary [open $out/summary.txt w]
# loss figures in ps, and the mean clock and data parts of the ten largest losses
puts $summary [format "%-5s %-6s %-5s %8s %10s %9s %6s %7s %7s %7s %7s %7s %6s %6s %8s %10s %10s" \
  mode corner check grt_wns routed_wns endpoints better mean median p90 p99 worst over_5 over_10 max_gain clock_loss data_loss]

foreach check {setup hold} {
  set sign [expr {$check eq "setup" ? 1 : -1}]
  set endpoints [lsort -unique [concat [worst [dict get $routed $check] $count] [worst [dict get $grt $check] $count]]]
  if {[llength $endpoints] == 0} {
    fail "no $check endpoints"
  }
  set rows {}
  foreach endpoint $endpoints {
    foreach session {grt routed} {
      if {![dict exists [set $session] $check $endpoint]} {
        fail "$endpoint has no $check path in the $session session"
      }
    }
    lassign [dict get $grt $check $endpoint] slack_grt start_grt launch_grt data_grt capture_grt
    lassign [dict get $routed $check $endpoint] slack_routed start_routed launch_routed data_routed capture_routed

    # the change split into the clocks' part, the data path's part and the rest (library check time and
    # reconvergence pessimism), each as its effect on the slack
    set difference [expr {$slack_routed - $slack_grt}]
    set clock [expr {$sign * (($capture_routed - $capture_grt) - ($launch_routed - $launch_grt))}]
    set data [expr {-$sign * ($data_routed - $data_grt)}]
    set other [expr {$difference - $clock - $data}]
    lappend rows [list $endpoint $slack_grt $slack_routed $difference $clock $data $other $start_grt $start_routed]
  }

  set rows [lsort -real -index 3 $rows]
  foreach row $rows {
    lassign $row endpoint slack_grt slack_routed difference clock data other start_grt start_routed
    puts $csv [join [list $mode $corner $check $endpoint {*}[lmap value [list $slack_grt $slack_routed $difference $clock $data $other] \
      {format %.2f $value}] $start_grt $start_routed] ,]
  }

  # losses in ps, positive where the routed slack is the lower
  set losses [lsort -real [lmap row $rows {expr {-[lindex $row 3]}}]]
  set better [llength [lmap loss $losses {if {$loss < 0} {set loss} continue}]]
  set over5 [llength [lmap loss $losses {if {$loss > 5} {set loss} continue}]]
  set over10 [llength [lmap loss $losses {if {$loss > 10} {set loss} continue}]]
  set worst_rows [lrange $rows 0 [expr {min(9, [llength $rows] - 1)}]]
  set grt_wns [lindex [lsort -real [lmap row $rows {lindex $row 1}]] 0]
  set routed_wns [lindex [lsort -real [lmap row $rows {lindex $row 2}]] 0]
  puts $summary [format "%-5s %-6s %-5s %8.2f %10.2f %9d %6d %7.2f %7.2f %7.2f %7.2f %7.2f %6d %6d %8.2f %10.2f %10.2f" \
    $mode $corner $check $grt_wns $routed_wns [llength $rows] $better [mean $losses] [percentile $losses 0.5] \
    [percentile $losses 0.9] [percentile $losses 0.99] [lindex $losses end] $over5 $over10 [expr {-[lindex $losses 0]}] \
    [expr {-[mean [lmap row $worst_rows {lindex $row 4}]]}] \
    [expr {-[mean [lmap row $worst_rows {lindex $row 5}]]}]]
}
close $csv
close $summary

set file [open $out/summary.txt]
puts -nonewline [read $file]
close $file
