R04: fixed outline, SRAM pin access and trunk-hung registers
============================================================

The outline was fixed at 132.516 x 198.72 um, so that the height is a multiple of 8.64 um and abutted copies put their M4 and M6 pins on the same tracks, and the block was rebuilt from synthesis to global route (``make flow-place flow-scan-stitch flow-cts flow-grt``, 8 threads). Synthesis gave the same 71,131 cells as R02, and the floorplan 51.8% utilization.

Detailed routing stopped in its first pass, 20% of the way through, with 18.4 GB in use::

    [WARNING DRT-0419] No routing tracks pass through the center of Term u_store.u_corr_ram1.u_macro/rd_out[9]
    [ERROR DRT-0255] Maze Route cannot find path of net u_store.data_in\[16\] in worker of routeBox ( 95760 175560 ) ( 99750 179550 ).

The warning stood for every SRAM signal pin (the message limit of 1000 was reached). The SRAM pins lie on a 48 nm grid in the memory's own frame, and the banks stood 42 nm off the M4 tracks, because the bank column is placed down from the core's top edge (197.37 um). The same offset, 30 nm, held at the outline of R02 and R03, which is the likely cause of the ~2,500 violations at which the detailed route of R03 had stalled. The floorplan now moves each bank down and west by less than a pitch until its pins are centred on the M4 tracks and the M5 tracks cross them. The rebuilt floorplan showed every bank pin on a track, the router reported no DRT-0419, and its first pass ended with 20,990 violations, against 24,339 for R03.

The clock trees of the two builds showed two faults:

.. list-table:: Clock trees after global route, at SS (ps)
   :header-rows: 1

   * - Figure
     - first build
     - second build (pins on tracks, leaf rule)
   * - ``axi_clk`` skew
     - 102.6
     - 20.7
   * - ``clk`` latest register
     - 338.2
     - 345.5
   * - ``clk`` latest pin, SRAMs counted (``make clock-targets``)
     - 
     - 378.8
   * - setup WNS
     - +0.1
     - -6.8

The tree builder had hung the first stage of the AXI reset synchronizer on a trunk net, 105 um from its driver, and the rule for distant registers gave it a twin of that trunk buffer, a level early. The rule now moves every register on a trunk net, or far from its leaf, to a twin of the nearest leaf of its own tree. The new check of the clock targets then showed the SRAM clock pins as the latest sinks of ``clk``, 26 ps after the latest flop, behind a leaf-size twin that drove both clock pins of a histogram bank (51 fF), and 47 ps spent on the clock pin's own net, where the port's driving cell sees some 60 um of wire to the two roots. These are the changes of run R05. The detailed route of this database was stopped in its second pass to route R05 instead.
