from . import registers as reg
from .block import ModelError
from .channel import LaneChannel
from .harness import Harness

RUNS = ("workload", "sweep", "lanes", "latency", "drops", "histogram", "chain", "resets", "registers",
        "errors", "ctle", "placement")

ALL = 0xFFFFFFFF


def word(adc, eq, dec):
    def spread(value):
        return list(value) if isinstance(value, (list, tuple)) else [value] * 8
    return (spread(adc), spread(eq), spread(dec))


def control(seq=0, lms=0, chain=0, ctle=0, place=0, lane=0):
    return seq | lms << 1 | chain << 2 | ctle << 3 | place << 4 | lane << 8


def bursts(settle=2, window=4, passes=4, lms=4):
    return settle | window << 8 | passes << 16 | lms << 24


def start(h, init=True):
    h.release()
    if init:
        h.command(reg.INIT_LANES)
        h.wait(100)


def reflections(h, lanes, isi, noise=0.03):
    for lane in lanes:
        h.dsp.channels[lane] = LaneChannel(seed=7000 + 31 * lane + h.lags, isi=isi(lane), noise=noise)


def read_word(h, window, word_index):
    h.read(window + 8 * word_index)
    h.read(window + 8 * word_index + 4)


def read_lms_lane(h, lane):
    for w in range(8):
        read_word(h, reg.LMS_WINDOW, lane * 32 + w)


def read_corr_lane(h, lane):
    window = reg.CORR_WINDOW + 0x800 * (lane // 4)
    for w in range(64):
        read_word(h, window, (lane % 4) * 64 + w)


def read_counters(h):
    for address in (reg.ACCEPTED, reg.WRONG_LANE, reg.IGNORED, reg.PASS_DROPS, reg.VISITS, reg.EYE_RESULT,
                    reg.IRQ_STATUS):
        h.read(address)


def read_histograms(h, zero_words=2, stride=1):
    block = h.block
    for bank in range(4):
        window = reg.HIST_WINDOW + 0x400 * bank
        zeros = 0
        for w in range(bank % stride, 128, stride):
            low, high = block.hist_word(bank, w)
            if low or high:
                read_word(h, window, w)
            elif zeros < zero_words:
                read_word(h, window, w)
                zeros += 1


def stop_sequencer(h, manual_lane):
    h.write(reg.CONTROL, control(lane=manual_lane))
    h.apply()
    block = h.block
    h.wait_until(lambda: block.mode == "manual" and block.step == "manual" and not block.pending)
    h.dsp.stop_stream()
    h.wait_dsp()
    h.wait(40)


def lms_marks(h, since=0):
    for t in h.block.lms_bursts:
        if t >= since:
            h.mark(t, "lms_last", t)


def run_workload(h):
    start(h)
    reflections(h, range(8), lambda lane: {1: 0.10, 2: 0.04, 19 + lane: 0.06, 61: 0.05, 101 - lane: 0.05,
                                           125: 0.05})
    h.settings({
        reg.LANE_ENABLE: 0x03,
        reg.STEPS: 0x0809,
        reg.BURSTS: bursts(settle=2, window=2, passes=2, lms=2),
        reg.CTLE: 0x10031410,
        reg.PLACEMENT: 0x01000200,
        reg.HISTOGRAM: 0x100C,
        reg.EYE_THRESHOLD: 0,
    })
    h.write(reg.CONTROL, control(seq=1, ctle=1, place=1))
    h.apply()
    block = h.block
    h.dsp.start_stream(24)

    # sweep figure
    h.wait_until(lambda: block.step == "sweep")
    sweep_start = len(block.accepted_log)
    h.wait_until(lambda: block.step == "decision")
    h.wait_until(lambda: block.step != "decision")
    corr = [t for t, flags in block.accepted_log[sweep_start:] if flags.corr]
    first_corr = corr[0]
    last_corr = max(r.last_cycle for r in h.dsp.sent if r.first_cycle in corr)
    h.mark(first_corr, "corr_begin")
    h.mark(last_corr, "corr_end")

    h.wait_until(lambda: block.counters["visits"] >= 2)
    h.wait_until(lambda: block.step == "ctle_window")
    window_start = len(block.accepted_log)
    h.wait_until(lambda: block.step == "ctle_scan")
    h.wait_until(lambda: h.dsp.current is None or h.dsp.current["request"].first_cycle
                 > block.accepted_log[-1][0])
    hist = [t for t, flags in block.accepted_log[window_start:] if flags.hist]
    last_hist = max(r.last_cycle for r in h.dsp.sent if r.first_cycle in hist)
    h.mark(hist[0], "hist_begin")
    h.mark(last_hist, "hist_end")

    stop_sequencer(h, manual_lane=2)
    lms_marks(h)

    # a manual window at full rate for the histogram readback
    h.write(reg.CONTROL, control(lane=2))
    h.command(reg.START_WINDOW)
    h.dsp.start_stream(24)
    h.wait_until(lambda: not block.window_running)
    h.dsp.stop_stream()
    h.wait_dsp()
    h.wait(20)

    read_counters(h)
    h.read(reg.STATUS, mask=0x00001C0E)
    read_histograms(h)
    for lane in (0, 1):
        read_lms_lane(h, lane)
        read_corr_lane(h, lane)
    h.read(reg.CAPABILITY)


def run_sweep(h):
    start(h)
    reflections(h, range(8), lambda lane: {1: 0.10, 2: 0.05, 9 + 13 * lane: 0.07, 127 - 3 * lane: 0.06})
    h.settings({
        reg.LANE_ENABLE: 0xFF,
        reg.STEPS: 0x0809,
        reg.BURSTS: bursts(settle=0, window=1, passes=1, lms=1),
        reg.PLACEMENT: 0x01000040,
        reg.HISTOGRAM: 0x040F,
    })
    # lane 7 starts with every hysteresis count at its limit of 15
    h.write(reg.LMS_WINDOW + 8 * (7 * 32 + 7), 0x000F000F)
    h.write(reg.LMS_WINDOW + 8 * (7 * 32 + 7) + 4, 0x000F000F)
    h.write(reg.CONTROL, control(seq=1, place=1))
    h.apply()
    block = h.block
    h.dsp.start_stream(24)
    h.wait_until(lambda: block.counters["visits"] >= 8)

    # stopped during a sweep on the manual lane, the visit returns to manual mode with no switch
    h.wait_until(lambda: block.step == "sweep")
    lane = block.lane_sel
    switches = len(block.busy[("lms", 0)])
    stop_sequencer(h, manual_lane=lane)
    if block.lane_sel != lane or len(block.busy[("lms", 0)]) != switches:
        raise ModelError("sweep: the return to manual mode on lane %d switched lanes" % lane)
    read_counters(h)
    for lane in range(8):
        read_corr_lane(h, lane)
    read_word(h, reg.LMS_WINDOW, 7 * 32 + 6)
    read_word(h, reg.LMS_WINDOW, 7 * 32 + 7)
    h.read(reg.STATUS, mask=0x00001C0E)


def run_lanes(h):
    start(h)
    h.settings({reg.STEPS: 0x0708, reg.HISTOGRAM: 0x000F})
    block = h.block

    def manual_lane(lane):
        h.write(reg.CONTROL, control(lms=1, lane=lane))
        h.apply()
        h.wait_until(lambda: block.lane_sel == lane and block.step == "manual")

    def one_word_bursts(count):
        for _ in range(count):
            h.dsp.send(1)
        h.wait_dsp()
        h.wait_until(lambda: not block.pending)
        h.wait(4)

    # floating taps beyond the first word, so that one-word bursts give them no gradient terms
    h.write(reg.LMS_WINDOW + 8 * (5 * 32 + 6), 0x00180009)
    h.write(reg.LMS_WINDOW + 8 * (5 * 32 + 6) + 4, 0x0080003D)
    h.dsp.channel(5).positions = [9, 24, 61, 128]
    manual_lane(5)
    one_word_bursts(12)
    h.dsp.send(6, spacing=2)
    h.dsp.send(1)
    h.dsp.send(3, spacing=1)
    h.wait_dsp()
    h.wait_until(lambda: not block.pending)
    # a write to the active lane's words holds only until the lane is written back
    h.write(reg.LMS_WINDOW + 8 * (5 * 32 + 1), 0x00050004)
    h.write(reg.LMS_WINDOW + 8 * (5 * 32 + 1) + 4, 0x00070006)
    read_word(h, reg.LMS_WINDOW, 5 * 32 + 1)

    # a bank read that arrives in the middle of the switch waits for the write-back
    h.write(reg.CONTROL, control(lms=1, lane=6))
    issue = h.axi_slot()
    h.apply(at=issue)
    h.read(reg.LMS_WINDOW + 8 * (5 * 32 + 1), at=issue + 10)
    h.wait_until(lambda: block.lane_sel == 6 and block.step == "manual")
    h.read(reg.LMS_WINDOW + 8 * (5 * 32 + 1) + 4)
    one_word_bursts(10)
    manual_lane(5)
    one_word_bursts(8)

    # sequencing turned on while the switch to lane 6 reads lane 6 back
    # the switch waits for the port after the last burst, which leaves time to write CONTROL
    h.settings({reg.LANE_ENABLE: 0x21, reg.BURSTS: bursts(settle=0, window=1, passes=1, lms=3)})
    h.write(reg.CONTROL, control(lms=1, lane=6))
    for count in (2, 1, 2):
        h.dsp.send(count)
    h.wait_dsp()
    h.apply()
    h.write(reg.CONTROL, control(seq=1, lane=6))
    h.wait_until(lambda: block.step == "switch" and block.switch_wait is None)
    switch = h.now - 1
    applied = h.apply(at=h.axi_slot(switch + 4)).issue_cycle + 5
    if not (h.dsp.idle() and switch + 7 <= applied <= switch + 14) or block.apply_pending:
        raise ModelError("lanes: apply at %d misses the read-back of the switch at %d" % (applied, switch))

    # sequenced lanes A, B, A with one-word LMS bursts, starting after lane 6
    h.dsp.start_stream(1)
    h.wait_until(lambda: block.counters["visits"] >= 3)
    stop_sequencer(h, manual_lane=6)
    lms_marks(h)
    read_counters(h)
    for lane in (0, 5, 6):
        read_lms_lane(h, lane)

    # sequencing turned on during init_lanes starts after the active lane once the init is done
    h.write(reg.CONTROL, control(seq=1, lane=6))
    h.command(reg.INIT_LANES)
    h.apply()
    if block.step != "init" or block.apply_pending:
        raise ModelError("lanes: apply misses the init")
    h.dsp.start_stream(1)
    h.wait_until(lambda: block.counters["visits"] >= 5)
    stop_sequencer(h, manual_lane=6)
    read_counters(h)
    for lane in (0, 5):
        read_lms_lane(h, lane)


def run_latency(h):
    start(h)
    h.settings({reg.STEPS: 0x0809, reg.HISTOGRAM: 0x000F})
    block = h.block
    h.write(reg.CONTROL, control(lms=1, lane=3))
    h.apply()
    h.wait_until(lambda: block.lane_sel == 3 and block.step == "manual")

    for length in (8, 1, 8, 8, 1, 1, 8, 1, 1, 1, 8, 8, 1, 8):
        h.dsp.send(length)
    h.wait_dsp()
    h.wait(60)

    # a lane change that must wait for the pending writes
    for length in (8, 8, 1, 8, 1, 1):
        h.dsp.send(length)
    h.write(reg.CONTROL, control(lms=1, lane=4))
    h.apply()
    h.wait_dsp()
    h.wait_until(lambda: block.lane_sel == 4 and block.step == "manual")
    for length in (1, 8, 1, 1, 8):
        h.dsp.send(length)
    h.wait_dsp()
    h.wait(60)

    for gap in range(0, 12):
        h.dsp.send(8)
        h.dsp.send(1, at=h.now + 8 + gap)
        h.wait_dsp()
    h.wait_until(lambda: not block.pending)
    lms_marks(h)
    h.write(reg.CONTROL, control(lms=1, lane=3))
    h.apply()
    h.wait_until(lambda: block.lane_sel == 3 and block.step == "manual")
    read_counters(h)
    read_lms_lane(h, 4)


def run_drops(h):
    start(h)
    h.settings({reg.HISTOGRAM: 0x000F, reg.BURSTS: bursts(passes=1), reg.IRQ_ENABLE: reg.PASS_DROPPED})
    block = h.block
    h.write(reg.CONTROL, control(lane=2))
    h.apply()
    h.wait_until(lambda: block.lane_sel == 2 and block.step == "manual")
    h.check_irq()

    for length in (1, 8):
        h.command(reg.START_SWEEP)
        for _ in range(h.passes):
            h.dsp.send(length)
        h.wait_dsp()
        h.wait_until(lambda: not block.sweep_running)
        h.wait(10)
        h.read(reg.PASS_DROPS)
        h.read(reg.IRQ_STATUS)
        h.check_irq()
        h.write(reg.IRQ_STATUS, reg.PASS_DROPPED)
        h.wait(20)
        h.check_irq()

    # passes of exactly LAGS/2 words are never dropped
    h.command(reg.START_SWEEP)
    for _ in range(h.passes):
        h.dsp.send(h.lags // 2)
    h.wait_dsp()
    h.wait_until(lambda: not block.sweep_running)
    h.read(reg.PASS_DROPS)
    h.read(reg.IRQ_STATUS)

    # two bursts a pass, the second pass ending one cycle early
    h.write(reg.BURSTS, bursts(passes=2))
    h.apply()
    h.wait(20)
    h.command(reg.START_SWEEP)
    requests = []
    for index in range(h.passes):
        requests.append(h.dsp.send(h.lags // 4))
        requests.append(h.dsp.send(h.lags // 4 - (1 if index == 1 else 0)))

    # a read of the first pass's last word while the snapshot is being written
    h.wait_until(lambda: requests[0].first_cycle is not None)
    last = requests[0].first_cycle + 2 * (h.lags // 4) - 1
    word_index = 128 + h.lags // 4 - 1
    h.read(reg.CORR_WINDOW + 8 * word_index + 4, at=last + 9)
    h.wait_dsp()
    h.wait_until(lambda: not block.sweep_running)
    read_counters(h)
    window = reg.CORR_WINDOW
    for w in range(64):
        if block.corr_ram[0][128 + w] is not None:
            read_word(h, window, 128 + w)


def hit_pattern(kind, count):
    words = []
    for index in range(count):
        if kind == "bin":
            words.append(word(40, 40, 2))
        elif kind == "word":
            words.append(word(40 + (index & 1), 40 + (index & 1), 2))
        elif kind == "alternate":
            words.append(word(40 + 2 * (index % 3), -20 - 2 * (index % 2), 1))
        else:
            adc = [(index * 7 + 13 * ui) % 128 for ui in range(8)]
            eq = [((index * 5 + 29 * ui) % 200) - 100 for ui in range(8)]
            dec = [(index + ui) % 4 for ui in range(8)]
            words.append(word(adc, eq, dec))
    return words


def run_histogram(h):
    start(h)
    block = h.block
    h.settings({reg.BURSTS: bursts(window=3), reg.HISTOGRAM: 0x1005})
    h.write(reg.CONTROL, control(lane=1))
    h.apply()
    h.wait_until(lambda: block.lane_sel == 1 and block.step == "manual")

    # back-to-back hits on one bin, on one word, and two apart
    h.command(reg.START_WINDOW)
    h.dsp.send(0, data=hit_pattern("bin", 20))
    h.dsp.send(0, data=hit_pattern("word", 20))
    h.dsp.send(0, data=hit_pattern("alternate", 90))
    h.wait_until(lambda: h.dsp.current is not None and h.dsp.current["request"].words == 90)
    h.read(reg.HIST_WINDOW + 0x400 * 2 + 8 * 20, expect=2)
    h.write(reg.HIST_WINDOW + 0x400 + 8 * 20, 0x12345678)
    h.write(reg.HIST_WINDOW + 0x400 + 8 * 20 + 4, 0x12345678, expect=2)
    h.wait_until(lambda: not block.window_running)
    h.wait(20)
    h.read(reg.EYE_RESULT)
    read_histograms(h, zero_words=1)

    # a preloaded count is cleared by the next window
    h.write(reg.HIST_WINDOW + 8 * 20, 0xFFFFFFF0)
    h.write(reg.HIST_WINDOW + 8 * 20 + 4, 0x00000007)
    read_word(h, reg.HIST_WINDOW, 20)
    h.write(reg.HIST_WINDOW + 0x400 + 8 * 3, 0xFFFFFFFF)
    h.write(reg.HIST_WINDOW + 0x400 + 8 * 3 + 4, 0xFFFFFFFF)
    read_word(h, reg.HIST_WINDOW + 0x400, 3)

    # mixed sources and a threshold
    h.write(reg.HISTOGRAM, 0x1009)
    h.write(reg.EYE_THRESHOLD, 1)
    h.apply()
    h.wait(10)
    h.command(reg.START_WINDOW)
    h.dsp.send(0, data=hit_pattern("spread", 30))
    h.dsp.send(0, data=hit_pattern("bin", 10))
    h.dsp.send(0, data=hit_pattern("spread", 30))
    h.wait_until(lambda: not block.window_running)
    h.wait(20)
    h.read(reg.EYE_RESULT)
    read_histograms(h, zero_words=1, stride=4)

    # channel samples, all banks on the equalized sample
    h.write(reg.HISTOGRAM, 0x100F)
    h.write(reg.EYE_THRESHOLD, 0)
    h.write(reg.BURSTS, bursts(window=6))
    h.apply()
    h.wait(10)
    h.command(reg.START_WINDOW)
    h.dsp.start_stream(16)
    h.wait_until(lambda: not block.window_running)
    h.dsp.stop_stream()
    h.wait_dsp()
    h.wait(20)
    h.read(reg.EYE_RESULT)
    read_counters(h)
    read_histograms(h, zero_words=1, stride=3)

    # an even and an odd bin above 2^13 in banks 0 and 2, with the threshold just below their sums
    h.write(reg.HISTOGRAM, 0x1005)
    h.write(reg.EYE_THRESHOLD, 0x3FFF)
    h.write(reg.BURSTS, bursts(window=1))
    h.apply()
    h.wait(10)
    h.command(reg.START_WINDOW)
    h.dsp.send(0, data=[word(40, 40, 2)] * 8200 + [word(41, 41, 2)] * 8200)
    h.wait_until(lambda: not block.window_running)
    h.wait(20)
    h.read(reg.EYE_RESULT)
    for bank in (0, 2):
        read_word(h, reg.HIST_WINDOW + 0x400 * bank, 84)


def run_chain(h):
    start(h)
    block = h.block
    h.settings({
        reg.LANE_ENABLE: 0x0F,
        reg.STEPS: 0x0809,
        reg.BURSTS: bursts(settle=0, window=1, passes=1, lms=1),
        reg.CTLE: 0x10011F00,
        reg.CHAIN: 0x02B,
        reg.HISTOGRAM: 0x080C,
    })
    for lane, code in ((1, 9), (2, 23), (3, 30)):
        h.write(reg.LMS_WINDOW + 8 * (lane * 32 + 5), code << 16)
        h.write(reg.LMS_WINDOW + 8 * (lane * 32 + 5) + 4, 0)
    slots = [0x028, 0x029, 0x02A, 0x02B, 0x030, 0x02F, 0x020, 0x12A, 0x02C]
    sequence = [0]

    def word_at(cycle, start=0, freeze=0, slot=None):
        index = sequence[0]
        sequence[0] += 1
        if slot is None:
            slot = slots[index % len(slots)]
        data = (0x5A5A000000000000 | index << 16 | cycle) & 0xFFFFFFFFFFFFFFFF
        h.chain(cycle, start, freeze, slot, data)

    # insertion disabled: every word passes unchanged
    for offset in range(12):
        word_at(h.now + 2 + offset, start=int(offset == 3))
    h.wait(20)

    h.write(reg.CONTROL, control(seq=1, chain=1, ctle=1))
    h.apply()
    h.dsp.start_stream(16)
    base = h.now + 2
    for offset in range(6):
        word_at(base + offset)
    word_at(base + 8, start=1)
    for offset in range(10):
        word_at(base + 9 + offset)
    h.wait_until(lambda: block.counters["visits"] >= 4)
    for offset in range(0, 24, 3):
        word_at(h.now + 2 + offset)
    h.wait(30)

    # freeze against the end of a visit, set one cycle before and one cycle after it counts
    for before in (2, 1):
        h.wait_until(lambda: block.step == "lms_wait")
        last = h.dsp.current["request"].last_cycle if h.dsp.current else None
        if last is None:
            last = h.dsp.sent[-1].first_cycle + 15
        visit_end = last + 8
        word_at(visit_end - before, freeze=1)
        word_at(visit_end + 20, freeze=0)
        for offset in range(8):
            word_at(visit_end + 24 + offset, slot=0x028 + offset)
        h.wait(60)

    # a held summary is still inserted, and a start word is needed again after a disable
    word_at(h.now + 4, freeze=1)
    h.wait_until(lambda: block.counters["visits"] >= 9)
    for offset in range(8):
        word_at(h.now + 2 + offset, slot=0x028 + offset)
    h.wait(20)
    word_at(h.now + 2, freeze=0)
    h.wait(10)
    h.read(reg.STATUS, mask=0x00001C00)
    stop_sequencer(h, manual_lane=0)
    h.write(reg.CONTROL, control())
    h.apply()
    h.wait(20)
    for offset in range(4):
        word_at(h.now + 2 + offset, slot=0x028 + offset)
    h.wait(10)
    h.write(reg.CONTROL, control(chain=1))
    h.apply()
    h.wait(20)
    for offset in range(4):
        word_at(h.now + 2 + offset, slot=0x02C + offset)
    word_at(h.now + 7, start=1, slot=0x02D)
    for offset in range(16):
        word_at(h.now + 8 + offset, slot=0x028 + (offset % 8))
    h.wait(40)
    h.read(reg.STATUS, mask=0x00001C00)
    read_counters(h)

    # summaries that tell every bit from the bits 1 and 3 places away and from the same bit of the neighbouring
    # lanes: alternate bits, then the other half, then empty and full eyes with other values in every lane
    h.settings({
        reg.LANE_ENABLE: 0xFF,
        reg.BURSTS: bursts(settle=0, window=1, passes=1, lms=1),
        reg.CTLE: 0x00011F00,
        reg.HISTOGRAM: 0x000F,
        reg.EYE_THRESHOLD: 1,
    })
    even, odd = alternate_summary(0), alternate_summary(1)
    for targets in ([even, odd] * 4, [odd, even] * 4, [eye_summary(lane) for lane in range(8)]):
        summary_round(h, targets)
        base = h.now + 2
        for lane in range(8):
            word_at(base + lane, slot=0x028 + lane)
        h.wait(20)
    h.read(reg.STATUS, mask=0x00001C00)
    read_counters(h)


SUMMARY_FIXED_ZERO = 0x00000000000000E0


def summary_value(ctle, height, spread, positions, visits):
    word = ctle | height << 8 | spread << 17 | visits << 54
    for index, position in enumerate(positions):
        word |= (position - 1) << (26 + 7 * index)
    return word


def summary_fields(word):
    positions = [(word >> (26 + 7 * index) & 0x7F) + 1 for index in range(4)]
    return word & 0x1F, word >> 8 & 0x1FF, word >> 17 & 0x1FF, positions, word >> 54 & 0x3FF


def alternate_summary(first):
    # every second bit from bit first, less the zero field and the top bits of the eye fields,
    # which only an eye of height 256 or spread 256 sets
    word = sum(1 << bit for bit in range(first, 64, 2))
    word &= ~(SUMMARY_FIXED_ZERO | 1 << 16 | 1 << 25)
    return word


def eye_summary(lane):
    # even lanes an eye with nothing occupied, odd lanes one with every bin occupied
    height, spread = (256, 0) if lane % 2 == 0 else (0, 256)
    positions = [2 + (37 * lane + 29 * index) % 127 for index in range(4)]
    return summary_value((7 * lane + 3) % 32, height, spread, positions, (211 * lane + 77) % 1024)


def eye_words(height, spread):
    # with EYE_THRESHOLD at 1, a bin hit twice is occupied and a bin hit once is not
    if spread == 0:
        return [word(64, [-100, 0, -50, 0, 50, 0, 100, 0], 1)]
    if spread == 1:
        bins = [255 - height]
    else:
        lower = 127 - height // 2
        upper = lower + height + 1
        bins = [lower, upper] + (list(range(lower)) + list(range(upper + 1, 256)))[:spread - 2]
    samples = [b - 128 for b in bins for _ in range(2)]
    samples += samples[:-len(samples) % 4]
    return [word(64, [samples[k], 0, samples[k + 1], 0, samples[k + 2], 0, samples[k + 3], 0], 1)
            for k in range(0, len(samples), 4)]


def summary_round(h, targets):
    # one sequenced visit of every lane, each starting from a state that gives the lane its target summary
    block = h.block

    def preload(lane):
        ctle, height, spread, positions, visits = summary_fields(targets[lane])
        state = {5: ctle << 16 | ((visits - 1) & 0x3FF) << 32,
                 6: sum(position << (16 * index) for index, position in enumerate(positions))}
        for index, value in state.items():
            address = reg.LMS_WINDOW + 8 * (lane * 32 + index)
            h.write(address, value & 0xFFFFFFFF)
            h.write(address + 4, value >> 32)

    # the active lane's registers are written back over its words at the next switch, so another lane takes over
    active = block.lane_sel
    for lane in range(8):
        if lane != active:
            preload(lane)
    other = (active + 1) % 8
    h.write(reg.CONTROL, control(chain=1, ctle=1, lane=other))
    h.apply()
    h.wait_until(lambda: block.lane_sel == other and block.step == "manual")
    preload(active)

    h.write(reg.CONTROL, control(seq=1, chain=1, ctle=1, lane=other))
    h.apply()
    visits = block.counters["visits"]
    for visit in range(8):
        lane = (other + 1 + visit) % 8
        h.wait_until(lambda: block.lane_sel == lane and block.step == "ctle_window")
        _, height, spread, _, _ = summary_fields(targets[lane])
        h.dsp.send(0, data=eye_words(height, spread))
        h.wait_until(lambda: block.step == "ctle_scan")
        if visit == 7:
            h.write(reg.CONTROL, control(chain=1, ctle=1, lane=other))
            h.apply()
        h.wait_until(lambda: block.step == "lms")
        h.dsp.send(0, data=[word(64, 0, 1)])
        h.wait_until(lambda: block.counters["visits"] == visits + visit + 1)
    h.wait_until(lambda: block.mode == "manual" and block.step == "manual")
    if block.summaries != list(targets):
        raise ModelError("chain: summaries %s, expected %s" % ([hex(v) for v in block.summaries],
                                                                [hex(v) for v in targets]))


def run_resets(h):
    start(h)
    block = h.block

    # AXI reset while the first bank read waits for the correlation snapshots, then a histogram read with the same tag
    h.settings({reg.BURSTS: bursts(window=1, passes=1), reg.HISTOGRAM: 0x000F})
    h.apply()
    h.wait(20)
    h.command(reg.START_WINDOW)
    h.dsp.send(8)
    h.wait_until(lambda: not block.window_running)
    h.command(reg.START_SWEEP)
    passes = [h.dsp.send(h.lags // 2) for _ in range(h.passes)]
    h.wait_until(lambda: passes[0].last_cycle is not None)
    issue = passes[0].last_cycle + 12
    issue += issue % 2
    stale = h.begin(False, reg.CORR_WINDOW + 8 * 1 + 4, at=issue)
    h.reset("axi", 0, issue + 12)
    h.reset("axi", 1, issue + 16)
    h.drop(stale)
    word_index = next(w for w in range(128) if block.hist_word(0, w)[0])
    fresh = h.read(reg.HIST_WINDOW + 8 * word_index, at=issue + 20)
    if fresh == stale.access.result:
        raise ModelError("resets: the histogram word equals the stale correlation word")
    h.wait_dsp()
    h.wait_until(lambda: not block.sweep_running)

    h.settings({reg.STEPS: 0x0809, reg.BURSTS: bursts(window=2), reg.HISTOGRAM: 0x100C,
                reg.IRQ_ENABLE: reg.EYE_DONE | reg.WRONG_LANE_EVENT})
    h.write(reg.CONTROL, control(lms=1, lane=1))
    h.apply()
    h.wait_until(lambda: block.lane_sel == 1 and block.step == "manual")
    h.dsp.start_stream(12, gap=2)

    # core reset while a histogram read waits for the eye scan
    scans = len(block.busy[("hist", 0)])
    h.command(reg.START_WINDOW)
    h.wait_until(lambda: block.window_left == 0)
    h.wait_until(lambda: len(block.busy[("hist", 0)]) > scans and block.busy[("hist", 0)][-1][0] <= h.now)
    h.wait(10)
    waiting = h.begin(False, reg.HIST_WINDOW + 0x400 * 2 + 8 * 70)
    h.wait(40)
    h.reset("core", 0, h.now + h.now % 2)
    h.complete(waiting, expect=2)

    # accesses while the core reset is held: status reads pass, core-served ones wait
    h.wait(20)
    h.read(reg.STATUS, mask=0x00001000)
    h.read(reg.ACCEPTED)
    released = h.now + 40
    released += released % 2
    h.reset("core", 1, released)
    h.write(reg.IRQ_STATUS, 0x3F)
    h.read(reg.IRQ_STATUS)
    h.read(reg.STATUS, mask=0x0000100E)
    read_word(h, reg.LMS_WINDOW, 32 + 3)
    read_word(h, reg.HIST_WINDOW + 0x400 * 2, 70)
    h.check_irq()

    # settings are applied again
    h.write(reg.CONTROL, control(lms=1, lane=1))
    h.apply()
    h.wait_until(lambda: block.lane_sel == 1 and block.step == "manual")
    h.wait(60)
    h.dsp.stop_stream()
    h.wait_dsp()
    h.wait_until(lambda: not block.pending)
    h.wait(10)
    read_counters(h)

    # a bank read in the first cycle after a second core reset
    h.reset("core", 0, h.now + (h.now % 2))
    h.wait(10)
    released = h.now + (h.now % 2)
    h.reset("core", 1, released)
    h.read(reg.LMS_WINDOW + 8 * (32 + 6), at=released + 2)
    h.read(reg.LMS_WINDOW + 8 * (32 + 6) + 4)
    h.write(reg.CONTROL, control(lms=1, lane=1))
    h.apply()
    h.wait_until(lambda: block.lane_sel == 1 and block.step == "manual")

    # AXI reset in mid-burst: the pending apply is cancelled and adaptation goes on
    h.dsp.start_stream(48, gap=2)
    h.wait(100)
    h.write(reg.STEPS, 0x0305)
    h.write(reg.LEVELS, 0x5828E0A8)
    h.wait_until(lambda: h.dsp.current is not None and h.dsp.current["index"] == 2)
    h.apply()
    h.read(reg.STATUS, mask=0x00000200)
    h.wait_until(lambda: h.dsp.current is not None and 10 <= h.dsp.current["index"] < 20)
    asserted = h.now + (h.now % 2)
    h.reset("axi", 0, asserted)
    released = asserted + 12
    h.reset("axi", 1, released)
    h.read(reg.STEPS, at=released + 4)
    h.read(reg.STATUS, mask=0x00000200)
    h.read(reg.LEVELS)
    h.check_irq()
    h.wait(200)
    h.dsp.stop_stream()
    h.wait_dsp()
    h.wait_until(lambda: not block.pending)
    h.write(reg.CONTROL, control(lms=1, lane=2))
    h.apply()
    h.wait_until(lambda: block.lane_sel == 2 and block.step == "manual")
    read_lms_lane(h, 1)
    read_counters(h)

    # manual commands taken in the last cycle of a short core reset are lost
    # the pin rises between two AXI edges, which the harness's reset() does not allow, so the edge is set here
    h.write(reg.IRQ_ENABLE, reg.INIT_DONE | reg.EYE_DONE | reg.SWEEP_DONE)
    issue = h.axi_slot()
    h.reset("core", 0, issue)
    block.core_pin[issue + 3] = 1
    h.record(issue + 3, "RST core 1")
    h.command(reg.INIT_LANES | reg.START_WINDOW | reg.START_SWEEP, at=issue)
    if not (block.rst_history[issue + 4] and not block.rst_history[issue + 5]):
        raise ModelError("resets: the command strobe misses the last cycle of the core reset")
    h.wait(20)
    for _ in range(4 + 4 * h.passes):
        h.dsp.send(h.lags // 2)
    h.wait_dsp()
    h.wait(200)
    h.read(reg.IRQ_STATUS)
    h.check_irq()
    read_counters(h)


def run_registers(h):
    h.release()
    block = h.block

    # reset values, then every writable bit
    for address in (reg.ID, reg.CAPABILITY) + tuple(sorted(reg.SETTINGS)) + (reg.IRQ_STATUS, reg.STATUS,
                                                                           reg.EYE_RESULT):
        h.read(address)
    for address in sorted(reg.SETTINGS):
        h.write(address, ALL)
        h.read(address)
    for address in sorted(reg.SETTINGS):
        h.write(address, 0)
        h.read(address)
    h.write(reg.LEVELS, 0x11223344, strobe=0x5)
    h.read(reg.LEVELS)
    h.write(reg.LEVELS, 0xAABBCCDD, strobe=0xA)
    h.read(reg.LEVELS)
    h.write(reg.PLACEMENT, 0x0F123456, strobe=0x8)
    h.read(reg.PLACEMENT)
    h.write(reg.ID, 0)
    h.read(reg.ID)
    h.write(reg.CAPABILITY, 0)
    h.read(reg.CAPABILITY)
    h.read(reg.COMMAND)

    # unmapped addresses
    for address in (0x038, 0x03C, 0x04C, 0x06C, 0x100, 0x3FFC, 0x6800, 0x7FFC, 0xFFFC):
        h.read(address, expect=2)
    h.write(0x038, 0x1234, expect=2)
    h.write(0x6800, 0x1234, expect=2)

    for address, value in reg.reset_registers().items():
        h.write(address, value)
    h.command(reg.INIT_LANES)
    h.wait(100)

    # bank windows: a low half alone commits nothing, both halves commit the word
    for window, index in ((reg.CORR_WINDOW, 5), (reg.CORR_WINDOW + 0x800, 200), (reg.LMS_WINDOW, 77)):
        h.write(window + 8 * index, 0x01234567)
        h.write(window + 8 * index + 4, 0x89ABCDEF)
        read_word(h, window, index)
        h.write(window + 8 * index, 0x76543210)
        read_word(h, window, index)
        h.write(window + 8 * index + 4, 0xFEDCBA98, strobe=0x7, expect=2)
        read_word(h, window, index)
        h.write(window + 8 * index + 4, 0x0BADF00D)
        read_word(h, window, index)
    h.write(reg.CORR_WINDOW + 8 * 6 + 4, 0x11111111, expect=2)
    h.write(reg.CORR_WINDOW + 8 * 6, 0x22222222, strobe=0xE, expect=2)
    h.write(reg.CORR_WINDOW + 8 * 7, 0x33333333)
    h.write(reg.CORR_WINDOW + 8 * 8 + 4, 0x44444444, expect=2)
    h.write(reg.CORR_WINDOW + 0x800 + 8 * 7 + 4, 0x44444444, expect=2)
    h.write(reg.LMS_WINDOW + 8 * 7 + 4, 0x44444444, expect=2)
    h.write(reg.CORR_WINDOW + 8 * 7 + 4, 0x55555555)
    read_word(h, reg.CORR_WINDOW, 7)
    h.write(reg.HIST_WINDOW + 0xC00 + 8 * 127, 0x00000042)
    h.write(reg.HIST_WINDOW + 0xC00 + 8 * 127 + 4, 0x00000043)
    read_word(h, reg.HIST_WINDOW + 0xC00, 127)
    read_word(h, reg.HIST_WINDOW + 0x400, 9)

    # interrupt status, enables and the pin
    h.read(reg.IRQ_STATUS)
    h.check_irq()
    h.write(reg.IRQ_ENABLE, reg.INIT_DONE)
    h.wait(10)
    h.check_irq()
    h.write(reg.IRQ_STATUS, reg.VISIT_DONE | reg.EYE_DONE, strobe=0x1)
    h.wait(10)
    h.check_irq()
    h.write(reg.IRQ_STATUS, reg.INIT_DONE, strobe=0x2)
    h.wait(10)
    h.check_irq()
    h.write(reg.IRQ_STATUS, reg.INIT_DONE)
    h.wait(10)
    h.check_irq()
    h.read(reg.IRQ_STATUS)

    # an event in the cycle of a clear stays set, one a cycle earlier is cleared
    h.write(reg.CONTROL, control(lane=2))
    h.apply()
    h.wait_until(lambda: block.lane_sel == 2 and block.step == "manual")
    h.write(reg.IRQ_ENABLE, reg.WRONG_LANE_EVENT)
    for lead in (3, 2, 4):
        issue = h.axi_slot() + 20
        h.dsp.send(2, lane=5, at=issue + lead)
        h.write(reg.IRQ_STATUS, reg.WRONG_LANE_EVENT, at=issue)
        h.wait(16)
        h.read(reg.IRQ_STATUS)
        h.check_irq()
    h.write(reg.IRQ_STATUS, ALL)
    h.wait(10)
    h.check_irq()

    # applies at every phase against burst edges, each one moving the manual lane
    lane = 2
    for phase in range(10):
        length = 3 + phase % 4
        issue = h.axi_slot() + 24
        first = issue + phase - 4
        for index in range(3):
            h.dsp.send(length, at=first + index * (length + phase % 3))
        lane = 7 - lane if phase % 2 == 0 else (lane + 3) % 8
        h.write(reg.CONTROL, control(lane=lane), at=issue - 8)
        h.apply(at=issue)
        h.wait_until(lambda: block.lane_sel == lane and block.step == "manual")
        h.wait_dsp()
        h.wait(6)

    # a command strobe in each core phase against a burst start
    h.write(reg.BURSTS, bursts(window=1))
    h.apply()
    h.wait(20)
    for lead in range(4):
        issue = h.axi_slot() + 20
        h.dsp.send(4, at=issue + lead + 2)
        h.dsp.send(4, at=issue + lead + 9)
        h.command(reg.START_WINDOW, at=issue)
        h.wait_until(lambda: not block.window_running)
        h.wait(10)
        h.read(reg.EYE_RESULT)
        read_word(h, reg.HIST_WINDOW + 0x400 * 3, 80)
    read_counters(h)
    h.read(reg.STATUS, mask=0x00001E0E)
    h.command(reg.CLEAR_COUNTERS)
    h.wait(10)
    read_counters(h)

    # a write and a read of one register waiting together: the write is served first
    h.write_read(reg.EYE_THRESHOLD, 0x13572468, reg.EYE_THRESHOLD)
    h.write_read(reg.LEVELS, 0xA5C3E1F0, reg.LEVELS, strobe=0x6)
    h.dsp.send(1, lane=(block.lane_sel + 1) % 8)
    h.wait_dsp()
    h.wait(10)
    h.read(reg.IRQ_STATUS)
    h.write_read(reg.IRQ_STATUS, reg.EYE_DONE, reg.IRQ_STATUS)
    h.dsp.send(3)
    h.wait_dsp()
    h.wait(10)
    h.write_read(reg.ACCEPTED, 0, reg.ACCEPTED)
    window = reg.CORR_WINDOW + 0x800
    for index in (201, 202):
        h.write(window + 8 * index, 0x01234567 + index)
        h.write(window + 8 * index + 4, 0x89ABCDEF - index)
    h.write_read(window + 8 * 201, 0x0BADCAFE, window + 8 * 201)
    h.write_read(window + 8 * 201 + 4, 0x600DF00D, window + 8 * 201 + 4)
    read_word(h, window, 201)
    h.write(window + 8 * 202, 0x2468ACE0)
    h.write_read(window + 8 * 202 + 4, 0x13579BDF, window + 8 * 202)
    h.write_read(window + 8 * 202 + 4, 0x76543210, window + 8 * 202 + 4, expect_write=2)
    read_word(h, window, 202)
    h.read(reg.LEVELS)

    apply_gaps(h)


# an apply is carried out at most APPLY_BOUND cycles after it is pending when the DSP leaves a cycle with no
# word between two bursts at least once in every APPLY_BOUND + 1 cycles
APPLY_BOUND = 1024
BURST = 32


def apply_gaps(h):
    block = h.block
    old = block.lane_sel
    target = (old + 3) % 8
    h.write(reg.CONTROL, control(lane=target))

    # back-to-back bursts hold the apply past the bound, then one idle cycle lets it through
    # an apply written in cycle c is pending from c + 5
    first = h.axi_slot() + 20
    held = first + 45
    gap = first + BURST * -(-(45 + APPLY_BOUND + 64) // BURST)
    for start in range(first, gap, BURST):
        h.dsp.send(BURST, at=start)
    h.apply(at=held - 5)
    h.mark(held, "apply_held")
    for offset in (200, 600, APPLY_BOUND):
        h.read(reg.STATUS, mask=0x00000200, at=h.axi_slot(held + offset))
    if block.lane_sel != old or not block.apply_pending:
        raise ModelError("registers: the apply was carried out without a gap")

    # runs of exactly APPLY_BOUND cycles, each followed by one idle cycle, with the second apply pending from the
    # second cycle of a run, the latest start that the bound allows
    runs = [gap + 1 + (APPLY_BOUND + 1) * index for index in range(3)]
    for index, run in enumerate(runs):
        for start in range(run, run + (APPLY_BOUND if index < 2 else 4 * BURST), BURST):
            h.dsp.send(BURST, at=start)
    h.wait_until(lambda: block.lane_sel == target and block.step == "manual")
    h.read(reg.STATUS, mask=0x00000200)
    h.write(reg.CONTROL, control(lane=(target + 3) % 8))
    bounded = runs[1] + 1
    h.apply(at=bounded - 5)
    h.mark(bounded, "apply_bound")
    h.read(reg.STATUS, mask=0x00000200, at=h.axi_slot(bounded + APPLY_BOUND // 2))
    h.wait_until(lambda: block.lane_sel == (target + 3) % 8)
    if h.now != bounded + APPLY_BOUND + 18:
        raise ModelError("registers: the new lane shows in cycle %d, not at the bound" % h.now)
    h.read(reg.STATUS, mask=0x00000200)
    h.wait_dsp()
    h.wait(20)
    read_counters(h)


def run_errors(h):
    start(h)
    block = h.block
    h.settings({reg.STEPS: 0x0000, reg.HISTOGRAM: 0x000F, reg.BURSTS: bursts(passes=1, window=1),
                reg.IRQ_ENABLE: reg.WRONG_LANE_EVENT})
    h.write(reg.CONTROL, control(lms=1, lane=4))
    h.apply()

    # bursts during the switch are ignored, bursts for another lane are dropped
    h.dsp.send(3, lane=0)
    h.dsp.send(2, lane=0, spacing=3)
    h.wait_until(lambda: block.lane_sel == 4 and block.step == "manual")
    h.dsp.send(5, lane=1)
    h.dsp.send(1, lane=4)
    h.dsp.send(4, lane=7)
    h.dsp.send(2)
    h.wait_dsp()
    h.wait(20)
    h.check_irq()
    for address in (reg.ACCEPTED, reg.WRONG_LANE, reg.IGNORED, reg.IRQ_STATUS):
        h.read(address)
    h.write(reg.IRQ_STATUS, reg.WRONG_LANE_EVENT)
    h.wait(10)
    h.check_irq()

    # gradients and coefficients to their limits with zero step shifts
    # a one-word burst after each limit gives a step small enough to saturate in the final sum only
    h.wait_until(lambda: not block.pending)
    h.dsp.send(0, data=[word(127, 127, 0)] * 1600)
    h.dsp.send(0, data=[word(127, -128, 3)] * 1100)
    h.dsp.send(0, data=[word(127, -128, 3)])
    h.dsp.send(0, data=[word(0, -128, 0)] * 24)
    h.dsp.send(0, data=[word(0, -128, 0)])
    h.wait_dsp()
    h.wait_until(lambda: not block.pending)

    # step shifts of 22, which use the shifts by 16, 4 and 2 that no other case reaches
    h.write(reg.STEPS, 0x1616)
    h.apply()
    h.wait(10)
    h.dsp.send(0, data=[word(127, -128, 3)] * 4)
    h.wait_dsp()
    h.wait_until(lambda: not block.pending)

    # correlation accumulators to both limits in long passes, with a slicer level moved to -128
    h.write(reg.CONTROL, control(lane=4))
    h.write(reg.LEVELS, 0x8020E0A0)
    h.apply()
    h.wait(10)
    h.command(reg.START_SWEEP)
    h.dsp.send(0, data=[word(64, 127, 0)] * 1600)
    h.dsp.send(0, data=[word(64, 127, 3)] * 1400)
    for _ in range(h.passes - 2):
        h.dsp.send(24)
    h.wait_dsp()
    h.wait_until(lambda: not block.sweep_running)
    h.write(reg.CONTROL, control(lane=5))
    h.apply()
    h.wait_until(lambda: block.lane_sel == 5 and block.step == "manual")
    read_lms_lane(h, 4)
    for w in range(h.lags + 4):
        read_word(h, reg.CORR_WINDOW + 0x800, w)
    read_counters(h)


def run_ctle(h):
    start(h)
    block = h.block
    optimum = {0: 19, 1: 12, 2: 25, 3: 5, 4: 18, 5: 6}
    for lane, best in optimum.items():
        h.dsp.channels[lane] = LaneChannel(seed=9100 + 7 * lane + h.lags, isi={3: 0.03, 7: 0.02}, noise=0.02,
                                           ctle_optimum=best, ctle_gain=0.05, ctle_lag=1)
    h.dsp.channels[lane].ctle = 16
    for lane in optimum:
        h.dsp.channels[lane].ctle = 16
    h.settings({
        reg.LANE_ENABLE: 0x3F,
        reg.STEPS: 0x0809,
        reg.ADAPT: 0,
        reg.BURSTS: bursts(settle=3, window=4, lms=1),
        reg.CTLE: 0x1006160A,
        reg.HISTOGRAM: 0x100C,
    })

    # start codes near the limits for lanes 2 to 4, and below the range for lane 5
    # lane 5 tries only its start code, because both of its neighbours lie outside the range
    for lane, code in ((2, 21), (3, 11), (4, 22), (5, 8)):
        h.write(reg.LMS_WINDOW + 8 * (lane * 32 + 5), code << 16)
        h.write(reg.LMS_WINDOW + 8 * (lane * 32 + 5) + 4, 0)
        h.dsp.channels[lane].ctle = code
    h.write(reg.CONTROL, control(lane=5))
    h.apply()
    h.wait_until(lambda: block.lane_sel == 5 and block.step == "manual")

    h.write(reg.CONTROL, control(seq=1, ctle=1, lane=5))
    h.apply()
    h.dsp.start_stream(8)
    h.wait_until(lambda: block.counters["visits"] >= 6)
    stop_sequencer(h, manual_lane=5)
    read_counters(h)
    for lane in range(6):
        read_word(h, reg.LMS_WINDOW, lane * 32 + 5)


def run_placement(h):
    start(h)
    block = h.block
    isi = {1: 0.05, 7: 0.02, 8: 0.035, 20: 0.08, 37: 0.1, 90: 0.09, 125: 0.08}
    h.dsp.channels[1] = LaneChannel(seed=9300 + h.lags, isi=isi, noise=0.03)
    h.settings({
        reg.LANE_ENABLE: 0x02,
        reg.STEPS: 0x0A09,
        reg.ADAPT: 0x1F0000,
        reg.BURSTS: bursts(settle=1, passes=2, lms=2),
        reg.PLACEMENT: 0x02000500,
        reg.HISTOGRAM: 0x100F,
    })

    # floating taps at lags 20, 6, 7 and 8, the first one on a reflection beyond the FFE
    h.write(reg.LMS_WINDOW + 8 * (32 + 6), 0x00060014)
    h.write(reg.LMS_WINDOW + 8 * (32 + 6) + 4, 0x00080007)
    h.dsp.channels[1].positions = [20, 6, 7, 8]
    h.write(reg.CONTROL, control(seq=1, place=1))
    h.apply()
    h.dsp.start_stream(32)
    h.wait_until(lambda: block.counters["visits"] >= 8)
    stop_sequencer(h, manual_lane=0)
    read_counters(h)
    read_lms_lane(h, 1)
    read_corr_lane(h, 1)
    run_modes(h)


def modes_manual(h, lane, lms=0):
    block = h.block
    h.write(reg.CONTROL, control(lms=lms, lane=lane))
    h.apply()
    h.wait_until(lambda: block.lane_sel == lane and block.step == "manual" and not block.pending)


def modes_sequenced_after(h, last, cycles):
    # sequencing applied 20 cycles after the last word, with short LMS visits until the abandoned wait is over
    h.apply(at=h.axi_slot(last + 15))
    h.dsp.start_stream(2, gap=3)
    h.run_to(last + cycles)


def modes_abandon_window(h):
    modes_manual(h, 1)
    h.write(reg.CONTROL, control(seq=1, lane=1))
    h.mark(h.now, "abandon_window")
    h.command(reg.START_WINDOW)
    request = h.dsp.send(20)
    h.wait_dsp()
    modes_sequenced_after(h, request.last_cycle, 180)
    h.check_irq()
    h.read(reg.IRQ_STATUS)
    h.read(reg.EYE_RESULT)
    stop_sequencer(h, manual_lane=1)
    h.write(reg.IRQ_STATUS, ALL)


def modes_abandon_sweep(h):
    modes_manual(h, 1)
    h.write(reg.CONTROL, control(seq=1, lane=1))
    h.mark(h.now, "abandon_sweep")
    h.command(reg.START_SWEEP)
    for _ in range(h.passes):
        h.dsp.send(20)
    h.wait_dsp()
    modes_sequenced_after(h, h.dsp.sent[-1].last_cycle, 150)
    h.check_irq()
    h.read(reg.IRQ_STATUS)
    stop_sequencer(h, manual_lane=1)
    h.write(reg.IRQ_STATUS, ALL)


def modes_start_during_init(h):
    block = h.block
    modes_manual(h, 2)
    h.mark(h.now, "start_during_init")
    h.command(reg.START_WINDOW)
    h.dsp.send(40)
    h.wait_until(lambda: not block.window_running)
    h.write(reg.CONTROL, control(seq=1, lane=2))
    h.write(reg.LANE_ENABLE, 0x04)
    h.command(reg.INIT_LANES)
    h.apply()
    h.command(reg.START_WINDOW)
    if block.step != "init" or block.apply_pending:
        raise ModelError("modes: the apply or the start misses the init")
    h.dsp.start_stream(3, gap=3)
    visits = block.counters["visits"]
    h.wait_until(lambda: block.counters["visits"] >= visits + 3)
    stop_sequencer(h, manual_lane=2)
    read_histograms(h, zero_words=1, stride=16)


def modes_start_during_switch(h):
    block = h.block
    h.write(reg.LANE_ENABLE, 0x04)
    modes_manual(h, 2, lms=1)
    h.mark(h.now, "start_during_switch")
    h.command(reg.START_WINDOW)
    h.dsp.send(40)
    h.wait_until(lambda: not block.window_running and not block.pending)
    h.write(reg.CONTROL, control(lms=1, lane=5))

    # the port sends the update of a one-word burst at t in t + 8 to t + 28, so the switch starts in t + 28
    first = h.axi_slot() + 20
    request = h.dsp.send(1, at=first)
    h.apply(at=first + 12)
    h.write(reg.CONTROL, control(seq=1, lane=5))
    copy = h.apply().issue_cycle + 5
    switch = block.busy[("lms", 0)][-1][0]
    h.command(reg.START_WINDOW, at=switch + 12)
    if request.last_cycle + 28 != switch or not switch <= copy <= switch + 15:
        raise ModelError("modes: switch at %d, copy at %d" % (switch, copy))
    h.dsp.start_stream(3, gap=3)
    visits = block.counters["visits"]
    h.wait_until(lambda: block.counters["visits"] >= visits + 2)
    stop_sequencer(h, manual_lane=2)
    read_histograms(h, zero_words=1, stride=16)


def modes_window_after_sweep(h):
    # one-word bursts 21 cycles apart store every pass at LAGS up to 40
    block = h.block
    modes_manual(h, 2)
    h.settings({
        reg.LANE_ENABLE: 0x03,
        reg.BURSTS: bursts(settle=0, window=5, passes=1, lms=1),
        reg.HISTOGRAM: 0x000F,
    })
    h.write(reg.CONTROL, control(seq=1, ctle=1, place=1))
    h.mark(h.now, "window_after_sweep")
    h.apply()
    h.dsp.start_stream(1, gap=20)
    visits = block.counters["visits"]
    h.wait_until(lambda: block.counters["visits"] > visits and block.step == "ctle_scan")
    stop_sequencer(h, manual_lane=block.lane_sel)


def modes_lms_after_sweep(h):
    # lanes initialized again, so that this phase does not depend on the visits before it
    block = h.block
    h.write(reg.CONTROL, control(lane=block.lane_sel))
    h.write(reg.LANE_ENABLE, 0x03)
    h.write(reg.BURSTS, bursts(settle=1, window=5, passes=1, lms=3))
    h.apply()
    h.wait(20)
    h.command(reg.INIT_LANES)
    h.wait_until(lambda: block.step == "manual")
    h.write(reg.CONTROL, control(seq=1, place=1))
    h.mark(h.now, "lms_after_sweep")
    h.apply()
    h.dsp.start_stream(1, gap=20)
    visits = block.counters["visits"]
    h.wait_until(lambda: block.counters["visits"] > visits and block.step == "place_settle")
    stop_sequencer(h, manual_lane=block.lane_sel)


MODES_PHASES = (modes_abandon_window, modes_abandon_sweep, modes_start_during_init, modes_start_during_switch,
                modes_window_after_sweep, modes_lms_after_sweep)


# mode changes and step counts after sweeps, from the reset settings, at the end of the placement run
def run_modes(h, phases=MODES_PHASES):
    block = h.block
    since = h.now
    h.settings({
        reg.STEPS: 0x0A0C,
        reg.ADAPT: 0x1FFFFF,
        reg.PLACEMENT: 0x01000100,
        reg.LANE_ENABLE: 0x02,
        reg.BURSTS: bursts(settle=0, window=1, passes=1, lms=1),
        reg.CTLE: 0x0C010C0C,
        reg.HISTOGRAM: 0x100F,
        reg.IRQ_ENABLE: reg.EYE_DONE | reg.SWEEP_DONE,
    })
    h.apply()
    h.wait_until(lambda: block.step == "manual")
    h.command(reg.INIT_LANES)
    h.wait(80)
    for phase in phases:
        phase(h)
    lms_marks(h, since)
    read_counters(h)


RUN_FUNCTIONS = {"workload": run_workload, "sweep": run_sweep, "lanes": run_lanes, "latency": run_latency,
                 "drops": run_drops, "histogram": run_histogram, "chain": run_chain, "resets": run_resets,
                 "registers": run_registers, "errors": run_errors, "ctle": run_ctle, "placement": run_placement}


def generate(name, lags):
    harness = Harness(lags, name)
    RUN_FUNCTIONS[name](harness)
    harness.finish()
    return harness
