R11: release 1.1
================

Run R11 is the release run of release 1.1. It is one ``make signoff THREADS=12`` of commit 8b4932b, started at 13:51 from a clean clone in an empty build folder, ECO included, and it ran to its end untouched. No stage was taken from an earlier start, and no level's sign-off was started by hand. Its design inputs are those of R09 and R10 (the changes since R07 are listed in the R09 and R10 record), and the commits between 2df8504 and 8b4932b change only the run records and the README. The thread count is pinned at 12, as in R09, and every figure up to the final database equals R09's.

Block flow
----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis
     - 125
     - 70,739 cells
   * - floorplan, grid, scan cells, global placement
     - 608
     - 
   * - placement, chain stitching
     - 421
     - 
   * - clock trees
     - 789
     - 
   * - global route
     - 495
     - setup +10.0 ps, hold +19.8 ps, no overflow, 78,794 cells, 55.2% utilization
   * - detailed route
     - 3,780
     - 20,725, 2,700, 1,831, 55, 11, 11, then 0 violations by pass; 26.3 GB at its peak
   * - final database, GDS, first views
     - 1,577
     - setup +18.0 ps with the flow's constraints
   * - ``make flow-timing``
     - 193
     - setup +18.0 ps, hold +10.2 ps, 3 slew pins at SS in each mode
   * - ECO (threshold swaps)
     - 677
     - 1 swap, no violation left
   * - GDS, views, timing, hand-off views and picture after the ECO
     - 1,525
     - clock-to-output spread 4.88% at SS, under the 5.26% that the derate of 0.90 covers

The block flow took 7,835 s. The views are written twice, once by ``make flow-backend`` before the ECO and again after it, since the ECO changes the final database. The second pass costs about 23 minutes and could be saved by writing the views only after the ECO.

The ECO found no setup or hold endpoint under its 1 ps margin and the three slew pins of R09 on one net, which one swap repaired, as in R10::

    eco: func SS slew _078999_ NAND2x1_ASAP7_75t_L -> NAND2x1_ASAP7_75t_SL, pins over the limit 3 -> 0
    eco: 1 cells swapped
    timing func  SS setup_ps    18.0 hold_ps    24.4 slew_violations 0 load_violations 0
    timing func  TT setup_ps   145.5 hold_ps    11.1 slew_violations 0 load_violations 0
    timing func  FF setup_ps   191.2 hold_ps    11.0 slew_violations 0 load_violations 0
    timing shift SS setup_ps    64.8 hold_ps    10.2 slew_violations 0 load_violations 0
    timing shift TT setup_ps   145.5 hold_ps    12.4 slew_violations 0 load_violations 0
    timing shift FF setup_ps   191.2 hold_ps    11.0 slew_violations 0 load_violations 0
    eco: the swaps repaired every miss

No router ran. The view stage's derate check read::

    clock to output: early paths up to 4.88% faster than the arcs (s_axi_awready fall at 1.44000 fF, 460.8 against 484.5 ps), and an early derate of 0.90 covers 5.26%

Block sign-off
--------------

``signoff run signoff/kochab_eqa.toml -j 12 --record`` took 1,345 s and gave::

    PASS  slack        36 of 36 items passed, 584 s
    PASS  electrical   13 of 13 items passed, 572 s
    PASS  rtl          6 of 6 items passed, 1312 s
    PASS  mutants      2 of 2 items passed, 445 s
            note: survivor 16 (all): rtl/kochab_eqa.sv:334: ffe_busy inverted in 'ffe_busy || dfe_busy', in the logic of u_gate_lms.enable
            note: survivor 91 (control): rtl/eqa_axi_slave.sv:227: '!bank_write' stuck at 1, in the logic of u_axi.read_result
            note: survivor 92 (control): rtl/eqa_hist_bank.sv:129: u_hist1.read_t2 stuck at 1
    SIGNOFF PASS kochab_eqa: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The recorded figures are setup +18.0 ps and hold +11.0 ps (sign-off's worst over its modes and corners), 70,732 cells after synthesis as the sign-off command counts them, 41.19 mW at TT on the workload, and 37,856 timed endpoints. The register comparison decides every point now: R07's point left to random runs, ``u_axi.hold_address[12]``, is gone with the register's bits 15 and 14. The lock check is not applicable in the clone's folder, which has no locked copy of the limits beside it; ``signoff run --only lock`` in the project's checkout passed at both levels on the same limits. The three survivors are those of R07, argued in the README.

Own checks
----------

On the same database, in the same run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make floorplan-check``
     - every item passed (keep-out, rows, macros, pin sides, clock pins, chain pins, routing layers, 9,114 scan flops)
   * - ``make handoff-test``
     - each bad copy rejected
   * - ``make clock-targets``
     - ``clk`` 253.5 to 306.5 ps, skew 53.0 ps; ``axi_clk`` 262.4 to 283.6 ps, skew 21.2 ps; 54.6% utilization of standard cells and SRAMs (55.2% with taps); its test caught 3 of 3 bad inputs
   * - ``make scan-shift``
     - 17 of 17 chains; its self-test caught 3 of 3
   * - ``make vt-mix``
     - 580 SLVT cells of 78,794 (0.74%)
   * - ``make xcheck``
     - passed on the RTL and the routed netlist, idle and with traffic through reset; its self-test caught 13 of 14 planted faults at each level, missing only the one listed as masked

Column
------

The column's layout (``make column-gds``, 635 s) ran beside the block's sign-off. Its sign-off in the run took 1,961 s and gave::

    PASS  slack        24 of 24 items passed, 36 s
    FAIL  gatesim      22 of 24 items passed, 139 s
            fail synth/test=placement,all_copies: fails from seed1, seed2, seed3: BENCH FAIL, after: MISMATCH copies cycle 230: copy 0: awready wready bvalid bresp arready rvalid rresp rdata irq 0 0 0 0 0 1 0 dc42b9da 0, middle copy 0 0 0 0 0 1 0 03141cba 0
            fail final/test=placement,all_copies: (the same)
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL eqa_column (not signed off): 27 passed; failed: gatesim; not applicable: lock, frozen, antenna, goals, faults, record

The slack check passed with no row in the pending list: setup +114.7 ps and hold +13.6 ps on the column's own port paths, where R07 missed hold by up to 8.6 ps. Levels passed, since the block's run on the same GDS and RTL said PASS.

The gate-level failure is in the bench, not in the design. The placement test reads the active lane's correlation bank between the case's own AXI transactions (the probes), to show when each copy answers during a placement decision, and compares the three copies' AXI outputs cycle by cycle. A probe can read a word that no sweep has written since power-up. The RTL bench starts every memory at zero, so those words agree, but the gate-level runs start from random states (seeds 1 to 3; the all-ones run passed), and the copies' words differ. Only probe answers mismatched (174 cycles, copy-comparison failures only), and no check against the reference model failed. The comparison was added after R07 and had not run at gate level before R11. Commit b2e4274 compares the probe answers' handshakes and response codes between the copies but not their data. With it, ``signoff run signoff/eqa_column.toml --only gatesim`` passed 24 of 24 on R11's build folder.

The column's sign-off was then run again by its own command (``signoff run signoff/eqa_column.toml -j 10 --record``, the same command as ``make signoff``'s step) on R11's build folder at commit b2e4274:

::

    PASS  gatesim      24 of 24 items passed, 155 s
    PASS  slack        24 of 24 items passed, 46 s
    PASS  mutants      2 of 2 items passed, 965 s
            note: survivor 94 (control): rtl/eqa_eye.sv:147: u_eqa2.u_eye.finish inverted as the condition of 'if (finish) begin', in the logic of u_eqa2.u_eye.spread
            note: survivor 102 (control): rtl/eqa_sequencer.sv:684: 'state == SWITCH' stuck at 1, in the logic of u_eqa2.u_seq.hist_wake
    PASS  drc          3 of 3 items passed, 1856 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS eqa_column: 28 passed; not applicable: lock, frozen, antenna, goals, faults, record

It took 1,880 s and recorded its figures in ``runs/signoff.csv``: setup +114.7 ps and hold +13.6 ps on the column's ports, 123.7 mW (each copy counted with the block's 41.18 mW), and a static drop of 1.23% on VSS and 1.18% on VDD against the column's 1.3%. The mutant check leaves the two survivors argued in design review LD-6 and LD-8, and the sweep-timer mutant that R07 left is killed with the probe data out of the comparison.

Flat timing
-----------

The run's flat-timing step stopped in the check's own test, before any timing::

    FAIL flat_timing test: arrival files with wide_spread gave exit status 0

The test plants a clock-to-output spread that the views' early derate must not cover. It planted 4.8%, which was over the 4.74% of the old derate of 0.905, but the derate became 0.90 (5.26%) in commit 7fd7945 and the test was not run again before R11. The check did what it should, and the test was wrong. Commit 146748f plants 6%. ``make flat-timing FLAT_TIMING_SESSIONS=3 FLAT_TIMING_THREADS=2`` then ran on R11's build folder beside the column's second sign-off run, passed its test, and failed::

    miss: func SS setup u_eqa0/chain_out_slot[2]: flat 551.0, abstract 566.3, difference +15.3 ps
    miss: func TT hold u_eqa0/chain_out_slot[0]: flat 140.4, abstract 128.7, difference -11.7 ps
    FAIL flat_timing: 40 misses, 6912 pins compared, tolerance 10 ps

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Largest difference on the slot bits 0 to 2 (ps)
     - Largest difference on every other pin (ps)
   * - func SS
     - +15.3 (setup)
     - +6.4 (``s_axi_awaddr[4]``, setup)
   * - func TT
     - -11.7 (hold)
     - -9.4 (``dsp_coef_value[5]``, hold)
   * - func FF
     - -8.4 (hold)
     - -7.7 (``dsp_coef_value[5]``, hold)
   * - shift SS
     - +15.3 (setup)
     - +6.1 (``chain_out_data[42]``, setup)
   * - shift TT
     - -11.7 (hold)
     - -8.3 (``chain_out_data[42]``, hold)
   * - shift FF
     - -8.4 (hold)
     - -7.0 (``chain_out_data[42]``, hold)

A positive difference is a view more optimistic than flat timing. Every miss is a path from ``chain_out_slot`` bit 0, 1 or 2 of one copy into ``chain_in_slot`` of the next. In the block's SPEF the nets of ``chain_in_slot[0]``, ``[1]`` and ``[2]`` carry 9.4, 14.6 and 9.5 fF, against under 1.5 fF on every other chain input, so those three inputs reach their first cells over long wires. The SS view gives ``chain_in_slot[1]`` a pin capacitance of 15.08 fF, against 1.34 fF on ``chain_in_slot[3]``. A view holds that wire as the pin's capacitance, and the driving copy's output arc then sees a lumped load where flat timing sees the distributed wire. This is the weakness found in R06 (5.7 ps at 12 fF), here with more wire. The paths were not traced one by one. In flat timing every compared pin meets setup and hold (worst hold 15.7 ps at FF, slot pins 17.3 ps or more). A buffer at each slot input, placed at its pin, would shorten the wire that a view lumps, and is left for the next layout.

Against R07
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - R07
     - R11
   * - block setup at SS, sign-off (ps)
     - -7.7
     - +18.0
   * - block hold, sign-off (ps)
     - -4.1
     - +11.0
   * - cells after synthesis, sign-off's count
     - 70,750
     - 70,732
   * - cells routed
     - 73,662
     - 78,794
   * - block power at TT (mW)
     - 40.92
     - 41.19
   * - block static drop
     - 0.46%
     - 0.43%
   * - SLVT share
     - 0.4%
     - 0.74%
   * - ``clk`` insertion and skew (ps)
     - 310.2, 54.1
     - 306.5, 53.0
   * - ``axi_clk`` insertion and skew (ps)
     - 281.6, 20.9
     - 283.6, 21.2
   * - column hold on its own ports (ps)
     - -8.6
     - +13.6
   * - block and column verdicts
     - OPEN, FAIL
     - PASS; FAIL in the run and PASS in the second column run

Setup moved by 25.7 ps. R07 met setup at global route with no margin (-0.2 ps) and lost 7.5 ps in detailed routing on the eye metric's bin sum. R11's placement, clock trees and global route repaired to a setup margin of 10 ps, set from R07's measured loss between global and detailed route (run R08), and global route ended at +10.0 ps. Detailed routing then gained 8 ps instead of losing it, and the bin sum is no longer the worst path. Block hold moved by 15.1 ps and the column's by 22.2 ps. R07's misses were the scan inputs, whose first flops sat on late leaves. R11 repairs hold with a 20 ps margin and gives the scan inputs 20 ps and the other data inputs 10 ps more, and each chain starts at the end nearer its ``scan_in`` port. The larger hold repair is the likely main part of the 5,132 more routed cells (7,055 hold buffers at the clock-tree stage in R09), but R07's buffer count was not compared. The SLVT share rose from 0.4% to 0.74% before the ECO (579 SLVT cells at global route), and the ECO added one.

What failed or went unchecked
-----------------------------

- Two steps of the one run failed, both on defects in tests: the column's gate-level bench (probe data compared between copies) and the flat-timing check's own test (a spread that the new derate covers). Both levels' SIGNOFF PASS and the flat timing therefore come from the run plus two later commands on its build folder, not from the run alone.
- Flat timing misses its 10 ps on 40 pins of the chain slot bits 0 to 2 (above). Not fixed.
- The scan pins are not compared in flat timing (see the README). Both levels' sign-off times them.
- The lock check was not applicable in the clone's folder. ``signoff run --only lock`` in the project's checkout passed at both levels.
- The power split between the SRAMs and the logic was not read in this run.
