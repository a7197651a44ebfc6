# clocks at the copies' registers
# every register of the column is inside a copy, and a copy's view carries its clock insertion inside its arcs, while
# at_mean_arrival leaves out the registers of hardened blocks and would count the port budgets from the clock pins;
# the budgets therefore count from a virtual clock for each domain that stands for the clock at the copies' registers
foreach clock {clk axi_clk} {
  create_clock -name ${clock}_registers -period [get_property [get_clocks $clock] period]
}

# clock uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# the chip delivers clk and axi_clk with up to 50 ps between their edges, so paths between the two clocks carry it on top, inside each copy too when the column is timed flat
set core_clocks [get_clocks {clk clk_registers}]
set axi_clocks [get_clocks {axi_clk axi_clk_registers}]
set_clock_uncertainty -from $core_clocks -to $axi_clocks -setup 80
set_clock_uncertainty -from $core_clocks -to $axi_clocks -hold 58
set_clock_uncertainty -from $axi_clocks -to $core_clocks -setup 80
set_clock_uncertainty -from $axi_clocks -to $core_clocks -hold 58

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk axi_clk}]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# a copy's view gives each clock-to-output arc its late path, whose pins load it with the top of the kit's capacitance
# ranges, so the views get an early derate that keeps 0.95 of the early path. It holds while no early path is more than
# 1 - 0.90 / 0.95 = 5.26% faster than its arc, which the view stage measures and the arrival files below carry
# (4.88% at SS in run R09, over the 4.74% of the earlier 0.905).
# Flat, no view is read and the copies keep 0.95.
# only the block's own views count, not a stand-in that an early run reads before they exist
set view_early_derate 0.90
set block_views [get_lib_cells -quiet kochab_eqa_*/kochab_eqa]
if {[llength $block_views]} {
  set_timing_derate -early $view_early_derate -cell_delay $block_views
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

# port references
# with the views read, each virtual clock arrives at the mean arrival at the copies' clock pins plus the block's own
# arrival at the register that its budgets count from, early and late, as the view stage wrote it for the corner; a
# session with several corners (the column's flow) takes the early arrival from FF and the late one from SS. Flat, it
# arrives with the register nearest the mean arrival. A capture takes the early arrival for setup and the late one for
# hold, so the output paths carry that spread on top of the block's budgets, which count from one register.
# The latencies are numbers taken when the constraints are read, so a session reads its parasitics first.
source /opt/signoff/sdc.tcl
if {[llength $block_views]} {
  set arrival_dir build/eqa_column/views
  if {[info exists ::env(COLUMN_BLOCK_ARRIVALS)]} {
    set arrival_dir $::env(COLUMN_BLOCK_ARRIVALS)
  }
  set arrival_corners {early FF late SS}
  if {[info exists ::env(SIGNOFF_CORNER)]} {
    set arrival_corners [list early $::env(SIGNOFF_CORNER) late $::env(SIGNOFF_CORNER)]
  }
  set block_arrivals {}
  foreach {side corner} $arrival_corners {
    set arrival_file [open $arrival_dir/kochab_eqa_$corner.arrival]
    set spread ""
    foreach line [split [read $arrival_file] \n] {
      if {[regexp {^(\w+) (-?[0-9.]+) (-?[0-9.]+) } $line -> clock early late]} {
        dict set block_arrivals $clock $side [expr {$side eq "early" ? $early : $late}]
      }
      regexp {^# clock_to_output_spread ([0-9.]+) } $line -> spread
    }
    close $arrival_file
    if {$spread eq ""} {
      error "$arrival_dir/kochab_eqa_$corner.arrival has no clock-to-output spread"
    }
    if {$view_early_derate > 0.95 * (1 - $spread)} {
      error "the views' early derate of $view_early_derate exceeds 0.95 x (1 - $spread) at $corner"
    }
  }
}
# a pin's arrival needs the timing graph, and OpenROAD crashes when a property query is the first to ask for it
sta::worst_slack_cmd max
foreach clock {clk axi_clk} {
  if {[llength $block_views]} {
    if {![dict exists $block_arrivals $clock early] || ![dict exists $block_arrivals $clock late]} {
      error "$arrival_dir has no arrival of $clock for [lsort -unique [dict values $arrival_corners]]"
    }
    set label $arrival_dir
    set pins [get_pins u_eqa*/$clock]
    set early [dict get $block_arrivals $clock early]
    set late [dict get $block_arrivals $clock late]
    foreach pin $pins {
      set early [expr {$early + [get_property $pin arrival_min_rise] / [llength $pins]}]
      set late [expr {$late + [get_property $pin arrival_max_rise] / [llength $pins]}]
    }
  } else {
    set reference [at_mean_arrival $clock]
    set label -
    set early 0.0
    set late 0.0
    if {[llength $reference] == 4} {
      set pin [lindex $reference 3]
      set label [get_full_name $pin]
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
    }
  }
  set_clock_latency -source -min $early [get_clocks ${clock}_registers]
  set_clock_latency -source -max $late [get_clocks ${clock}_registers]
  set ::register_clock_latency($clock) [list $label $early $late]
}
set core_clock {-clock clk_registers}
set axi_clock {-clock axi_clk_registers}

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
