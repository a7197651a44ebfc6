source [file join [file dirname [info script]] setup.tcl]
read_libraries
read_db $build/route.odb
set_wire_parasitics
set ::clock_tree_built 1
read_constraints $constraints_dir/func.sdc
set block [ord::get_db_block]

# fill
filler_placement $::env(COLUMN_FILL_CELLS)
check_placement -verbose
global_connect

# chain between the copies
# the abutted pins need no wire, but extraction annotates only nets with wires, so each chain net gets a stub across
# the seam that lies inside the two pins
foreach net [$block getNets] {
  if {![$net isConnectedByAbutment]} {
    continue
  }
  lassign [$net getITerms] first second
  set first_box [$first getBBox]
  set second_box [$second getBBox]
  set x [expr {([$first_box xMin] + [$first_box xMax]) / 2}]
  set seam [expr {[$first_box yMin] == [$second_box yMax] ? [$first_box yMin] : [$first_box yMax]}]
  set layer [[lindex [[lindex [[$first getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $layer ROUTED
  $encoder addPoint $x [expr {$seam - [ord::microns_to_dbu 0.1]}]
  $encoder addPoint $x [expr {$seam + [ord::microns_to_dbu 0.1]}]
  $encoder end
}

# final files
# the database and the DEF are written before extraction, which drops the router's patches
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    foreach pattern $::env(COLUMN_PHYSICAL_ONLY_CELLS) {
      if {[string match $pattern [$master getName]]} {
        lappend physical_only [$master getName]
      }
    }
  }
}
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $physical_only $build/final.v

# timing on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(COLUMN_RCX_RULES)
write_spef $build/final.spef
read_spef -corner slow $build/final.spef
read_spef -corner fast $build/final.spef

set report [open $build/reports/final.txt w]
foreach corner {slow fast} {
  puts $report "setup_wns_${corner}_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $corner max]]]"
  puts $report "hold_wns_${corner}_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $corner min]]]"
}
puts $report "setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $report "hold_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]"

# clock arrival at each copy, whose spread the chain between the copies sees as skew
foreach port $::env(COLUMN_CLOCK_PORTS) {
  foreach copy [block_copies] {
    set pin [get_pins [$copy getName]/$port]
    puts $report "clock_${port}_[$copy getName]_ps max [format %.1f [get_property $pin arrival_max_rise]] min [format %.1f [get_property $pin arrival_min_rise]] slew [format %.1f [get_property $pin slew_max_rise]]"
  }
}
close $report
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $build/reports/final_setup.txt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} > $build/reports/final_hold.txt
report_checks -path_delay min -through [get_pins */chain_out*] -through [get_pins */chain_in*] -group_path_count 3 > $build/reports/final_chain.txt
report_checks -path_delay max -through [get_pins */chain_out*] -through [get_pins */chain_in*] -group_path_count 3 >> $build/reports/final_chain.txt
