# clock uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# the chip delivers clk and axi_clk with up to 50 ps between their edges, so paths between the two clocks carry it on top, inside each copy too when the column is timed flat
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axi_clk] -setup 80
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axi_clk] -hold 58
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks clk] -setup 80
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks clk] -hold 58

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# a copy's view gives each clock-to-output arc the delay of its late path, which sees the top of the kit's pin
# capacitance ranges and is up to 4.5% slower than the early one (run R05, SS), so the early derate of the views takes
# that off for hold: 0.95 x (1 - 0.045) = 0.907, rounded down; flat, no view is read and the copies keep 0.95
set block_views [get_lib_cells -quiet */kochab_eqa]
if {[llength $block_views]} {
  set_timing_derate -early 0.905 -cell_delay $block_views
}

# port groups
set dsp_inputs [get_ports dsp_obs_*]
set dsp_outputs [get_ports {dsp_lane_sel_* dsp_coef_*}]
set axi_inputs [get_ports {s_axi_awvalid_* s_axi_awaddr_* s_axi_awprot_* s_axi_wvalid_* s_axi_wdata_* s_axi_wstrb_* s_axi_bready_* s_axi_arvalid_* s_axi_araddr_* s_axi_arprot_* s_axi_rready_*}]
set axi_outputs [get_ports {s_axi_awready_* s_axi_wready_* s_axi_bvalid_* s_axi_bresp_* s_axi_arready_* s_axi_rvalid_* s_axi_rdata_* s_axi_rresp_* irq_*}]
set chain_inputs [get_ports chain_in_*]
set chain_outputs [get_ports chain_out_*]

# every copy ties bit 0 of both AXI responses low, because it answers OKAY or SLVERR only, and its Liberty has no arc to those pins
set_case_analysis 0 [get_pins {u_eqa*/s_axi_bresp[0] u_eqa*/s_axi_rresp[0]}]

set core_scan_inputs {}
set core_scan_outputs {}
set axi_scan_inputs {}
set axi_scan_outputs {}
foreach copy {0 1 2} {
  for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_inputs "scan_in_$copy\[$chain\]"
    lappend core_scan_outputs "scan_out_$copy\[$chain\]"
  }
  lappend axi_scan_inputs "scan_in_$copy\[16\]"
  lappend axi_scan_outputs "scan_out_$copy\[16\]"
}
set core_scan_inputs [get_ports $core_scan_inputs]
set core_scan_outputs [get_ports $core_scan_outputs]
set axi_scan_inputs [get_ports $axi_scan_inputs]
set axi_scan_outputs [get_ports $axi_scan_outputs]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 $dsp_outputs
set_load 10 $axi_outputs
set_load 10 $core_scan_outputs
set_load 10 $axi_scan_outputs
set_load 4 $chain_outputs

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival axi_clk]

# west: adjacent DSP of each copy
set_input_delay {*}$core_clock -max 376 $dsp_inputs
set_input_delay {*}$core_clock -min 0 $dsp_inputs
set_output_delay {*}$core_clock -max 376 $dsp_outputs
set_output_delay {*}$core_clock -min 0 $dsp_outputs

# east: AXI4-Lite and interrupt of each copy, half the AXI period
set_input_delay {*}$axi_clock -max 940 $axi_inputs
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set_output_delay {*}$axi_clock -max 940 $axi_outputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs

# north and south: the copies abutted beyond the column's ends
set_input_delay {*}$core_clock -max 330 $chain_inputs
set_input_delay {*}$core_clock -min 0 $chain_inputs
set_output_delay {*}$core_clock -max 330 $chain_outputs
set_output_delay {*}$core_clock -min 0 $chain_outputs

# resets
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$axi_clock 0 [get_ports axi_rst_n]
# rst_n and axi_rst_n are asynchronous at the pins and every copy synchronizes them, so only the wire to the first stage is bounded, the block's own 400 ps plus 200 ps for the buffered spine along the column
set_max_delay 600 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
# hold at the first synchronizer stage has no meaning for an asynchronous input
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
