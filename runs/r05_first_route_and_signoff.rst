R05: first detailed route, GDS, views and whole sign-off run of the block
=========================================================================

The floorplan, placement and chain stitching of R04 were kept, and the clock trees were built again with the leaf twins, one root-size twin for each SRAM clock pin and a root-size buffer beside each clock pin (``flow/cts.tcl``). The block then went through global route, detailed route, fill, GDS and the hand-off views (``make flow-backend``, 8 threads), and ``signoff run signoff/kochab_eqa.toml -j 8`` judged the result. This run used the synthesis of commit 8cf831e, whose netlist has one escaped port for each bit.

.. list-table:: Clock trees at SS (ps)
   :header-rows: 1

   * - Figure
     - R04, global route
     - R05, global route
     - R05, routed and extracted (``make clock-targets``)
   * - ``clk`` latest sink
     - 378.8
     - 338.3
     - 313.7
   * - ``clk`` skew
     - 70.0
     - 50.2
     - 58.2
   * - ``axi_clk`` latest sink
     - 316.7
     - 298.8
     - 280.5
   * - ``axi_clk`` skew
     - 20.6
     - 19.0
     - 18.3

Detailed routing took 6,344 s. Its first pass left 20,886 violations, the second 2,771, the third 1,821, and from the fourth pass on two remained until the 64th::

    violation type: Metal Spacing
        srcs: net:responses\[66\] inst:u_update.u_lms_ram.u_macro
        bbox = (99.2640, 113.3280) - (99.2880, 113.3760) on Layer M4

Both lie where two stacked banks meet: a wire to the lowest pin of the upper bank is too close to the top of the bank below. The platform's SRAMs have no layout, so the stream and the sign-off DRC do not see these two. The floorplan now stands the banks 0.288 um apart (run R06).

The sign-off run, in its own words for each check that did not pass::

    FAIL  structure    4 of 6 items passed
        fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": s_axi_bresp[0], s_axi_rresp[0]
        fail unread_input: 10 unread inputs not listed under [[allow]] what = "unread_input": s_axi_araddr[0], ...
    ERROR gatesim      0 of 2 items passed
        error synth/build: the synth netlist lacks the RTL's ports dsp_obs_lane, dsp_obs_adc, ...
    FAIL  crossings    3 of 4 items passed
        fail other/rst_n: rst_n, axi_rst_n: matches no crossing that an earlier entry has not taken
    ERROR power        0 of 1 items passed
    ERROR ir           0 of 1 items passed
        error run: the final netlist lacks the RTL's ports dsp_obs_lane, dsp_obs_adc, ...
    FAIL  electrical   9 of 13 items passed
        fail slew/func/SS: 24 pins over; worst place8643/A 0.3527 ns (at most 0.32)
        fail slew/func/FF: 18 pins over; worst _095890_/A2 0.3318 ns (at most 0.32)
    FAIL  slack        30 of 36 items passed
        fail hold/func/SS: -0.006905 ns (at least 0), scan_in[9] to bank_read_data[48]_reg/SI; 1 of 18775 endpoints miss
    FAIL  sdc          17 of 21 items passed
        fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 14 more: no [[timing.port]] gives input_ns
    FAIL  rtl          4 of 6 items passed
        fail registers: 2600 of 9337 registers' next states differ from the RTL: u_chain.insert_data[10], ...
        fail macros: 240 of 809 macro inputs differ from the RTL: u_hist3.u_ram.u_macro/raddr_in[0], ...
    FAIL  routing      5 of 6 items passed
        fail rules/Metal_Spacing/M4: 2 in .../routing/violations.txt: inst:u_store.u_corr_ram1.u_macro and responses[0] at 99.276 155.352 um, ...
    ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for kochab_eqa: run once with --record, and commit it
    SIGNOFF FAIL kochab_eqa (not signed off): 18 passed; failed: gatesim, rtl, structure, crossings, routing, power, ir, slack, electrical, sdc, record

Setup was met in both modes at every corner (+0.7 ps at SS). Lock, size, design, placement, bench, coverage, mutants, grid, equivalence, macros, LVS, DRC, parasitics, corners, clocks, constrained, exceptions and goals passed. The causes and fixes:

- Gate-level simulation, power and IR drop could not run, because synthesis split each port into escaped one-bit ports. Synthesis now splits internal buses only (run R06).
- The comparison of the routed netlist with the RTL found 2,600 registers and 240 SRAM inputs unequal, starting at registers fed from the ports. The escaped one-bit ports leave the RTL's bus inputs unmatched, which is the likely cause, but this is not shown until a run with bus ports (R06). The equivalence of the synthesized and the final netlist passed.
- The unread AXI address and protection bits and the constant response bit 0 follow the interface, and are now listed with their reasons. The shift-mode reset crossing matched nothing, since the tool does not search the shift mode, and was dropped.
- The scan ports had functional-mode budgets in the SDC (the whole cycle) and none in the configuration; they are now listed. These configuration changes have not yet been judged by a run.
- The two routing violations are the bank-junction spacing described above.
- The record check needs a recorded run (``--record``), left for a run without port errors.
- The slew misses (24 pins at SS, by up to 33 ps) and the one hold miss (a scan input to the first flop of chain 9, by 7 ps) are what the ECO stage repairs. Its first attempt crashed in OpenSTA's fanout count (fixed), and the second was stopped to free memory for R06, so these misses stand for this database.

The project's own checks on this database: ``make scan-shift`` passed on all 17 chains of the routed netlist (its bad-input test caught 3 of 3), ``make vt-mix`` counted 250 SLVT cells of 73,973 (0.34%), and ``make clock-targets`` passed with the figures above. The layout picture in ``doc/images/layout.png`` is this run's routed database.
