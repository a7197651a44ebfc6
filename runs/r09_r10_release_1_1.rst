R09 and R10: release 1.1
========================

Run R09 was started as the release run of release 1.1: one ``make signoff THREADS=12`` of commit a59f929, at 10:07 from a clean clone in an empty build folder, ECO included. It took no stage from an earlier start. It was stopped after 130 minutes, when its view stage had failed and its ECO had turned to the router (below), and run R10 finished the release from its routed database. The thread count is pinned at 12 for every stage, which halved the first pass of detailed routing against R07's 8 threads; the results of synthesis to global route equal those of the second R08 trial at 8 threads.

What changed since R07
----------------------

- RTL (commit 3638585): the AXI holding register keeps address bits 13 to 3 only, since bits 15 and 14 are the same for every bank window; a start of the eye metric clears its read pipeline, so that a scan started over a running one counts none of its words (design review LD-7); the histogram clock gate opens on ``hist_wake``, a term from registers, instead of passing the 22-gate lane search (LD-8).
- Repair margins of 10 ps for setup and 20 ps for hold at placement, clock trees and global route, and 20 ps (scan) and 10 ps (other data) more hold at the inputs, all from R07's loss between global and detailed route (run R08). Each chain starts at its end nearer ``scan_in``.
- The ECO swaps threshold flavors in place first and calls the router only for what the swaps leave.
- The view stage measures the clock-to-output spread against the column's early derate. Flat timing compares func at SS, TT and FF and shift on the chain pins.
- Tests: ``make bench-eye``, and column checks that compare the three copies' AXI outputs and read the correlation bank during placement decisions.

Block flow
----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis
     - 169
     - 70,739 cells
   * - floorplan, grid, scan cells, global placement
     - 686
     - 
   * - placement, chain stitching
     - 332
     - setup +9.7 ps, hold +20.0 ps (ideal clocks, flow constraints)
   * - clock trees
     - 749
     - setup +9.5 ps at SS, hold +14.5 ps at FF, 7,055 hold buffers, 55.0% utilization
   * - global route
     - 558
     - setup +10.0 ps, hold +19.8 ps, no overflow, 78,794 cells, 55.2% utilization
   * - detailed route
     - 4,216
     - 20,725, 2,700, 1,831, 55, 11, 11, then 0 violations by pass; 26.4 GB at its peak
   * - final database, GDS
     - 221
     - setup +18.0 ps with the flow's constraints

Detailed routing took 70 minutes at 12 threads against R07's 111 minutes at 8. ``make flow-timing`` on the routed database, in the sign-off modes at each corner (ps):

::

    timing func  SS setup_ps    18.0 hold_ps    24.4 slew_violations 3 load_violations 0
    timing func  TT setup_ps   145.5 hold_ps    11.1 slew_violations 0 load_violations 0
    timing func  FF setup_ps   191.2 hold_ps    11.0 slew_violations 0 load_violations 0
    timing shift SS setup_ps    64.8 hold_ps    10.2 slew_violations 3 load_violations 0
    timing shift TT setup_ps   145.5 hold_ps    12.4 slew_violations 0 load_violations 0
    timing shift FF setup_ps   191.2 hold_ps    11.0 slew_violations 0 load_violations 0

Setup and hold were met with margins of 18.0 and 10.2 ps. R07's setup miss on the eye metric's bin sum and its hold misses on the scan inputs are gone. Three pins were over the 320 ps slew limit at SS, by 7.4, 2.4 and 0.6 ps (``place8400/A``, ``_079889_/A``, ``_080266_/A``), all loads of one net.

Where R09 stopped
-----------------

Two of the run's steps went wrong:

- The view stage measured a clock-to-output spread over what the column's early derate covers, and stopped, as it should::

      clock to output: early paths up to 4.88% faster than the arcs (s_axi_awready fall at 1.44000 fF, 460.8 against 484.5 ps), and an early derate of 0.905 covers 4.74%
      Error: views_timing.tcl, 245 an early derate of 0.905 makes the views optimistic: s_axi_awready fall at 1.44000 fF, 460.8 against 484.5 ps

  Without views the column's layout, flat timing and the column's sign-off could not run.
- The ECO sent the three slew pins to the router, since its swaps handled only setup and hold. The router ECO is the one that did not finish a clean route on R07 in two attempts.

The run was stopped by hand at 12:17, 130 minutes in, while the router ECO read the database. Commit 7fd7945 then set the early derate to 0.90 (5.26%) in the view stage and the column's constraints, and let the ECO swap the driver of a pin over its slew limit to a faster flavor. On a copy of R09's database, one swap (``_078999_``, NAND2x1 from LVT to SLVT) took all three pins under the limit.

Run R10
-------

Run R10 is ``make signoff THREADS=12`` of commit 2df8504, started at 13:00 from a clean clone whose ``build`` is R09's build folder. Synthesis to the final database and the GDS were current, since their inputs had not changed, so the run began with ``make flow-timing``. A first start of R10 at 12:21 (commit 7fd7945) stopped in the ECO's apply step on a line that its parser did not know (``room _078999_ slew 176.2``) and was stopped before its sign-off runs got far; commit 2df8504 mended the parser.

The ECO found the three slew pins in ``func`` and ``shift`` at SS, and one swap repaired all of them:

::

    eco: func SS, 3 pins over their slew limit
    eco: func SS slew _078999_ NAND2x1_ASAP7_75t_L -> NAND2x1_ASAP7_75t_SL, pins over the limit 3 -> 0
    eco: slew swap _078999_ NAND2x1_ASAP7_75t_L -> NAND2x1_ASAP7_75t_SL
    eco: 1 cells swapped
    timing func  SS setup_ps    18.0 hold_ps    24.4 slew_violations 0 load_violations 0
    timing func  TT setup_ps   145.5 hold_ps    11.1 slew_violations 0 load_violations 0
    timing func  FF setup_ps   191.2 hold_ps    11.0 slew_violations 0 load_violations 0
    timing shift SS setup_ps    64.8 hold_ps    10.2 slew_violations 0 load_violations 0
    timing shift TT setup_ps   145.5 hold_ps    12.4 slew_violations 0 load_violations 0
    timing shift FF setup_ps   191.2 hold_ps    11.0 slew_violations 0 load_violations 0
    eco: the swaps repaired every miss

The swaps took 589 s with the final stage and the timing after them, and no router ran. The views passed the derate check at 0.90: the clock-to-output spread was 4.88% at SS (``s_axi_awready`` falling), 4.77% at TT and 4.49% at FF, against the 5.26% that 0.90 covers.

Run R10 did not finish. The machine that ran it was shut down during the block's sign-off and the column's layout, about 50 minutes after the views passed, and its build folder, R09's logs and the sign-off folders were lost with it. The block's and the column's sign-off results of R10 therefore do not exist. Run R11 (its own record) is the release run that replaces R09 and R10: one ``make signoff`` from a clean clone in an empty build folder.
