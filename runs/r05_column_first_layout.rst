R05 column: three copies on the routed block's views
====================================================

The column was built on the views and stream of block run R05 (``make column-gds column-bumps``, 4 threads) and judged by ``signoff run signoff/eqa_column.toml -j 4``. It is 139.428 x 604.8 um: three copies of 132.516 x 198.72 um abutted north to south, a 3.456 um margin on each side for the port buffers and a 4.32 um margin at each end. All 152 chain nets between the copies are joined by abutment, and the column routed with no violations. The M8 and M9 straps are 2 um wide at a 6 um pitch, and the drop analysis is fed from 69 supply bumps 50 um apart (96 VDD and 88 VSS feed points, ``signoff/eqa_column.bumps.toml``).

.. list-table:: Clock arrival at each copy's pins, SS (ps)
   :header-rows: 1

   * - Copy
     - ``clk`` latest
     - ``axi_clk`` latest
   * - ``u_eqa0``
     - 165.4
     - 173.8
   * - ``u_eqa1``
     - 149.4
     - 167.0
   * - ``u_eqa2``
     - 163.6
     - 163.9

Every check that reported passed (lock, rebuilt, size, structure, equivalence, RTL, design, crossings, placement, grid, routing, parasitics, electrical, corners, power, macros, bench, coverage, clocks, constrained, gate-level simulation with 24 of 24 items, exceptions, SDC, IR and LVS), except slack::

    output_setup/func/SS  -319 ps, dsp_lane_sel_0[0]
    hold/func/SS          -362 ps, 706 of 858 endpoints (s_axi_awaddr_0[9], s_axi_wdata_0[11])
    hold/func/FF          -236 ps

The chain paths between the copies pass, by +558 ps for setup at SS and +65 ps for hold at FF. Every miss is on a column port. The tool's reference for port budgets (``at_mean_arrival``) leaves out the registers of LEF blocks, and every register of the column is inside a copy, so the column's budgets count from the clock edge at its own pins. The block's budgets count from the mean arrival at its registers, some 300 ps later, and its Liberty views hold that insertion inside their arcs. No reference that the tool documents reaches inside a block, so both slack items stand in ``signoff/pending`` as tool rows.

The IR check passed at 0.38% on VDD and 0.31% on VSS, but on 0.147 mW in all: each copy counted 0 W, because the block's own run (R05) could not compute its power. This figure is therefore not a measurement of the column's drop. On a rehearsal layout with 100 mW assumed for each copy, the grid with 1.6 um straps at 10.8 um dropped 8.0% and the present grid 2.9%, so the 1.2% share needs about 40 mW or less per copy, or a denser feed.

``make flat-timing`` compared the column flat (each copy's netlist and SPEF) with the column timed through the block's views, at SS and FF, on 1,890 chain and west-port pins. 1,880 differ by more than 10 ps:

.. list-table:: Worst slack by group, copy ``u_eqa1`` (ps)
   :header-rows: 1

   * - Corner and check
     - Group
     - Flat
     - Views
     - Difference
   * - SS setup
     - ``chain_in``
     - 542.3
     - 557.7
     - +15.3
   * - SS setup
     - ``dsp_in``
     - 287.6
     - 585.1
     - +297.5
   * - SS setup
     - ``dsp_out``
     - 163.7
     - -139.8
     - -303.5
   * - FF hold
     - ``chain_in``
     - 65.3
     - 86.4
     - +21.1
   * - FF hold
     - ``dsp_in``
     - 16.9
     - -119.7
     - -136.7

The west-port and end-of-chain differences are the same reference offset: flat, the tool refers the column's budgets to a register inside a copy (441.6 ps at SS), and through the views to the copy's clock pin (163.6 ps). Between copies, where the reference does not enter, the views are 14 to 16 ps optimistic at SS and 21 to 24 ps at FF. Removing the column's derate from the block's arcs made that worse, so double derating is not the cause; the cause is not yet found.
