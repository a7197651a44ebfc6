R08: repair margins, input hold and the histogram gate, judged at global route
===========================================================================

Run R08 is two trials of the block from synthesis to global route at 8 threads, each in a build folder of its own, before release 1.1. They judge the repair margins that come from R07's loss between global and detailed route, the hold margins at the inputs and the chain start near ``scan_in``. The first trial found a setup miss at the histogram clock gate, whose RTL was then changed (commit 3638585), and the second trial ran the release's flow on that RTL.

Loss from global to detailed route
----------------------------------

``scripts/route_correlation.sh`` times R07's ``grt.odb`` with the global-route parasitics, as the flow's stage estimates them, and R07's routed ``final.odb`` with its SPEF, in each sign-off mode at one corner a session. It compares the worst 200 endpoints of each database (their union). A loss is the slack at global route minus the routed slack:

.. list-table:: R07, loss from global to detailed route (ps)
   :header-rows: 1

   * - Mode, corner, check
     - Endpoints
     - Better
     - Median
     - 99th percentile
     - Worst
   * - func SS setup
     - 264
     - 259
     - -11.5
     - 8.4
     - 9.5
   * - func SS hold
     - 264
     - 76
     - 1.5
     - 19.1
     - 21.1
   * - func TT hold
     - 299
     - 69
     - 1.8
     - 15.9
     - 17.5
   * - func FF hold
     - 337
     - 135
     - 0.9
     - 11.9
     - 16.5
   * - shift SS hold
     - 246
     - 52
     - 1.8
     - 22.0
     - 27.4
   * - shift FF hold
     - 320
     - 130
     - 0.8
     - 13.6
     - 17.8

Between registers, hold lost at most 15.9 ps (``shift`` at FF). Paths from the inputs lost more, up to 27.4 ps, and nearly all of it in the wire from the port: on R07's two scan-input misses 11 to 20 ps of the 12 to 22 ps is data delay, and the clock part is -1.9 to +2 ps. Setup got better on 259 of 264 endpoints; the exception is the eye metric's bin sum (``u_eye.total[63]`` to ``[67]``), which lost 8.4 to 9.5 ps, almost all of it in the data path.

From these, placement, the clock trees and global route now repair setup with a margin of 10 ps and hold with 20 ps. The flow's constraints give the scan inputs 20 ps more hold and the other data inputs 10 ps more. The latter covers the column, whose hold at a copy's input was 6.5 ps worse than the block's at FF on ``s_axi_wdata[20]`` (+0.6 ps in the block, -5.2 ps in the column through the views, -5.9 ps in flat timing of the column), because its budgets count from a virtual clock and the copy's clock pin is taken late against an early reference. Each chain now starts at its end nearer ``scan_in``.

The eye metric's bin sum
------------------------

R07's setup miss (-7.7 ps at SS) is a 34-bit add of a carry-save pair, ``u_eye.sum_reduced`` and ``u_eye.carry_reduced`` into ``u_eye.total``. In the netlist it is a ripple of OA31 and AO221 cells, 14 to 16 deep. At synthesis it takes 718 ps with ideal clocks, so abc meets its 941 ps target and maps for area. After routing it took 875 ps, and the launching leaf was 34 ps later than the capturing one. Two changes were tried at synthesis and not kept:

- abc at a target of 600 ps on the cone of ``u_eye.total`` alone, before the rest: the same ripple, 674 ps.
- the upper 17 bits summed for either carry and selected by the lower half's carry (RTL): abc mapped the increment into an AND chain, and the path grew to 732 ps.

The path is therefore left to the setup margin, which repair at global route meets, and to the ECO's threshold swaps.

The histogram clock gate
------------------------

The first trial (synthesis of the RTL with the AXI and eye changes of commit 3638585, but not its histogram gate change) gave at global route:

::

    Startpoint: dsp_lane_sel[0]_reg (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_gate_hist.u_icg (rising clock gating-check end-point clocked by clk)
    ...
       1006.38   data arrival time
        987.96   data required time
        -18.42   slack (VIOLATED)

The gate's clock pin is reached 115.5 ps after the clock port, against 303.9 ps at the launching flop, and the enable passed 22 gates: the sequencer's search for the next enabled lane behind ``visit_begin`` in ``hist_clear``, every cell already SLVT. R07 met the same check by 22 ps after routing on a netlist 4 gates shallower there, so the margin depends on the mapping. The gate now opens on ``hist_wake``, a term from registers that covers every cycle in which the banks can be cleared, and the banks' busy no longer includes the clear (design review LD-8).

Results
-------

.. list-table:: R08 at global route against R07 (flow constraints, ps)
   :header-rows: 1

   * - Figure
     - R07
     - R08, first trial
     - R08, second trial
   * - cells after synthesis
     - 70,750
     - 71,139
     - 70,739
   * - hold buffers at the clock tree stage
     - 2,715
     - 7,223
     - 7,055
   * - cells at global route
     - 73,662
     - 79,083
     - 78,794
   * - utilization at global route
     - 53.7%
     - 55.2%
     - 55.2%
   * - setup WNS at SS
     - -0.2
     - -18.4 (histogram gate)
     - +10.0
   * - hold WNS at FF
     - +10.0
     - +19.9
     - +19.8
   * - global-route overflow
     - none
     - none
     - none
   * - SLVT share
     - 0.4%
     - 0.5%
     - 0.7%

The second trial met both margins at global route with no overflow, so the release run takes this flow. The hold margin tripled the hold buffers at the clock tree stage and added 1.5 points of utilization, within the floorplan check's 58%.

Not checked here: detailed routing, which the release run does. The figures of both trials come from their stage reports (``reports/grt.txt``, ``logs/grt.log``).
