import pytest

from model import registers as reg
from model.datapath import COUNT_MAX, signed
from model.harness import Harness
from model.runs import bursts, control, word


def manual(lags=32, lane=1, lms=1, settings=None):
    h = Harness(lags, "test")
    h.release()
    h.command(reg.INIT_LANES)
    h.wait(100)
    for address, value in (settings or {}).items():
        h.write(address, value)
    h.write(reg.CONTROL, control(lms=lms, lane=lane))
    h.apply()
    h.wait_until(lambda: h.block.lane_sel == lane and h.block.step == "manual")
    h.wait(10)
    return h


def writes(h, since=0):
    return [(cycle, write) for cycle, write in enumerate(h.block.coef_log) if write is not None and cycle >= since]


def test_update_latency_and_rotation_after_reset():
    h = manual()
    request = h.dsp.send(1, at=h.now + 4)
    h.wait(60)
    t = request.last_cycle
    sent = writes(h)
    assert [cycle for cycle, _ in sent] == list(range(t + 8, t + 29))
    assert [write[1] for _, write in sent] == list(range(1, 21)) + [0]
    assert all(write[0] == 1 for _, write in sent)
    assert sent[2][1][2] == h.block.lane.ffe[3] & 0x3FF


def test_newer_update_replaces_unsent_values():
    h = manual()
    h.dsp.send(1, at=h.now + 4)
    h.dsp.send(1)
    h.wait(60)
    sent = writes(h)
    assert len(sent) == 22
    taps = [write[1] for _, write in sent]
    assert taps == list(range(1, 21)) + [0, 1]
    final = h.block.lane
    for _, (lane, tap, value) in sent[1:]:
        expected = final.ffe[tap] if tap < 16 else final.fixed if tap == 16 else final.floating[tap - 17]
        assert value == expected & 0x3FF


def test_lane_switch_schedule():
    h = manual(lms=0, lane=1)
    h.write(reg.CONTROL, control(lane=6))
    transaction = h.apply()
    strobe = transaction.issue_cycle + 4
    h.wait(40)
    s = strobe + 2
    lms_writes = sorted(cycle for (kind, bank, address), log in h.block.write_log.items() if kind == "lms"
                        for cycle, _ in log if cycle > strobe)
    assert lms_writes == list(range(s, s + 8))
    assert h.block.lane_log[s + 16] == 1
    assert h.block.lane_log[s + 17] == 6


def test_apply_waits_for_the_burst_boundary():
    h = manual(lms=0, lane=1)
    h.write(reg.CONTROL, control(lane=2))
    issue = h.axi_slot()
    request = h.dsp.send(30, at=issue)
    h.apply(at=issue)
    h.wait(80)
    last = request.last_cycle
    assert h.block.lane_log[last + 19] == 1
    assert h.block.lane_log[last + 20] == 2



def lms_write_cycles(h, since):
    return sorted(cycle for (kind, bank, address), log in h.block.write_log.items() if kind == "lms"
                  for cycle, _ in log if cycle >= since)


def test_sequencing_waits_for_a_manual_switch():
    h = manual(lms=0, lane=1, settings={reg.LANE_ENABLE: 0x21})
    h.write(reg.CONTROL, control(lane=6))
    s = h.apply().issue_cycle + 6
    h.write(reg.CONTROL, control(seq=1, lane=6))
    assert h.apply().issue_cycle + 5 <= s + 16
    h.wait(60)
    assert lms_write_cycles(h, s) == list(range(s, s + 8)) + list(range(s + 18, s + 26))
    assert h.block.lane_log[s + 17] == 6
    assert h.block.lane_log[s + 34] == 6
    assert h.block.lane_log[s + 35] == 0


def test_sequencing_waits_for_init_lanes():
    h = manual(lms=0, lane=3, settings={reg.LANE_ENABLE: 0x21})
    h.write(reg.CONTROL, control(seq=1, lane=3))
    x = h.command(reg.INIT_LANES).issue_cycle + 5
    assert h.apply().issue_cycle + 5 < x + 63
    h.wait(100)
    assert lms_write_cycles(h, x) == list(range(x, x + 64))
    assert h.block.lane_log[x + 80] == 3
    assert h.block.lane_log[x + 81] == 5

def test_command_strobe_reaches_the_core_four_cycles_after_the_write():
    for lead, counted in ((3, False), (4, True)):
        h = manual(lms=0, lane=1, settings={reg.BURSTS: bursts(window=1)})
        issue = h.axi_slot() + 10
        h.dsp.send(2, at=issue + lead)
        h.command(reg.START_WINDOW, at=issue)
        h.wait(30)
        assert h.block.accepted_log[-1][1].hist == counted


def test_lane_check_uses_the_lane_of_the_first_word_cycle():
    h = manual(lms=0, lane=1)
    h.write(reg.CONTROL, control(lane=5))
    transaction = h.apply()
    s = transaction.issue_cycle + 6
    h.dsp.send(1, lane=5, at=s + 16)
    h.dsp.send(1, lane=5, at=s + 17)
    h.dsp.send(1, lane=1, at=s + 18)
    h.wait(40)
    assert h.block.counters == {"accepted": 1, "wrong_lane": 2, "ignored": 0, "pass_drops": 0, "visits": 0}
    assert h.block.accepted_log[-1][0] == s + 17


def constant_burst(length, eq=40, dec=2):
    return [word(64, eq, dec)] * length


def test_correlation_store_layout():
    h = manual(lags=40, lms=0, lane=6, settings={reg.BURSTS: bursts(passes=1), reg.HISTOGRAM: 0x000F})
    h.command(reg.START_SWEEP)
    for _ in range(h.passes):
        h.dsp.send(0, data=constant_burst(20))
    h.wait(300)
    bank = h.block.corr_ram[1]
    base = 2 * 64
    for lag in (1, 2, 39, 40, 41, 121, 128):
        value = bank[base + (lag - 1) // 2]
        half = value >> 32 if lag % 2 == 0 else value & 0xFFFFFFFF
        assert signed(half, 32) == 8 * (160 - lag)
    assert all(value is None for value in bank[3 * 64:])
    assert h.block.counters["pass_drops"] == 0


def test_pass_drop_boundary():
    h = manual(lms=0, lane=1, settings={reg.BURSTS: bursts(passes=1), reg.HISTOGRAM: 0x000F})
    h.command(reg.START_SWEEP)
    for length in (16, 16, 15, 16):
        h.dsp.send(length)
    h.wait(300)
    assert h.block.counters["pass_drops"] == 1
    assert h.block.events & reg.PASS_DROPPED


def test_histogram_counts_back_to_back_hits():
    h = manual(lms=0, lane=1, settings={reg.BURSTS: bursts(window=2), reg.HISTOGRAM: 0x1000})
    h.command(reg.START_WINDOW)
    h.dsp.send(0, data=[word(40, 0, 2)] * 20)
    h.dsp.send(0, data=[word(40 + (i & 1), 0, 2) for i in range(9)] + [word(44 + 2 * (i % 3), 0, 2)
                                                                      for i in range(12)])
    h.wait_until(lambda: h.block.window_left == 0)
    h.read(reg.HIST_WINDOW + 8 * 20, expect=2)
    h.wait_until(lambda: not h.block.window_running)
    for bank in range(4):
        assert h.block.hist_word(bank, 20) == (25, 4)
        assert [h.block.hist_word(bank, w) for w in (21, 22, 23, 24, 25)] == [(0, 0)] + [(4, 0)] * 3 + [(0, 0)]
    assert h.read(reg.HIST_WINDOW + 8 * 20) == 25
    h.command(reg.START_WINDOW)
    h.wait(4)
    assert h.read(reg.HIST_WINDOW + 8 * 20 + 4, expect=2) == 0
    h.dsp.send(0, data=[word(60, 0, 2)] * 2)
    h.dsp.send(0, data=[word(62, 0, 2)] * 3)
    h.wait_until(lambda: not h.block.window_running)
    assert h.block.hist_word(0, 20) == (0, 0)
    assert h.block.hist_word(0, 30) == (2, 0)
    assert h.block.hist_word(0, 31) == (3, 0)


def test_histogram_count_saturates():
    h = manual(lms=0, lane=1)
    block = h.block
    block.hist_ram[2][10] = (COUNT_MAX - 1, 7)
    block.hist_valid[2][10] = True
    action = block.hist_write_action([0, 0, 20, 0], block.cycle + 1)
    action()
    action()
    assert block.hist_word(2, 10) == (COUNT_MAX, 7)


def test_chain_path_start_and_slots():
    h = manual(lms=0, lane=1, settings={reg.CHAIN: 0x01F})
    block = h.block
    block.summaries[2] = 0x1122334455667788
    base = h.now + 2
    h.chain(base, 0, 0, 0x01A, 0xAAAA)
    h.chain(base + 1, 1, 0, 0x01B, 0xBBBB)
    h.write(reg.CONTROL, control(lane=1, chain=1))
    h.apply()
    block.summaries[2] = 0x1122334455667788
    base = h.now + 2
    h.chain(base, 0, 0, 0x01A, 0xAAAA)
    h.chain(base + 1, 1, 1, 0x022, 0xCCCC)
    h.chain(base + 2, 0, 0, 0x01A, 0xDDDD)
    h.chain(base + 3, 0, 0, 0x11A, 0xEEEE)
    h.wait(10)
    out = [(cycle, word) for cycle, word in enumerate(block.chain_log) if word is not None]
    assert out[0][1] == (0, 0, 0x01A, 0xAAAA)
    assert out[1][1] == (1, 0, 0x01B, 0xBBBB)
    assert [cycle for cycle, _ in out[2:]] == [base + 3, base + 4, base + 5, base + 6]
    assert [word for _, word in out[2:]] == [(0, 0, 0x01A, 0xAAAA), (1, 1, 0x022, 0xCCCC),
                                             (0, 0, 0x01A, 0x1122334455667788), (0, 0, 0x11A, 0xEEEE)]
    assert block.freeze == 0 and block.started == 1


def test_bank_window_holding_register():
    h = manual(lms=0, lane=1)
    window = reg.LMS_WINDOW + 8 * 100
    h.write(window, 0x11111111)
    h.write(window + 4, 0x22222222, strobe=0xB, expect=2)
    h.write(window + 8 + 4, 0x22222222, expect=2)
    h.write(window + 4, 0x33333333, expect=0)
    assert h.block.lms_ram[100] == 0x3333333311111111
    h.write(window + 4, 0x44444444, expect=2)
    h.write(window, 0x55555555)
    h.write(reg.CORR_WINDOW + 8 * 100 + 4, 0x66666666, expect=2)
    assert h.block.lms_ram[100] == 0x3333333311111111
    assert h.read(window) == 0x11111111
    assert h.read(window + 4) == 0x33333333


def test_register_write_takes_effect_at_the_ready_cycle():
    h = Harness(32, "test")
    h.release()
    transaction = h.write(reg.LEVELS, 0x01020304, strobe=0x6)
    assert transaction.ready_axi == transaction.issue_cycle // 2 + 1
    assert h.read(reg.LEVELS) == 0x600203A0
    assert h.read(reg.STEPS, mask=0x1F) == 0x0C
    assert h.read(0x0070, expect=2) == 0


def test_event_wins_over_a_clear_in_the_same_cycle():
    for lead, kept in ((2, False), (3, True), (4, True)):
        h = manual(lms=0, lane=2)
        issue = h.axi_slot() + 20
        h.dsp.send(1, lane=6, at=issue + lead)
        h.write(reg.IRQ_STATUS, reg.WRONG_LANE_EVENT, at=issue)
        h.wait(20)
        assert bool(h.block.events & reg.WRONG_LANE_EVENT) == kept


def test_counters_saturate():
    h = manual(lms=0, lane=2)
    h.block.counters["wrong_lane"] = 0xFFFF
    h.block.counters["accepted"] = 0xFFFFFFFE
    h.dsp.send(1, lane=3)
    h.dsp.send(1)
    h.dsp.send(1)
    h.wait(20)
    assert h.block.counters["wrong_lane"] == 0xFFFF
    assert h.block.counters["accepted"] == 0xFFFFFFFF


def sequenced(ctle, place, lanes=0x02, settings=None):
    h = Harness(32, "test")
    h.release()
    h.command(reg.INIT_LANES)
    h.wait(100)
    values = {reg.LANE_ENABLE: lanes, reg.BURSTS: bursts(settle=1, window=1, passes=1, lms=1),
              reg.CTLE: 0x10020000 | 0x1F00, reg.HISTOGRAM: 0x100F}
    values.update(settings or {})
    for address, value in values.items():
        h.write(address, value)
    h.write(reg.CONTROL, control(seq=1, ctle=ctle, place=place))
    h.apply()
    h.dsp.start_stream(20)
    return h


def test_ctle_trial_and_lms_timers():
    h = sequenced(ctle=1, place=0)
    block = h.block
    h.wait_until(lambda: block.counters["visits"] >= 1)
    window = [t for t, flags in block.accepted_log if flags.hist]
    ends = [r.last_cycle for r in h.dsp.sent if r.first_cycle in window]
    ctle_writes = [cycle for cycle, write in writes(h) if write[1] == 25]
    assert ctle_writes[1:] == [t + 161 for t in ends]
    lms_first = [t for t, flags in block.accepted_log if flags.lms][0]
    assert lms_first >= ends[-1] + 160
    assert not [t for t, flags in block.accepted_log if ends[-1] < t < ends[-1] + 160]
    lms_end = block.lms_bursts[0]
    assert block.status_log[reg.VISITS][1][0] == lms_end + 9


def test_placement_timers():
    h = sequenced(ctle=0, place=1)
    block = h.block
    h.wait_until(lambda: block.counters["visits"] >= 1)
    lms_end = block.lms_bursts[0]
    floating = [cycle for cycle, write in writes(h) if 17 <= write[1] <= 20 and write[2] == 0]
    assert min(floating) >= lms_end + 8
    sweep = [t for t, flags in block.accepted_log if flags.corr]
    settle = [t for t, flags in block.accepted_log if not flags.corr and not flags.lms]
    assert settle[0] >= lms_end + 8
    last = max(r.last_cycle for r in h.dsp.sent if r.first_cycle in sweep)
    decision = block.decisions[0][0]
    assert decision == last + 127
    h.wait(10)
    after = writes(h, last + 1)
    assert after[0][0] == last + 129
    assert block.status_log[reg.VISITS][1][0] == last + 129


@pytest.mark.parametrize("lags", [24, 32, 40])
def test_capability(lags):
    h = Harness(lags, "test")
    h.release()
    assert h.read(reg.CAPABILITY) == lags | -(-128 // lags) << 8


def test_clear_counters_keeps_a_count_of_its_own_cycle():
    for lead, left in ((2, 0), (3, 1)):
        h = manual(lms=0, lane=2)
        h.dsp.send(1, lane=6)
        h.wait(10)
        issue = h.axi_slot() + 20
        h.dsp.send(1, lane=6, at=issue + lead)
        h.command(reg.CLEAR_COUNTERS, at=issue)
        h.wait(20)
        assert h.block.counters["wrong_lane"] == left


def test_axi_reset_ends_a_bank_read_that_waits_for_a_snapshot():
    h = manual(lms=0, lane=1, settings={reg.BURSTS: bursts(passes=1), reg.HISTOGRAM: 0x000F})
    h.command(reg.START_SWEEP)
    passes = [h.dsp.send(16) for _ in range(h.passes)]
    h.wait_until(lambda: passes[0].last_cycle is not None)
    issue = passes[0].last_cycle + 12
    issue += issue % 2
    stale = h.begin(False, reg.CORR_WINDOW + 8 * 65 + 4, at=issue)
    h.reset("axi", 0, issue + 12)
    h.reset("axi", 1, issue + 16)
    h.drop(stale)
    assert stale.dropped and stale.response is None and stale.access.served is None
    fresh = h.complete(h.begin(False, reg.LMS_WINDOW + 8 * (32 + 6), at=issue + 20))
    assert fresh.access.arrival >= stale.access.served + 4
    assert fresh.response == 0 and fresh.read_data == 0x00030002


def test_a_read_waiting_with_a_write_follows_its_response():
    h = manual(lms=0, lane=2)
    h.dsp.send(1, lane=5)
    h.wait(20)
    assert h.block.events & reg.WRONG_LANE_EVENT
    write, read = h.write_read(reg.IRQ_STATUS, reg.WRONG_LANE_EVENT, reg.IRQ_STATUS)
    assert read.ready_axi == (write.end_cycle - 1) // 2 + 2
    assert read.read_data & reg.WRONG_LANE_EVENT == 0
    window = reg.LMS_WINDOW + 8 * 100
    h.write(window, 0x11111111)
    h.write(window + 4, 0x22222222)
    write, read = h.write_read(window, 0x33333333, window)
    assert read.read_data == 0x11111111 and h.block.holding[3] == 0x33333333
    write, read = h.write_read(window + 4, 0x44444444, window)
    assert read.read_data == 0x33333333


def test_apply_waits_for_a_gap_between_back_to_back_bursts():
    h = manual(lms=0, lane=1)
    h.write(reg.CONTROL, control(lane=4))
    first = h.axi_slot() + 10
    for index in range(40):
        h.dsp.send(8, at=first + 8 * index)
    gap = first + 320
    for index in range(4):
        h.dsp.send(8, at=gap + 1 + 8 * index)
    h.apply(at=first + 20)
    h.wait(200)
    assert h.block.apply_pending and h.block.lane_sel == 1
    h.wait_until(lambda: h.block.lane_sel == 4)
    assert h.now == gap + 19


@pytest.mark.parametrize("command", [reg.START_WINDOW, reg.START_SWEEP])
def test_sequencing_abandons_a_manual_scan_or_sweep_wait(command):
    h = manual(lms=0, lane=1, settings={reg.LANE_ENABLE: 0x02, reg.BURSTS: bursts(settle=0, window=1, passes=1, lms=1)})
    h.write(reg.CONTROL, control(seq=1, lane=1))
    h.command(command)
    for _ in range(h.passes if command == reg.START_SWEEP else 1):
        h.dsp.send(20)
    h.wait_dsp()
    last = h.dsp.sent[-1].last_cycle
    h.apply(at=h.axi_slot(last + 15))
    h.dsp.start_stream(2, gap=3)
    h.run_to(last + 200)
    assert h.block.counters["visits"] > 0
    assert not h.block.events & (reg.EYE_DONE | reg.SWEEP_DONE)
    assert h.block.eye_result == (0, 0) and not h.block.eye_log


def test_a_start_after_sequencing_is_applied_during_an_init_is_ignored():
    h = manual(lms=0, lane=2, settings={reg.BURSTS: bursts(settle=0, window=1, passes=1, lms=1)})
    h.command(reg.START_WINDOW)
    h.dsp.send(40)
    h.wait_until(lambda: not h.block.window_running)
    counts = [list(bank) for bank in h.block.hist_ram]
    valid = [list(bank) for bank in h.block.hist_valid]
    h.write(reg.CONTROL, control(seq=1, lane=2))
    h.write(reg.LANE_ENABLE, 0x04)
    h.command(reg.INIT_LANES)
    h.apply()
    h.command(reg.START_WINDOW | reg.START_SWEEP)
    assert h.block.step == "init" and h.block.mode == "manual"
    assert not h.block.window_running and not h.block.sweep_running
    h.dsp.start_stream(3, gap=3)
    h.wait_until(lambda: h.block.counters["visits"] >= 2)
    assert h.block.hist_valid == valid and h.block.hist_ram == counts
    assert not h.block.hist_counting(h.now)
