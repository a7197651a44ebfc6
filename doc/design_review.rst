Design review record
====================

The plan of Kochab-EQA was reviewed against the requirements alone before design work, and a second set of cases was raised later from the plan and the requirements. Each finding below held for the plan. The table gives the failing case, its severity, the fix now in the specification, and the bench run or flow run that covers it. A run that has not been made yet is marked as such, and the run records hold the results.

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - ``fakeram_256x64`` has no write mask. An odd pass offset, an odd ``LAGS`` or a 32-bit register write of one half overwrites the other half of the word.
     - high
     - Every write to these banks is a whole word. ``LAGS`` and the pass offset are even. A bank window holds the low half and commits the word with the high half.
     - bench runs ``sweep`` and ``registers`` (low half alone, then both halves), at ``LAGS`` 24, 32 and 40
   * - DR-2
     - Two bursts of one lane back to back. The second update starts from coefficients prefetched from the bank before the first update was written back, so the first update is lost.
     - high
     - The active lane's state lives in registers. The LMS bank is read and written only at a lane switch, with no bank access when the next lane is the same.
     - bench run ``lanes`` (same lane back to back, lanes A, B, A)
   * - DR-3
     - One tap a cycle on the coefficient bus. A second update block queues behind the 21 writes of the first and its first write misses the 9-cycle budget.
     - high
     - The port keeps a pending bit for each tap and sends the newest value. A new update's first write leaves 8 cycles after its last word, and the rotation continues after the tap sent last.
     - bench run ``latency`` (1-word and 8-word blocks back to back, figure ``coef_latency``)
   * - DR-4
     - Short bursts back to back each end a pass, and a snapshot of 16 to 20 words is overwritten before it is written.
     - high
     - A pass is a programmed number of bursts with one double-buffered snapshot. A pass that ends within ``LAGS``/2 cycles of the last stored one is dropped, counted and flagged. Passes of at least ``LAGS``/2 words are never dropped.
     - bench run ``drops`` at ``LAGS`` 24, 32 and 40
   * - DR-5
     - ``axi_rst_n`` alone in mid-burst drops the levels, steps and slot to reset values, so a live lane gets a wrong coefficient and a reset slot overwrites another copy's chain words.
     - high
     - The core works from its own copies of the settings, reset only by ``rst_n``. Chain insertion has its own enable. Bank requests carry a tag.
     - bench run ``resets``
   * - DR-6
     - ``rst_n`` alone during a register read of the LMS bank. The core forgets the request, ``RVALID`` never rises, and the slave keeps accepting bank transfers.
     - high
     - The synchronized core reset is seen in the AXI domain. Ready stays low for core-served addresses while it is asserted, and an access caught in flight ends with SLVERR.
     - bench run ``resets``
   * - DR-7
     - A one-cycle core pulse is missed by the AXI side, and a one-cycle AXI strobe is taken twice by the core.
     - high
     - An AXI toggle register gives the core its phase, and strobes are taken in the first core cycle of their AXI cycle. Core results are held as levels until acknowledged or cleared.
     - bench runs ``registers`` and ``resets``
   * - DR-8
     - With the DSP idle through reset, gated trees get no clock and keep power-up values, so a coefficient valid stays unknown.
     - high
     - Every clock gate is open while its domain is in reset and while its unit has work in flight.
     - four-state reset simulation (``make xcheck``) of the RTL and of the routed netlist, idle and with DSP traffic through reset, which sees the gate of the histogram pipelines held closed through reset; the sign-off's gate-level simulation from random start states passed 24 of 24 items on run R06's synthesized and routed netlists and on the R06 column
   * - DR-9
     - Under sustained bursts the histogram read ports are always busy, so the eye scan never starts. Banks with different sources summed bin by bin show every level twice.
     - medium
     - Histograms count in windows. The eye scan and register reads use the read ports only when no window counts. The eye metric sums only the banks on the equalized sample.
     - bench run ``histogram`` (back-to-back hits, windows, mixed sources, read while counting)
   * - DR-10
     - At ``LAGS`` 32 and offset 128 a pass stores nothing, and at ``LAGS`` 40 the engines need more history than 160 decisions.
     - medium
     - Pass offsets are multiples of ``LAGS`` up to 126, lags above 128 are not written, and the history holds 8 + ``PASSES`` x ``LAGS`` decisions, enough for the last pass at every ``LAGS``.
     - bench run ``sweep`` at ``LAGS`` 24, 32 and 40
   * - DR-11
     - A 768-bit snapshot crossing the histogram column on M6 alone takes most of the tracks over the column.
     - medium
     - The store and its writer sit beside the correlator, and only a 64-bit write port crosses. The floorplan counts the nets that cross each macro column.
     - trial global route of the first placement (run R02): no overflow, 21.7% of the tracks used; run R06 routed with no overflow (23.3% of the resources used) and no violation
   * - DR-12
     - Core-to-AXI paths with the clock pins on opposite edges and separate chip trees miss hold by about 40 ps.
     - high
     - The clock pins sit side by side, the integration notes allow 50 ps between their edges, and the constraints add 50 ps of uncertainty between the clocks.
     - run R06: sign-off hold of the block met at SS, TT and FF in both modes (+3.3 ps at FF), crossing paths included; the column's flat run (``make flat-timing``) times the west and chain pins only
   * - DR-13
     - A south-edge register of one copy drives a north-edge register of the next over a few microns and misses hold at FF.
     - high
     - Minimum input and output delays are 0 ps from the mean clock arrival on every port, and port registers stay within 30 ps of the mean.
     - run R11 column: the column's sign-off counts its port budgets from the copies' registers and meets setup and hold on every port (+13.6 ps hold), after the block gained 20 ps of hold at its scan inputs and 10 ps at its other data inputs (R08, R09); ``make flat-timing``: every compared pin meets setup and hold in flat timing (worst hold 15.7 ps at FF), with the views within 10 ps on every chain pin except the slot bits 0 to 2 (DR-14)
   * - DR-14
     - Views written without derates are optimistic and views written with them are derated twice, so the 10 ps match fails either way.
     - medium
     - The OCV treatment of the views is settled against flat timing of the first routed column before the views are frozen.
     - the views' check arcs get their inputs' derate after ``write_timing_model``, which ignores it, and the column gives the views an early derate of 0.905, derived in the specification from the spread between early and late clock-to-output paths (4.70% at most in R07, against the 4.74% that 0.905 covers); the 23 ps of R06 at the ``chain_valid`` pins was the endpoint's reconvergence credit in the pin slack, and the check now takes the worst path through each pin; run R07 column, ``make flat-timing``: 2,544 of 2,544 chain, DSP and AXI pins within 10 ps at SS and FF (largest 7.9 ps). The view stage now measures the spread in every run and fails when the derate does not cover it (4.88% in R09, over the 4.74% of 0.905), and the derate is 0.90 (5.26%). Run R11 column compares ``func`` at SS, TT and FF and ``shift`` on the chain pins: 6,872 of 6,912 pins within 10 ps (every pin within 9.4 ps apart from the slot bits), and 40 pins of ``chain_in_slot`` and ``chain_out_slot`` bits 0 to 2 up to 15.3 ps apart, where the inputs carry 9 to 15 fF of inner wire that the view lumps into the pin capacitance. Run R13, with the chain edge registers of LD-12, has every one of the 6,912 pins within 8.0 ps (chain pins within 7.4 ps)
   * - DR-15
     - The 0.8% and 1.2% split of the 2% drop leaves the block's share unused and the column's missed.
     - medium
     - The column is fed at a stated bump pitch and the split is set again from the measured drops at RTL freeze, keeping the 2% sum.
     - run R06: the block drops 0.48%; run R06 column: 1.22% on VSS and 1.18% on VDD, 1.70% together; the limits now split the drop 0.7% and 1.3%; run R07: the block drops 0.46%, and R07 column's sign-off passes its drop check

Cases of the second review
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - SR-1
     - A converged floating tap sees a correlation near zero at its own lag, because it cancels that ISI, and is moved to a weaker lag, then back again.
     - high
     - Placement holds the LMS step, writes the floating coefficients as zero, settles, sweeps, and restores the coefficients of the taps that did not move.
     - bench run ``placement``
   * - SR-2
     - After an AXI reset alone the next pass boundary loads the reset settings into the core, and a pass can end between two register writes of one group.
     - high
     - The core copies are loaded only by an explicit apply, at the next burst boundary. An AXI reset cancels a pending apply and never makes one.
     - bench run ``resets``
   * - SR-3
     - The coefficient port holds one value per tap, not per lane, so a lane change replaces the old lane's unsent writes. Blocks that restart at tap 0 never send the DFE taps.
     - high
     - The lane select changes only when no tap is pending. Every update marks all 21 coefficient taps pending, and the rotation continues after the tap sent last.
     - bench run ``latency``
   * - SR-4
     - The DSP is never told where a floating tap has moved, so it applies the coefficient at the old lag.
     - high
     - Tap indices 21 to 24 carry the floating-tap positions. A move writes the coefficient as zero, then the position, and the next coefficient only after the lane switch.
     - bench run ``placement``
   * - SR-5
     - Products count only within a burst, so long lags collect fewer of them and placement favours short lags. Bursts of 16 words or fewer give lag 128 nothing.
     - medium
     - A correlation warm-up of 16 words (128 UI) leaves out the first 128 errors of every burst for every lag, so all lags from 1 to 128 collect the same number of products. Placement needs bursts longer than 128 UI.
     - bench run ``placement``
   * - SR-6
     - The first bank read after power-up waits while a correlation snapshot holds the bank, and ``axi_rst_n`` is pulsed alone. The tag counter restarts at the reset, so the next read of a histogram word carries the same tag, and the core's late answer with correlation data could be taken for it.
     - high
     - The AXI side raises a new request only while the core is idle, that is after the core has answered the old request and seen it dropped. The answer from before the reset is never taken.
     - bench run ``resets`` (a correlation read cut off by an AXI reset, then a histogram read with the same tag); the reference model carries the transaction in flight at an AXI reset

Cases found on the landed design
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - LD-1
     - A write and a read to one register in the same AXI cycle. The bench's master never issued them together, so the order was untested on settings, write-one-to-clear status and the bank window.
     - medium
     - The interface states that the write is served first, and that a window read returns the bank word and never the holding register.
     - bench run ``registers`` (eight pairs: two settings with partial strobes, ``IRQ_STATUS``, a counter, a low-half window write, commits that end with OKAY and with SLVERR)
   * - LD-2
     - An apply waits for a gap between accepted bursts, so a DSP that sends bursts back to back holds off every apply.
     - medium
     - The bound is the DSP's: at least one cycle with no observation word in every 1025 cycles while an apply may be pending, which carries the apply out within 1024 cycles. The interface states it under Settings and apply.
     - bench run ``registers`` (back-to-back bursts hold the apply for 1107 cycles; runs of 1024 cycles with one idle cycle carry it out at the bound)
   * - LD-3
     - The chain run gave neighbouring lane-summary bits equal values, so a netlist with summary flops renumbered (as in run R06) passed the gate-level bench.
     - medium
     - The chain run gives every summary bit a value that differs from its neighbours in at least one round, and the model's tests check that for every lag size.
     - bench run ``chain``, also in gate-level simulation; a chain unit that reads lanes 4 to 7 three bits off, or exchanges two bits of lane 0, fails it and passed the old run
   * - LD-4
     - The four-state reset check ran the RTL in Icarus, which takes the else branch of ``if (rst)`` while ``rst`` is unknown, so it missed 6 of 11 planted flops without reset, and with the DSP idle it missed a clock gate held closed through reset.
     - medium
     - The check runs the RTL after Yosys has turned every if and case into a multiplexer, and the routed netlist, where an unknown reset passes through the gates. Each level runs once with the DSP idle and once with bursts from power-up to 64 cycles after the reset ends, and reads every register and a word of each histogram bank afterwards.
     - ``make xcheck`` (RTL and netlist) and ``make xcheck-rtl`` in CI; its self-test catches 13 of 14 planted faults at each level (12 flops without reset and the held gate); the one missed, ``u_chain.started``, is cleared in the first cycle after reset because the core copy of ``chain_enable`` resets to 0
   * - LD-5
     - The test enable of the clock gate of the LMS gradient trees (``u_gate_lms``) stuck at 1, as the sign-off's mutant check draws it, opens the gate in every cycle, and it is unclear whether any bench run can see that.
     - low
     - None is needed, because no output can change. The gradient accumulators of ``eqa_lms_ffe`` and ``eqa_lms_dfe`` load only while their valid bit is high, so they hold through the extra edges. The tree registers ahead of them (the two carry-save registers and the sum of each tap) have no enable and do take the extra edges, but each of their values is read only at the edge after it was loaded, and both edges come while a word with the LMS flag is in the tree, when the gate is open anyway. The gradients, the coefficients and every pin therefore stay the same, and only the idle trees' power rises.
     - none at the pins; the column's mutant check proves the mutant equivalent and replaces it
   * - LD-6
     - The mutant check inverts ``finish`` as the condition of the result update of ``eqa_eye``, so that height and spread follow the running counts in every cycle except the one in which a scan ends. No bench run kills the mutant, and it is unclear whether any output can see it.
     - low
     - None is needed, because no output can change. The ``done`` output of ``eqa_eye`` is left open, and height and spread are read only by the sequencer, in cycles 158 and 159 of its eye timer (the CTLE trial comparison, the best result and the ``EYE_RESULT`` copy). These cycles come 152 and 153 cycles after the scan's start. The counts take the scan's last word 132 cycles after its start, and because a start clears the read pipeline (LD-7), no later word reaches them until the next start. The mutant's result therefore equals the held one from 135 cycles after the start. A later start needs another window, which restarts the eye timer, so the older scan's result is never read. Before the fix of LD-7 the words of an earlier scan could reach the counts after an early end, and the mutant could then change what the sequencer read.
     - ``make bench-eye`` kills the mutant, since it checks the held result in every cycle. The block and column benches see only the sequencer's copies, and the column's mutant check leaves it as a survivor.
   * - LD-7
     - A scan started while the words of the previous scan were still in the read pipeline of ``eqa_eye`` counted up to four of those words as its own first words and ended up to four words early. It missed its top bins, and a start in the cycle in which the last word reached the counts gave an extra ``done`` with height 256 and spread 0.
     - medium
     - A start clears the four valid bits of the read pipeline and holds off the end of a scan in its own cycle. The new scan counts its own 128 words only, and the abandoned scan never ends.
     - ``make bench-eye``, also in CI: restarts 1 to 6, 60, 126, 128, 131 and 132 cycles after the first start each give the result of the second scan alone, with one ``done`` 134 cycles after the second start. The RTL before the fix fails all 11 restart cases and passes the other 9.
   * - LD-8
     - The enable of the histogram clock gate passed the search for the next enabled lane (``switch_same`` behind ``visit_begin`` in ``hist_clear``), 22 gates from ``dsp_lane_sel``, and missed the gating check by 18.4 ps at global route in run R08.
     - medium
     - The gate opens on ``hist_wake``, a term from registers that covers every cycle in which the sequencer can clear the banks (waiting for or running a lane switch, an apply, a CTLE decision, a window command), and the banks' busy no longer includes the clear. The gate opens in a few more cycles than before. The column's mutant check leaves ``state == SWITCH`` stuck at 1 in ``hist_wake`` as a survivor: it opens the gate in more cycles, and since the enable already covers every cycle in which a bank register loads a new value, the extra edges change no register and only the idle banks' power rises.
     - the block bench, coverage and mutants and the column bench pass on the change; the gating check at global route went from -18.4 ps to met in run R08
   * - LD-9
     - A placement sweep's bursts were counted in the step count and wrapped at ``BURSTS.window``, and nothing cleared the remainder at the end of the sweep. The first counted step of the next visit then took fewer bursts than programmed (four of five CTLE window bursts at LAGS 24 with ``BURSTS.pass`` 1, two of three LMS bursts), and nothing showed it.
     - high
     - Only the steps that take a counted number of bursts (CTLE settle and window, LMS, placement settle) and a manual window count bursts, so every step starts from a count of 0.
     - bench run ``placement`` (a CTLE window step and an LMS step after a sweep, at every lag size); the RTL before the fix fails it at each size
   * - LD-10
     - A manual window in its eye scan, or a manual sweep in its last 128 cycles, still ended with ``eye_done`` (and a new ``EYE_RESULT``) or ``sweep_done`` after sequencing had taken over and abandoned it.
     - medium
     - The abandon clears the eye timer and the sweep timer, so an abandoned window or sweep sets no event and leaves ``EYE_RESULT`` as it was.
     - bench run ``placement`` (sequencing applied 20 cycles after the last word of a window and of a sweep); the RTL before the fix fails it
   * - LD-11
     - A manual start that the core acted on after an apply that starts sequencing, while a manual switch or ``init_lanes`` was still running, was carried out. It cleared the banks, and in a switch's last cycle it left the banks counting, so that every later bank read ended with SLVERR.
     - medium
     - A manual start is ignored as soon as the copied settings ask for sequencing, also while a switch or an init is finished first.
     - bench run ``placement`` (a start during an init and during a manual switch); the RTL before the fix fails it
   * - LD-12
     - The slot register next to the north edge also drove the select of the lane-summary multiplexer, and the timing-driven placer pulled the three low bits' registers away from the edge. The views held up to 14.6 fF of inner wire as pin capacitance, and flat timing of the column missed its 10 ps on the slot bits 0 to 2 (run R11).
     - high
     - The valid, start, freeze and slot bits are loaded into a second register beside the north-edge register in the same cycle, which serves the insertion logic, so each edge register drives only the next stage. The flow packs every chain pin's buffer and registers into the rows next to its edge before global placement, and the floorplan check holds each chain register within 10 um of its pin.
     - ``make floorplan-check`` and ``make floorplan-test`` (a register moved 40 um from its pin fails), also in CI at global placement; run R13: every chain register within 7.7 um of its pin and flat timing within 8.0 ps on every pin, but one hold buffer on ``chain_in_data[53]`` 15.0 um from its pin, over the check's 15 um limit for buffers (open)
