Runs
====

One row for each run that decided something. Area is the synthesized or placed standard-cell area without the SRAMs unless a row says otherwise. Timing is at SS for setup and FF for hold, in ps. A dash marks a figure that the stage does not give.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - GR overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - R01 (LAGS 32)
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 75,849
     - 10,074
     - r01_first_synthesis.rst
   * - R01 (LAGS 24)
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 68,303
     - 9,027
     - r01_first_synthesis.rst
   * - R02
     - detailed placement
     - +1.1
     - 0
     - +10.2
     - 0 (trial global route)
     - 
     - 70,152
     - 9,949
     - r02_first_placement.rst
   * - R03
     - clock trees and global route
     - +0.1
     - 0
     - +10.0
     - 0
     - 
     - 73,633
     - 10,273
     - r03_clock_tree_and_global_route.rst
   * - R04
     - detailed route, stopped in its second pass
     - -6.8
     - -7.0
     - +9.9
     - 0
     - 20,990 after the first pass
     - 74,222
     - 10,317
     - r04_fixed_outline_and_sram_pin_access.rst
   * - R05
     - GDS, views and whole sign-off run
     - +0.7
     - 0
     - -6.9 (sign-off, SS)
     - 0
     - 2 (router, M4 spacing to an SRAM)
     - 73,973
     - 10,300
     - r05_first_route_and_signoff.rst
   * - R05 column
     - GDS and sign-off run
     - -319.4 (port paths)
     - -11,818
     - -361.5 (port paths, SS)
     - 0
     - 0 (router)
     - column cells only
     - 
     - r05_column_first_layout.rst
   * - R06
     - GDS, views and whole sign-off run
     - +2.8
     - 0
     - +3.3 (sign-off, FF)
     - 0
     - 0 (router)
     - 73,871
     - 10,293
     - r06_bus_ports_derated_views_and_signoff.rst
   * - R06 column
     - GDS and sign-off run
     - -330.6 (port paths)
     - 
     - -378.4 (port paths, SS)
     - 0
     - 0 (router)
     - column cells only
     - 
     - r06_bus_ports_derated_views_and_signoff.rst
   * - R07 (release 1.0)
     - GDS, views, whole sign-off runs of both levels, no ECO
     - -7.7
     - -8.1
     - -4.1 (sign-off, FF)
     - 0
     - 0 (router)
     - 73,662
     - 10,301
     - r07_release_1_0.rst
   * - R07 column
     - GDS, flat timing and sign-off run
     - +103.1
     - 
     - -8.6 (input ports, FF)
     - 0
     - 0 (router)
     - column cells only
     - 
     - r07_release_1_0.rst
   * - R08 (first trial)
     - global route
     - -18.4 (flow)
     - -18.4
     - +19.9 (flow)
     - 0
     - 
     - 79,083
     - 10,683
     - r08_margins_and_global_route.rst
   * - R08 (second trial)
     - global route
     - +10.0 (flow)
     - 0
     - +19.8 (flow)
     - 0
     - 
     - 78,794
     - 10,675
     - r08_margins_and_global_route.rst
   * - R09 (release 1.1, stopped)
     - final database and ``make flow-timing``; stopped in the view stage's derate check and the router ECO
     - +18.0
     - 0
     - +10.2 (sign-off modes, shift SS)
     - 0
     - 0 (router)
     - 78,794
     - 10,675
     - r09_r10_release_1_1.rst
   * - R10 (release 1.1, lost)
     - ECO (one slew swap) and views on R09's routed database; lost with its machine before sign-off
     - +18.0 (flow)
     - 0
     - +10.2 (sign-off modes, shift SS)
     - 0
     - 
     - 78,794
     - 10,675
     - r09_r10_release_1_1.rst
   * - R11 (release 1.1)
     - both levels to SIGNOFF PASS (the column in a second run after a bench fix); flat timing 40 pins over 10 ps
     - +18.0
     - 0
     - +11.0
     - 0
     - 0
     - 78,794
     - 10,675
     - r11_release_1_1.rst
   * - R12 (stopped)
     - block SIGNOFF PASS; reset check stopped (north-edge registers merged into their copies); column sign-off stopped; flat timing passed on its build folder
     - +9.2
     - 0
     - +10.8
     - 0
     - 0
     - 78,818
     - 10,668
     - r12_r13_chain_edge_registers.rst
   * - R13
     - both levels SIGNOFF PASS and flat timing passed (largest 8.0 ps) in one run; floorplan check failed on one hold buffer 15.0 um from its chain pin
     - +9.4
     - 0
     - +13.2
     - 0
     - 0
     - 79,038
     - 10,691
     - r12_r13_chain_edge_registers.rst
