Kochab-EQA interface
====================

Kochab-EQA is seen by the DSP of its lane group on the west edge, by the host on the east edge over AXI4-Lite, and by its neighbours in the column on the north and south edges through the telemetry chain. This document gives every port, protocol and register at the level needed to verify the block. Times are in cycles of the core clock ``clk`` (941 ps) unless an AXI cycle is named.

Conventions
-----------

A value is *at the pins in cycle t* when it is stable before the rising edge of ``clk`` that ends cycle t. An input at the pins in cycle t is captured at that edge. An output register loaded at the end of cycle t drives the pins in cycle t + 1. All cycle counts below are measured between pin cycles. The parameter ``LAGS`` (even, 24 to 40, 24 in this release) is the number of correlator lags computed in parallel, and ``PASSES`` = ceil(128 / ``LAGS``) is the number of passes in a sweep (6 at ``LAGS`` = 24).

Ports
-----

West edge
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 1.0625 GHz
   * - ``axi_clk``
     - in
     - 1
     - 
     - AXI clock, 531.25 MHz, rising edges aligned with every second ``clk`` edge
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - AXI reset, active low
   * - ``dsp_obs_valid``
     - in
     - 1
     - ``clk``
     - observation word valid
   * - ``dsp_obs_last``
     - in
     - 1
     - ``clk``
     - last word of a burst
   * - ``dsp_obs_lane``
     - in
     - 3
     - ``clk``
     - lane of the burst, as the DSP echoes it
   * - ``dsp_obs_adc``
     - in
     - 56
     - ``clk``
     - ADC codes, UI i in bits [7i+6:7i]
   * - ``dsp_obs_eq``
     - in
     - 64
     - ``clk``
     - equalized samples, UI i in bits [8i+7:8i]
   * - ``dsp_obs_dec``
     - in
     - 16
     - ``clk``
     - PAM4 decisions, UI i in bits [2i+1:2i]
   * - ``dsp_lane_sel``
     - out
     - 3
     - ``clk``
     - lane that the DSP must observe
   * - ``dsp_coef_valid``
     - out
     - 1
     - ``clk``
     - coefficient write valid
   * - ``dsp_coef_lane``
     - out
     - 3
     - ``clk``
     - lane of the write
   * - ``dsp_coef_tap``
     - out
     - 5
     - ``clk``
     - tap index (see the coefficient bus)
   * - ``dsp_coef_value``
     - out
     - 10
     - ``clk``
     - value, two's complement or unsigned by tap

East edge
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1, 1
     - ``axi_clk``
     - write address handshake
   * - ``s_axi_awaddr``, ``s_axi_awprot``
     - in
     - 16, 3
     - ``axi_clk``
     - byte address, protection (ignored)
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1, 1
     - ``axi_clk``
     - write data handshake
   * - ``s_axi_wdata``, ``s_axi_wstrb``
     - in
     - 32, 4
     - ``axi_clk``
     - write data and byte strobes
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1, 1
     - ``axi_clk``
     - write response handshake
   * - ``s_axi_bresp``
     - out
     - 2
     - ``axi_clk``
     - OKAY (0) or SLVERR (2)
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1, 1
     - ``axi_clk``
     - read address handshake
   * - ``s_axi_araddr``, ``s_axi_arprot``
     - in
     - 16, 3
     - ``axi_clk``
     - byte address, protection (ignored)
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1, 1
     - ``axi_clk``
     - read data handshake
   * - ``s_axi_rdata``, ``s_axi_rresp``
     - out
     - 32, 2
     - ``axi_clk``
     - read data, OKAY (0) or SLVERR (2)
   * - ``irq``
     - out
     - 1
     - ``axi_clk``
     - interrupt, active high, level
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable, low in functional mode
   * - ``scan_in``
     - in
     - 17
     - 
     - scan chain inputs (chains 0 to 15 on ``clk``, chain 16 on ``axi_clk``)
   * - ``scan_out``
     - out
     - 17
     - 
     - scan chain outputs, tied low in the RTL and connected by the flow

North and south edges
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``chain_in_data``, ``chain_out_data``
     - in, out
     - 64
     - telemetry word
   * - ``chain_in_valid``, ``chain_out_valid``
     - in, out
     - 1
     - word valid
   * - ``chain_in_slot``, ``chain_out_slot``
     - in, out
     - 9
     - slot of the word (instance x 8 + lane)
   * - ``chain_in_freeze``, ``chain_out_freeze``
     - in, out
     - 1
     - hold the lane summaries
   * - ``chain_in_start``, ``chain_out_start``
     - in, out
     - 1
     - first word of a frame

The chain ports are on ``clk``. Each ``chain_out_*`` bit is placed at exactly the x position of the ``chain_in_*`` bit of the same name and index, so that the south pins of one instance meet the north pins of the next.

Observation bus
---------------

The block asks for a lane on ``dsp_lane_sel``, and the DSP replays captured bursts of that lane. A burst is a run of valid words that ends with a word whose ``dsp_obs_last`` is high. Its first word is the first valid word after a last word, after reset, or after the block starts. Words of one burst need not be in consecutive cycles. Each word carries 8 UI, UI 0 being the oldest. The DSP drives the lane of the burst on ``dsp_obs_lane`` in every word and must take that lane from ``dsp_lane_sel`` as it stood in the cycle of the first word.

The intake decides the fate of a burst at its first word, and every word of the burst shares it:

1. If ``dsp_obs_lane`` differs from ``dsp_lane_sel`` in the cycle of the first word, the burst is dropped and ``WRONG_LANE`` counts it.
2. Otherwise, if the sequencer is not taking bursts in that cycle (see the specification, Sequencer), the burst is dropped and ``IGNORED`` counts it.
3. Otherwise the burst is accepted, ``ACCEPTED`` counts it, and it carries the flags of the sequencer step that takes it: LMS update, histogram window, correlation pass, or none.

While the core is in reset no word is accepted and ``dsp_lane_sel`` is 0. Bursts may follow each other with no idle cycle. The block never stalls the DSP.

Number formats
~~~~~~~~~~~~~~

The ADC code is 7-bit offset binary, and its signed value is code - 64. The equalized sample and the four slicer levels are 8-bit two's complement. Decision codes 0, 1, 2 and 3 stand for the symbols -3, -1, +1 and +3. The slicer error of a UI is e = eq - level[dec], a 9-bit two's complement value.

Coefficient bus
---------------

The block writes coefficients, floating-tap positions and the CTLE code of the active lane to the DSP, one write a cycle at most. A write is one cycle with ``dsp_coef_valid`` high. Lane, tap and value are meaningful only then. The DSP applies every write at once and keeps the last value of each tap of each lane. The block sends a tap only when it marks it pending (see below). A lane switch, ``init_lanes``, a bank window write and a core reset send nothing, so floating-tap positions reach the DSP only when a tap moves, and the CTLE code only when CTLE runs. The DSP must therefore start each lane from the values in the LMS bank (after ``init_lanes``, the ones that it writes), and the host gives the DSP the same values when it runs ``init_lanes`` or writes the LMS bank.

.. list-table::
   :header-rows: 1

   * - Tap index
     - Quantity
     - Value
   * - 0 to 15
     - FFE coefficient c0 to c15
     - 10-bit two's complement
   * - 16
     - fixed DFE coefficient (lag 1)
     - 8-bit two's complement, sign-extended to 10 bits
   * - 17 to 20
     - floating DFE coefficients f0 to f3
     - 8-bit two's complement, sign-extended to 10 bits
   * - 21 to 24
     - positions of floating taps 0 to 3
     - lag - 1 (1 to 127 for lags 2 to 128), zero-extended
   * - 25
     - CTLE code
     - 0 to 31, zero-extended
   * - 26 to 31
     - not used
     - never written

The port keeps a pending bit for each of the 26 taps and sends the newest value of a pending tap. An LMS update marks taps 0 to 20 pending, whether their values changed or not, so the DSP always receives the complete result of an update. Pending taps are sent in rotation, starting after the tap sent last, so a new update never restarts the order and no tap starves. The first write after an update leaves exactly 8 cycles after the last word of the update block was at the pins (the latency budget is 9). A value that was replaced before it was sent is never sent.

The port never writes a lane other than the one on ``dsp_lane_sel``, and the lane select changes only when nothing is pending. Floating-tap moves keep this order at the pins: the coefficient of the tap is written as zero before its new position, and no new non-zero coefficient of the tap is written before the position (see the specification, Floating-tap placement).

Telemetry chain
---------------

The chain carries words from north to south through every instance of a column. A word at the north pins in cycle t leaves at the south pins in cycle t + 3, in every instance, whatever it carries. Only ``chain_out_data`` can differ from what came in.

An instance owns the eight slots whose bits [8:3] equal ``CHAIN.slot_base[8:3]``, one a lane (slot bits [2:0]). It replaces the data of a valid word in one of its slots with that lane's summary when all of these hold:

- chain insertion is enabled in the core settings,
- a valid word with ``chain_in_start`` high has passed since insertion was last enabled (the start word itself counts).

``freeze`` holds the lane summaries: while the last valid word that passed had ``chain_in_freeze`` high, a lane summary that the sequencer updates is not changed (the update is lost, and the lane's next visit writes it). Insertion reads the held summaries as usual. Invalid words pass unchanged and do not change the freeze state.

.. list-table:: Lane summary
   :header-rows: 1

   * - Bits
     - Field
   * - [4:0]
     - CTLE code
   * - [7:5]
     - zero
   * - [16:8]
     - inner-eye height of the best CTLE trial (bins)
   * - [25:17]
     - level spread of the best CTLE trial (bins)
   * - [32:26], [39:33], [46:40], [53:47]
     - positions of floating taps 0 to 3 (lag - 1)
   * - [63:54]
     - visits of the lane, modulo 1024

A summary is written at the end of each visit of the sequencer to the lane (see the specification, Sequencer). When the visit ran no CTLE trial, the height and spread fields keep their previous values. All summaries are 0 after a core reset.

AXI4-Lite
---------

The slave serves one transaction at a time. When a write (address and data both valid) and a read are both waiting in the same AXI cycle, the write is served first, so a read always returns the value left by every write that was accepted before or with it. ``AWREADY`` and ``WREADY`` rise together in the cycle that accepts a write. Byte strobes apply to the registers. A bank window write needs all four strobes. Addresses are byte addresses, and bits [1:0] are ignored. An address that maps to nothing ends with SLVERR, reads returning 0.

AXI timing
~~~~~~~~~~

AXI cycle n is the period that ends at the nth rising edge of ``axi_clk``. The two clocks rise together at every AXI edge, so AXI cycle n covers two core cycles, the first and the second core cycle of AXI cycle n. The slave is idle when it has no transaction in progress. It raises ``AWREADY`` and ``WREADY`` together for one AXI cycle, in the cycle after the first cycle in which it is idle and sees ``AWVALID`` and ``WVALID`` both high. It raises ``BVALID`` in the cycle after that and holds it until ``BREADY``. Reads start the same way with ``ARREADY``. ``RDATA`` is defined only while ``RVALID`` is high. A register read gives ``RVALID`` in the cycle after ``ARREADY``, with the value that the register held at the end of the ``ARREADY`` cycle, and a bank access gives ``RVALID`` or ``BVALID`` when the core answers. A register write takes effect at the end of the cycle with ``AWREADY``. The slave is idle again in the cycle after the response handshake.

A write to ``COMMAND`` or ``IRQ_STATUS`` accepted in AXI cycle n sends a one-cycle strobe that is high in AXI cycle n + 1. The core takes it in the first core cycle of AXI cycle n + 1 and acts on it from the second core cycle of AXI cycle n + 1. An apply is pending from that cycle. A clear of ``IRQ_STATUS`` bits and ``clear_counters`` take effect at the end of the first core cycle. An event raised in that same cycle keeps its bit set, and a count made in that cycle is lost.

The cycle that the documents give for an event is the first core cycle in which its ``IRQ_STATUS`` bit reads set, and the cycle given for a count is the first in which the counter reads its new value.

Resets
------

Each reset can be applied alone, at any time.

A core reset (``rst_n`` low) resets every core control register and the core copies of the settings. The lane select is 0, no coefficient write or chain word is valid, and no observation word is accepted. Data registers qualified by a valid bit are not reset. The chain word fields (``chain_out_data``, ``chain_out_slot``, ``chain_out_freeze`` and ``chain_out_start``) keep passing the north inputs while ``chain_out_valid`` is held low, and the coefficient bus fields are unknown until the first write. The SRAM contents are kept, and the active lane's registers are lost without being written back. The histogram valid bits are cleared, so every histogram word reads 0 until it is counted or written again. While the core reset is asserted the AXI slave holds ``AWREADY`` low for core-served addresses (``COMMAND``, ``IRQ_STATUS`` and the bank windows) and ``ARREADY`` low for the bank windows. A bank access that is waiting for the core when the core reset arrives ends with SLVERR (read data 0). After the core reset the settings must be applied again.

An AXI reset (``axi_rst_n`` low) resets every AXI register, the bank window holding register, the interrupt enables, and any transaction in flight (no response is given for it). Adaptation goes on with the core copies of the settings, which it does not touch. A pending apply command is cancelled. A bank request that has reached the core before the AXI reset is still served there, and its response is discarded. The tags restart at the reset, so the first request after it carries the tag of the first request after power-up, and it is sent only when the core has answered the old one (see Bank windows).

The chain and the coefficient port belong to the core domain. After either reset ends, the first access in the first cycle after it is served normally.

Registers
---------

Settings are written in the AXI domain and take effect only when an apply command copies them into the core (see Settings and apply). Status registers are read from the core domain directly. Reset values are those after an AXI reset for settings, and after a core reset for status. Fields not listed read 0 and ignore writes. A write to a read-only register ends with OKAY and changes nothing, and ``COMMAND`` reads as 0.

.. list-table:: Register map
   :header-rows: 1

   * - Offset
     - Name
     - Field
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``ID``
     - [31:0]
     - RO
     - 0x4B455141
     - block identifier
   * - 0x004
     - ``CAPABILITY``
     - [7:0] lags, [11:8] passes
     - RO
     - ``LAGS``, ``PASSES``
     - correlator size
   * - 0x008
     - ``CONTROL``
     - [0] seq_enable, [1] lms_enable, [2] chain_enable, [3] ctle_enable, [4] place_enable, [10:8] manual_lane
     - RW setting
     - 0
     - see Sequencer in the specification
   * - 0x00C
     - ``LANE_ENABLE``
     - [7:0]
     - RW setting
     - 0x01
     - lanes that the sequencer visits
   * - 0x010
     - ``LEVELS``
     - [7:0] level0, [15:8] level1, [23:16] level2, [31:24] level3
     - RW setting
     - 0x6020E0A0
     - slicer levels for decisions 0 to 3 (-96, -32, 32, 96)
   * - 0x014
     - ``STEPS``
     - [4:0] mu_ffe, [12:8] mu_dfe
     - RW setting
     - 0x00000A0C
     - step shifts (12 and 10)
   * - 0x018
     - ``ADAPT``
     - [15:0] ffe_mask, [20:16] dfe_mask
     - RW setting
     - 0x001FFFFF
     - taps that adapt (DFE bit 0 is the fixed tap)
   * - 0x01C
     - ``BURSTS``
     - [7:0] settle, [15:8] window, [23:16] pass, [31:24] lms
     - RW setting
     - 0x04040402
     - bursts per step (window, pass and lms: 0 counts as 1)
   * - 0x020
     - ``CTLE``
     - [4:0] min, [12:8] max, [19:16] trials, [28:24] init
     - RW setting
     - 0x10081F00
     - code range, most trials a visit (0 counts as 1), initial code
   * - 0x024
     - ``PLACEMENT``
     - [23:0] margin, [27:24] count
     - RW setting
     - 0x01000100
     - hysteresis margin and count (0 counts as 1)
   * - 0x028
     - ``HISTOGRAM``
     - [3:0] source, [12:8] corr_warmup
     - RW setting
     - 0x0000100F
     - bank k counts the equalized sample when source[k] is 1, else the ADC code; correlation warm-up in words (0 to 16)
   * - 0x02C
     - ``EYE_THRESHOLD``
     - [31:0]
     - RW setting
     - 0
     - a bin is occupied when its count exceeds this
   * - 0x030
     - ``CHAIN``
     - [8:0] slot_base
     - RW setting
     - 0
     - first slot of this instance (bits [2:0] ignored)
   * - 0x034
     - ``INIT``
     - [9:0] main_value, [19:16] main_tap
     - RW setting
     - 0x00030100
     - FFE state written by the init command (tap 3 = 256)
   * - 0x040
     - ``COMMAND``
     - [0] apply, [1] init_lanes, [2] start_window, [3] start_sweep, [4] clear_counters
     - WO, core-served
     - 
     - one-shot commands, each bit written as 1 starts it
   * - 0x044
     - ``IRQ_STATUS``
     - [0] visit_done, [1] eye_done (every eye scan), [2] sweep_done (manual sweeps), [3] pass_dropped, [4] wrong_lane, [5] init_done
     - R, W1C, core-served
     - 0
     - sticky events, kept in the core
   * - 0x048
     - ``IRQ_ENABLE``
     - [5:0]
     - RW
     - 0
     - ``irq`` is high while any enabled event is set
   * - 0x050
     - ``STATUS``
     - [0] busy, [3:1] lane, [7:4] step, [8] init_busy, [9] apply_pending, [10] frozen, [11] chain_started, [12] core_reset
     - RO
     - 0
     - core state; core_reset is the synchronized core reset as the AXI side sees it
   * - 0x054
     - ``EYE_RESULT``
     - [8:0] height, [24:16] spread
     - RO
     - 0
     - result of the last eye scan
   * - 0x058
     - ``ACCEPTED``
     - [31:0]
     - RO
     - 0
     - accepted bursts, saturating
   * - 0x05C
     - ``WRONG_LANE``
     - [15:0]
     - RO
     - 0
     - bursts dropped for a wrong lane, saturating
   * - 0x060
     - ``IGNORED``
     - [15:0]
     - RO
     - 0
     - bursts dropped because no step took them, saturating
   * - 0x064
     - ``PASS_DROPS``
     - [15:0]
     - RO
     - 0
     - correlation passes dropped, saturating
   * - 0x068
     - ``VISITS``
     - [31:0]
     - RO
     - 0
     - completed lane visits, saturating

The busy bit of ``STATUS`` is set except in manual mode with no switch, window, sweep or init running. The step field reads 0 while no lane is loaded, 1 lane switch, 2 CTLE settle, 3 CTLE window, 4 CTLE scan, 5 LMS, 6 placement settle, 7 sweep, 8 placement decision, 9 init, 10 manual with its lane loaded. A step's code changes when its last burst is accepted.

Bank windows
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Bank
     - Words
   * - 0x4000 to 0x47FF
     - correlation bank 0 (lanes 0 to 3)
     - 256
   * - 0x4800 to 0x4FFF
     - correlation bank 1 (lanes 4 to 7)
     - 256
   * - 0x5000 + 0x400 k
     - histogram bank k (k = 0 to 3)
     - 128
   * - 0x6000 to 0x67FF
     - LMS bank
     - 256

Byte offset 8w within a window holds bits [31:0] of word w, and 8w + 4 holds bits [63:32]. A read returns one half with no side effect. It returns the word as it stands in the bank and never the holding register, so a read served after a low-half write returns the bank word unchanged. A write of the low half only loads the window's holding register with the data and the word address. A write of the high half commits the 64-bit word (high half from the write, low half from the holding register) when the holding register holds the same word, and clears it. A high-half write without a matching low half, or a write with fewer than four strobes, ends with SLVERR and changes nothing, the holding register included. A committed write clears the holding register even when the core then answers SLVERR. One holding register serves all windows.

A bank access is carried to the core as a request with a tag and completes when the core answers with the same tag. A new request is sent only when the core has finished every earlier one, so that an answer to a request from before an AXI reset, whose tag may repeat, is never taken. A histogram bank access while any histogram window is counting ends with SLVERR (read data 0), because the read ports belong to the datapath then. A correlation or LMS bank access, and a histogram bank access during an eye scan, waits while the datapath uses the bank, which it does for at most 136 cycles at a time.

Settings and apply
~~~~~~~~~~~~~~~~~~

The core works from its own copies of every setting. ``COMMAND.apply`` copies all settings into the core at the first burst boundary after the command (at once if no accepted burst is in progress). A burst boundary is a cycle in which the intake holds no word of an accepted burst that has not ended. Settings written after the apply command and before the copy may or may not be taken. A ``BURSTS`` value copied while a step, a manual window or a pass counts bursts takes effect at the next burst: the step or pass ends with the first burst at which its count reaches the new value, and a sweep keeps ``PASSES`` passes. An AXI reset cancels an apply that has not been carried out, and an AXI reset never copies anything. A core reset loads the reset values of the settings into the core copies.

Bursts that follow each other with no idle cycle leave no boundary, so an apply waits for a gap in the accepted traffic, and a DSP that never leaves one holds off every apply with ``STATUS.apply_pending`` set. While an apply may be pending, the DSP must therefore leave at least one cycle in every 1025 consecutive cycles that carries no observation word and lies outside every burst. One such cycle is enough, and the settings are then copied at most 1024 cycles after the apply becomes pending. The figure is the longest burst that the datapath uses in full: the FFE gradient of an LMS burst grows by up to 512 a word (8 UI of ADC codes of magnitude up to 64) and reaches its 20-bit limit after 1024 words (see the specification, FFE LMS).

Commands
~~~~~~~~

``init_lanes`` writes the initial state of all eight lanes into the LMS bank (FFE taps 0 except ``INIT.main_tap`` = ``INIT.main_value``, DFE coefficients 0, floating taps at lags 2, 3, 4 and 5, hysteresis counts 0, CTLE code ``CTLE.init``, visit count 0). Acted on from cycle x, it writes word w of lane L in cycle x + 8L + w, from the core copies of the settings in effect in that cycle. It takes 64 cycles, and sets ``init_done``. It is refused (no effect) in sequenced operation or while the sequencer is busy. With ``CONTROL.seq_enable`` set and no lane enabled the sequencer is in manual mode, and the command is carried out. ``start_window`` and ``start_sweep`` serve the manual mode (sequencer disabled): a histogram window of ``BURSTS.window`` bursts followed by an eye scan, and a sweep of ``PASSES`` passes of ``BURSTS.pass`` bursts each. A manual start is ignored in sequenced operation, and while one of the same kind is running (a window until its eye scan ends, a sweep until 128 cycles after its last word). ``clear_counters`` clears the five counters.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - AXI write and read in the same cycle
     - write first, then read
   * - bank window access and the datapath on a correlation or LMS bank
     - the datapath goes first, the access waits; a read returns the word as it stands when the access is made
   * - bank window access and a counting histogram window
     - SLVERR, no effect
   * - register write of the active lane's words in the LMS bank
     - taken, and overwritten when the lane is written back at the end of its visit
   * - two updates before the first is sent
     - the newer values replace the older ones, and only they are sent
   * - lane change and pending coefficient writes
     - the lane changes only after every pending write has left
   * - summary update and freeze in the same cycle
     - the freeze state as registered in that cycle decides, see the specification, Telemetry chain
   * - apply command and AXI reset
     - the reset wins, nothing is copied
   * - apply command and back-to-back bursts
     - the apply waits for a cycle with no word between bursts, which comes within 1024 cycles when the DSP keeps to Settings and apply
   * - AXI reset and a bank access that waits for the core
     - no response is given, and a later bank read returns its own word
   * - a correlation pass ends while the previous snapshot is still being written
     - the new pass is dropped, ``PASS_DROPS`` counts it and ``pass_dropped`` is set
   * - event and W1C clear of the same ``IRQ_STATUS`` bit in one cycle
     - the event wins, the bit stays set
