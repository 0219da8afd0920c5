#!/usr/bin/env python3
"""Self-test of the reference model."""

import math
import os
import sys
import time
import traceback

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import bpc_model as model  # noqa: E402

TURN = 1 << 16


def quarter_sine():
    return [int(round(32767 * math.sin(2 * math.pi * (i + 0.5) / 2048))) & 0xFFFF for i in range(512)]


def circular_distance(a, b):
    """Distance of two angles in turns, in [-0.5, 0.5)."""
    return (a - b + 0.5) % 1.0 - 0.5


def test_rotate_cordic():
    theta = np.arange(TURN)
    angle = 2 * math.pi * theta / TURN
    for stages in (6, 8, 10):
        cos, sin = model.rotate_cordic(theta, stages)
        bound = 32000 * 2 * math.pi * (model.ANGLE_TABLE[stages - 1] + stages) / TURN + 2 * stages
        assert np.max(np.abs(cos - 32000 * np.cos(angle))) < bound
        assert np.max(np.abs(sin - 32000 * np.sin(angle))) < bound
        assert np.max(np.abs(np.hypot(cos, sin) - 32000)) < 4 * stages
        for value in (0, 0x2000, 0x4000, 0x9ABC, 0xFFFF):
            c, s = model.rotate_cordic(value, stages)
            assert abs(c - 32000 * math.cos(2 * math.pi * value / TURN)) < bound
            assert abs(s - 32000 * math.sin(2 * math.pi * value / TURN)) < bound
            assert (c, s) == (int(cos[value]), int(sin[value]))


def test_vector_cordic():
    rng = np.random.default_rng(7)
    scale = 2.0 ** rng.uniform(10, 31, 4000)
    angle = rng.uniform(0, 2 * math.pi, 4000)
    i_sum = np.clip(np.round(scale * np.cos(angle)), -2**31, 2**31 - 1).astype(np.int64)
    q_sum = np.clip(np.round(scale * np.sin(angle)), -2**31, 2**31 - 1).astype(np.int64)
    edges = np.array([-2**31, 2**31 - 1, 0, 63, -64, 2**30], dtype=np.int64)
    i_sum = np.concatenate((i_sum, edges, edges[::-1], edges))
    q_sum = np.concatenate((q_sum, edges, edges, edges[::-1]))
    for stages in (6, 8, 10):
        phase, magnitude = model.vector_cordic(i_sum, q_sum, stages)
        x0 = (i_sum >> 6).astype(float)
        y0 = (q_sum >> 6).astype(float)
        expected = np.arctan2(y0, x0) / (2 * math.pi)
        size = np.hypot(x0, y0)
        large = size > 2**12
        error = circular_distance(phase / TURN, expected)
        assert np.max(np.abs(error[large])) * TURN < model.ANGLE_TABLE[stages - 1] + stages + 2
        gain = model.cordic_gain(stages)
        relative = np.abs(magnitude[large] - gain * size[large] / 8) / (gain * size[large] / 8)
        assert np.max(relative) < 2e-3
        for k in range(0, len(i_sum), 37):
            fast = model.vector_cordic_fast(int(i_sum[k]), int(q_sum[k]), stages)
            assert fast == model.vector_cordic(int(i_sum[k]), int(q_sum[k]), stages)
            assert fast == (int(phase[k]), int(magnitude[k]))


def dds_reference(frequency, running, table, ncycles):
    """Straight per-cycle reading of the DDS equations."""
    accumulator = 0
    dac = [model.DAC_MID] * ncycles
    for n in range(ncycles):
        if n + 3 < ncycles:
            p = accumulator >> 37
            quadrant = p >> 9
            index = p & 511
            entry = table[index if quadrant in (0, 2) else 511 - index]
            entry = entry - 65536 if entry >= 32768 else entry
            signed = entry if quadrant < 2 else -entry
            signed = ((signed + 32768) & 0xFFFF) - 32768
            dac[n + 3] = ((8192 + (signed >> 2)) & 0x3FFF) if running[n] else model.DAC_MID
        accumulator = (accumulator + frequency[n]) & model.MASK48 if running[n] else 0
    return np.array(dac)


def test_dds_known_table():
    ncycles = 3000
    start_word = 0x0123456789AB
    ramp = [[0] * 256 for _ in range(6)]
    ramp[0][0] = start_word
    ramp[0][1] = (1 << 48) | (1 << 45)
    core = model.Core(8, ramp_tables=ramp, sine_tables=[quarter_sine()] * 4)
    zeros = np.zeros(ncycles, dtype=np.int64)
    schedule = [(2, "write", model.REG_DDS_CONTROL, 1),
                (3, "event", model.EVENT_RAMP_START, 1),
                (1500, "write", model.REG_DDS_CONTROL, 0),
                (1600, "write", model.REG_DDS_CONTROL, 1)]
    result = core.run(zeros, zeros, zeros, zeros, schedule)

    # Start in cycle 3: entry 0 from cycle 7, the one tick (prescale 3) in cycle 7 shows from cycle 8
    assert result.ramp_values[0, 6] == 0 and result.ramp_values[0, 7] == start_word
    assert result.ramp_values[0, 8] == start_word + (1 << 45) and result.ramp_values[0, -1] == start_word + (1 << 45)
    frequency = [int(f) for f in result.freq[0]]
    assert frequency[8] == 0 and frequency[9] == start_word and frequency[10] == start_word + (1 << 45)
    running = [1 if 2 <= n < 1500 or n >= 1600 else 0 for n in range(ncycles)]
    expected = dds_reference(frequency, running, quarter_sine(), ncycles)
    assert np.array_equal(result.dac[0], expected)
    assert np.all(result.dac[1:] == model.DAC_MID)

    # Latency: the frequency step in cycle 10 first shows at the DAC in cycle 14
    held = [start_word if n >= 9 else 0 for n in range(ncycles)]
    without_step = dds_reference(held, running, quarter_sine(), ncycles)
    first = int(np.nonzero(without_step != expected)[0][0])
    assert first == 10 + model.DDS_LATENCY

    # Close to an ideal sine of the accumulator phase
    accumulator = 0
    ideal = np.full(ncycles, 8192.0)
    for n in range(ncycles):
        if n + 3 < ncycles:
            ideal[n + 3] = 8192 + 8191.75 * math.sin(2 * math.pi * accumulator / 2**48) if running[n] else 8192
        accumulator = (accumulator + frequency[n]) & model.MASK48 if running[n] else 0
    assert np.max(np.abs(result.dac[0] - ideal)) < 30


def wrap_case(base_turns, set_point, seed):
    """Decimated samples of h = 4, 64-sample buckets, beam phase base plus jitter, gap phase 0."""
    harmonic = 4
    ncycles = 14 * 8 * 256
    ramp = [[0] * 256 for _ in range(6)]
    ramp[model.TABLE_RAMP_LO][0] = 1 << 42
    ramp[model.TABLE_SCHEDULE][0] = (set_point & 0xFFFF) << 32
    schedule = [(0, "write", model.REG_HARMONIC, harmonic - 1),
                (1, "event", model.EVENT_RAMP_START, 0x30),
                (2, "write", model.REG_CONTROL, 1)]
    zeros = np.zeros(ncycles, dtype=np.int64)
    first_run = model.Core(8, ramp_tables=ramp).run(zeros, zeros, zeros, zeros, schedule)
    phi = np.concatenate((np.zeros(model.lo_delay(8), np.int64), first_run.theta[:-model.lo_delay(8)]))
    lo_angle = 2 * math.pi * phi / TURN

    rng = np.random.default_rng(seed)
    windows = first_run.windows
    beam_phase = np.zeros(len(windows["first"]))
    beam = np.zeros(ncycles)
    for k in range(len(windows["first"])):
        beam_phase[k] = base_turns + rng.uniform(-0.02, 0.02)
        span = slice(windows["first"][k], windows["last"][k] + 1)
        beam[span] = 4000 * np.cos(lo_angle[span] - 2 * math.pi * beam_phase[k])
    gap = np.round(4000 * np.cos(lo_angle)).astype(np.int64)
    result = model.Core(8, ramp_tables=ramp).run(np.round(beam).astype(np.int64), gap, zeros, zeros, schedule)
    assert np.array_equal(result.windows["last"], windows["last"])

    # Distance of every written sample from the circular mean of its block
    per_bunch = {}
    deviations = []
    for cycle, index, bunch, turn, error, closing, sample, written in result.decimation_log:
        per_bunch.setdefault(bunch, []).append(index)
        if not written:
            continue
        block = per_bunch[bunch][-8:]
        truth = beam_phase[block]
        mean = math.atan2(np.mean(np.sin(2 * math.pi * truth)), np.mean(np.cos(2 * math.pi * truth))) / (2 * math.pi)
        decimated = sample / 8 / TURN + set_point / TURN
        deviations.append(abs(circular_distance(decimated, mean)))
    assert len(deviations) >= 4 * harmonic
    assert [w[1] for w in result.history_writes] == [d[2] for d in result.decimation_log if d[7]]
    return np.array(deviations)


def test_decimation_wrap_small_error():
    assert np.max(wrap_case(0.0625, 0, seed=3)) < 0.002


def test_decimation_wrap_near_half_turn():
    assert np.max(wrap_case(0.49, round(0.49 * TURN), seed=4)) < 0.002

    # Without the set point the per-turn errors wrap and the block sum is lost
    assert np.max(wrap_case(0.49, 0, seed=4)) > 0.1


def test_ramp_engine_schedule_table():
    ramp = [[0] * 256 for _ in range(6)]
    ramp[model.TABLE_SCHEDULE][0] = (2 << 48) | 0x1111_2222_3344
    ramp[model.TABLE_SCHEDULE][1] = (0 << 48) | 0x5555_6666_7788
    ramp[1][0] = 1000
    ramp[1][1] = (3 << 48) | 10
    ramp[1][2] = (1 << 48) | (model.MASK48 - 99)
    schedule = [(0, "write", model.REG_RAMP_PRESCALE, 1),
                (10, "event", model.EVENT_RAMP_START, 0x22)]
    zeros = np.zeros(100, dtype=np.int64)
    result = model.Core(8, ramp_tables=ramp).run(zeros, zeros, zeros, zeros, schedule)
    schedule_value = result.ramp_values[model.TABLE_SCHEDULE]
    # Prescale 1 acts as 3, so the ticks fall in cycles 14, 18, 22 and 26
    assert schedule_value[13] == 0 and schedule_value[14] == 0x1111_2222_3344
    assert schedule_value[18] == 0x1111_2222_3344 and schedule_value[19] == 0x5555_6666_7788
    assert schedule_value[-1] == 0x5555_6666_7788
    values = result.ramp_values[1]
    changes = [(n, int(values[n])) for n in range(1, 100) if values[n] != values[n - 1]]
    assert changes == [(14, 1000), (15, 1010), (19, 1020), (23, 1030), (27, 930)]
    assert result.ramp_running[1] == [(0, 0), (10, 1), (27, 0)]
    assert result.ramp_running[5] == [(0, 0), (10, 1), (19, 0)]


def core_scenario(ncycles, stages=8, extra=(), revolution=1.4e6):
    harmonic = 16
    lo_word = round(harmonic * revolution / model.CLOCK_HZ * 2**48)
    ramp = [[0] * 256 for _ in range(6)]
    for k in range(4):
        ramp[k][0] = lo_word * (k + 1) // 4
        ramp[k][1] = (5000 << 48) | 4096
    ramp[model.TABLE_RAMP_LO][0] = lo_word
    ramp[model.TABLE_SCHEDULE][0] = (0x0200 << 32) | (0x0400 << 16) | (0x20 << 8) | 0x04
    coefficients = [0] * 64
    coefficients[0] = 3000
    coefficients[1] = -2000
    coefficients[7] = 500
    core = model.Core(stages, ramp_tables=ramp, sine_tables=[quarter_sine()] * 4, coefficients=coefficients)
    rng = np.random.default_rng(11)
    angle = 2 * math.pi * lo_word / 2**48 * np.arange(ncycles)
    beam = np.round(3000 * np.cos(angle - 0.4) + rng.normal(0, 400, ncycles)).astype(np.int64)
    gap = np.round(3000 * np.cos(angle - 0.1) + rng.normal(0, 400, ncycles)).astype(np.int64)
    left = np.round(2000 * np.cos(angle) + rng.normal(0, 400, ncycles)).astype(np.int64)
    right = np.round(1700 * np.cos(angle) + rng.normal(0, 400, ncycles)).astype(np.int64)
    schedule = [(1, "write", model.REG_HARMONIC, harmonic - 1),
                (1, "write", model.REG_BUNCH_ENABLE, 0xFFFF),
                (2, "write", model.REG_DDS_CONTROL, 0x3FFF),
                (3, "event", model.EVENT_RAMP_START, 0x3F),
                (5, "write", model.REG_CONTROL, 7)]
    schedule += [(4, "write", model.REG_BUNCH_GAIN + b, 2000 + 100 * b) for b in range(16)]
    schedule += list(extra)
    return core, core.run(beam, gap, left, right, schedule)


def test_core_sanity():
    stages = 8
    ncycles = 12000
    new_coefficient = 7000
    extra = [(3000, "write", model.REG_COEFFICIENT, new_coefficient),
             (3100, "event", model.EVENT_COMMIT, 0)]
    core, result = core_scenario(ncycles, stages, extra)
    windows = result.windows
    assert np.all(result.dac[:, :3] == model.DAC_MID)
    assert np.all((result.dac >= 0) & (result.dac < 16384))
    assert len(result.overruns) == 0 and result.status & 1 == 0
    assert np.all(windows["last"] - windows["first"] + 1 >= 4)

    # Bucket sequence and staggered closing
    buckets = windows["bucket"]
    assert np.all((buckets[1:] - buckets[:-1]) % 16 == 1)
    for cycle, bunch, slot, sample in result.history_writes:
        index = int(np.nonzero(windows["last"] == cycle - model.history_write_delay(stages))[0][0])
        assert windows["bucket"][index] == bunch
        assert windows["turn"][index] == (-bunch) % 8

    # Filter results against the logged history, old bank before the commit and new after
    commit = result.commits[0]
    assert len(result.commits) == 1 and commit > 3100
    assert any(f[1] == 0 and f[4] == commit for f in result.filter_results)
    history = [[0] * 64 for _ in range(16)]
    counts = [0] * 16
    writes = iter(result.history_writes)
    pending = next(writes, None)
    for end, bunch, value, requested, started in result.filter_results:
        assert end - requested == model.FILTER_START_DELAY + model.FILTER_END_DELAY
        while pending is not None and pending[0] <= requested:
            history[pending[1]][pending[2]] = pending[3]
            counts[pending[1]] = min(counts[pending[1]] + 1, 64)
            pending = next(writes, None)
        bank = [0] * 64
        bank[:8] = [3000, -2000, 0, 0, 0, 0, 0, 500]
        if started >= commit:
            bank[0] = new_coefficient
        slot = [w for w in result.history_writes if w[1] == bunch and w[0] <= requested][-1][2]
        expected = sum(bank[a] * history[bunch][(slot - a) % 64] for a in range(counts[bunch]))
        assert value == expected

    # Phase correction follows each result by the stated latency, and the LO word by three more
    ends = {f[0] for f in result.filter_results}
    changes = np.nonzero(np.diff(result.phase_corr))[0] + 1
    assert len(changes) > 10
    offset = model.PRODUCT_DELAY + model.SUM_DELAY + model.PHASE_CORR_DELAY
    assert all(int(c) - offset in ends for c in changes)
    radial_cycles = {r[0] for r in result.radial_log if r[4] == "update"}
    lo_changes = np.nonzero(np.diff(result.freq[4]))[0] + 1
    for c in lo_changes[1:]:
        source = int(c) - model.FREQ_SUM_DELAY
        assert source in set(changes.tolist()) or source in radial_cycles

    # Loop delay from a window's last sample to the LO word
    end_to_write = model.FILTER_START_DELAY + model.FILTER_END_DELAY
    for end, bunch, value, requested, started in result.filter_results[:20]:
        last = requested - model.history_write_delay(stages)
        assert end - last + offset + model.FREQ_SUM_DELAY == model.phase_loop_delay(stages)
        assert end - requested == end_to_write

    # One radial update a turn
    updates = [r[0] for r in result.radial_log]
    assert 80 <= min(np.diff(updates)) and max(np.diff(updates)) <= 92
    assert result.status_log[-1][1] & 2 == 0


def test_ramp_timing():
    ramp = [[0] * 256 for _ in range(6)]
    ramp[0][0] = 100
    ramp[0][1] = (1000 << 48) | 7
    ramp[2][0] = 5000
    ramp[2][1:] = [(1 << 48) | 1] * 255
    ramp[3][0] = 0
    ramp[3][1] = (1000 << 48) | 7
    ramp[model.TABLE_SCHEDULE] = [(1 << 48) | (k + 1) for k in range(256)]
    start = 20
    period = 6
    schedule = [(0, "write", model.REG_RAMP_PRESCALE, period - 1),
                (start, "event", model.EVENT_RAMP_START, 0x2D),
                (start + 3 * period, "event", model.EVENT_RAMP_STOP, 0x08),
                (50, "event", model.EVENT_RAMP_START, 0x01)]
    zeros = np.zeros(1700, dtype=np.int64)
    result = model.Core(8, ramp_tables=ramp).run(zeros, zeros, zeros, zeros, schedule)
    values = result.ramp_values

    def changes(engine, high=1700):
        row = values[engine]
        return [(n, int(row[n])) for n in range(1, high) if row[n] != row[n - 1]]

    # Entry 0 from s + 4, tick k in s + k (P + 1) and its value from the cycle after
    assert changes(3) == [(27, 7), (33, 14)]
    assert values[3, 23] == 0 and values[3, 26] == 0 and values[3, -1] == 14
    assert result.ramp_running[3] == [(0, 0), (start, 1), (start + 3 * period, 0)]

    # Restart while running: the old value is held until entry 0 shows again
    assert changes(0, 70) == [(24, 100), (27, 107), (33, 114), (39, 121), (45, 128), (54, 100), (57, 107), (63, 114),
                              (69, 121)]

    # A frequency table with no duration-0 segment stops after segment 255
    last_tick = start + 255 * period
    assert values[2, last_tick] == 5254 and values[2, last_tick + 1] == 5255 and values[2, -1] == 5255
    assert result.ramp_running[2] == [(0, 0), (start, 1), (last_tick + 1, 0)]

    # A schedule table with no duration-0 entry keeps the fields of entry 255
    schedule_value = values[model.TABLE_SCHEDULE]
    assert schedule_value[23] == 0 and schedule_value[24] == 1
    for k in range(1, 256):
        assert schedule_value[start + k * period] == k and schedule_value[start + k * period + 1] == k + 1
    assert schedule_value[-1] == 256
    assert result.ramp_running[5] == [(0, 0), (start, 1), (start + 256 * period + 1, 0)]

    # The frequency register follows an engine's value by two cycles
    assert result.freq[0, 25] == 0 and result.freq[0, 26] == 100 and result.freq[0, 29] == 107


def test_bucket_edge_settings():
    harmonic = 4
    ncycles = 3000
    ramp = [[0] * 256 for _ in range(6)]
    ramp[model.TABLE_RAMP_LO][0] = 1 << 42
    base = [(0, "write", model.REG_HARMONIC, harmonic - 1),
            (1, "event", model.EVENT_RAMP_START, 0x10)]
    zeros = np.zeros(ncycles, dtype=np.int64)
    phi = model.Core(8, ramp_tables=ramp).run(zeros, zeros, zeros, zeros, base).phi
    delay = model.lo_delay(8)

    def starts(write_cycle, lead):
        window = np.zeros(ncycles, dtype=np.int64)
        window[write_cycle + lead:] = 0x2000
        before = np.concatenate(([0], phi[:-1]))
        return np.nonzero(((phi - window) & 0xFFFF) < ((before - window) & 0xFFFF))[0]

    # A harmonic change that finds the bucket counter at 2
    base_run = model.Core(8, ramp_tables=ramp).run(zeros, zeros, zeros, zeros, base)
    index = next(k for k in range(len(base_run.windows["first"]))
                 if base_run.windows["bucket"][k] == 2 and base_run.windows["first"][k] > 2000)
    harmonic_cycle = int(base_run.windows["first"][index]) + 1

    # A write whose edge moves depending on whether W is taken D cycles early
    write_cycle = next(c for c in range(1000, 1100) if not np.array_equal(starts(c, delay), starts(c, 0)))
    schedule = base + [(write_cycle, "write", model.REG_WINDOW_PHASE, 0x2000),
                       (harmonic_cycle, "write", model.REG_HARMONIC, 1)]
    result = model.Core(8, ramp_tables=ramp).run(zeros, zeros, zeros, zeros, schedule)
    firsts = result.windows["first"]
    assert np.array_equal(firsts[1:], starts(write_cycle, delay)[:len(firsts) - 1])

    # The bucket goes to 0 when b >= h - 1, with h as it stands in the cycle before the starting sample
    buckets = result.windows["bucket"]
    for k in range(1, len(firsts)):
        h = harmonic if firsts[k] <= harmonic_cycle else 2
        expected = 0 if buckets[k - 1] >= h - 1 else buckets[k - 1] + 1
        assert buckets[k] == expected
    after = int(np.nonzero(firsts >= harmonic_cycle)[0][0])
    assert buckets[after - 1] == 2 and buckets[after] == 0

    # h lowered to 2 in the last sample of a bucket 1 window sends the counter to 0, and in the next
    # window's first sample, to 2
    index = next(k for k in range(len(base_run.windows["first"]))
                 if base_run.windows["bucket"][k] == 1 and base_run.windows["first"][k] > 2000)
    start = int(base_run.windows["first"][index + 1])
    for cycle, bucket in ((start - 1, 0), (start, 2)):
        schedule = base + [(cycle, "write", model.REG_HARMONIC, 1)]
        windows = model.Core(8, ramp_tables=ramp).run(zeros, zeros, zeros, zeros, schedule).windows
        assert windows["first"][index + 1] == start
        assert windows["bucket"][index] == 1 and windows["bucket"][index + 1] == bucket


def test_short_windows():
    stages = 8
    ncycles = 9000
    delay = model.lo_delay(stages)

    # WINDOW_PHASE written just ahead of theta, right after an edge, ends that window after k samples
    extra = []
    for length, start in ((1, 3000), (2, 5000), (3, 7000)):
        _, result = core_scenario(ncycles, stages, extra)
        index = int(np.nonzero(result.windows["first"] > start)[0][0])
        edge = int(result.windows["first"][index]) - delay
        extra = extra + [(edge + 1, "write", model.REG_WINDOW_PHASE, int(result.theta[edge + length]))]
    _, result = core_scenario(ncycles, stages, extra)
    windows = result.windows
    lengths = windows["last"] - windows["first"] + 1
    short = np.nonzero(lengths < 5)[0]
    assert lengths[short].tolist() == [1, 2, 3]
    processed = np.nonzero(windows["processed"])[0]
    assert np.all(windows["issued"][processed] == 4)

    # A short window issues right after the one before it, 4 - k cycles late, and the
    # windows after it work the backlog off
    issue = windows["issue"]
    nominal = windows["last"] + model.DUMP_DELAY
    expected = nominal.copy()
    for j in processed[1:]:
        expected[j] = max(nominal[j], expected[j - 1] + model.ISSUE_CYCLES)
    assert np.array_equal(issue[processed], expected[processed])
    assert (issue[short] - nominal[short]).tolist() == [3, 2, 1]
    assert np.all(issue[short] == issue[short - 1] + model.ISSUE_CYCLES)
    assert max(issue[processed] - nominal[processed]) == 3

    # Every window is decimated and every turn's radial update made, counted from the issue
    ready = issue - model.DUMP_DELAY
    decimated = {d[1]: d[0] for d in result.decimation_log}
    due = [j for j in processed if ready[j] + model.decimate_delay(stages) < ncycles]
    assert sorted(decimated) == due
    assert all(decimated[j] == ready[j] + model.decimate_delay(stages) for j in due)
    closing = [j for j in processed if windows["bucket"][j] == 15]
    radial = [int(ready[j]) + model.radial_delay(stages) for j in closing
              if ready[j] + model.radial_update_delay(stages) < ncycles]
    assert [r[0] for r in result.radial_log] == radial


def issue_backlog(spacing, shortest=5):
    """Largest wait for issue and whether a window is ever dropped, over every sequence of windows.

    A window shorter than `shortest` samples needs a WINDOW_PHASE change within it, and the
    changes are `spacing` cycles apart or more. The state is the banks' content and the time
    since the last change, taken relative to the end of the latest window.
    """
    start = (None, None, spacing)
    seen = {start}
    stack = [start]
    longest_wait = 0
    dropped = False
    while stack:
        hold, waiting, since = stack.pop()
        for length in range(1, max(shortest, spacing) + 1):
            if length < shortest:
                change = max(1, spacing - since)
                if change > length:
                    continue
                since_next = length - change
            else:
                since_next = min(spacing, since + length)
            banks = model.IssueBanks()
            banks.hold = None if hold is None else (0, hold - length)
            banks.waiting = None if waiting is None else (1, waiting - length)
            banks.dump(2, 0)
            dropped |= any(issued == 0 for _, _, issued in banks.finished)
            if banks.waiting is not None:
                longest_wait = max(longest_wait, banks.hold[1] + model.ISSUE_CYCLES)
            state = (banks.hold[1] if banks.hold[1] > -model.ISSUE_CYCLES else None,
                     None if banks.waiting is None else banks.waiting[1], since_next)
            if state not in seen:
                seen.add(state)
                stack.append(state)
    return longest_wait, dropped


def test_issue_backlog():
    # At the top bucket rate a window without a WINDOW_PHASE change is at least 5 samples long.
    # Changes 12 cycles apart leave at most 3 cycles of wait and never drop a window, and 11
    # cycles apart can pile the backlog up until windows are dropped.
    assert issue_backlog(12) == (3, False)
    assert issue_backlog(11)[1]


def test_windows_above_top_rate():
    # At 2.5 MHz a window is 3 samples, so the backlog grows until a window ends while another
    # waits. Each window then issues four phasors or none, the waiting one of every drop is
    # marked invalid, and from the first drop on no history sample is written and no radial
    # update is made.
    stages = 8
    ncycles = 6000
    _, result = core_scenario(ncycles, stages, revolution=2.5e6)
    windows = result.windows
    processed = np.nonzero(windows["processed"])[0]
    lengths = windows["last"] - windows["first"] + 1
    assert np.count_nonzero(lengths[processed] == 3) > 0.99 * len(processed)
    issued = windows["issued"][processed]
    assert set(issued.tolist()) == {0, 4}
    assert np.count_nonzero(issued == 0) > 0.2 * len(processed)
    marked = processed[windows["invalidated"][processed]]
    assert len(marked) > 0 and np.all(windows["issued"][marked] == 4)
    ready = windows["issue"] - model.DUMP_DELAY
    due = [j for j in processed if windows["issued"][j] and ready[j] + model.decimate_delay(stages) < ncycles]
    assert sorted(d[1] for d in result.decimation_log) == due
    first_drop = int(windows["issue"][processed[issued == 0][0]])
    assert not any(d[7] for d in result.decimation_log if d[0] > first_drop + model.decimate_delay(stages))
    assert not any(r[4] == "update" for r in result.radial_log if r[0] > first_drop)


def test_latencies():
    stages = 8
    core, result = core_scenario(12000, stages)
    windows = result.windows
    gain = 0x0400

    # History write and the phase path, counted from the last sample
    checked = 0
    for end, bunch, value, requested, started in result.filter_results:
        index = int(np.nonzero(windows["last"] == requested - stages - 8)[0][0])
        assert windows["bucket"][index] == bunch
        assert started >= requested + 2 and end == started + 37
        if started != requested + 2:
            continue
        write = requested
        stored = [p for p in result.products if p[1] == bunch and p[0] <= write + 42]
        if not stored or stored[-1][0] != write + 42:
            continue
        old = [p for p in result.products if p[1] == bunch and p[0] < write + 42]
        step = stored[-1][2] - (old[-1][2] if old else 0)
        assert result.product_sum[write + 46] - result.product_sum[write + 45] == step
        assert result.product_sum[write + 45] == result.product_sum[write + 44]
        assert result.phase_corr[write + 50] == (int(result.product_sum[write + 46]) * gain) >> 12
        assert result.phase_corr[write + 49] == (int(result.product_sum[write + 45]) * gain) >> 12
        lo_step = int(result.freq[4, write + 53]) - int(result.freq[4, write + 52])
        change = (int(result.phase_corr[write + 50]) - int(result.phase_corr[write + 49])
                  + int(result.radial_corr[write + 50]) - int(result.radial_corr[write + 49]))
        assert lo_step == change << 8
        assert write + 53 - (requested - stages - 8) == model.phase_loop_delay(stages)
        checked += 1
    assert checked > 10

    # Radial path
    updates = [r for r in result.radial_log if r[4] == "update"]
    assert len(updates) > 50
    for cycle, turn, left, right, kind, error, correction in updates:
        mask = (windows["bucket"] == 15) & (windows["turn"] == turn) & (windows["last"] < cycle)
        last = int(windows["last"][mask][-1])
        assert cycle - last == stages + 34
        assert result.radial_corr[cycle] == correction
        lo_step = int(result.freq[4, cycle + 3]) - int(result.freq[4, cycle + 2])
        change = (correction - int(result.radial_corr[cycle - 1])
                  + int(result.phase_corr[cycle]) - int(result.phase_corr[cycle - 1]))
        assert lo_step == change << 8
        assert cycle + 3 - last == model.radial_loop_delay(stages)


# Without the LO phase correction the phase loop enable leaves the LO alone
NO_LO_PHASE = [(2, "write", model.REG_DDS_CONTROL, 0x2FFF)]


def test_edge_valid_count_clear_then_write():
    _, base = core_scenario(6000, extra=NO_LO_PHASE)
    write, bunch, slot, sample = next(w for w in base.history_writes if w[0] > 3000 and w[3] != 0)
    extra = NO_LO_PHASE + [(100, "write", model.REG_CONTROL, 5), (write - 1, "write", model.REG_CONTROL, 7)]
    _, result = core_scenario(6000, extra=extra)
    assert (write, bunch, slot, sample) in result.history_writes
    run = next(f for f in result.filter_results if f[3] == write)
    assert run[1] == bunch and run[2] == 3000 * sample


def test_edge_valid_count_clear_in_the_write_cycle():
    _, base = core_scenario(6000, extra=NO_LO_PHASE)
    write, bunch, slot, sample = next(w for w in base.history_writes if w[0] > 3000 and w[3] != 0)
    for rise, alone in ((write, True), (write + 1, False)):
        extra = NO_LO_PHASE + [(100, "write", model.REG_CONTROL, 5), (rise, "write", model.REG_CONTROL, 7)]
        _, result = core_scenario(6000, extra=extra)
        run = next(f for f in result.filter_results if f[3] == write)
        assert (run[2] == 3000 * sample) == alone
        later = next(f for f in result.filter_results if f[1] == bunch and f[3] > write)
        newest = next(w[3] for w in result.history_writes if w[0] == later[3])
        assert (later[2] == 3000 * newest) != alone


def test_edge_run_before_rise_stores_product():
    _, base = core_scenario(6000, extra=NO_LO_PHASE)
    end, bunch, value, requested, started = next(f for f in base.filter_results if f[4] > 3000 and f[2] != 0)
    extra = NO_LO_PHASE + [(100, "write", model.REG_CONTROL, 5), (started + 10, "write", model.REG_CONTROL, 7)]
    _, result = core_scenario(6000, extra=extra)
    product = model.saturate(((2000 + 100 * bunch) * value) >> 22, 28)
    assert product != 0
    assert all(p[2] == 0 for p in result.products if p[0] == started + 11)
    assert (started + 40, bunch, product) in result.products


def test_edge_waiting_request():
    zeros = np.zeros(50, dtype=np.int64)
    for third, overrun in ((131, True), (132, False)):
        core = model.Core(8)
        core.run(zeros, zeros, zeros, zeros)
        core._queue = []
        core.overruns = []
        core._history_write(100, 1, 5)
        core._history_write(110, 2, 5)
        core._history_write(third, 3, 5)
        assert bool(core.overruns) == overrun
        starts = sorted(item[0] for item in core._queue if item[3] == "filter_start")
        assert starts == ([102, 134] if overrun else [102, 134, 166])
        core._history_write(140, 4, 5)
        assert core.overruns[-1] == ((131, 3) if overrun else (140, 4))


def test_edge_commit_mixes_banks():
    ncycles = 11000
    _, base = core_scenario(ncycles, extra=NO_LO_PHASE)
    end, bunch, value, requested, started = next(
        f for f in base.filter_results if f[4] > 9000 and f[1] != 0 and f[4] == f[3] + model.FILTER_START_DELAY)
    swap = started + 5
    extra = NO_LO_PHASE + [
             (started - 3, "write", model.REG_COEFFICIENT + 0, 7000),
             (started - 3, "write", model.REG_COEFFICIENT + 10, 1111),
             (started - 3, "write", model.REG_COEFFICIENT + 12, 2222),
             (started + 2, "event", model.EVENT_COMMIT, 0),
             (swap, "write", model.REG_CONTROL, 5)]
    _, result = core_scenario(ncycles, extra=extra)
    assert result.commits == [swap]
    history = [0] * 64
    count = 0
    for cycle, b, slot, sample in result.history_writes:
        if b == bunch and cycle <= requested:
            history[slot] = sample
            count = min(count + 1, 64)
            newest = slot
    assert count > 12
    old = [0] * 64
    old[:8] = [3000, -2000, 0, 0, 0, 0, 0, 500]
    new = list(old)
    new[0], new[10], new[12] = 7000, 1111, 2222
    expected = 0
    for age in range(count):
        bank = old if started + age // 2 < swap else new
        expected += bank[age] * history[(newest - age) % 64]
    run = next(f for f in result.filter_results if f[4] == started)
    assert run[1] == bunch and run[2] == expected
    assert expected != value


def test_edge_radial_enable():
    ncycles = 8000
    _, base = core_scenario(ncycles)
    # the first turn holds the window that was open when the detector came on
    assert base.radial_log[0][4] == "invalid"
    update = next(r for r in base.radial_log if r[4] == "update" and r[0] > 3000)
    begin = update[0] - 25
    extra = [(begin + 5, "write", model.REG_CONTROL, 3), (begin + 6, "write", model.REG_CONTROL, 7),
             (5000, "write", model.REG_CONTROL, 3), (5500, "write", model.REG_CONTROL, 7)]
    _, result = core_scenario(ncycles, extra=extra)
    kinds = {r[0]: r[4] for r in result.radial_log}
    assert kinds[update[0]] == "dropped"
    later = sorted(c for c in kinds if c > update[0])
    assert kinds[later[0]] == "skipped" and kinds[later[1]] == "update"
    assert result.radial_corr[begin + 7] == 0
    off = [c for c in kinds if 5000 <= c - 25 < 5500]
    assert off and all(kinds[c] == "disabled" for c in off)
    after = sorted(c for c in kinds if c - 25 >= 5500)
    assert kinds[after[0]] == "skipped" and kinds[after[1]] == "update"
    assert all(r[0] - 25 < 5000 or r[0] - 25 >= 5500 for r in result.radial_log if r[4] == "update")


def radial_turn(result, turn, after, last_bunch):
    """Windows of bunches 0 to last_bunch of the first turn numbered turn that starts after the given cycle."""
    windows = result.windows
    first = next(k for k in range(len(windows["first"]))
                 if windows["first"][k] > after and windows["bucket"][k] == 0 and windows["turn"][k] == turn)
    return list(range(first, first + last_bunch + 1))


def test_radial_turn_ends_with_h_of_its_add():
    stages = 8
    ncycles = 8000
    _, base = core_scenario(ncycles, stages)
    windows = base.windows
    update = next(r for r in base.radial_log if r[4] == "update" and r[0] > 3000)
    turn = update[1]
    turn_windows = radial_turn(base, turn, update[0] - 200, 15)
    assert list(windows["bucket"][turn_windows]) == list(range(16))
    last14 = int(windows["last"][turn_windows[14]])
    added = last14 + model.radial_update_delay(stages)
    magnitudes = windows["magnitude"][:, 2]

    # h lowered to 15 in the cycle in which bunch 14 is added: that window ends the turn
    _, result = core_scenario(ncycles, stages, [(added, "write", model.REG_HARMONIC, 14)])
    ends = {r[0]: r for r in result.radial_log}
    end = ends[last14 + model.radial_delay(stages)]
    assert end[1] == turn and end[2] == int(magnitudes[turn_windows[:15]].sum())

    # One cycle later bunch 14 is added with h = 16, so the turn has no end and its bunch 15 leaves h = 15.
    # The next turn restarts from its bunch 0 window.
    _, result = core_scenario(ncycles, stages, [(added + 1, "write", model.REG_HARMONIC, 14)])
    assert list(result.windows["bucket"][turn_windows]) == list(range(16))
    assert result.windows["bucket"][turn_windows[15] + 1] == 0
    ends = [r for r in result.radial_log if r[0] > last14]
    assert ends[0][1] == (turn + 1) % 8
    following = radial_turn(result, (turn + 1) % 8, last14, 14)
    assert ends[0][0] == int(result.windows["last"][following[-1]]) + model.radial_delay(stages)
    assert ends[0][2] == int(result.windows["magnitude"][following, 2].sum())


def test_edge_radial_rise_before_bunch0():
    stages = 8
    ncycles = 8000
    _, base = core_scenario(ncycles, stages)
    windows = base.windows
    update = next(r for r in base.radial_log if r[4] == "update" and r[0] > 3000)
    last15 = update[0] - model.radial_delay(stages)
    turn_windows = radial_turn(base, (update[1] + 1) % 8, last15, 15)
    bunch0_added = int(windows["last"][turn_windows[0]]) + model.radial_update_delay(stages)
    turn_end = int(windows["last"][turn_windows[15]]) + model.radial_delay(stages)
    assert bunch0_added - 1 > last15 + model.radial_update_delay(stages)

    # The loop off for one cycle: a rise before the turn's bunch 0 window is added lets the turn count,
    # a rise in or after that cycle skips it
    for rise, kind in ((bunch0_added - 1, "update"), (bunch0_added, "skipped"), (bunch0_added + 1, "skipped")):
        extra = [(rise - 1, "write", model.REG_CONTROL, 3), (rise, "write", model.REG_CONTROL, 7)]
        _, result = core_scenario(ncycles, stages, extra)
        kinds = {r[0]: r[4] for r in result.radial_log}
        assert kinds[update[0]] == "dropped"
        assert kinds[turn_end] == kind


def test_edge_detector_drain():
    ncycles = 8000
    fall, rise = 4000, 4600
    extra = [(fall, "write", model.REG_CONTROL, 6), (rise, "write", model.REG_CONTROL, 7)]
    _, result = core_scenario(ncycles, extra=extra)
    windows = result.windows
    dump = windows["last"] + model.DUMP_DELAY
    draining = (dump >= fall) & (dump < fall + 31)
    stopped = (dump >= fall + 31) & (dump < rise)
    assert draining.any() and stopped.any()
    assert np.all(windows["processed"] == ~stopped)
    assert not windows["valid"][draining].any()
    assert any(windows["last"][k] < fall for k in np.nonzero(draining)[0])
    logged = {d[1] for d in result.decimation_log}
    assert logged.isdisjoint(np.nonzero(stopped)[0].tolist())
    assert logged >= set(np.nonzero(draining)[0].tolist())

    # Leaving out the windows of the stopped clock does not change the history
    saved = model.DETECTOR_DRAIN_CYCLES
    model.DETECTOR_DRAIN_CYCLES = ncycles
    try:
        _, always = core_scenario(ncycles, extra=extra)
    finally:
        model.DETECTOR_DRAIN_CYCLES = saved
    assert always.windows["processed"].all()
    assert always.history_writes == result.history_writes
    assert always.history == result.history


def test_short_windows():
    """WINDOW_PHASE written just ahead of the LO phase ends windows after 1, 2 and 3 samples. Every window still
    gives its four phasors, and the window before a short one counts in the decimation and the radial sums."""
    stages = 6
    harmonic = 16
    ncycles = 6000
    lo_word = round(model.MASK48 / 7.5)
    ramp = [[0] * 256 for _ in range(6)]
    ramp[model.TABLE_RAMP_LO][0] = lo_word
    ramp[model.TABLE_SCHEDULE][0] = (12 << 8) | 1
    rng = np.random.default_rng(5)
    angle = 2 * math.pi * np.arange(ncycles) / 7.5
    adc = [np.round(amplitude * np.cos(angle - shift) + rng.normal(0, 200, ncycles)).astype(np.int64)
           for amplitude, shift in ((4000, 0.3), (4000, 0.1), (3000, 0.0), (2000, 0.0))]
    base = [(1, "write", model.REG_HARMONIC, harmonic - 1),
            (1, "write", model.REG_BUNCH_ENABLE, 0xFFFF),
            (2, "event", model.EVENT_RAMP_START, 0x30),
            (3, "write", model.REG_CONTROL, 5)]
    phi = model.Core(stages, ramp_tables=ramp).run(*adc, schedule=base, ncycles=ncycles).phi
    delay = model.lo_delay(stages)

    # one write per length, each into the window that starts after the given sample
    schedule = list(base)
    wanted = {}
    for length, after in ((1, 1500), (2, 2500), (3, 3500)):
        result = model.Core(stages, ramp_tables=ramp).run(*adc, schedule=schedule, ncycles=ncycles)
        start = int(next(f for f in result.windows["first"] if f > after))
        value = (int(phi[start + length - 1]) + 1) & 0xFFFF
        schedule.append((start + length - delay, "write", model.REG_WINDOW_PHASE, value))
        wanted[start] = length
    result = model.Core(stages, ramp_tables=ramp).run(*adc, schedule=schedule, ncycles=ncycles)
    windows = result.windows
    lengths = windows["last"] - windows["first"] + 1
    found = {int(f): int(n) for f, n in zip(windows["first"], lengths) if n < 4 and f > 100}
    assert found == wanted, found

    # four phasors per window, from the mixer and integrator equations
    cos, sin = model.rotate_cordic(np.arange(1 << 16), stages)
    for k in range(1, len(windows["first"])):
        samples = slice(int(windows["first"][k]), int(windows["last"][k]) + 1)
        for phasor in range(4):
            i_sum = int(model.wrap_signed(((adc[phasor][samples] * cos[phi[samples]]) >> 6).sum(), 32))
            q_sum = int(model.wrap_signed(((adc[phasor][samples] * sin[phi[samples]]) >> 6).sum(), 32))
            assert model.vector_cordic(i_sum, q_sum, stages) == (windows["phase"][k, phasor],
                                                                 windows["magnitude"][k, phasor])

    # every window is decimated once, and every turn's sums hold each of its windows
    decimated = [entry[1] for entry in result.decimation_log]
    assert decimated == list(range(decimated[0], decimated[0] + len(decimated)))
    summed = set()
    for cycle, turn, left, right, kind, error, correction in result.radial_log:
        if kind != "update":
            continue
        closing = int(np.nonzero((windows["bucket"] == harmonic - 1) & (windows["last"] < cycle))[0][-1])
        opening = closing - harmonic + 1
        assert windows["bucket"][opening] == 0
        assert left == int(windows["magnitude"][opening:closing + 1, 2].sum())
        assert right == int(windows["magnitude"][opening:closing + 1, 3].sum())
        summed.update(range(opening, closing + 1))
    for start in wanted:
        short = int(np.nonzero(windows["first"] == start)[0][0])
        assert {short - 1, short} <= summed


def test_speed():
    started = time.perf_counter()
    core_scenario(200000)
    elapsed = time.perf_counter() - started
    print("  200000 cycles in %.1f s" % elapsed)
    assert elapsed < 30


def test_loop_delay_prediction():
    assert model.history_write_delay(8) == 16 and model.radial_update_delay(8) == 17
    assert model.radial_delay(8) == 42
    assert model.phase_loop_delay(8) == 69 and model.radial_loop_delay(8) == 45
    assert model.phase_loop_delay(10) == 71 and model.radial_loop_delay(6) == 43
    for stages in range(6, 11):
        assert model.phase_loop_delay(stages) == stages + 61
        assert model.radial_loop_delay(stages) == stages + 37
    lo_word, starts, lengths = model.bucket_lengths(16, 1.4e6)
    assert set(lengths.tolist()) == {5, 6}
    assert model.filter_contention(16, 1.4e6) == 0


if __name__ == "__main__":
    failures = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                print("PASS", name)
            except Exception as error:  # noqa: BLE001
                failures += 1
                line = traceback.extract_tb(error.__traceback__)[-1].lineno
                print("FAIL", name, "line %d" % line, repr(error))
    sys.exit(1 if failures else 0)


def test_radial_divider_busy():
    """At h = 1 two WINDOW_PHASE writes end three turns 6 samples apart. The divider works 16 cycles on the
    first turn's update, so the next two turns are skipped with STATUS bit 1 held, and the turn after them,
    a revolution later, is updated. With RADIAL_MIN above every sum no division starts and no turn is skipped."""
    stages = 6
    ncycles = 6000
    lo_word = round(1.4e6 / model.CLOCK_HZ * 2**48)
    ramp = [[0] * 256 for _ in range(6)]
    ramp[model.TABLE_RAMP_LO][0] = lo_word
    ramp[model.TABLE_SCHEDULE][0] = (12 << 8) | 1
    rng = np.random.default_rng(7)
    angle = 2 * math.pi * lo_word / 2**48 * np.arange(ncycles)
    adc = [np.round(amplitude * np.cos(angle - shift) + rng.normal(0, 200, ncycles)).astype(np.int64)
           for amplitude, shift in ((4000, 0.3), (4000, 0.1), (3000, 0.0), (2000, 0.0))]
    base = [(1, "write", model.REG_HARMONIC, 0),
            (1, "write", model.REG_BUNCH_ENABLE, 0xFFFF),
            (2, "event", model.EVENT_RAMP_START, 0x30),
            (3, "write", model.REG_CONTROL, 5)]
    phi = model.Core(stages, ramp_tables=ramp).run(*adc, schedule=base, ncycles=ncycles).phi
    delay = model.lo_delay(stages)

    def run(schedule):
        return model.Core(stages, ramp_tables=ramp).run(*adc, schedule=schedule, ncycles=ncycles)

    schedule = list(base)
    starts = []
    for after in (3000, None):
        result = run(schedule)
        start = int(next(f for f in result.windows["first"] if f > (after or starts[-1])))
        value = (int(phi[start + 5]) + 1) & 0xFFFF
        schedule.append((start + 6 - delay, "write", model.REG_WINDOW_PHASE, value))
        starts.append(start)
    result = run(schedule)
    windows = result.windows
    lengths = windows["last"] - windows["first"] + 1
    short = [int(np.nonzero(windows["first"] == start)[0][0]) for start in starts]
    assert [int(lengths[k]) for k in short] == [6, 6]

    ends = [int(windows["last"][k]) + model.radial_delay(stages) for k in (short[0] - 1, *short, short[1] + 1)]
    kinds = {r[0]: r for r in result.radial_log}
    assert [kinds[end][4] for end in ends] == ["update", "busy", "busy", "update"]
    assert np.all(result.radial_corr[ends[0]:ends[3]] == kinds[ends[0]][6])
    updates = [r[0] for r in result.radial_log if r[4] == "update"]
    assert all(b - a > model.DIVIDER_CYCLES for a, b in zip(updates, updates[1:]))
    status = [bits for cycle, bits in result.status_log if ends[0] - 40 < cycle <= ends[3]]
    assert all(not bits & 2 for bits in status)

    low = run(schedule + [(2000, "write", model.REG_RADIAL_MIN, 0x1FFFFFFF)])
    kinds = {r[0]: r[4] for r in low.radial_log}
    assert [kinds[end] for end in ends] == ["low"] * 4
