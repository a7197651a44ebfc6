Kochab-EQA integration
======================

Kochab-EQA is delivered as one hardened macro, ``kochab_eqa``, of 132.516 x 198.72 um in ASAP7. The chip places 64 copies in columns beside the SerDes, each copy abutted to the next north to south, so that the telemetry chain passes from copy to copy without wiring and every copy shares one outline, one pin placement, one power grid and one set of port budgets. The function, the ports and the registers are given in the Kochab-EQA specification and the Kochab-EQA interface document. This document gives what the chip needs to place, power, clock and time the copies, and the views that are handed over.

Figures name the run that produced them. The present views come from run R07 of the block, the release run, whose routed database is handed over without an ECO. Its sign-off is open on two items of slack, both listed in the R07 run record. Setup misses by 7.7 ps at SS on two paths of the eye metric's accumulator, and hold misses on two scan input ports into the first flop of their chains, by 2.0 ps at SS and 4.1 ps at FF in both modes. R06 column is the column of three copies built on the views of run R06, and R07 column the one built on those of R07.

Outline and abutment
--------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - outline
     - 132.516 x 198.72 um (26,333.6 um2), origin at the south-west corner
   * - core
     - 1.35 um inside the outline on every side
   * - pitch in a column
     - 198.72 um, copies abutted with no gap and in the same orientation
   * - routing inside the block
     - M1 to M7
   * - layers left to the chip
     - M8 and M9 over the whole outline
   * - keep-out
     - south-east corner, x from 120.516 to 132.516 um and y from 0 to 12 um

The height is a multiple of 8.64 um, so that abutted copies put their M4 and M6 pins on the same tracks. Every copy of a column is placed in the same orientation (R0 in R06 column), because the chain leaves at the south edge at exactly the x positions where it enters at the north edge.

.. list-table:: Pin placement
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
     - Span (um from the south-west corner)
   * - west
     - ``dsp_*``, ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``
     - M4, M6
     - y 4.380 to 196.044
   * - east
     - ``s_axi_*``, ``irq``, ``scan_en``, ``scan_in``, ``scan_out``
     - M4, M6
     - y 14.604 to 195.792
   * - north
     - ``chain_in_*`` (76 pins)
     - M5, M7 alternately
     - x 28.668 to 47.824
   * - south
     - ``chain_out_*`` (76 pins)
     - M5, M7 alternately
     - x 28.668 to 47.824

Every ``chain_out_*`` bit lies at the x position and on the layer of the ``chain_in_*`` bit of the same name and index, so the south pins of one copy meet the north pins of the next by abutment. The two clock pins sit side by side on M4 at the middle of the west edge (``axi_clk`` at y 99.276 um, ``clk`` at y 99.468 um). The position and layer of every signal pin are listed in the committed pin order (``signoff/kochab_eqa.pins.txt``), which the sign-off run compares with the order written from each new layout.

The south-east keep-out is reserved for the monitor of the lane group. It holds no cell, no row and no M1 to M5 shape of the block, and the east pins start 2 um above it. The abstract obstructs M1 to M7 over the whole outline, the keep-out included, so the chip must not route through the block below M8.

The column of three copies is 139.428 x 604.8 um, with a 3.456 um margin on each side for the port buffers and a 4.32 um margin at each end. All 152 chain nets between its copies are joined by abutment (R05 column), and R06 column routed with no violation and passed DRC and LVS.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Domain
   * - core
     - ``clk``
     - 941 ps
     - datapath, banks, telemetry chain, sequencer
   * - AXI
     - ``axi_clk``
     - 1882 ps
     - AXI slave, settings, interrupt enables

The two clocks come from one PLL at a fixed 2:1 ratio, and every rising edge of ``axi_clk`` coincides with every second rising edge of ``clk``. Paths between the clocks are timed as single-cycle paths without synchronizers. The block assumes that the chip delivers the two clocks to its pins with at most 50 ps between their edges, and its constraints add these 50 ps to the 30 ps of setup and 8 ps of hold uncertainty on every path between the clocks. The chip's two trees to each copy must therefore be matched within 50 ps.

Each clock has its own tree from its pin, and the SRAM clock pins are on the ``clk`` tree. The block's registers see the clock one insertion delay after the clock pin. A register of the chip that exchanges data with the block is timed against those registers, so the chip's tree must reach the block's clock pins earlier than the chip's own registers by about that delay. The arrival that the port budgets count from is given for each corner under Port timing.

.. list-table:: Clock insertion and skew at SS, SRAM clock pins counted, run R07 (``make clock-targets``)
   :header-rows: 1

   * - Clock
     - Sinks
     - Earliest sink (ps)
     - Latest sink (ps)
     - Skew (ps)
     - Limits (ps)
   * - ``clk``
     - 8,751 (11 SRAM pins)
     - 256.1
     - 310.2
     - 54.1
     - insertion 350, skew 80
   * - ``axi_clk``
     - 376
     - 260.7
     - 281.6
     - 20.9
     - insertion 350, skew 80

The Liberty views carry the insertion at each corner as their clock tree path arcs. The figures below are the rising-edge values of the R07 views, written with each input driven by the edge of a BUFx2 cell.

.. list-table:: Clock tree path arcs of the Liberty views, rising edge, run R07 (ps)
   :header-rows: 1

   * - Corner
     - ``clk`` earliest
     - ``clk`` latest
     - ``axi_clk`` earliest
     - ``axi_clk`` latest
   * - SS
     - 241.5
     - 306.5
     - 253.4
     - 280.6
   * - TT
     - 181.0
     - 230.8
     - 188.9
     - 210.9
   * - FF
     - 146.8
     - 187.8
     - 151.1
     - 173.4

Port timing
-----------

Every port budget counts from the clock at the block's own registers, and not from the clock pin. At each corner the constraints refer a port to the register nearest the mean arrival of the port's clock, with that register's late arrival for setup and its early arrival for hold. An input budget is the latest arrival at the pin after that clock edge, and an output budget is the time that the block leaves to the outside before the next edge. Every minimum delay is 0 ps from the same reference, and the sign-off holds the registers at the ports within 30 ps of the mean arrival, which guards hold between abutted copies.

The chip balances its tree to the registers of the copies, which a level that reads only the views cannot see. The view stage therefore writes the early and late arrival at the reference register, measured from the clock pin, beside each corner's Liberty view (``kochab_eqa_SS.arrival``, and likewise for TT and FF). A level that instantiates the views counts its port budgets from a virtual clock for each domain, whose latency is that arrival plus the arrival at the copy's clock pin. The column does so with the virtual clocks ``clk_registers`` and ``axi_clk_registers``, and a session with several corners takes the early arrival from FF and the late one from SS. A virtual clock that captures an output takes its early arrival for setup and its late arrival for hold, so the outputs are timed with the early to late spread on top of the block's budgets.

.. list-table:: Register arrival from the clock pin, run R07
   :header-rows: 1

   * - Clock
     - Corner
     - Early (ps)
     - Late (ps)
     - Reference register
   * - ``clk``
     - SS
     - 246.2
     - 281.9
     - ``u_port.pending[9]_reg``
   * - ``clk``
     - TT
     - 185.4
     - 211.4
     - ``u_eye.total[47]_reg``
   * - ``clk``
     - FF
     - 150.3
     - 171.5
     - ``u_chain.summary[0][47]_reg``
   * - ``axi_clk``
     - SS
     - 250.3
     - 286.1
     - ``u_csr.irq_enable[1]_reg``
   * - ``axi_clk``
     - TT
     - 189.5
     - 216.4
     - ``settings_axi[184]_reg``
   * - ``axi_clk``
     - FF
     - 154.4
     - 176.0
     - ``settings_axi[42]_reg``

Each file has two comment lines beginning with ``#``, then one line for each clock with its name, the early and the late arrival in ps, and the clock pin of the reference register. A last comment line, ``# clock_to_output_spread``, gives the largest clock-to-output spread of the corner's view as a fraction and its port (see Hand-off views).

.. list-table:: Functional mode
   :header-rows: 1

   * - Ports
     - Clock
     - Input budget (ps)
     - Output budget (ps)
     - Closed with
   * - ``dsp_obs_*``
     - ``clk``
     - 376
     - 
     - BUFx2_ASAP7_75t_L driving
   * - ``dsp_lane_sel``, ``dsp_coef_*``
     - ``clk``
     - 
     - 376
     - 10 fF load
   * - ``s_axi_*`` inputs
     - ``axi_clk``
     - 940
     - 
     - BUFx2_ASAP7_75t_L driving
   * - ``s_axi_*`` outputs, ``irq``
     - ``axi_clk``
     - 
     - 940
     - 10 fF load
   * - ``chain_in_*``
     - ``clk``
     - 330
     - 
     - BUFx2_ASAP7_75t_L driving
   * - ``chain_out_*``
     - ``clk``
     - 
     - 330
     - 4 fF load
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``clk``
     - 330
     - 330
     - BUFx2_ASAP7_75t_L driving, 10 fF load
   * - ``scan_in[16]``, ``scan_out[16]``
     - ``axi_clk``
     - 330
     - 330
     - BUFx2_ASAP7_75t_L driving, 10 fF load
   * - ``rst_n``, ``axi_rst_n``
     - own domain
     - 400 (maximum delay to the synchronizer)
     - 
     - BUFx2_ASAP7_75t_L driving
   * - ``clk``, ``axi_clk``
     - 
     - 
     - 
     - BUFx2_ASAP7_75t_L driving

The budgets are 40% of the core period for the DSP ports, half the AXI period for the AXI ports, and 330 ps each way for the chain between abutted copies. The functional mode holds ``scan_en`` low, and the scan ports then take the chain's budget, which bounds a capture from the chip's scan wiring. A reset pin is asynchronous, and only its wire to the first synchronizer stage is bounded, with no hold check. Bit 0 of ``s_axi_bresp`` and of ``s_axi_rresp`` is always 0 and has no arc in the Liberty views, so the chip sets it as a constant.

The minimum delays of 0 ps leave nothing for the clock tree of the level above. That level counts its budgets from a virtual clock at the copies' registers, which shares no path with the clock at a copy's pin, so each input hold check starts from the early arrival of its own tree and ends at the late one. In the R07 column at FF, the column's tree reaches the ``axi_clk`` pin of ``u_eqa0`` 12.6 ps later on the late path than on the early one, and that pin lies 4.0 ps after the mean of the three copies. The column's port buffer gives back 11.0 ps. ``s_axi_wdata[20]``, which holds by 0.6 ps in the block, therefore misses by 5.9 ps in flat timing of the column and by 5.2 ps through the views:

.. list-table:: Hold from ``s_axi_wdata[20]`` to ``bank_write_data[52]_reg`` at FF in ``func``, R07 (ps)
   :header-rows: 1

   * - Point on the path
     - Block sign-off
     - Column with the views
     - Column flat
   * - reference, early clock at the launching registers
     - 154.8
     - 253.2
     - 253.3
   * - data at the block's pin
     - 155.8
     - 264.3
     - 264.3
   * - late clock at the block's clock pin
     - 1.3
     - 115.4
     - 115.5
   * - data at the register
     - 191.4
     - 
     - 300.1
   * - late clock at the register
     - 176.0
     - 
     - 291.1
   * - required, with 8 ps uncertainty and the hold check
     - 190.8
     - 269.4 (hold arc 146.0)
     - 305.9
   * - slack
     - +0.6
     - -5.2
     - -5.9

At TT the same path holds by 2.4 ps in the block and misses by 3.4 ps flat and 2.5 ps with the views. The views agree with flat timing within 1 ps on this path, and their hold arc is not derated again at the level above, so the miss is that of the budget and not of the views. Against the block, the column loses 6.5 ps of hold on this path at FF and 5.8 ps at TT. A chip with a longer tree loses more, so the block's inputs need a hold margin of at least the early to late spread of the chip's tree at the block's clock pin, less the delay of the chip's driver.

The telemetry chain passes every word through three registers in each copy. A word at the north pins in cycle t leaves at the south pins in cycle t + 3 in every copy, whatever it carries, so a column of n copies delays the chain by 3n cycles. In the sign-off of run R07 every path met setup and hold except the misses named at the top of these notes, none of which is on the chain. The chain paths between copies were met in the flat timing of R06 column, hold by 39.1 ps or more at FF.

Power
-----

The block has two supply nets, ``VDD`` and ``VSS``, and its supply pins are its M7 straps. There are 12 straps of each net, 0.544 um wide at a pitch of 10.8 um, from y 1.341 to 197.379 um. ``VSS`` and ``VDD`` alternate every 5.4 um, the first ``VSS`` strap centred at x 6.75 um and the first ``VDD`` strap at x 12.15 um. Inside the block the straps feed M6 and M5 straps at 5.4 um and the M1 and M2 rails. The chip provides the M8 and M9 straps over the block and connects them to the M7 pins. The column flow uses M8 and M9 straps 2 um wide at a 6 um pitch, and its drop analysis feeds them from supply bumps on M9, 50 um apart on each rail.

The static drop of the block and the chip together is at most 2% of the supply. The block takes 0.7% of it and leaves 1.3% to the level above, a split set at RTL freeze from the measured drops. The sign-off limits of the block and of the column hold these two figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Result
     - Run
   * - static drop inside the block
     - 0.7%
     - 0.48% on VDD, 0.46% on VSS
     - R06
   * - static drop of the column, three copies
     - 1.3%
     - 1.22% on VSS, 1.18% on VDD
     - R06 column
   * - power at TT on the workload
     - 
     - 40.9 mW, 27.1 mW of it in the SRAMs
     - R06
   * - power of the column at TT, three copies and the column's cells
     - 
     - 123.0 mW
     - R06 column

The SRAMs are the kit's generic macros, whose Liberty views are typical only. Their timing carries a derate of 10% in place of 5%. Their power is what those views give (13.1 mW in R06) plus an assumed 2.0 mW for each of the seven SRAMs, which the power and the drop analysis both include. The SRAM timing, the power and the drops above are therefore estimates.

Resets and modes
----------------

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Each is asynchronous at its pin, passes a two-flop synchronizer clocked in its own domain, and resets every control register of that domain synchronously. Data registers that are qualified by a valid bit, such as the chain word and coefficient bus fields, are not reset. Each reset can be applied alone at any time. A domain leaves reset two cycles of its own clock after its pin rises, the time that the synchronizer takes, and an access in its first cycle out of reset is served normally.

.. list-table::
   :header-rows: 1

   * - Reset
     - Resets
     - Keeps
     - While it is asserted
   * - ``rst_n`` alone
     - Every core register and the core copies of the settings, which take their reset values. The histogram valid bits are cleared, so every histogram word reads 0 until it is counted or written again.
     - The SRAM contents and the AXI domain. The active lane's registers are lost without being written back.
     - ``dsp_lane_sel`` is 0, no coefficient write or chain word is valid, and no observation word is accepted. ``AWREADY`` stays low for ``COMMAND``, ``IRQ_STATUS`` and the bank windows, and ``ARREADY`` for the bank windows. A bank access that was waiting for the core ends with SLVERR (read data 0).
   * - ``axi_rst_n`` alone
     - Every AXI register, the bank window holding register, the interrupt enables and any transaction in flight, which gets no response.
     - The core domain, whose adaptation goes on with its own copies of the settings.
     - A pending apply is cancelled. A bank response to a request from before the reset is discarded, because its tag does not match.

After a core reset the settings must be applied again. A copy in core reset drives no valid chain word, so words from the copies north of it do not reach the copies south of it until its reset ends.

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 10 ns (100 MHz) and ``scan_en`` is high, and the scan ports have 4 ns (40% of the shift period) for the tester at input and output. Every flop is a scan flop, and the flow stitches 17 chains after placement, none mixing clocks.

.. list-table:: Scan chains, run R07
   :header-rows: 1

   * - Chains
     - Clock
     - Ports
     - Flops a chain
     - Output
   * - 0, 2, 3, 4, 6, 7, 8, 10, 11, 12, 14, 15
     - ``clk``
     - ``scan_in[n]`` to ``scan_out[n]``
     - 546
     - the bits shifted in
   * - 1, 5, 9, 13
     - ``clk``
     - ``scan_in[n]`` to ``scan_out[n]``
     - 547
     - the inverse of the bits shifted in
   * - 16
     - ``axi_clk``
     - ``scan_in[16]`` to ``scan_out[16]``
     - 376
     - the bits shifted in

Every scan flop passes its bit on inverted, so a chain of odd length delivers the inverse of what was shifted in. Scan shift through all 17 chains of the R06 routed netlist passed.

Three-copy model check
----------------------

The check shows that the Liberty views time abutted copies as the layout does. The column ``eqa_column`` of three abutted copies (``u_eqa0`` north, ``u_eqa1``, ``u_eqa2`` south) is timed twice in each mode at each corner, once flat with each copy's netlist and SPEF and once with each copy replaced by its Liberty view. Both sessions count the port budgets from the copies' registers, the flat one from the register nearest the mean arrival and the other from the arrival files. The check passes when every pin lies within 10 ps (``make flat-timing``) and every pin that one session times is timed by the other.

.. list-table::
   :header-rows: 1

   * - Mode
     - Pins of every copy
     - Checks
   * - ``func``
     - chain, west-port (DSP) and east-port (AXI) pins
     - setup at SS, setup and hold at TT, hold at FF
   * - ``shift``
     - chain and scan pins
     - setup at SS, setup and hold at TT, hold at FF

The comparison is made path by path. Each session takes the worst path through the pin, flat through the cells on the far side of the pin and with the views through the pin itself. The slack of the pin alone is not used, because its required time is that of the endpoint and carries the reconvergence credit of the endpoint's worst path, while a path from another copy shares far less of the clock tree. That credit was the cause of the 23 ps difference at the ``chain_valid`` pins between copies in R06 column, where the pin had 28.0 ps of credit from inside the copy and the path from the copy before had 4.5 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Method
     - Corner and check
     - Pins within 10 ps
     - Largest difference
   * - R06 column
     - slack at the pin
     - SS setup
     - 938 of 942
     - -24.7 ps (``chain_valid`` between copies, the views pessimistic)
   * - R06 column
     - slack at the pin
     - FF hold
     - 948 of 948
     - -7.1 ps (``dsp_out``)
   * - R06 column
     - path through the pin
     - SS setup
     - 1,272 of 1,272
     - -6.4 ps (chain between ``u_eqa1`` and ``u_eqa2``)
   * - R06 column
     - path through the pin
     - FF hold
     - 1,272 of 1,272
     - +5.7 ps (``chain_in`` of ``u_eqa0`` and AXI inputs, the views optimistic)
   * - R07 column
     - path through the pin
     - ``func`` SS setup
     - 1,272 of 1,272
     - +7.9 ps (``chain_out_slot[0]`` of ``u_eqa0``)
   * - R07 column
     - path through the pin
     - ``func`` TT setup
     - 1,272 of 1,272
     - -8.3 ps (``chain_in_slot[1]`` of ``u_eqa0``)
   * - R07 column
     - path through the pin
     - ``func`` TT hold
     - 1,272 of 1,272
     - -8.0 ps (``dsp_coef_value[9]`` of ``u_eqa0``, the views pessimistic)
   * - R07 column
     - path through the pin
     - ``func`` FF hold
     - 1,272 of 1,272
     - -6.9 ps (``dsp_coef_value[4]`` of ``u_eqa0``, the views pessimistic)
   * - R07 column
     - path through the pin
     - ``shift`` SS setup
     - 528 of 558, 30 timed by the views only
     - -8.3 ps (``chain_in_slot[1]`` of ``u_eqa0``)
   * - R07 column
     - path through the pin
     - ``shift`` TT setup
     - 528 of 558, 30 timed by the views only
     - -7.7 ps (``chain_out_slot[1]`` of ``u_eqa1``)
   * - R07 column
     - path through the pin
     - ``shift`` TT hold
     - 528 of 558, 30 timed by the views only
     - -8.7 ps (``scan_out[16]`` of ``u_eqa2``, the views pessimistic)
   * - R07 column
     - path through the pin
     - ``shift`` FF hold
     - 528 of 558, 30 timed by the views only
     - -7.0 ps (``scan_out[16]`` of ``u_eqa2``, the views pessimistic)

In ``func``, 36 pins at each corner and check have no timed path in either session and are not counted: the low two address bits and the protection bits of both address channels, which reach no register, and bit 0 of both responses, which is constant. In ``shift``, the flat session of the R07 column finds no constrained path through ``scan_in[0]``, ``[2]`` to ``[5]`` and ``[15]`` and ``scan_out[1]`` to ``[4]`` of any copy, while the views time them and the block's own sign-off times ``scan_in[0]`` (setup 5.79 ns at SS). These 120 pins fail the check, and their cause is open.

The check does not compare hold at SS nor setup at FF, nor the DSP and AXI pins in ``shift``. The input pin capacitance of a view includes the wire inside the block up to the first cell, so the view is optimistic for hold by up to 5.7 ps at FF on ports with more than 12 fF of inner wire (Kochab-EQA specification, Clocks, resets and modes).

Hand-off views
--------------

``make handoff`` collects the views of the routed block into ``build/kochab_eqa/handoff``. It builds the stream and the views first when they are missing or their inputs have changed, writes the pin order from the routed database, and checks the abstract. The check fails when the outline differs, when the LEF lacks a pin of the pin order or places one elsewhere, when ``VDD`` or ``VSS`` is not on M7, when any of M1 to M5 is open over the keep-out or holds a pin there, or when anything lies on V7 or above. ``make handoff-test`` shows the check rejecting bad copies of the LEF, and the pin order rejecting a chain pin moved off its partner's x. The views of an existing build are collected without remaking them by naming its files with make's ``-o`` option::

    make handoff -o build/kochab_eqa/final.odb -o build/kochab_eqa/final.gds -o build/kochab_eqa/views/views.done

No view is committed. The views are build results, and only the pin order is kept in the repository as the reference for later layouts. Every file of the hand-off folder is written by ``make handoff``, through the stage named below when the file is out of date.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Use
     - Written by
     - Run
   * - layout
     - ``kochab_eqa.gds``
     - stream of the routed block, in which the SRAMs are empty cells of their own names because the kit draws no SRAM
     - ``make handoff`` (``flow/gds.py``)
     - R07
   * - abstract
     - ``kochab_eqa.lef``
     - placement and routing of the chip: outline, signal pins, M7 supply pins, M1 to M7 obstructed
     - ``make handoff`` (``flow/views.tcl``)
     - R07
   * - netlist
     - ``kochab_eqa.v``
     - gate-level netlist without taps and fillers, for simulation, equivalence and flat timing
     - ``make handoff`` (``flow/views.tcl``)
     - R07
   * - parasitics
     - ``kochab_eqa_SS.spef``, ``kochab_eqa_TT.spef``, ``kochab_eqa_FF.spef``
     - flat timing of the chip with the netlist. The kit has one set of extraction rules, so the three files hold the same values.
     - ``make handoff`` (``flow/views_timing.tcl``)
     - R07
   * - timing models
     - ``kochab_eqa_SS.lib``, ``kochab_eqa_TT.lib``, ``kochab_eqa_FF.lib``
     - timing of the chip with the block as one cell. The check arcs include the block's own derate, and the level above applies 5% to the delay arcs and an early derate of 0.90 to the views.
     - ``make handoff`` (``flow/views_timing.tcl``)
     - R07
   * - register arrival
     - ``kochab_eqa_SS.arrival``, ``kochab_eqa_TT.arrival``, ``kochab_eqa_FF.arrival``
     - early and late clock arrival at the register that the port budgets count from, for the virtual clocks of the level above
     - ``make handoff`` (``flow/views_timing.tcl``)
     - R07
   * - constraints
     - ``kochab_eqa.func.sdc``, ``kochab_eqa.shift.sdc``, ``kochab_eqa.common.sdc``
     - the block's constraints by mode. Each mode sources the common file from its own folder, and the common file sources the sign-off tool's ``/opt/signoff/sdc.tcl`` for the mean-arrival reference of the budgets.
     - ``make handoff``, copied from ``constraints/``
     - R07
   * - pin order
     - ``kochab_eqa.pins.txt``
     - name, edge, layer and offset along the edge of every signal pin, with each chain pair at one x
     - ``make handoff`` (``scripts/pin_order.tcl``)
     - R07

The Liberty views are written one corner a session, from constraints without driving cells, port loads or port budgets, with every input driven by the edge of a BUFx2 cell (13.9 ps rising and 12.4 ps falling at SS, 9.3 and 8.4 ps at TT, 6.9 and 6.5 ps at FF). ``scan_en`` is left free, so one view carries the functional and the shift arcs. In R07 the derate raised the check values by up to 44.3 ps at SS, 32.1 ps at TT and 25.5 ps at FF. The views stage also writes the functional constraints with the budgets resolved to numbers (``kochab_eqa.sdc``) and a pin list (``kochab_eqa.pins.csv``) in ``build/kochab_eqa/views``, which are not part of the hand-off.

Each clock-to-output arc of a view carries the late path alone. The early derate of 0.90, derived in the Kochab-EQA specification (Clocks, resets and modes), keeps the view's early delay at or below 0.95 times the early path while no early path is more than 5.26% faster than the arc. Each view session compares every clock-to-output arc of its view with the early path without derates at each load of the arc's table, and stops when the largest spread exceeds what the early derate of the level above covers (``VIEW_EARLY_DERATE``, 0.90). It writes that spread into the corner's arrival file, and the column's constraints stop when their own early derate does not cover the spread of a file that they read. A later layout therefore cannot pass with a view whose early delay is optimistic, and a larger spread needs a lower derate in both places.

.. list-table:: Clock-to-output spread against the arcs, largest at each corner, the view stage rerun on R07's database
   :header-rows: 1

   * - Corner
     - Largest spread
     - Port and edge
     - Early path against arc at 1.44 fF (ps)
   * - SS
     - 4.54%
     - ``dsp_lane_sel[2]`` fall
     - 494.2 against 517.7
   * - TT
     - 4.07%
     - ``s_axi_awready`` fall
     - 335.1 against 349.4
   * - FF
     - 3.89%
     - ``s_axi_wready`` rise
     - 260.9 against 271.5

The largest spread lies at the smallest load of the tables at every corner. R07 stayed inside the 4.74% that the earlier derate of 0.905 covered, with 0.20 points to spare at SS, and run R09 exceeded it with 4.88% at SS (``s_axi_awready`` falling), which stopped its view stage and set the derate to 0.90. The R07 run itself printed the spread between the early and late paths of its own session with no load on the outputs (4.70% at SS on ``dsp_lane_sel[2]``, 489.8 against 514.0 ps), which is not the figure that the derate scales.
