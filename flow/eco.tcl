source [file join [file dirname [info script]] setup.tcl]
read_libraries
read_db $build/final.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
read_constraints $constraints_dir/kochab_eqa.flow.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# the final stage's extraction, since a new one here would drop the router's patches from the database
read_spef -corner slow $build/final.spef
read_spef -corner fast $build/final.spef

# violations
set setup_slack [sta::time_sta_ui [sta::worst_slack_scene slow max]]
set hold_slack [sta::time_sta_ui [expr {min([sta::worst_slack_scene slow min], [sta::worst_slack_scene fast min])}]]
# the fanout count crashes this OpenSTA (CheckFanouts), and the constraints set no fanout limit
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco: setup [format %.1f $setup_slack] ps at the slow corner, hold [format %.1f $hold_slack] ps at either corner, $electrical slew or load violations"
if {$setup_slack >= 0 && $hold_slack >= 0 && $electrical == 0} {
  puts "eco: nothing to repair, final.odb is kept"
  exit
}

# cells before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# legalization of new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental
global_connect

detailed_route -output_drc $build/reports/eco_violations.rpt \
  -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1
check_placement -verbose
write_db $build/eco.odb
