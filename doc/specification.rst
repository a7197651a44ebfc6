Kochab-EQA specification
========================

Kochab-EQA adapts the receive equalizer of one eight-lane group of a 106.25 Gb/s PAM4 ADC-based receiver. It watches one lane at a time through bursts of captured samples that the DSP replays, and from them it sets the CTLE code, the 16 FFE taps, the fixed DFE tap and four floating DFE taps of each lane. It measures error-decision correlation at every lag from 1 to 128 to place the floating taps, and it keeps histograms of the ADC codes and equalized samples to judge the eye. It is hardened as one macro in ASAP7 and runs at 1.0625 GHz (941 ps). Sixty-four copies are abutted north to south in columns beside the SerDes, so one outline, one pin placement and one set of port budgets serve every copy.

The ports, registers and protocols are given in the Kochab-EQA interface document. This document gives the function of every unit, the cycle timing that the testbench checks, and the physical plan.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Top module
     - Contents
   * - ``kochab_eqa``
     - ``kochab_eqa``
     - the whole controller, flat, with its seven SRAMs
   * - ``eqa_column``
     - ``eqa_column``
     - three ``kochab_eqa`` instances abutted north to south (``u_eqa0`` north, ``u_eqa1``, ``u_eqa2`` south), with port buffers and power in a narrow margin

The block is the hand-off. The column shows that copies abut, that the telemetry chain passes from copy to copy, and that the block's Liberty views time three copies within 10 ps of flat timing on every chain path and every DSP and AXI port path.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - core
     - ``clk``
     - 941 ps
     - datapath, banks, chain, sequencer, core copies of the settings
   * - AXI
     - ``axi_clk``
     - 1882 ps
     - AXI slave, settings, interrupt enables

The two clocks come from one PLL and are synchronous 2:1. Their pins sit side by side at the middle of the west edge, and the chip must deliver them with at most 50 ps between their edges. The block's constraints add that 50 ps as uncertainty between the clocks for setup and hold in both directions, and every crossing path is timed as a single-cycle path with no synchronizer. Signals that cross follow two rules, so that no event is lost or taken twice:

- An AXI register toggles every AXI cycle. The core compares it with its own delayed copy to find the first core cycle of each AXI cycle, and takes a one-cycle AXI strobe (a command, an interrupt clear) only in that cycle.
- A core result that the AXI side must see (a bank response, an event flag) is held as a level until the AXI side acknowledges or clears it.

Each clock has its own tree from its pin, with the SRAM clock pins on the register tree. At SS, the clock arrival at every register and SRAM clock pin, measured from the clock pin, must be at most 350 ps, and the arrivals of one clock must lie within 80 ps of each other. The two trees are balanced to each other, so that the 50 ps between the clocks at the chip is not widened inside the block.

The port budgets count from the clock at the block's registers. The constraints refer every port to the register nearest the mean arrival of its clock, with that register's late arrival for setup and its early arrival for hold. The chip balances its tree to the registers of the copies, so a level that instantiates the block counts the same budgets from there. Such a level reads only the views, so the view stage writes the early and late arrival at that register beside each corner's Liberty view (``kochab_eqa_SS.arrival``, and likewise for TT and FF). The column adds the mean arrival at the copies' clock pins and gives the sum to a virtual clock for each domain (``clk_registers`` and ``axi_clk_registers``), from which every port delay of the column counts. A virtual clock that captures an output takes its early arrival for setup and its late arrival for hold, so the column's outputs meet the block's budgets with the spread between the two to spare, 53.2 ps for ``clk`` at SS in the R06 column.

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Each is asynchronous at its pin, passes a two-flop synchronizer (``eqa_sync``) clocked in its own domain, and resets every control register of the domain synchronously. Data registers that are qualified by a valid bit, such as the chain word and coefficient bus fields, are not reset. Every clock gate is open while its domain is in reset. The interface document states what each reset alone does to the ports.

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 10 ns and ``scan_en`` is high. Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, with 30 ps of setup and 8 ps of hold uncertainty and 5% OCV on cells and nets. The SRAM views are typical only and get 10%.

The block's Liberty views are written one corner a session, from constraints without driving cells, port loads or port budgets, with every input driven by the edge of a BUFx2 cell. Each setup and hold arc includes the derate of the capture clock and of the data path inside the block, since the timing model itself is written without derates.

A level that instantiates the views applies its own 5% to their delay arcs and an early derate of 0.90 to the views. ``write_timing_model`` gives each clock-to-output arc the late path alone, from the clock pin through the tree and the launching register to the output buffer. OpenSTA loads a late path with the upper end of the capacitance range that the kit's Liberty gives each input pin, about a third above the lower end that the early path sees, so the early path is faster even without derates. The view's early delay, 0.90 times the arc, stays at or below 0.95 times the early path while no early path is more than 5.26% faster than the arc. The view stage measures that spread on the arcs that it has written, at every load of their tables, writes it into each corner's arrival file and fails when it exceeds 5.26%. The column's constraints refuse an arrival file without the figure or with a larger one. On R07's database it was 4.54% at SS (``dsp_lane_sel[2]`` falling at 1.44 fF), 4.07% at TT and 3.89% at FF, always at the smallest load of the tables. Run R09's database reached 4.88% at SS (``s_axi_awready`` falling, 460.8 against 484.5 ps), over the 4.74% of the earlier derate of 0.905, and its view stage stopped there, so the derate is now 0.90. In run R06 the session's own paths, without a load, gave 4.58% at SS on ``dsp_lane_sel[0]`` rising, whose path crosses an inverter that drives 9.0 fF of pins and wire late and 6.5 fF early.

The views have no input slew axis, and each input pin's capacitance includes the wire inside the block from the pin to its first cell. A driver at the next level therefore sees that wire as one lumped load, without the resistance that shields part of it, and its delay is overstated, while the view times the wire from the ideal edge of a BUFx2. Where the first cell sits far from the pin, the view gives a later arrival inside the block than flat timing, which is pessimistic for setup and optimistic for hold. The error grows with the wire at the port, with its resistance as well as its capacitance, so a long thin wire errs more than a short wide one of the same capacitance. In the R06 column at FF, the views' hold slack exceeded the flat slack by these amounts, for inputs driven by the column's port buffers:

.. list-table::
   :header-rows: 1

   * - Pin capacitance of the view
     - Pins
     - Views above flat, FF hold
   * - under 4 fF
     - 622
     - 0.1 to 1.6 ps
   * - 4 to 12 fF
     - 66
     - -0.2 to 3.2 ps
   * - 12 to 16 fF
     - 15
     - 3.0 to 5.7 ps (``s_axi_wdata[8]``, 14.5 fF)
   * - 16 to 28 fF
     - 3
     - 3.1 to 5.7 ps (``chain_in_slot[2]`` of ``u_eqa0``, 26.2 fF)

At ``chain_in_slot[2]`` the column's port buffer takes 33.7 ps into the lumped 26.7 fF of the view, against 16.5 ps and 43.6 ps of wire flat, and the view's hold slack is 5.7 ps above the flat one. The same pins are up to 5.6 ps pessimistic at SS setup. Flat timing of the column (``make flat-timing``) compares every chain, west and east pin of the three copies with the views and fails beyond 10 ps, which in R06 leaves 4.3 ps to the longest wires at the ports.

Pipeline
--------

Every accepted observation word passes the same pipeline, one stage a cycle, with no stall. For a word at the pins in cycle t:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - t + 1
     - intake
     - edge register of the 141 input bits, burst framing, lane check, step flags
   * - t + 2
     - error
     - slicer errors, products +e, -e, +3e, -3e and sign(e), histogram bins, decision and ADC histories
   * - t + 3
     - tree 1
     - correlator product select and carry-save reduction, FFE and DFE product select, histogram read
   * - t + 4
     - tree 2
     - correlator sum, FFE and DFE sums, histogram increment with forwarding
   * - t + 5
     - accumulate
     - 24-bit correlator accumulators, LMS gradient accumulators, histogram write
   * - t + 6
     - update
     - step, floor shift, saturation, coefficient registers (last word of an LMS burst)
   * - t + 7
     - port
     - the coefficient port picks a pending tap into its output register
   * - t + 8
     - pins
     - first coefficient write of the update at the west pins

The lane latency from the last word of an update block at the pins to the first coefficient write at the pins is therefore 8 cycles, one under the budget of 9. The spare cycle is left for wire delay across the block. No SRAM access lies on this path, because the active lane's coefficients live in registers.

The correlator accumulates a pass over many bursts. When the last word of a pass was at the pins in cycle t, the accumulators hold the pass result in cycle t + 6, where it is copied to the snapshot buffer. Snapshot word j (j = 0 to ``LAGS``/2 - 1) is written to the correlation bank at the end of cycle t + 7 + j.

Units
-----

Intake
~~~~~~

``eqa_intake`` registers every west input bit at the edge. It tracks burst framing (a word after a last word begins a burst) and decides each burst's fate at its first word as the interface document states. The decision uses the lane select as the DSP saw it in the first word's cycle and the sequencer's step as it stands in cycle t + 1. It counts the word index within the burst, saturating at 16, for the correlator warm-up. It passes on per word: valid, first, last, word index, and the step flags (LMS, histogram, correlation and the pass number).

Error
~~~~~

``eqa_error`` computes for each UI i of the word: e = eq - level[dec] (9 bits), the multiples +e, -e, +3e and -3e (11 bits), and sign(e) (-1, 0 or +1, with sign(0) = 0). The multiples are held in ceil(``LAGS``/8) + 1 copies of the stage register (5 at ``LAGS`` = 32). Each copy feeds at most eight correlator lags, to keep the fan-out of the error bits low, and the last one feeds the DFE gradient. The slicer levels are the core copies of ``LEVELS``.

History
~~~~~~~

``eqa_history`` keeps the last 8 + ``PASSES`` x ``LAGS`` decisions (136 at ``LAGS`` = 32), which covers the largest lag of the last pass for all 8 UI, and the last 15 ADC samples, each with a bit that marks whether it belongs to the current burst. The first word of a burst clears the mark of every older entry. A decision in the history at distance L from UI n is d(n - L). For the correlator it provides the window of ``LAGS`` + 8 decisions that the current pass needs, selected by the pass offset with a shifter, so that lag offset + j + 1 is available to engine j for all 8 UI.

Correlator
~~~~~~~~~~

``eqa_corr_array`` holds ``LAGS`` engines ``eqa_corr_lag``. In pass q the pass offset is q x ``LAGS`` (0, 32, 64 and 96 at ``LAGS`` = 32), always even and at most 126, and engine j measures lag L = offset + j + 1. For each UI n of a word with the correlation flag, the engine adds the product e(n) x d(n - L) when both of these hold:

- the word index within the burst is at least ``HISTOGRAM.corr_warmup`` (0 to 16 words),
- d(n - L) belongs to the same burst as e(n).

The product is one of +e, -e, +3e and -3e selected by the decision. The engine reduces its 8 products to two carry-save vectors in tree 1, resolves the 14-bit sum in tree 2, and adds it to its 24-bit accumulator in the accumulate stage. The accumulator saturates at -2^23 and 2^23 - 1 after each addition. The first word of a pass loads the accumulator with its own sum.

The warm-up makes every lag from 1 to 128 collect exactly the same number of products in a burst when it is 16 (128 UI): the error samples of the first 128 UI of each burst are left out for every lag, and every later error has its past decisions at all stored lags inside the burst. Tap placement then compares lags fairly. Bursts of 16 words or fewer contribute nothing at that setting.

Correlation store
~~~~~~~~~~~~~~~~~

``eqa_corr_store`` sits beside the correlator. It copies the ``LAGS`` accumulators into its snapshot buffer at the end of a pass and writes one 64-bit word a cycle into the correlation bank of the lane: word j of the snapshot holds lags offset + 2j + 1 (bits [31:0]) and offset + 2j + 2 (bits [63:32]), each sign-extended from 24 to 32 bits, at bank address (lane mod 4) x 64 + offset/2 + j in bank lane / 4. Words for lags above 128 are not written. The writer is busy for ``LAGS``/2 cycles after each snapshot. A pass whose last word is at the pins in cycle t2 is dropped when t2 < t1 + ``LAGS``/2, where t1 is the last-word cycle of the previous pass that was stored. A dropped pass sets ``pass_dropped`` and counts in ``PASS_DROPS`` in cycle t2 + 7. A pass of at least ``LAGS``/2 words is never dropped.

Histograms
~~~~~~~~~~

Four ``eqa_hist_bank`` units each own one ``fakeregfile_128x64``. Bank k counts UI 2k of every word with the histogram flag, so four bins are updated a cycle. The bin is the ADC code (0 to 127) when ``HISTOGRAM.source[k]`` is 0, and the equalized sample + 128 (0 to 255) when it is 1. Bin b is half b mod 2 of word b / 2 (bits [31:0] for even bins). Counts are 32-bit and saturate at 2^32 - 1.

Each update reads its word in tree 1, takes the word from the RAM or from one of the two younger writes in tree 2, and increments the half and writes the whole word in the accumulate stage. Two updates in flight can hit the word being read, so the increment stage takes the word from the two younger writes when the address matches, and back-to-back hits on one bin or one word count exactly. A valid bit for each word makes the clear instant: a window start clears all 128 bits of every bank, a write sets the bit, and a word whose bit is clear reads as zero. A bank is counting from the start of its window until the last write of the window, at the end of cycle t + 5 for a last word at the pins in cycle t.

Eye metric
~~~~~~~~~~

``eqa_eye`` scans the banks after a window, reading words 0 to 127 in order through the read ports. H(b) is the sum of bin b over the banks whose source is the equalized sample (34 bits). With threshold T = ``EYE_THRESHOLD``, a bin is occupied when H(b) > T.

- lower = the highest occupied bin below 128, or -1 if none,
- upper = the lowest occupied bin from 128 up, or 256 if none,
- height = upper - lower - 1 (0 to 256): the empty bins around sample 0, the inner eye,
- spread = the number of occupied bins (0 to 256): the width of the four level clusters together.

With no bank on the equalized sample the result is height 256 and spread 0. The result goes to ``EYE_RESULT`` and to the sequencer. The scan takes 134 cycles from its start 6 cycles after the window's last word, well inside the 160 cycles that the sequencer allows it. It reads the source and threshold settings as they stand, so an apply during a scan can mix old and new values.

FFE LMS
~~~~~~~

``eqa_lms_ffe`` forms the sign-error gradient of the 16 FFE taps over each LMS burst:

G(k) = sum over UI n of the burst of sign(e(n)) x x(n - k), for k = 0 to 15,

where x = ADC code - 64 and a term whose ADC sample x(n - k) lies before the burst is left out. Each sum of 8 terms is added to a 20-bit accumulator that saturates after each addition. The first word of a burst loads the accumulators.

DFE LMS
~~~~~~~

``eqa_lms_dfe`` forms the error-times-decision gradient of the fixed tap (lag 1) and the four floating taps (lags p0 to p3):

D(j) = sum over UI n of the burst of e(n) x d(n - lag(j)),

leaving out terms whose decision lies before the burst. The decisions at each floating lag are taken from the history by a shifter. Each sum is added to a 24-bit saturating accumulator. The floating lags are the positions in the active lane's registers.

Coefficient update
~~~~~~~~~~~~~~~~~~

``eqa_lms_update`` holds the active lane's state in registers: c0 to c15 (10 bits), the fixed tap b0 and floating taps f0 to f3 (8 bits), the positions p0 to p3 (lags 2 to 128), the hysteresis counts h0 to h3 (4 bits), the CTLE code (5 bits) and the visit count (10 bits). At the end of every LMS burst, in the update stage:

- c(k) becomes sat10(c(k) - floor(G(k) / 2^mu_ffe)) for each k with ``ADAPT.ffe_mask[k]`` set,
- b0 becomes sat8(b0 + floor(D(0) / 2^mu_dfe)) when ``ADAPT.dfe_mask[0]`` is set, and f(i) becomes sat8(f(i) + floor(D(i + 1) / 2^mu_dfe)) when ``ADAPT.dfe_mask[i + 1]`` is set,

where floor division by a power of two is an arithmetic right shift, sat10 saturates to -512 to 511 and sat8 to -128 to 127. Taps 0 to 20 are then marked pending at the coefficient port, changed or not. The steps and masks are those in effect in the update cycle.

Coefficient port
~~~~~~~~~~~~~~~~

``eqa_coef_port`` keeps a pending bit for each of the 26 taps and the index of the tap sent last (0 after reset). In each cycle in which any tap is pending, it picks the first pending tap after the last one sent, in the cyclic order 0 to 25, loads its output register with the active lane, that tap and the tap's current value, and clears the pending bit unless the tap is marked pending again in the same cycle. The write is at the pins in the next cycle. Values come straight from the lane registers, so a tap always leaves with its newest value. Taps are marked pending by an LMS update (0 to 20), by a CTLE trial or result (25), by the start of tap placement (17 to 20), and by the placement decision (restored coefficients and moved positions).

Sequencer
~~~~~~~~~

``eqa_sequencer`` runs the adaptation. With ``CONTROL.seq_enable`` set and at least one lane enabled, it visits the enabled lanes in rising cyclic order. Each visit goes to the next enabled lane after the active one, also when sequencing starts from manual mode. The LMS step runs on every visit, and ``CONTROL.lms_enable`` serves only the manual mode. A visit of lane L has these steps, and each step that takes bursts counts the accepted bursts whose first word it took:

1. Lane switch: wait until the coefficient port has nothing pending, write the old lane's state back to the LMS bank, read lane L's state, and show L on ``dsp_lane_sel``. No burst is taken.
2. CTLE coordinate descent, when ``CONTROL.ctle_enable`` is set: trials, each of a settle step (``BURSTS.settle`` bursts, no flag), a window step (``BURSTS.window`` bursts, histogram flag) and a scan (no burst taken).
3. LMS: ``BURSTS.lms`` bursts with the LMS flag, each one an update block.
4. Floating-tap placement, when ``CONTROL.place_enable`` is set: the floating coefficients are saved and written as zero, then a settle step (``BURSTS.settle`` bursts), a sweep of ``PASSES`` passes of ``BURSTS.pass`` bursts each (correlation flag), and a decision (no burst taken).
5. End of visit: the lane summary, the visit count and the ``visit_done`` event.

The LMS step is held during the placement sweep and the floating taps are zero, so the sweep measures the ISI that the floating taps would have to cancel, rather than what is left after they cancel it. Without this a converged tap sees a correlation near zero at its own lag and is moved away from a correct position.

CTLE coordinate descent
^^^^^^^^^^^^^^^^^^^^^^^

Trial results are compared by height, then by spread: a result is better when its height is greater, or when the heights are equal and its spread is smaller. The trials follow this procedure, in which evaluate(c) is one trial at code c:

.. code-block:: text

   start = lane CTLE code; evaluate(start); best = start; trials = 1
   direction = up; next = start + 1
   while trials < CTLE.trials:
       if next < CTLE.min or next > CTLE.max:
           if direction == up and best == start:
               direction = down; next = start - 1; continue
           stop
       evaluate(next); trials = trials + 1
       if result better than best's result:
           best = next; next = next + 1 if direction == up else next - 1
       else if direction == up and best == start:
           direction = down; next = start - 1
       else:
           stop

Each trial first marks tap 25 pending with its code and clears the histogram banks. After the last trial the lane's CTLE code becomes best, tap 25 is marked pending with it, and the height and spread of best go to the lane summary.

Floating-tap placement
^^^^^^^^^^^^^^^^^^^^^^

At the start of placement the four floating coefficients are copied aside, set to zero in the lane registers, and taps 17 to 20 are marked pending. After the sweep the decision reads lags 1 to 128 of the lane from the correlation bank. With m(L) the magnitude of the correlation at lag L:

- the candidate is the lag from 2 to 128, other than p0 to p3, with the largest m (the smallest such lag on a tie),
- the weakest tap is the floating tap i with the smallest m(p(i)) (the smallest i on a tie),
- when m(candidate) > m(p(i)) + ``PLACEMENT.margin``, h(i) counts up (saturating at 15), else h(i) returns to 0, and the counts of the other taps return to 0,
- when h(i) is at least ``PLACEMENT.count`` after that, tap i moves: p(i) becomes the candidate, h(i) returns to 0, its coefficient stays zero, and tap 21 + i is marked pending,
- every tap that did not move gets its saved coefficient back, and its tap 17 + i is marked pending.

The decision uses ``PLACEMENT.margin`` as in effect in cycle t + 102 and ``PLACEMENT.count`` as in effect in cycle t + 127, where t is the cycle of the last sweep word.

A moved tap was written as zero at the start of placement, its new position is written at the decision, and its next non-zero coefficient comes from a later LMS update, after the lane switch has drained the port. The order zero, position, coefficient therefore holds at the pins.

Manual mode
^^^^^^^^^^^

With ``CONTROL.seq_enable`` clear, or no lane enabled, the sequencer serves the lane in ``CONTROL.manual_lane``. It switches to that lane (step 1 above) after an apply whose manual lane differs from the active lane, and after any apply or init while the active lane's registers are not loaded from the bank. Outside a switch it takes every burst. A burst then carries the LMS flag when ``CONTROL.lms_enable`` is set, the histogram flag while a window started by ``start_window`` is counting, and the correlation flag while a sweep started by ``start_sweep`` runs. A manual window ends with an eye scan and ``eye_done``, and a manual sweep ends with ``sweep_done`` and no placement decision. In sequenced operation every CTLE trial's scan also updates ``EYE_RESULT`` and sets ``eye_done``. ``sweep_done`` belongs to manual sweeps only. A manual lane switch, like any switch, waits for LMS updates still in flight. A manual window or sweep takes the bursts whose first words are at the pins from the cycle in which the core takes the command. A manual lane switch while a manual window or sweep runs does not stop it: bursts of the new lane count, and a pass is stored for the lane that is active when the pass ends. A change between manual and sequenced operation takes effect at the end of the current visit, or at once from manual mode, and a manual window or sweep that is running then is abandoned. From manual mode a lane switch or ``init_lanes`` that is running is finished first: the first sequenced switch then starts from s + 18 (x + 64 after an init) and goes to the next enabled lane after the active lane. An apply copied while a manual switch runs or waits for the port does not change that switch's target. A new manual lane then gets a further switch from s + 18. An apply that starts sequencing while the switch waits for the port makes it the first sequenced switch, to the next enabled lane after the active one.

After a core reset the sequencer is in manual mode on lane 0, with the lane registers cleared and not loaded. ``init_lanes`` is refused unless the sequencer is in manual mode and idle. It writes all eight lanes in 64 cycles, takes no burst meanwhile, and leaves the lane registers not loaded.

Sequencer timing
^^^^^^^^^^^^^^^^

The testbench compares the block with the reference model cycle by cycle at the west pins, so the sequencer holds these exact times. t is the pin cycle of the last word of the burst that ends the step, and a burst is taken from cycle X when a burst whose first word is at the pins in cycle X or later can be accepted.

.. list-table::
   :header-rows: 1

   * - Event
     - Time
   * - burst taken by the next step of a counted step
     - the burst after the step's last burst, with no gap needed, when the next step takes bursts
   * - first CTLE trial of a visit that starts in cycle b
     - tap 25 pending from cycle b, banks cleared, bursts taken from b
   * - CTLE scan ends, next trial starts
     - tap 25 pending from cycle t + 160, banks cleared, bursts taken from t + 160
   * - CTLE scan ends after the last trial, LMS starts
     - tap 25 pending with the best code from cycle t + 160, bursts taken from t + 160, banks not cleared
   * - LMS update
     - lane registers new in cycle t + 7, taps 0 to 20 pending from t + 7
   * - placement starts after the last LMS burst
     - floating taps zero and pending from cycle t + 8, bursts taken from t + 8
   * - placement decision after the last sweep burst
     - moves and restores pending from cycle t + 128
   * - end of visit without placement
     - cycle t + 8 after the last LMS burst
   * - end of visit with placement
     - cycle t + 128 after the last sweep burst
   * - lane switch
     - starts in the first cycle s at or after the end of the visit in which no tap is pending and no LMS update is in flight; bank writes in s to s + 7 (none when the lane registers are not loaded), reads in s + 8 to s + 15; the new lane on ``dsp_lane_sel`` and bursts taken from s + 17; the switch lasts through s + 17, with ``STATUS.busy`` set and ``STATUS.step`` 1, and an ``init_lanes`` acted on in s + 17 is refused
   * - lane switch to the same lane, loaded
     - no bank access, bursts taken from s, tap 25 of a first CTLE trial pending from s + 1
   * - return to manual mode on the active lane, loaded
     - bursts taken from v, the end of the visit
   * - ``init_lanes``, acted on from cycle x
     - bank writes in cycles x to x + 63, ``init_done`` and the manual switch from x + 64
   * - manual window eye scan
     - ``eye_done`` and ``EYE_RESULT`` in cycle t + 160
   * - manual sweep
     - ``sweep_done`` in cycle t + 128
   * - apply command
     - pending from the core cycle given in the interface document (AXI timing); settings copied at the end of the first core cycle c, from then on, in which no accepted burst is open, and in effect from c + 1
   * - sequencer start, or a manual switch, caused by an apply
     - the lane switch may start (port permitting) in cycle c + 1

An accepted burst is open in cycle c when its first word was at the pins in cycle c - 1 or earlier and its last word in cycle c - 1 or later. The end of a visit in manual mode is the end of the current burst. A step that takes bursts never closes between bursts, so bursts can follow each other with no idle cycle through settle, window, LMS and sweep steps.

Telemetry chain
~~~~~~~~~~~~~~~

``eqa_chain`` passes each word through three registers: one next to the north edge, the insertion stage, and one next to the south edge. The valid, start, freeze and slot bits are also loaded, in the same cycle, into a control register beside the north-edge register. The control register drives the insertion decision, the summary select and the freeze and started states, so each north-edge register drives only the insertion stage and each south-edge register only its pin. A word at the north pins in cycle t is in the insertion stage in cycle t + 1 and at the south pins in cycle t + 3. The insertion rule and the lane summary are in the interface document. The freeze state and the started state change at the end of cycle t + 1 for a valid word at the north pins in cycle t. A summary written at the end of a visit (end of cycle v, see Sequencer timing) is seen by words at the north pins from cycle v on, and is not written when the freeze state is set in cycle v. The chain has its own enable, so a copy with reset settings never writes into another copy's slots.

Registers and AXI slave
~~~~~~~~~~~~~~~~~~~~~~~

``eqa_axi_slave`` is the AXI4-Lite slave and holds the bank window holding register, and ``eqa_csr`` holds the settings and the interrupt enables in the AXI domain. Status is read from the core. Bank accesses travel to the core as a level request with an address, data and a 2-bit tag. The core's bank arbiter serves the request in a cycle when the datapath leaves the bank free and answers with a level acknowledge that carries the read data and the same tag. The AXI side takes an acknowledge only with the tag it is waiting for, then drops its request, and the core drops the acknowledge. A new request waits until the acknowledge has dropped, so an answer to a request from before an AXI reset is never taken for a new one.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Bank
     - Count
     - Macro
     - Organization
     - Contents
   * - correlation
     - 2
     - ``fakeram_256x64``
     - single port
     - 128 lags x 8 lanes x 32 bits, lags 2w + 1 and 2w + 2 in word w, lanes 0 to 3 in bank 0
   * - histogram
     - 4
     - ``fakeregfile_128x64``
     - one read and one write port
     - 256 bins x 32 bits, two bins a word, bank k counts UI 2k
   * - LMS
     - 1
     - ``fakeram_256x64``
     - single port
     - 8 words of state for each lane, at lane x 32 + w

``fakeram_256x64`` has no write mask, so every write to it is a whole word. The wrappers ``eqa_sram_sp256x64`` and ``eqa_sram_tp128x64`` are the only modules that name the macros. The platform's model of ``fakeregfile_128x64`` has the wrong ports, so the project has its own behavioral model of it for simulation. Read data is available in the cycle after the address.

.. list-table:: LMS bank, words of one lane
   :header-rows: 1

   * - Word
     - Bits [15:0]
     - Bits [31:16]
     - Bits [47:32]
     - Bits [63:48]
   * - 0 to 3
     - c(4w)
     - c(4w + 1)
     - c(4w + 2)
     - c(4w + 3)
   * - 4
     - b0
     - f0
     - f1
     - f2
   * - 5
     - f3
     - CTLE code
     - visit count
     - 0
   * - 6
     - p0
     - p1
     - p2
     - p3
   * - 7
     - h0
     - h1
     - h2
     - h3

Coefficients are sign-extended to 16 bits, other fields zero-extended, and positions are lag values (2 to 128). A load takes the low bits of each field. Words 8 to 31 of each lane are not used by the core.

Sizing
------

``LAGS`` is the size lever. It sets the number of lag engines, the snapshot width and the history depth, and a sweep of lags 1 to 128 takes ``PASSES`` = ceil(128 / ``LAGS``) passes. The throughput is 8 x ``LAGS`` error-decision products and 4 histogram updates a cycle, sustained through back-to-back bursts. The first synthesis count and the value chosen from it are recorded in the run records.

Floorplan and power grid
------------------------

The block is 132.516 x 198.72 um, and its core lies 1.35 um (five rows) inside every edge. The outline was first derived from the synthesized area at 52% utilization and a 2:3 aspect (run R02), and was then fixed at RTL freeze, because the pitch of the copies in a column depends on it. The 2:3 aspect gives the long west and east edges to the 167 pins of the DSP ports, clocks and resets and to the 156 AXI and scan pins, and leaves the short north and south edges to the 76 chain pins each. The height is a multiple of 8.64 um, the least common multiple of the M4 track pitch (48 nm), the M6 track pitch (64 nm) and a pair of rows (0.54 um), so abutted copies put their M4 and M6 pins on the same tracks. The core is 2,404 sites wide and 726 rows high. At this outline the floorplan reports 51.8% utilization, with every flop counted as its scan replacement and the seven banks included (run R04). The routed block of run R06 reads 53.7% with tap cells.

Regions
~~~~~~~

The seven banks stand in two columns in the east part of the core, and both columns turn their pins toward the channel between them. The logic that serves the banks sits in the channel: the histogram read-increment-write loops, the eye scan, and the bank ports of the correlation store and the LMS state. The rest of the datapath lies in the west logic, next to the west pins. The correlation store is kept beside the correlator, so that only its 64-bit write port crosses the histogram column and the 768-bit snapshot does not (design review record, DR-11). Run R06 routed with no overflow and 23.3% of the routing resources used.

.. list-table:: Floorplan regions (um from the south-west corner)
   :header-rows: 1

   * - Region
     - x
     - y
     - Contents
   * - west logic
     - 1.35 to 74.704 (to 83.064 below the histogram column)
     - 1.35 to 197.37
     - intake, error, history, correlator, correlation store, LMS units, coefficient port, edge registers of the chain under the chain pins
   * - histogram column
     - 74.704 to 83.064
     - 62.064 to 197.328
     - the four ``fakeregfile_128x64`` banks, pins facing east
   * - channel
     - 83.064 to 99.264
     - 1.35 to 197.37
     - histogram pipelines, eye scan, bank ports
   * - bank column
     - 99.264 to 115.984
     - 70.752 to 197.328
     - the three ``fakeram_256x64`` banks, pins facing west
   * - east strip
     - 115.984 to 131.166
     - 70.752 to 197.37
     - wires from the east pins to the AXI logic, M5 to M7 straps, a few AXI registers
   * - south of the bank column
     - 99.264 to 131.166
     - 1.35 to 70.752
     - AXI slave, AXI-domain settings and interrupt enables
   * - keep-out
     - 120.516 to 132.516
     - 0 to 12
     - no cells and no M1 to M5 wiring

Banks
~~~~~

The floorplan finds the banks by master and instance name. The bank column is placed 15.12 um (``EAST_WIDTH``) from the east edge of the core, rounded down to the site grid, and the histogram column 16.2 um (``CHANNEL_WIDTH``) west of it. Both columns are stacked downward from the top of the core with 0.288 um (six M4 pitches) between banks, because a wire to the lowest pin of a bank otherwise comes too close to the bank below. The correlation banks are north in their column and the LMS bank south. The histogram banks are mirrored so that their pins face east.

The SRAM pins lie on a 48 nm grid in the frame of the macro. Each bank is therefore moved down and west by less than one track pitch until its pins are centred on M4 tracks and crossed by M5 tracks. Off-track pins leave the detailed router without access to them (run R04).

.. list-table:: Bank placement, run R06
   :header-rows: 1

   * - Instance
     - South-west corner (um)
     - Orientation
   * - ``u_hist0.u_ram.u_macro``
     - 74.704, 163.728
     - MY
   * - ``u_hist1.u_ram.u_macro``
     - 74.704, 129.840
     - MY
   * - ``u_hist2.u_ram.u_macro``
     - 74.704, 95.952
     - MY
   * - ``u_hist3.u_ram.u_macro``
     - 74.704, 62.064
     - MY
   * - ``u_store.u_corr_ram0.u_macro``
     - 99.264, 155.328
     - R0
   * - ``u_store.u_corr_ram1.u_macro``
     - 99.264, 113.040
     - R0
   * - ``u_update.u_lms_ram.u_macro``
     - 99.264, 70.752
     - R0

Keep-out and rows
~~~~~~~~~~~~~~~~~

The south-east corner, x 120.516 to 132.516 um and y 0 to 12 um, is reserved for the monitor of the lane group. It holds a placement blockage and routing obstructions on M1 to M5. The rows are cut back to its west edge, and row pieces shorter than 14 um are removed because they would get no tap cells. Wires and straps on M6 and M7 may cross it. Tap cells (``TAPCELL_ASAP7_75t_L``) are placed every 25 um, with end caps on every row and 1 um clear of the banks.

Pins
~~~~

.. list-table:: Pin placement, from north to south or west to east
   :header-rows: 1

   * - Edge
     - Ports in order
     - Layers
   * - west, north half
     - observation word by UI (7 ADC bits, 8 equalized bits and 2 decision bits of UI 0 first), ``dsp_obs_valid``, ``dsp_obs_last``, ``dsp_obs_lane``
     - M4, M6 alternately
   * - west, middle
     - ``clk``, ``axi_clk`` side by side
     - M4
   * - west, south half
     - ``rst_n``, ``axi_rst_n``, ``dsp_lane_sel``, ``dsp_coef_valid``, ``dsp_coef_lane``, ``dsp_coef_tap``, ``dsp_coef_value``
     - M4, M6 alternately
   * - east, from 14 um up
     - ``scan_in``, ``scan_en``, AXI write address, write data, write response, read address and read data channels, ``irq``, ``scan_out``
     - M4, M6 alternately
   * - north
     - ``chain_in_*`` (data, valid, slot, freeze, start) in one band
     - M5, M7 alternately
   * - south
     - ``chain_out_*``, each at the x and on the layer of its ``chain_in_*`` bit
     - M5, M7

The pins of a group are spread evenly over its span, each on a track and at least four pitches from the previous pin on its layer. Pins are placed after the power grid, and a pin that falls within 0.15 um of a supply strap on its own layer moves to the next free track. The chain band is 0.25 um per pin and is centred between the west edge of the core and the histogram column (x 28.668 to 47.824 um in run R06). The east pins start 2 um above the keep-out.

Because copies abut in one orientation, the chain pins of one copy meet those of the next without wiring. The south-edge chain register of one copy then drives the north-edge register of the next over a few microns, and the port budgets are set for that path (design review record, DR-13). In the R06 column, hold between copies was met at FF by 39.1 ps or more in flat timing.

Power grid
~~~~~~~~~~

.. list-table:: Power grid (um)
   :header-rows: 1

   * - Layer
     - Shapes
     - Width
     - Pitch
     - Offset from the core edge
   * - M1, M2
     - rails on the cell rows
     - 0.018
     - 0.54
     - 0
   * - M5
     - VDD and VSS straps 0.072 apart
     - 0.12
     - 5.4
     - 2.7
   * - M6
     - VDD and VSS straps 0.096 apart
     - 0.288
     - 5.4
     - 2.7
   * - M7
     - VDD and VSS straps alternating every 5.4 um, the supply pins of the block
     - 0.544
     - 10.8
     - 5.4
   * - M5 over each bank
     - straps to the M4 supply pins of the bank, within a 0.5 um halo
     - 0.12
     - 2.7
     - 1.35

The rails connect to the M5 straps through stacked vias, M5 connects to M6 and M6 to M7. The V6 cuts between M6 and M7 are set 0.078 um apart, because the default array leaves 34 nm between cuts where the rule deck requires 45 nm. The M7 straps run the whole height of the core and are the only supply pins. M8 and M9 are left to the chip, which connects its own straps to the M7 pins. Signals route on M2 to M7.

Of the 2% static drop, the block takes 0.7% and the column 1.3%, a split set at RTL freeze from the measured drops (design review record, DR-15). Run R06 measured 0.48% in the block, and the R06 column 1.22% on VSS and 1.18% on VDD.

Placement and the east strip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before global placement, the buffer and registers of each chain pin are packed into the rows next to its edge, as near the pin's x position as the rows allow, and stay fixed there, so that legalization moves their neighbours. The pin nets are kept from repair, so the hold buffers of the chain inputs go behind the port buffer. Without this, the timing-driven placer pulled the slot registers that fed the summary select away from the north edge, and the views of run R11 held up to 14.6 fF of that wire as pin capacitance (design review record, DR-14).

Global placement of the other cells is timing-driven and routability-driven at a target density of 0.62, with no regions or guides. It leaves the east strip sparsely used and puts the AXI slave and the AXI-domain setting registers south of the bank column. The shares of standard-cell area in the routed database of run R06, with each cell clipped to the region and tap cells left out, are:

.. list-table:: Standard-cell area over region area, run R06
   :header-rows: 1

   * - Region
     - x (um)
     - y (um)
     - Cell area
   * - west of the histogram column
     - 0 to 74.7
     - whole height
     - 49.8%
   * - channel
     - 83.1 to 99.3
     - whole height
     - 50.2%
   * - south of the bank column
     - 95 to 131
     - 0 to 70
     - 31.0%
   * - east strip
     - 116.0 to 131.2
     - whole height
     - 16.7%
   * - east strip, upper part
     - 116.0 to 131.2
     - 70 to 198.72
     - 20.8%
   * - east strip, lower part
     - 116.0 to 131.2
     - 0 to 70
     - 9.3%

The 11 slew misses of run R06 lie on three nets in the channel (x 84 to 96 um), each driven by an x1 cell over 80 to 100 um of wire. The worst setup paths at SS (+2.8 to +5.2 ps) lie inside the core: the enable of the clock gate of the histogram pipelines, the FFE setting registers, and the eye timer to the valid bits of the histogram words. None of them passes through the AXI logic or the east strip.

The east strip stays sparsely used because little logic connects to it. Its only pins are the AXI and scan pins of the east edge, and the logic behind them is small. The strip carries the wires from those pins to the AXI registers south of the bank column, and the M5 to M7 straps. A region that moved the AXI logic into the strip would change none of the paths that miss, so the strip is left to the placer.

The floorplan check (``make floorplan-check``) fails on any of these:

- an outline other than 132.516 x 198.72 um, or a width over height outside 0.60 to 0.73,
- utilization (fillers left out) outside 50% to 58%,
- a cell, a row or an M1 to M5 shape in the keep-out, or a keep-out not obstructed on M1 to M5,
- a row under 14 um,
- a bank out of its column, orientation, pin face or north-to-south order, or not 0.288 um below the bank above it,
- a channel or east strip under 14 um,
- a pin on the wrong edge or layer, or within 0.1 um of a strap on its layer,
- ``clk`` and ``axi_clk`` more than 1 um apart, or their midpoint more than 2 um from mid-height,
- a ``chain_out_*`` bit off the x or layer of its ``chain_in_*`` bit, or a chain band that reaches the x of the keep-out,
- a chain pin that reaches its registers through other cells than buffers and inverters (and the reset gate of ``chain_in_valid``), a chain register more than 10 um from its pin, or a buffer between them more than 15 um from it,
- a signal layer above M7, supply pins off M7, or any shape on M8 or M9,
- a register that is not a scan flop, or a scan flop or clock gate whose SE is not driven from ``scan_en`` through buffers.

Timing margins
~~~~~~~~~~~~~~

Placement, the clock trees and global route repair setup with a margin of 10 ps and hold with a margin of 20 ps. Both come from the change of slack between global and detailed route in run R07, measured on the worst endpoints of each check (``scripts/route_correlation.sh``). Setup lost at most 9.5 ps there (``func`` at SS), on the eye metric's bin sums, and 259 of the 264 endpoints gained. Hold lost at most 15.9 ps on paths between registers, and up to 27.4 ps on paths from the inputs, almost all of it in the wire from the port.

The flow's constraints therefore add a hold margin at the inputs. The scan inputs get 20 ps more, which covers their loss of up to 27.4 ps. Each chain also starts at the end nearer its ``scan_in``, which shortens that wire. The other data inputs get 10 ps more, because the column's hold at a copy's input was 6.5 ps worse than the block's own at FF in R07 (``s_axi_wdata[20]``, +0.6 ps in the block and -5.2 ps in the column, where flat timing of the column gives -5.9 ps). The column counts its port budgets from a virtual clock, so the copy's clock pin is taken at its late arrival against an early reference, with no common path to credit. A chip whose tree to the copies is longer needs more.

Design for test
---------------

Every flop is a scan flop. The flow replaces the flops after synthesis with the project's own script and stitches the chains after placement: 16 chains on ``clk`` and one on ``axi_clk``, each under 600 flops, none mixing clocks and none ending on a synchronizer's first stage. The clock gates are ``ICGx1`` cells behind ``eqa_clock_gate``, with ``scan_en`` on their test enable. They gate the correlator engines, the histogram pipelines and the LMS gradient trees while no word with their flag is in flight. The histogram gate also opens in every cycle in which the sequencer may clear the banks (while it waits for or runs a lane switch, at an apply, at a CTLE decision and at a window command). Its enable then comes from registers and not from the search for the next enabled lane, which was 22 gates deep and missed setup at the gate by 18.4 ps at global route in run R08.
