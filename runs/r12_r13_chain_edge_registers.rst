R12 and R13: chain edge registers and sequencer fixes
=====================================================

Runs R12 and R13 are ``make signoff THREADS=12`` runs from clean clones in empty build folders, with the sequencer fixes of commit 51fedfe and the chain edge registers of commit 133d81c. R12 (commit 133d81c) was stopped after its reset check failed. R13 (commit 46e7348) ran to its end in 2 hours 5 minutes: both levels gave SIGNOFF PASS and flat timing passed, but the floorplan check failed on one hold buffer, so the design is not signed off.

Cause and fix
-------------

In R11 the register of each ``chain_in_slot`` bit also drove the select of the lane-summary multiplexer, and the timing-driven placer pulled the registers of bits 0 to 2 away from the north edge. The views held 9.4 to 14.6 fF of that inner wire as pin capacitance, and flat timing of the column missed its 10 ps on 40 pins. Commit 133d81c loads the valid, start, freeze and slot bits into a control register beside each north-edge register, so that each edge register drives only the next stage, packs every chain pin's buffer and registers into the rows next to its edge before global placement, and adds the pin-to-register distance to the floorplan check (registers within 10 um, the buffers on the way within 15 um).

R12 showed that synthesis merged the north-edge registers of the control bits into their kept copies, so those pins again had one register with every load. The reset check's netlist self-test stopped on it::

    plant: u_chain.north_valid (core) matches nothing in build/kochab_eqa/final.v
    selftest FAIL: the faults could not be planted in build/kochab_eqa/final.v

Commit 46e7348 keeps both registers, which adds 12 flops (9,126 scan flops). R12's column sign-off was stopped when R13 started. Its flat timing, run on R12's build folder, passed with every one of 6,912 pins within 10 ps (largest 8.8 ps, chain pins within 6.7 ps).

R13 block flow
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis
     - 74
     - 71,022 cells as the sign-off command counts them
   * - floorplan, grid, scan cells, global placement
     - 357
     - 393 chain edge cells packed beside their pins
   * - placement, chain stitching
     - 173
     - setup +11.7 ps, hold +19.9 ps
   * - clock trees
     - 368
     - setup +10.0 ps, hold +17.2 ps
   * - global route
     - 222
     - setup +9.2 ps, hold +19.7 ps, no overflow, 79,038 cells, 55.2% utilization
   * - detailed route
     - 1,520
     - 21,366, 2,745, 1,954, 42, 10, 6, 3, 2, 2, then 0 violations by pass; 26.6 GB at its peak
   * - ``make flow-timing``
     - 91
     - setup +9.4 ps, hold +13.2 ps, 2 slew pins at SS in each mode
   * - ECO (threshold swaps)
     - 302
     - 1 swap (``_079421_`` NAND2x1 L to SL), no violation left, no router
   * - GDS, views, timing, hand-off views and picture after the ECO
     - 839
     - clock-to-output spread 4.18% at SS, under the 5.26% that the derate of 0.90 covers

The block flow took 3,645 s, against 7,835 s in R11, most of the difference in detailed route (1,520 s against 3,780 s).

Sign-off
--------

``signoff run signoff/kochab_eqa.toml -j 12 --record`` took 645 s::

    PASS  slack        36 of 36 items passed, 199 s
    PASS  mutants      2 of 2 items passed, 529 s
            note: survivor 91 (control): rtl/eqa_axi_slave.sv:227: '!bank_write' stuck at 1, in the logic of u_axi.read_result
            note: survivor 92 (control): rtl/eqa_hist_bank.sv:129: u_hist1.read_t2 stuck at 1
    SIGNOFF PASS kochab_eqa: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

``signoff run signoff/eqa_column.toml -j 12 --record`` took 995 s::

    PASS  mutants      2 of 2 items passed, 567 s
            note: survivor 94 (control): rtl/eqa_eye.sv:147: u_eqa2.u_eye.finish inverted as the condition of 'if (finish) begin', in the logic of u_eqa2.u_eye.spread
            note: survivor 103 (control): rtl/eqa_sequencer.sv:699: 'state == SWITCH' stuck at 1, in the logic of u_eqa2.u_seq.hist_wake
    PASS  drc          3 of 3 items passed, 991 s
    SIGNOFF PASS eqa_column: 28 passed; not applicable: lock, frozen, antenna, goals, faults, record

The block's survivor 16 of R11 (the LMS clock-gate enable) is gone. The column's survivors are those argued in LD-6 and LD-8 (the second now numbered 103). The lock check is not applicable in a clone outside the project's folder, as in R11.

.. list-table::
   :header-rows: 1

   * - Figure
     - R11
     - R13
   * - block setup (sign-off's worst)
     - +18.0 ps
     - +9.4 ps
   * - block hold
     - +11.0 ps
     - +13.2 ps
   * - cells after synthesis
     - 70,732
     - 71,022
   * - cells routed
     - 78,794
     - 79,038
   * - block power at TT, workload
     - 41.19 mW
     - 41.16 mW
   * - block drop (VDD, VSS)
     - 0.43%
     - 0.43%, 0.39%
   * - column setup, hold
     - +114.7 ps, +13.6 ps (second run)
     - +67.7 ps, +16.0 ps
   * - column drop (VDD, VSS)
     - 1.18%, 1.23% (second run)
     - 1.18%, 1.23%
   * - flat timing, pins within 10 ps
     - 6,872 of 6,912 (largest 15.3 ps)
     - 6,912 of 6,912 (largest 8.0 ps)

The setup margin fell from 18.0 to 9.4 ps, on the eye metric's bin sum (``u_eye.carry_reduced[2]`` to ``u_eye.total[31]``), close to the 10 ps repair margin. The column's worst setup is an output of its top (``u_eqa0/dsp_lane_sel[1]`` to ``dsp_lane_sel_0[1]``, +67.7 ps), and its worst hold the chain output ``chain_out_freeze`` at FF (+16.0 ps).

Own checks
----------

On the same database, in the same run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make floorplan-check``
     - FAIL on ``chain_registers``: hold buffer ``hold11337`` on ``chain_in_data[53]`` lies 15.0 um from its pin, over the 15 um limit; every chain register lies within 7.7 um of its pin; every other item passed. ``make floorplan-test`` did not run, because make stopped at the failure.
   * - ``make handoff-test``
     - each bad copy rejected
   * - ``make clock-targets``
     - ``clk`` 255.3 to 308.6 ps, skew 53.3 ps; ``axi_clk`` 240.6 to 280.9 ps, skew 40.3 ps; 54.7% utilization (55.2% with taps); its test caught 3 of 3
   * - ``make scan-shift``
     - 17 of 17 chains; its self-test caught 3 of 3
   * - ``make vt-mix``
     - 371 SLVT cells of 79,038 (0.47%)
   * - ``make xcheck``
     - 13 of 14 plants caught at each level, the one missed listed
   * - ``make flat-timing``
     - PASS: 6,912 pins within 10 ps in ``func`` at SS, TT and FF and ``shift`` on the chain pins; largest 8.0 ps (``axi_in`` setup at TT), chain pins within 7.4 ps; its tests caught 4 of 4

The failing buffer is one of the hold buffers that repair adds on the chain inputs after the edge cells are placed. The rows beside the north edge are full by then, so the buffers land where legalization finds room, and a chain of them wanders from the pin and back. The pin's own net reaches 12.4 um on ``chain_in_data[36]``, where the first cell behind the pin is a hold buffer rather than the port buffer. Flat timing still passed with it. A trial of commit 46e7348 with the pin nets held from repair (``setDoNotTouch``) and more room beside each port buffer left the port buffers up to 10.2 um from their pins after legalization, so the edge cells must also be held in place through detailed placement. Commit ce9768f does both, with six sites of room beside each port buffer. A trial of it to global route (not a release run) gave chain registers within 8.0 um of their pins, buffers within 11.6 um and pin nets within 7.5 um, with setup +10.0 ps, hold +19.7 ps and no overflow. Its detailed route at 8 threads ended with no violation (21,778, 2,535, 1,759, 57, then 0 by pass, 2,269 s); the trial went no further.

Not run or not met
------------------

- The floorplan check failed, so the design is not signed off. The miss stands in ``signoff/pending``.
- ``make floorplan-test`` did not run in R13. It passed on R12's and on trial databases (both bad inputs rejected).
- R12's column sign-off was stopped, and R12's flat timing ran after its reset check had failed.
