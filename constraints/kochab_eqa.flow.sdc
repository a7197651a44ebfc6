create_clock -name clk -period 941 [get_ports clk]
create_clock -name axi_clk -period 1882 [get_ports axi_clk]

source [file join [file dirname [info script]] kochab_eqa.common.sdc]

# scan
# the enable is left free here, so that repair sees shift and capture paths together at the functional periods
set core_scan_inputs scan_en
set core_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_clock 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_clock 0 [get_ports $core_scan_outputs]
set_input_delay {*}$axi_clock 0 [get_ports {scan_in[16]}]
set_output_delay {*}$axi_clock 0 [get_ports {scan_out[16]}]

# hold margins at the inputs
# repair here keeps 20 ps more at the scan inputs, because in run R07 their hold lost up to 27.4 ps between global and
# detailed route, almost all of it in the wire from the port, while register paths lost at most 15.9 ps
set_input_delay {*}$core_clock -min -20 [get_ports [lrange $core_scan_inputs 1 end]]
set_input_delay {*}$axi_clock -min -20 [get_ports {scan_in[16]}]
# and 10 ps more at the other data inputs, because the column's hold at a copy's input is 6.5 ps worse than the
# block's own at FF (R07, s_axi_wdata[20]): its budgets count from a virtual clock, so the copy's clock pin is taken late
# against an early reference, with no common path between them
set_input_delay {*}$core_clock -min -10 $dsp_inputs
set_input_delay {*}$core_clock -min -10 $chain_inputs
set_input_delay {*}$axi_clock -min -10 $axi_inputs

# resets
# each reset is referenced to its own domain, and the exceptions below then replace the cycle check
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$axi_clock 0 [get_ports axi_rst_n]
# rst_n and axi_rst_n are asynchronous at the pins and pass a two-flop synchronizer, so only their wire to the first stage is bounded
set_max_delay 400 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
# hold at the first synchronizer stage has no meaning for an asynchronous input
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
