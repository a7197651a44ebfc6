source [file join [file dirname [info script]] setup.tcl]
read_db $build/grt.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

detailed_route -output_drc $build/reports/drt_violations.rpt -drc_report_iter_step 5 \
  -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1

# antennas
# the kit's technology LEF has no antenna rules and its library no diode, so a violation here can only be reported
set antenna_violations [check_antennas -report_file $build/reports/drt_antennas.txt]
if {$antenna_violations} {
  error "$antenna_violations antenna violations and no diode cell to repair them"
}

write_db $build/drt.odb
