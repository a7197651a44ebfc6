from dataclasses import dataclass

from . import registers as reg
from .datapath import (ACC_BITS, COUNT_MAX, GRADIENT_DFE_BITS, GRADIENT_FFE_BITS, SYMBOLS, CtleSearch,
                       accumulate, correlator_sums, dfe_sums, eye_metric, ffe_sums, histogram_bin,
                       place_decision, signed, slicer_errors, update_coefficients)
from .lanes import (TAP_CTLE, TAP_FLOAT, TAP_POSITION, TAPS, LaneState, initial_lane, lane_from_words,
                    lane_words, summary_word, tap_value)

STEP_CODES = {
    "idle": 0, "switch": 1, "ctle_settle": 2, "ctle_window": 3, "ctle_scan": 4, "lms": 5, "lms_wait": 5,
    "place_settle": 6, "sweep": 7, "decision": 8, "init": 9, "manual": 10,
}

# latest end of the datapath's own use of a bank, counted from the last word of a window or sweep
EYE_SCAN_END = 159
DECISION_END = 127


class ModelError(Exception):
    pass


@dataclass
class Flags:
    lms: bool = False
    hist: bool = False
    corr: bool = False
    pass_first: bool = False
    pass_last: bool = False
    offset: int = 0


class Burst:
    def __init__(self, accepted, flags, lane, first_cycle):
        self.accepted = accepted
        self.flags = flags
        self.lane = lane
        self.first_cycle = first_cycle
        self.index = 0
        self.words = 0
        self.symbols = []
        self.samples = []
        self.on_end = []


class BankAccess:
    def __init__(self, kind, bank, word, high, write, data, arrival):
        self.kind = kind
        self.bank = bank
        self.word = word
        self.high = high
        self.write = write
        self.data = data
        self.arrival = arrival
        self.nominal = arrival
        self.served = None
        self.error = False
        self.result = 0


class Block:
    def __init__(self, lags):
        self.lags = lags
        self.passes = -(-128 // lags)
        self.cycle = 0
        self.core_pin = {}
        self.axi_pin = {}
        self.core_pin_level = 0
        self.axi_pin_level = 0
        self.core_pin_trace = []
        self.axi_pin_trace = []
        self.rst_history = []

        self.corr_ram = [[None] * 256 for _ in range(2)]
        self.lms_ram = [None] * 256
        self.hist_ram = [[None] * 128 for _ in range(4)]
        self.write_log = {}
        self.busy = {("corr", 0): [], ("corr", 1): [], ("lms", 0): [], ("hist", 0): []}
        self.counting_log = []
        self.accesses = []
        self.status_log = {}
        self.irq_log = [(0, 0)]
        self.coef_log = []
        self.lane_log = []
        self.chain_log = []
        self.lms_bursts = []
        self.decisions = []
        self.eye_log = []
        self.accepted_log = []

        self.axi_registers = reg.reset_registers()
        self.holding = None
        self.axi_transaction = None
        self.axi_queue = None
        self.axi_fall = None
        self.stale_access = None
        self.dropped = []
        self.insert_log = []
        self.irq = 0
        self.strobes = {}

        self.reset_core()

    def reset_core(self):
        self.settings = reg.settings_from(reg.reset_registers())
        self.lane_sel = 0
        self.next_lane_sel = None
        self.coef_out = None
        self.chain_north = None
        self.chain_insert = None
        self.chain_out = None
        self.freeze = 0
        self.started = 0
        self.summaries = [0] * 8

        self.intake = None
        self.expect_first = True
        self.burst = None
        self.accepted_open = False

        self.corr_acc = [0] * self.lags
        self.ffe_acc = [0] * 16
        self.dfe_acc = [0] * 5
        self.update_due = None
        self.last_stored = None
        self.hist_valid = [[False] * 128 for _ in range(4)]
        if self.counting_log and not self.counting_log[-1][2]:
            if self.counting_log[-1][1] is None:
                self.counting_log[-1][1] = self.cycle
            self.counting_log[-1][2] = True

        self.lane = LaneState()
        self.lane_unknown = False
        self.loaded = False
        self.pending = set()
        self.last_sent = 0
        self.marks = set()

        self.mode = "manual"
        self.step = "manual"
        self.step_count = 0
        self.pass_index = 0
        self.switch_wait = None
        self.search = None
        self.trial_code = None
        self.visit_result = None
        self.saved_floating = None
        self.window_left = 0
        self.window_running = False
        self.sweep_running = False
        self.sweep_pass = 0
        self.sweep_count = 0
        self.manual_run = 0
        self.eye_result = (0, 0)

        self.events = 0
        self.event_set = 0
        self.event_clear = 0
        self.counters = {"accepted": 0, "wrong_lane": 0, "ignored": 0, "pass_drops": 0, "visits": 0}
        self.apply_pending = False
        self.apply_from = None
        self.counter_clear = False
        self.increments = {}
        self.actions = {}

    # scheduling

    def at(self, cycle, action):
        if cycle < self.cycle:
            raise ModelError("action scheduled in the past at cycle %d" % cycle)
        if cycle == self.cycle:
            action()
            return
        self.actions.setdefault(cycle, []).append(action)

    def log_write(self, kind, bank, word, value, cycle):
        self.write_log.setdefault((kind, bank, word), []).append((cycle, value))

    # one core cycle

    def step_cycle(self, obs, chain):
        cycle = self.cycle
        if cycle in self.core_pin:
            self.core_pin_level = self.core_pin[cycle]
        if cycle in self.axi_pin:
            if self.axi_pin_level and not self.axi_pin[cycle]:
                self.axi_fall = cycle
            self.axi_pin_level = self.axi_pin[cycle]
        self.core_pin_trace.append(self.core_pin_level)
        self.axi_pin_trace.append(self.axi_pin_level)
        rst = cycle < 2 or self.core_pin_trace[cycle - 2] == 0
        self.rst_history.append(rst)

        self.lane_log.append(self.lane_sel)
        self.coef_log.append(self.coef_out)
        self.chain_log.append(self.chain_out)

        if rst:
            self.core_reset_cycle(cycle)
        else:
            self.core_cycle(cycle, obs, chain)

        if cycle % 2 == 1:
            self.axi_cycle((cycle - 1) // 2)

        self.log_status(cycle)
        self.cycle += 1

    def core_reset_cycle(self, cycle):
        for when, actions in self.actions.items():
            if when >= cycle and any(getattr(action, "sram", False) for action in actions):
                raise ModelError("SRAM write in flight at the core reset in cycle %d" % cycle)
        for access in self.accesses:
            if access.served is None and access.arrival is not None:
                access.error = True
                access.served = cycle
                access.result = 0
        for bank in range(4):
            for word in range(128):
                if self.hist_valid[bank][word]:
                    self.log_write("hist", bank, word, (0, 0), cycle)
        self.reset_core()

    def core_cycle(self, cycle, obs, chain):
        self.marks = set()
        self.increments = {}
        pending_now = set(self.pending)

        # coefficient port pick
        picked = None
        for offset in range(1, TAPS + 1):
            tap = (self.last_sent + offset) % TAPS
            if tap in pending_now:
                picked = tap
                break
        next_coef = None
        if picked is not None:
            if self.lane_unknown:
                raise ModelError("coefficient of an unknown lane state sent in cycle %d" % cycle)
            code = self.trial_code if (picked == TAP_CTLE and self.trial_code is not None) else self.lane.ctle
            next_coef = (self.lane_sel, picked, tap_value(self.lane, picked, code))
            self.last_sent = picked

        # telemetry chain reads the summaries and the freeze state of this cycle
        chain_next = self.chain_cycle(chain)

        open_now = self.intake_cycle(cycle)

        for action in self.actions.pop(cycle, []):
            action()

        if self.switch_wait is not None and cycle >= self.switch_wait["from"] and not pending_now:
            self.begin_switch(cycle)

        self.csr_cycle(cycle, open_now)

        for access in self.accesses:
            if access.served is None and access.arrival is not None and access.arrival <= cycle:
                self.serve_access(access, cycle)

        # registers for the next cycle
        if picked is not None:
            pending_now.discard(picked)
        self.pending = pending_now | self.marks
        self.coef_out = next_coef
        self.chain_north, self.chain_insert, self.chain_out, self.freeze, self.started = chain_next
        self.intake = (cycle, obs, self.lane_sel) if obs is not None else None
        if self.next_lane_sel is not None:
            self.lane_sel = self.next_lane_sel
            self.next_lane_sel = None

    # intake and datapath

    def take_flags(self):
        settings = self.settings
        if self.step == "manual":
            flags = Flags(lms=bool(settings.lms_enable), hist=self.window_left > 0)
            if self.sweep_running and self.sweep_pass < self.passes:
                flags.corr = True
                flags.pass_first = self.sweep_count == 0
                flags.pass_last = self.sweep_count == settings.pass_bursts - 1
                flags.offset = self.sweep_pass * self.lags
            return flags
        if self.step in ("ctle_settle", "place_settle"):
            return Flags()
        if self.step == "ctle_window":
            return Flags(hist=True)
        if self.step == "lms":
            return Flags(lms=True)
        if self.step == "sweep":
            return Flags(corr=True, pass_first=self.step_count == 0,
                         pass_last=self.step_count == settings.pass_bursts - 1,
                         offset=self.pass_index * self.lags)
        return None

    def intake_cycle(self, cycle):
        open_before = self.accepted_open
        if self.intake is None:
            return open_before
        pin_cycle, obs, lane_seen = self.intake
        last, lane, adc, eq, dec = obs
        if self.expect_first:
            flags = None
            if lane != lane_seen:
                self.count("wrong_lane", 0xFFFF)
                self.event_set |= reg.WRONG_LANE_EVENT
            else:
                flags = self.take_flags()
                if flags is None:
                    self.count("ignored", 0xFFFF)
                else:
                    self.count("accepted", 0xFFFFFFFF)
            self.burst = Burst(flags is not None, flags, lane, pin_cycle)
            if flags is not None:
                self.accepted_log.append((pin_cycle, flags))
                self.sequencer_accept(self.burst)
            self.accepted_open = self.burst.accepted
        burst = self.burst
        self.expect_first = bool(last)
        open_now = open_before or burst.accepted
        if burst.accepted:
            self.process_word(burst, pin_cycle, last, adc, eq, dec)
        burst.words += 1
        if last:
            self.accepted_open = False
            if burst.accepted:
                for action in burst.on_end:
                    action(pin_cycle)
        return open_now

    def process_word(self, burst, t, last, adc, eq, dec):
        settings = self.settings
        flags = burst.flags
        first = burst.words == 0
        base = 8 * burst.words
        burst.symbols.extend(SYMBOLS[d] for d in dec)
        burst.samples.extend(a - 64 for a in adc)
        errors = slicer_errors(eq, dec, settings.levels)

        if flags.hist:
            bins = [histogram_bin(k, adc, eq, settings.hist_source) for k in range(4)]
            self.at(t + 5, self.hist_write_action(bins, t + 5))
            self.counting_log[-1][1] = t + 5

        if flags.corr:
            if burst.index >= settings.corr_warmup:
                sums = correlator_sums(errors, burst.symbols, base, flags.offset, self.lags)
            else:
                sums = [0] * self.lags
            self.corr_acc = accumulate(self.corr_acc, sums, flags.pass_first and first, ACC_BITS)
            if last and flags.pass_last:
                snapshot = list(self.corr_acc)
                lane = self.lane_sel
                offset = flags.offset
                self.at(t + 6, lambda: self.pass_done(t, snapshot, offset, lane))

        if flags.lms:
            lags = [1] + list(self.lane.positions)
            self.ffe_acc = accumulate(self.ffe_acc, ffe_sums(errors, burst.samples, base), first,
                                      GRADIENT_FFE_BITS)
            self.dfe_acc = accumulate(self.dfe_acc, dfe_sums(errors, burst.symbols, base, lags), first,
                                      GRADIENT_DFE_BITS)
            if last:
                ffe = list(self.ffe_acc)
                dfe = list(self.dfe_acc)
                self.at(t + 6, lambda: self.lms_update(ffe, dfe))
                self.lms_bursts.append(t)
                self.update_due = t + 6

        burst.index = min(burst.index + 1, 16)

    def hist_write_action(self, bins, cycle):
        def action():
            for bank, b in enumerate(bins):
                word = b >> 1
                low, high = self.hist_word(bank, word)
                if b & 1:
                    high = min(high + 1, COUNT_MAX)
                else:
                    low = min(low + 1, COUNT_MAX)
                self.hist_ram[bank][word] = (low, high)
                self.hist_valid[bank][word] = True
                self.log_write("hist", bank, word, (low, high), cycle)
        action.sram = True
        return action

    def hist_word(self, bank, word):
        if not self.hist_valid[bank][word]:
            return (0, 0)
        return self.hist_ram[bank][word]

    def start_window(self):
        cycle = self.cycle
        for bank in range(4):
            for word in range(128):
                if self.hist_valid[bank][word]:
                    self.log_write("hist", bank, word, (0, 0), cycle)
            self.hist_valid[bank] = [False] * 128
        self.counting_log.append([cycle + 1, None, False])

    def close_window(self, t):
        self.counting_log[-1][1] = t + 5
        self.counting_log[-1][2] = True

    def abandon_window(self):
        # the banks stop counting with the abandon, and a write of a burst already taken still lands
        end = self.counting_log[-1][1]
        self.counting_log[-1][1] = self.cycle if end is None else max(end, self.cycle)
        self.counting_log[-1][2] = True

    def pass_done(self, t, snapshot, offset, lane):
        half = self.lags // 2
        if self.last_stored is not None and t < self.last_stored + half:
            self.count("pass_drops", 0xFFFF)
            self.event_set |= reg.PASS_DROPPED
            return
        self.last_stored = t
        bank = lane // 4
        self.busy[("corr", bank)].append((t + 7, t + 6 + half))
        for j in range(half):
            if offset + 2 * j >= 128:
                continue
            low = snapshot[2 * j] & 0xFFFFFFFF
            high = snapshot[2 * j + 1] & 0xFFFFFFFF
            address = (lane % 4) * 64 + offset // 2 + j
            self.at(t + 7 + j, self.corr_write_action(bank, address, (high << 32) | low, t + 7 + j))

    def corr_write_action(self, bank, address, value, cycle):
        def action():
            self.corr_ram[bank][address] = value
            self.log_write("corr", bank, address, value, cycle)
        action.sram = True
        return action

    def lms_update(self, ffe, dfe):
        if self.lane_unknown:
            raise ModelError("LMS update of an unknown lane state in cycle %d" % self.cycle)
        new_ffe, fixed, floating = update_coefficients(self.lane, ffe, dfe, self.settings)
        self.lane.ffe = new_ffe
        self.lane.fixed = fixed
        self.lane.floating = floating
        self.marks.update(range(0, 21))

    # sequencer

    def set_step(self, step):
        self.step = step
        self.step_count = 0

    def sequencer_accept(self, burst):
        settings = self.settings
        step = self.step
        if step == "manual":
            if burst.flags.hist:
                self.window_left -= 1
                if self.window_left == 0:
                    burst.on_end.append(self.manual_window_end)
            if burst.flags.corr:
                self.sweep_count += 1
                if self.sweep_count == settings.pass_bursts:
                    self.sweep_count = 0
                    self.sweep_pass += 1
                    if self.sweep_pass == self.passes:
                        burst.on_end.append(self.manual_sweep_end)
            return
        self.step_count += 1
        if step == "ctle_settle":
            if self.step_count >= settings.settle_bursts:
                self.set_step("ctle_window")
        elif step == "ctle_window":
            if self.step_count >= settings.window_bursts:
                self.set_step("ctle_scan")
                burst.on_end.append(self.trial_window_end)
        elif step == "lms":
            if self.step_count >= settings.lms_bursts:
                self.set_step("lms_wait")
                burst.on_end.append(self.lms_end)
        elif step == "place_settle":
            if self.step_count >= settings.settle_bursts:
                self.set_step("sweep")
                self.pass_index = 0
        elif step == "sweep":
            if self.step_count >= settings.pass_bursts:
                self.step_count = 0
                self.pass_index += 1
                if self.pass_index == self.passes:
                    self.set_step("decision")
                    burst.on_end.append(self.sweep_end)

    def manual_window_end(self, t):
        self.close_window(t)
        self.busy[("hist", 0)].append((t + 6, t + EYE_SCAN_END))
        run = self.manual_run

        # a window abandoned in its scan sets no eye_done and leaves EYE_RESULT
        def finish():
            if run != self.manual_run:
                return
            self.finish_scan()
            self.window_running = False
        self.at(t + EYE_SCAN_END, finish)

    def manual_sweep_end(self, t):
        run = self.manual_run

        def finish():
            if run != self.manual_run:
                return
            self.event_set |= reg.SWEEP_DONE
            self.sweep_running = False
        self.at(t + 127, finish)

    def finish_scan(self):
        bins = [[0] * 256 for _ in range(4)]
        for bank in range(4):
            for word in range(128):
                low, high = self.hist_word(bank, word)
                bins[bank][2 * word] = low
                bins[bank][2 * word + 1] = high
        result = eye_metric(bins, self.settings.hist_source, self.settings.eye_threshold)
        self.eye_result = result
        self.eye_log.append((self.cycle, result))
        self.event_set |= reg.EYE_DONE
        return result

    def trial_begin(self, code, mark_cycle, begin):
        def mark():
            self.trial_code = code
            self.marks.add(TAP_CTLE)
            self.start_window()

        def start():
            self.set_step("ctle_settle" if self.settings.settle_bursts > 0 else "ctle_window")
        self.at(mark_cycle, mark)
        self.at(begin, start)

    def trial_window_end(self, t):
        self.close_window(t)
        self.busy[("hist", 0)].append((t + 6, t + EYE_SCAN_END))

        def finish():
            result = self.finish_scan()
            code = self.search.result(result)
            if code is not None:
                self.trial_begin(code, self.cycle, t + 160)
                return
            self.lane.ctle = self.search.best
            self.trial_code = None
            self.visit_result = self.search.best_result
            self.marks.add(TAP_CTLE)
            self.at(t + 160, lambda: self.set_step("lms"))
        self.at(t + EYE_SCAN_END, finish)

    def lms_end(self, t):
        def decide():
            if not self.settings.place_enable:
                self.at(t + 8, self.visit_end)
                return
            self.saved_floating = list(self.lane.floating)
            self.lane.floating = [0] * 4
            self.marks.update(range(TAP_FLOAT, TAP_FLOAT + 4))
            self.pass_index = 0
            self.at(t + 8, lambda: self.set_step("place_settle" if self.settings.settle_bursts > 0 else "sweep"))
        self.at(t + 7, decide)

    def sweep_end(self, t):
        lane = self.lane_sel
        self.busy[("corr", lane // 4)].append((t + 7 + self.lags // 2, t + DECISION_END))

        def decide():
            bank = lane // 4
            correlation = {}
            for word in range(64):
                value = self.corr_ram[bank][(lane % 4) * 64 + word]
                if value is None:
                    raise ModelError("placement decision reads an unwritten correlation word")
                correlation[2 * word + 1] = signed(value & 0xFFFFFFFF, 32)
                correlation[2 * word + 2] = signed(value >> 32, 32)
            settings = self.settings
            before = list(self.lane.positions)
            positions, counts, moved = place_decision(correlation, self.lane.positions, self.lane.counts,
                                                      settings.margin, settings.hyst_count)
            self.lane.positions = positions
            self.lane.counts = counts
            for index in range(4):
                if index == moved:
                    self.marks.add(TAP_POSITION + index)
                else:
                    self.lane.floating[index] = self.saved_floating[index]
                    self.marks.add(TAP_FLOAT + index)
            self.decisions.append((self.cycle, lane, before, positions, counts, moved))
        self.at(t + 127, decide)
        self.at(t + 128, self.visit_end)

    def visit_end(self):
        cycle = self.cycle
        self.lane.visits = (self.lane.visits + 1) & 0x3FF
        self.count("visits", 0xFFFFFFFF)
        self.event_set |= reg.VISIT_DONE
        lane = self.lane_sel
        if self.visit_result is not None:
            height, spread = self.visit_result
        else:
            held = self.summaries[lane]
            height, spread = held >> 8 & 0x1FF, held >> 17 & 0x1FF
        if not self.freeze:
            self.summaries[lane] = summary_word(self.lane, height, spread)
        self.visit_result = None
        self.set_step("switch")
        if self.settings.sequencing:
            self.switch_wait = {"from": cycle, "lane": self.next_enabled_lane()}
        else:
            self.mode = "manual"
            if self.settings.manual_lane != self.lane_sel or not self.loaded:
                self.switch_wait = {"from": cycle, "lane": self.settings.manual_lane}
            else:
                self.set_step("manual")

    def next_enabled_lane(self):
        enabled = self.settings.lane_enable
        for offset in range(1, 9):
            lane = (self.lane_sel + offset) % 8
            if enabled >> lane & 1:
                return lane
        return self.lane_sel

    def begin_switch(self, s):
        if self.update_due is not None and self.update_due >= s:
            raise ModelError("lane switch in cycle %d with an LMS update still in flight" % s)
        target = self.switch_wait["lane"]
        self.switch_wait = None
        self.set_step("switch")
        if target == self.lane_sel and self.loaded and not self.lane_unknown:
            self.after_switch(s, s)
            return
        old = self.lane_sel
        if self.loaded:
            words = lane_words(self.lane)
            for w in range(8):
                self.at(s + w, self.lms_write_action(old * 32 + w, words[w], s + w))
        self.busy[("lms", 0)].append((s, s + 15))

        def load():
            words = [self.lms_ram[target * 32 + w] for w in range(8)]
            if any(word is None for word in words):
                self.lane = LaneState()
                self.lane_unknown = True
            else:
                self.lane = lane_from_words(words)
                self.lane_unknown = False
            self.loaded = True
            self.next_lane_sel = target
            self.after_switch(s + 17, s + 16)
        self.at(s + 16, load)

    def lms_write_action(self, address, value, cycle):
        def action():
            self.lms_ram[address] = value
            self.log_write("lms", 0, address, value, cycle)
        action.sram = True
        return action

    def after_switch(self, begin, mark_cycle):
        if self.mode == "seq":
            if self.settings.ctle_enable:
                settings = self.settings
                self.search = CtleSearch(self.lane.ctle, settings.ctle_min, settings.ctle_max, settings.ctle_trials)
                self.trial_begin(self.lane.ctle, mark_cycle, begin)
            else:
                self.at(begin, lambda: self.set_step("lms"))
        else:
            self.at(begin, self.serve_manual)

    def serve_manual(self):
        if self.settings.sequencing:
            self.start_sequencing(self.cycle + 1)
        else:
            self.set_step("manual")

    def start_sequencing(self, cycle):
        self.mode = "seq"
        self.manual_run += 1
        if self.window_left > 0:
            self.abandon_window()
        self.window_running = False
        self.window_left = 0
        self.sweep_running = False
        self.set_step("switch")
        self.switch_wait = {"from": cycle, "lane": self.next_enabled_lane()}

    # registers, commands and events

    def count(self, name, limit):
        self.increments[name] = self.increments.get(name, 0) + 1
        if self.counters[name] < limit:
            self.counters[name] += 1

    def csr_cycle(self, cycle, open_now):
        # a strobe taken in this cycle shows its effect from the next, and an event or count of this cycle stays
        strobe = self.strobes.pop(cycle, None)
        if strobe is not None:
            kind, data = strobe
            if kind == "command":
                self.command(cycle, data)
            else:
                self.event_clear |= data & 0x3F
        if self.counter_clear:
            for name in self.counters:
                self.counters[name] = self.increments.get(name, 0)
            self.counter_clear = False

        if self.axi_in_reset(cycle // 2):
            self.apply_pending = False
        if self.apply_pending and cycle >= self.apply_from and not open_now:
            self.apply_pending = False
            self.apply(cycle)

        self.events = (self.events & ~self.event_clear) | self.event_set
        self.event_set = 0
        self.event_clear = 0

    def axi_in_reset(self, n):
        return n < 2 or self.axi_pin_trace[2 * n - 4] == 0

    def command(self, cycle, data):
        if data & reg.CLEAR_COUNTERS:
            self.counter_clear = True
        if data & reg.APPLY:
            self.apply_pending = True
            self.apply_from = cycle + 1
        if data & reg.INIT_LANES:
            idle = self.mode == "manual" and self.step == "manual" and not self.window_running \
                and not self.sweep_running
            if idle:
                self.init_lanes(cycle)
        # copied settings that ask for sequencing end manual operation, also while a switch or init is finished
        manual = self.mode == "manual" and not self.settings.sequencing
        if data & reg.START_WINDOW and manual and not self.window_running:
            self.window_running = True
            self.window_left = self.settings.window_bursts
            self.start_window()
        if data & reg.START_SWEEP and manual and not self.sweep_running:
            self.sweep_running = True
            self.sweep_pass = 0
            self.sweep_count = 0

    def init_lanes(self, cycle):
        self.set_step("init")
        words = lane_words(initial_lane(self.settings))
        self.busy[("lms", 0)].append((cycle + 1, cycle + 64))
        for lane in range(8):
            for w in range(8):
                when = cycle + 1 + 8 * lane + w
                self.at(when, self.lms_write_action(lane * 32 + w, words[w], when))

        def done():
            self.event_set |= reg.INIT_DONE
            self.loaded = False
            if self.settings.sequencing:
                self.start_sequencing(self.cycle + 1)
                return
            self.set_step("switch")
            self.switch_wait = {"from": self.cycle + 1, "lane": self.settings.manual_lane}
        self.at(cycle + 64, done)

    def apply(self, cycle):
        new = reg.settings_from(self.axi_registers)
        self.settings = new
        if self.mode != "manual":
            return
        if new.sequencing:
            # a switch or init already under way is finished, and sequencing starts at its end
            if self.step == "init" or (self.step == "switch" and self.switch_wait is None):
                return
            self.start_sequencing(cycle + 1)
        elif new.manual_lane != self.lane_sel or not self.loaded:
            if self.step != "manual":
                raise ModelError("apply in cycle %d starts a manual switch while the sequencer is busy" % cycle)
            self.set_step("switch")
            self.switch_wait = {"from": cycle + 1, "lane": new.manual_lane}

    # telemetry chain

    def chain_cycle(self, chain):
        enable = self.settings.chain_enable
        started = self.started if enable else 0
        freeze = self.freeze
        inserted = None
        if self.chain_north is not None:
            start, freeze, slot, data = self.chain_north
            started = 1 if (enable and (self.started or start)) else 0
            if started and slot >> 3 == self.settings.slot_base >> 3:
                data = self.summaries[slot & 7]
                self.insert_log.append((self.cycle, slot & 7, tuple(self.summaries)))
            inserted = (start, freeze, slot, data)
        return chain, inserted, self.chain_insert, freeze, started

    # AXI domain

    def axi_cycle(self, n):
        if self.axi_in_reset(n):
            transaction = self.axi_transaction
            if transaction is not None and self.axi_fall is not None and transaction.issue_cycle < self.axi_fall:
                if self.axi_queue is not None:
                    raise ModelError("AXI reset with a write and a read in flight in AXI cycle %d" % n)
                transaction.drop(self, n)
                self.dropped.append((transaction, self.axi_fall))
                self.axi_transaction = None
            self.axi_registers = reg.reset_registers()
            self.holding = None
            level = 0
        else:
            transaction = self.axi_transaction
            if transaction is not None:
                transaction.advance(self, n)
                if transaction.done:
                    # a read that waited with the write is seen by the idle slave in the next cycle
                    self.axi_transaction = self.axi_queue
                    self.axi_queue = None
                    if self.axi_transaction is not None:
                        self.axi_transaction.issue_axi = n + 1
            level = 1 if (self.events & self.axi_registers[reg.IRQ_ENABLE]) else 0
        if level != self.irq:
            self.irq_log.append((2 * n + 2, level))
        self.irq = level

    def read_register(self, address):
        address &= 0xFFFC
        if address == reg.ID:
            return 0x4B455141
        if address == reg.CAPABILITY:
            return self.lags | self.passes << 8
        if address in reg.SETTINGS:
            return self.axi_registers[address]
        if address == reg.IRQ_STATUS:
            return self.events
        if address in reg.STATUS_REGISTERS:
            return self.status_value(address)
        return 0

    def status_value(self, address):
        in_reset = bool(self.rst_history[-1])
        if address == reg.STATUS:
            busy = int(self.step != "manual" or self.window_running or self.sweep_running)
            step = STEP_CODES[self.step] if (self.step != "manual" or self.loaded) else 0
            return (busy | self.lane_sel << 1 | step << 4 | int(self.step == "init") << 8
                    | int(self.apply_pending) << 9 | self.freeze << 10 | self.started << 11 | int(in_reset) << 12)
        if address == reg.EYE_RESULT:
            return self.eye_result[0] | self.eye_result[1] << 16
        names = {reg.ACCEPTED: "accepted", reg.WRONG_LANE: "wrong_lane", reg.IGNORED: "ignored",
                 reg.PASS_DROPS: "pass_drops", reg.VISITS: "visits"}
        return self.counters[names[address]]

    def log_status(self, cycle):
        for address in reg.STATUS_REGISTERS + (reg.IRQ_STATUS,):
            value = self.read_register(address)
            history = self.status_log.setdefault(address, [])
            if not history or history[-1][1] != value:
                history.append((cycle + 1, value))

    def status_at(self, address, cycle):
        value = 0
        for when, logged in self.status_log.get(address, []):
            if when > cycle:
                break
            value = logged
        return value

    # bank accesses from the AXI side

    def bank_busy(self, kind, bank, cycle):
        key = ("hist", 0) if kind == "hist" else (kind, bank)
        for start, end in self.busy[key]:
            if start <= cycle <= end:
                return True
        return False

    def hist_counting(self, cycle):
        for start, end, closed in self.counting_log:
            if start <= cycle and (not closed or cycle <= end):
                return True
        return False

    def serve_access(self, access, cycle):
        if self.bank_busy(access.kind, access.bank, cycle):
            return
        access.served = cycle
        if access.kind == "hist" and self.hist_counting(cycle):
            access.error = True
            access.result = 0
            return
        if access.write:
            value = access.data
            if access.kind == "corr":
                self.corr_ram[access.bank][access.word] = value
            elif access.kind == "lms":
                self.lms_ram[access.word] = value
            else:
                value = (value & 0xFFFFFFFF, value >> 32)
                self.hist_ram[access.bank][access.word] = value
                self.hist_valid[access.bank][access.word] = True
            self.log_write(access.kind, access.bank, access.word, value, cycle)
            return
        value = self.bank_value(access.kind, access.bank, access.word)
        if value is None:
            raise ModelError("register read of an unwritten %s word %d" % (access.kind, access.word))
        access.result = value >> 32 if access.high else value & 0xFFFFFFFF

    def bank_value(self, kind, bank, word):
        if kind == "corr":
            return self.corr_ram[bank][word]
        if kind == "lms":
            return self.lms_ram[word]
        low, high = self.hist_word(bank, word)
        return low | high << 32
