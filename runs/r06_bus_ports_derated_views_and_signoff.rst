R06: bus ports, the bank gap, derated views and sign-off of both levels
======================================================================

Run R06 is the first block built with the RTL's bus ports kept through synthesis and with 0.288 um between stacked banks (commit 13f5c16 for the layout, ``make flow-backend``, 8 threads). Its views were written again with the derated check arcs of commit 46d5454, and the column was built on them. Both levels then had a whole ``signoff run``.

Layout
------

Synthesis gave 71,126 cells. Placement, chain stitching and the clock trees followed R05's scripts, and the block routed with no overflow and no violation:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Other
   * - clock tree
     - -10.0
     - +9.7
     - 578 clock buffers
   * - global route
     - -13.1
     - +10.0
     - no overflow, 23.3% of the resources used
   * - detailed route
     - 
     - 
     - 20,847, 2,610, 1,858, 63, 12, 8, 8, then 0 violations by pass (6,325 s)
   * - final (flow's report)
     - +2.8
     - -8.2
     - 73,871 cells, 53.7% utilization with taps

A rebuild of the same commit from an empty build folder, at the same thread count, wrote the same global-route report and the same violation counts in its first three routing passes, and was stopped there. The flow's last hold figure (-8.2 ps at FF) reads one SPEF for both corners; the sign-off extraction gives +3.3 ps.

The ECO stage started on this database, since the flow saw 11 slew violations and the hold miss. Its detailed route, which passes over the whole block again, held 27 GB, and it was stopped by the kernel for want of memory while the rebuild routed beside it (452 violations after its first pass, 194 at 80% of its second). The database therefore has no ECO.

Block sign-off
--------------

``signoff run signoff/kochab_eqa.toml -j 6 --record``, from the checkout of commit 2f649e3 on this database, gave SIGNOFF OPEN (26 passed) and wrote ``runs/signoff.csv``. Its two open checks::

    OPEN  electrical   11 of 13 items passed
        fail slew/func/SS: 11 pins over; worst _080870_/A 0.3883 ns (at most 0.32), _080491_/A 0.3852 ns (at most 0.32)
    OPEN  rtl          5 of 6 items passed
        fail registers: 504 of 9515 registers' next states differ from the RTL: u_chain.insert_data[10], ...

Every other check that applies passed: setup +2.8 ps at SS and hold +3.3 ps at FF in both modes, gate-level simulation (24 runs), power 40.9 mW at TT on the workload (27.1 mW of it in the SRAMs), a static drop of 0.48%, DRC, LVS, the router's check, equivalence of the synthesized and final netlists, coverage and mutants. The first whole run on this database (commit 13f5c16) failed sdc on the functional scan budgets, which were 0 ps (the tool refuses a zero maximum). They now take the chain ports' 330 ps, and sdc passed in the recorded run.

The register differences are all in the telemetry chain: 448 lane-summary flops and 56 bits of ``u_chain.insert_data``, plus one undecided bit of the AXI address register. The netlist is right, but its flops carry the wrong names. Yosys read the lane summaries as a memory, and its ``opt_mem`` dropped the constant bits 7:5 and renumbered the rest, so flop ``u_chain.summary[L][k]_reg`` holds RTL bit k+3 for k from 5 to 60. The comparison pairs registers by name. The gate-level bench, which checks every chain word against the model, passes, and a trial equivalence of the chain unit alone proved all 751 points once the netlist bits were shifted back by 3. Synthesis now maps that memory to flops before ``synth`` (commit 2f649e3), which keeps the bit numbers; a trial synthesis gave 70,757 cells and traced every summary flop to its own bit, but no run has been laid out and judged with it yet. The undecided address bit matched the RTL on all 4,096 combinations of the inputs of its cone.

The project's own checks on this database: ``make scan-shift`` passed on all 17 chains, ``make vt-mix`` counted 309 SLVT cells of 73,871 (0.42%), and ``make clock-targets`` passed (figures below). ``make floorplan-check`` on the final database first failed on utilization (97.2%), because it counted the fillers; without them (commit 2f649e3) it reads 53.7% and every item passes. ``make xcheck`` passed, and its self-test caught the planted faults as before. The layout picture in ``doc/images/layout.png`` is this database, drawn by ``flow/image.py`` from the final DEF and scaled by ``scripts/shrink_png.py``.

.. list-table:: Clock trees at SS, routed and extracted (ps)
   :header-rows: 1

   * - Clock
     - Earliest sink
     - Latest sink (insertion)
     - Skew
   * - ``clk`` (SRAM clock pins counted)
     - 255.8
     - 320.8
     - 65.0
   * - ``axi_clk``
     - 240.7
     - 284.6
     - 43.9

Views and flat timing
---------------------

OpenSTA's ``write_timing_model`` sets the derates aside. The setup and hold arcs of R05's views therefore held the capture clock insertion (about 260 ps at SS) and the internal data path without derate, while the column derates only delay arcs. On a chain pin at SS the view's setup margin was -86.8 ps against -65.7 ps derated flat. The views also carried the SDC's port loads inside every output arc. The view session now drops loads and budgets, gives every input the driving cell's edge, and raises each check value by the change of its input's slack when the derate is removed (by up to 45.1 ps at SS, 32.6 at TT and 26.0 at FF). The column gives the views an early derate of 0.905 because each output arc carries its late path.

``make flat-timing`` on this run's views and column (SS and FF):

.. list-table::
   :header-rows: 1

   * - Corner and check
     - Pins within 10 ps
     - Largest difference
   * - SS setup
     - 938 of 942
     - -24.7 ps (``chain_valid`` between copies, the views pessimistic)
   * - FF hold
     - 948 of 948
     - -7.1 ps (``dsp_out``)

R05's views, compared the same way, differed on 1,880 of 1,890 pins. The four misses are the ``chain_valid`` pins between copies, where the flat session's pin slack is 23 ps better than its own path report through the same pin, so the views are on the safe side there. The west and end-of-chain pins are now compared against the same reference in both sessions (the flat session's register nearest the mean arrival).

Column sign-off
---------------

The column (139.428 x 604.8 um) was built on these views, and ``signoff run signoff/eqa_column.toml -j 6 --record`` gave SIGNOFF OPEN: 26 checks passed, DRC, LVS, routing, electrical, power (123.0 mW for three copies and the column's cells), gate-level simulation, coverage and mutants among them, and the column's figures were added to ``runs/signoff.csv``. Three checks stand open:

- Slack on the column's own port paths (output setup -330.6 ps at SS, input hold -378.4 ps at SS and -249.5 ps at FF). The tool refers the column's budgets to its clock pin because it leaves out registers inside hardened blocks, while each copy's arcs hold its insertion. The chain paths between copies pass. This stays a tool row.
- The static drop on VSS is 1.22% (8.56 mV at u_eqa1, 69.6 um, 302.4 um) against 1.2%, and VDD drops 1.18%, with each copy at its own run's 40.9 mW.
- Levels, because the block's recorded run is OPEN, not PASS.

With the block's 0.48%, the two levels drop at most 1.70%, inside the specification's 2%. The design review sets the 0.8% and 1.2% split again from the measured drops at RTL freeze, keeping the 2% sum; the measured drops give 0.7% and 1.3%. The locked limits still give 0.8% and 1.2%, so the column's VSS drop stands open.

Not run
-------

The ECO stage did not complete, so the 11 slew misses stand. No whole ``make signoff`` run reached its end this revision: one of commit 2f649e3, from an empty build folder at 8 threads, had passed global route (setup -0.2 ps at SS, hold +10.0 ps at FF, no overflow, 70,757 cells after synthesis) and was in detailed routing when this record was written.
