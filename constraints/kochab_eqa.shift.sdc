# the tester shifts both domains at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]

# shift mode holds the scan enable high
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] kochab_eqa.common.sdc]

# every output carries the abutted twin's 4 fF in shift, as in the sign-off port settings of this mode
set_load 4 [all_outputs]

# scan ports: tester budget of 40% of the shift period, chain 16 on axi_clk
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_clock -max 4000 [get_ports $core_scan_inputs]
set_input_delay {*}$core_clock -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_clock -max 4000 [get_ports $core_scan_outputs]
set_output_delay {*}$core_clock -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$axi_clock -max 4000 [get_ports {scan_in[16]}]
set_input_delay {*}$axi_clock -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$axi_clock -max 4000 [get_ports {scan_out[16]}]
set_output_delay {*}$axi_clock -min 0 [get_ports {scan_out[16]}]

# resets
# each reset is referenced to its own domain, and the exceptions below then replace the cycle check
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$axi_clock 0 [get_ports axi_rst_n]
# rst_n and axi_rst_n are asynchronous at the pins and pass a two-flop synchronizer, so only their wire to the first stage is bounded
set_max_delay 400 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
# hold at the first synchronizer stage has no meaning for an asynchronous input
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
