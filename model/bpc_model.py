#!/usr/bin/env python3
"""Bit-accurate reference model of the Kenitra-BPC signal path."""

import argparse
import heapq
import math

import numpy as np

CLOCK_HZ = 120e6
MASK16 = 0xFFFF
MASK48 = (1 << 48) - 1
ANGLE_TABLE = (5110, 2594, 1302, 652, 326, 163, 81, 41, 20, 10)
DEFAULT_STAGES = 6
INTEGRATION_LIMIT = 256
HISTORY_DEPTH = 64
BUNCHES = 16
TURNS_PER_BLOCK = 8
FILTER_RUN_CYCLES = 32
# Corrections and their enables to the frequency register, and ramp values to it
FREQ_SUM_DELAY = 3
RAMP_SUM_DELAY = 2
DDS_LATENCY = 4
DAC_MID = 8192

# Register addresses
REG_ID = 0x00
REG_CONTROL = 0x01
REG_STATUS = 0x02
REG_HARMONIC = 0x03
REG_WINDOW_PHASE = 0x04
REG_MAG_THRESHOLD = 0x05
REG_BUNCH_ENABLE = 0x06
REG_RADIAL_MIN = 0x07
REG_DDS_CONTROL = 0x08
REG_RAMP_PRESCALE = 0x09
REG_BUNCH_GAIN = 0x10
REG_FILTER_CYCLES = 0x31
REG_FILTER_RUNS = 0x32
REG_COEFFICIENT = 0x40

# Event codes
EVENT_RAMP_START = 0
EVENT_RAMP_STOP = 1
EVENT_COMMIT = 2

# Table targets
TABLE_RAMP_LO = 4
TABLE_SCHEDULE = 5
TABLE_SINE = 8

# Latencies in clk cycles, from the Latencies table of the arithmetic
# specification.  Those marked "+ N" grow with CORDIC_STAGES; "last sample"
# is c0, the cycle in which a window's last sample is at the ADC port.

# Last sample to the window dump (beam phasor), which the detector clock must see
DUMP_DELAY = 4
# Vector CORDIC issues of a window: beam, gap, left and right phasor
ISSUE_CYCLES = 4
# Last sample to the cycle in which the turn error is summed (+ N)
DECIMATE_DELAY_BASE = 6
# Last sample to the history write, in which the write takes its slot and count (+ N)
HISTORY_WRITE_DELAY_BASE = 8
# History write to the cycle in which port A stores its sample
PORT_A_DELAY = 1
# History write (the request) to the first lane read of a run on a free filter
FILTER_START_DELAY = 2
# First lane read of a run (ages 0 and 1) to its result y
FILTER_END_DELAY = 37
# Result y to the new stored product p_b (gain taken in the result cycle)
PRODUCT_DELAY = 3
# Stored products to the sum S
SUM_DELAY = 4
# Active set in the configuration registers to the registered masks of the gain unit and the radial loop
MASK_DELAY = 1
# Decimation of a window to the radial update that adds its magnitudes
RADIAL_SUM_DELAY = 3
# L and R are 28-bit sums
RADIAL_SUM_MASK = (1 << 28) - 1
# Sum S and gain G to the phase correction c_phi
PHASE_CORR_DELAY = 4
# Last sample of the window of bunch h-1 to the start of its radial update (+ N)
RADIAL_UPDATE_DELAY_BASE = 9
# Radial update start to the cycle in which STATUS bit 1 holds its result
RADIAL_STATUS_DELAY = 3
# Cycles after its start in which the divider of the radial update is busy
DIVIDER_CYCLES = 16
# Last sample of the window of bunch h-1 to the new c_r and e (+ N)
RADIAL_DELAY_BASE = 34
# Enable rise to the cycle in which the cleared registers read 0
RISE_CLEAR_DELAY = 1
# RAMP_START (the cycle it takes effect) to the cycle in which an engine's value holds entry 0
RAMP_START_DELAY = 4
# Cycles the detector clock runs on after the detector enable falls
DETECTOR_DRAIN_CYCLES = 31

# Event ordering inside one cycle: settings, then clears, then the datapath
_ORDER_SCHEDULE = 0
_ORDER_CLEAR = 1
_ORDER_HELD = 2
_ORDER_PIPE = 3


def lo_delay(stages=DEFAULT_STAGES):
    """Samples between the LO phase theta and the sample it is mixed with (D)."""
    return stages + 1


def decimate_delay(stages=DEFAULT_STAGES):
    return DECIMATE_DELAY_BASE + stages


def history_write_delay(stages=DEFAULT_STAGES):
    return HISTORY_WRITE_DELAY_BASE + stages


def radial_update_delay(stages=DEFAULT_STAGES):
    return RADIAL_UPDATE_DELAY_BASE + stages


def radial_delay(stages=DEFAULT_STAGES):
    return RADIAL_DELAY_BASE + stages


def phase_loop_delay(stages=DEFAULT_STAGES):
    """Cycles from a window's last ADC sample to the new frequency register, phase path, no contention."""
    return (history_write_delay(stages) + FILTER_START_DELAY + FILTER_END_DELAY
            + PRODUCT_DELAY + SUM_DELAY + PHASE_CORR_DELAY + FREQ_SUM_DELAY)


def radial_loop_delay(stages=DEFAULT_STAGES):
    """Cycles from the last ADC sample of bunch h-1 to the new frequency register, radial path."""
    return radial_delay(stages) + FREQ_SUM_DELAY


def x_init(stages):
    """Rotation start value, 32000 / K_N rounded."""
    return 29501 if stages <= 8 else 29500


def cordic_gain(stages):
    gain = 1.0
    for i in range(1, stages + 1):
        gain *= 1.0 + 2.0 ** (-2 * i - 2)
    return gain


def wrap_signed(value, bits):
    """Two's complement wrap to a signed bits-wide number (int or int64 array)."""
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def saturate(value, bits):
    """sat_n: clamp to the range of a signed bits-wide number."""
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return max(low, min(high, value))


def double_rotation_stage(x, y, i, direction, bits):
    """One constant-scale double rotation: x' = x - x>>(2i+2) - d (y>>i), y' = y - y>>(2i+2) + d (x>>i)."""
    x_next = x - (x >> (2 * i + 2)) - direction * (y >> i)
    y_next = y - (y >> (2 * i + 2)) + direction * (x >> i)
    return wrap_signed(x_next, bits), wrap_signed(y_next, bits)


def _as_array(value):
    array = np.asarray(value, dtype=np.int64)
    return array, array.ndim == 0


def rotate_cordic(theta, stages=DEFAULT_STAGES):
    """Rotation CORDIC of the LO: 16-bit angle -> (cos, sin) as 16-bit signed. Scalar or array."""
    theta, scalar = _as_array(theta)
    theta = np.atleast_1d(theta) & MASK16
    quadrant = ((theta + 0x2000) & MASK16) >> 14
    z = wrap_signed(theta - 0x4000 * quadrant, 16)
    x = np.full(theta.shape, x_init(stages), dtype=np.int64)
    y = np.zeros(theta.shape, dtype=np.int64)
    for i in range(1, stages + 1):
        direction = np.where(z >= 0, 1, -1)
        x, y = double_rotation_stage(x, y, i, direction, 18)
        z = wrap_signed(z - direction * ANGLE_TABLE[i - 1], 16)
    c = wrap_signed(x, 16)
    s = wrap_signed(y, 16)
    cos = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [c, -s, -c], s)
    sin = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [s, c, -s], -c)
    cos = wrap_signed(cos, 16)
    sin = wrap_signed(sin, 16)
    if scalar:
        return int(cos[0]), int(sin[0])
    return cos, sin


def _vector_stages(x0, y0, stages, where):
    # Octant fold
    negative = x0 < 0
    x = where(negative, -x0, x0)
    y = where(negative, -y0, y0)
    z = where(negative, 0x8000, 0)
    up = y > x
    down = ~up & (-y > x)
    x, y = where(up, y, where(down, -y, x)), where(up, -x, where(down, x, y))
    z = (z + 0x4000 * up - 0x4000 * down) & MASK16
    x = wrap_signed(x, 28)
    y = wrap_signed(y, 28)

    # Stages
    for i in range(1, stages + 1):
        direction = where(y >= 0, 1, -1)
        x, y = double_rotation_stage(x, y, i, -direction, 28)
        z = (z + direction * ANGLE_TABLE[i - 1]) & MASK16
    return z & MASK16, (x >> 3) & 0xFFFFFF


def _scalar_where(condition, when_true, when_false):
    return when_true if condition else when_false


def vector_cordic(i_sum, q_sum, stages=DEFAULT_STAGES):
    """Vector CORDIC of one phasor: 32-bit sums -> (phase 16-bit unsigned, magnitude 24-bit). Scalar or array."""
    if np.ndim(i_sum) == 0:
        x0 = wrap_signed(int(i_sum) >> 6, 28)
        y0 = wrap_signed(int(q_sum) >> 6, 28)
        return _vector_stages(x0, y0, stages, _scalar_where)
    i_sum = np.asarray(i_sum, dtype=np.int64)
    q_sum = np.asarray(q_sum, dtype=np.int64)
    x0 = wrap_signed(i_sum >> 6, 28)
    y0 = wrap_signed(q_sum >> 6, 28)
    return _vector_stages(x0, y0, stages, np.where)


def vector_cordic_fast(i_sum, q_sum, stages=DEFAULT_STAGES):
    """Scalar vector_cordic with the stages unrolled, for the core's inner loop.

    After the fold |x| and |y| stay below 2^27, so the 28-bit wraps of the
    shared stage never act and are left out here.
    """
    x = i_sum >> 6
    y = q_sum >> 6
    z = 0
    if x < 0:
        x = -x
        y = -y
        z = 0x8000
    if y > x:
        x, y = y, -x
        z += 0x4000
    elif -y > x:
        x, y = -y, x
        z -= 0x4000
    for i in range(1, stages + 1):
        shift = 2 * i + 2
        if y >= 0:
            x, y = x - (x >> shift) + (y >> i), y - (y >> shift) - (x >> i)
            z += ANGLE_TABLE[i - 1]
        else:
            x, y = x - (x >> shift) - (y >> i), y - (y >> shift) + (x >> i)
            z -= ANGLE_TABLE[i - 1]
    return z & MASK16, (x >> 3) & 0xFFFFFF


def _next_tick(reference, prescale, change_points, ncycles):
    """First cycle n > reference at which n - reference >= prescale[n] + 1, or None."""
    if reference + 1 >= ncycles:
        return None
    period = int(prescale[reference + 1]) + 1
    candidate = reference + period
    position = np.searchsorted(change_points, reference + 1, side="right")
    while position < len(change_points) and change_points[position] <= candidate:
        change = int(change_points[position])
        period = int(prescale[change]) + 1
        if change >= reference + period:
            candidate = change
            break
        candidate = reference + period
        position += 1
    if candidate >= ncycles:
        return None
    return candidate


def _step_array(ncycles, changes, initial, dtype=np.int64):
    """Per-cycle array from (cycle, value) changes in time order; the last of one cycle wins."""
    array = np.full(ncycles, initial, dtype=dtype)
    if changes:
        cycles = np.array([c for c, _ in changes], dtype=np.int64)
        values = np.array([v for _, v in changes], dtype=dtype)
        keep = cycles < ncycles
        cycles = cycles[keep]
        values = values[keep]
        if len(cycles):
            index = np.searchsorted(cycles, np.arange(ncycles), side="right") - 1
            hit = index >= 0
            array[hit] = values[index[hit]]
    return array


def _shifted(array, n0, n1, delay):
    """array[n - delay] for n in [n0, n1), zero before cycle 0."""
    out = np.zeros(n1 - n0, dtype=array.dtype)
    low = n0 - delay
    high = n1 - delay
    if high <= 0:
        return out
    start = max(low, 0)
    out[start - low:] = array[start:high]
    return out


class IssueBanks:
    """Holding and waiting banks of the integrator, which set when each window's phasors issue.

    A window whose tag reaches the integrator in cycle m (its dump) enters the holding bank at
    the end of cycle L >= m and issues its beam, gap, left and right phasors in cycles L + 1 to
    L + 4.  A window dumped while the holding bank is busy waits in the second bank.  One dumped
    while another already waits is dropped (0 phasors issued), and the waiting one is marked
    invalid (its index joins invalidated).  finished collects (index, L, phasors issued) as they
    become fixed.
    """

    def __init__(self):
        self.hold = None
        self.waiting = None
        self.finished = []
        self.invalidated = set()
        self._hold_given = False

    def _replace_hold(self, window, issued):
        if self.hold is not None and not self._hold_given:
            self.finished.append(self.hold + (issued,))
        self.hold = window
        self._hold_given = False

    def _settle(self, cycle):
        if self.waiting is not None:
            free = max(self.hold[1] + ISSUE_CYCLES, self.waiting[1] + 1)
            if free < cycle:
                self._replace_hold((self.waiting[0], free), ISSUE_CYCLES)
                self.waiting = None

    def dump(self, index, cycle):
        self._settle(cycle)
        busy = self.hold is not None and cycle < self.hold[1] + ISSUE_CYCLES
        if self.waiting is None:
            if busy:
                self.waiting = (index, cycle)
            else:
                self._replace_hold((index, cycle), ISSUE_CYCLES)
        elif busy:
            self.finished.append((index, cycle, 0))
            self.invalidated.add(self.waiting[0])
        else:
            self._replace_hold((self.waiting[0], cycle), ISSUE_CYCLES)
            self.waiting = (index, cycle)

    def fixed(self, cycle):
        """(index, L, phasors issued) of every window that no dump from `cycle` on can change."""
        self._settle(cycle)
        done, self.finished = self.finished, []
        if self.hold is not None and not self._hold_given and cycle >= self.hold[1] + ISSUE_CYCLES:
            done.append(self.hold + (ISSUE_CYCLES,))
            self._hold_given = True
        return done


class Result:
    """Everything a run produces; per-cycle arrays are indexed by clk cycle.

    dac[4][n], freq[5][n] (DDS 0 to 3, then the LO), theta[n], phi[n] (LO phase of sample n),
    ramp_values[6][n], product_sum[n] (S), phase_corr[n] (c_phi), radial_corr[n] (c_r),
    active[16][n] and gain_active[16][n], the gain unit's mask one cycle later.  Logs are lists of tuples in time order:
      windows            dict of arrays: first, last, bucket, turn, valid, processed (False
                         when dumped with the detector clock stopped), issue (cycle of the beam
                         phasor, -1 if not processed), issued (phasors issued, 4, or 0 for a
                         dropped window), invalidated (marked invalid while it waited), sums
                         (n x 8, I and Q of beam, gap, left, right), phase (n x 4), magnitude (n x 4)
      history_writes     (cycle, bunch, slot, value)
      filter_meets       (cycle, bunch, slot, kind): a write whose slot the filter reads in the
                         cycle of the write ("write cycle", made) or in the next one ("held")
      filter_results     (end cycle, bunch, y, request cycle, start cycle)
      products           (cycle, bunch, stored p_b) at every change
      decimation_log     (cycle, window index, bunch, turn, error, closing, sample, written)
      radial_log         (cycle, turn, L, R, kind, e, c_r), cycle of the result; kind is
                         "update", "low" or "invalid", or "disabled", "skipped" (first
                         turn after the enable rise), "busy" (divider busy with an earlier
                         turn) or "dropped" when nothing is stored
      status_log         (cycle, STATUS bits 2:0)
      overruns, commits, refused_writes, ramp_running
    """

    def product_at(self, bunch, cycle):
        """BUNCH_PRODUCT[bunch] as read in the given cycle (0 while the bunch is inactive)."""
        value = 0
        for when, b, stored in self.products:
            if when > cycle:
                break
            if b == bunch:
                value = stored
        return value if self.gain_active[bunch, cycle] else 0


class Core:
    """Cycle-level model of the clk domain signal path, run over a whole ADC record at once.

    Tables are given at construction: ramp_tables[k] (k = 0..5) holds 256 64-bit entries,
    sine_tables[k] (k = 0..3) holds 512 16-bit entries.  coefficients sets both banks at reset
    (64 signed values), which stands for a load and commit made before the run.
    """

    def __init__(self, stages=DEFAULT_STAGES, ramp_tables=None, sine_tables=None,
                 coefficients=None):
        if not 6 <= stages <= 10:
            raise ValueError("CORDIC_STAGES must lie in 6..10")
        self.stages = stages
        self.delay = lo_delay(stages)
        self.ramp_tables = [[0] * 256 for _ in range(6)]
        if ramp_tables is not None:
            for k, table in enumerate(ramp_tables):
                if table is not None:
                    self.ramp_tables[k] = [int(e) & ((1 << 64) - 1) for e in table] + [0] * (256 - len(table))
        self.sine_tables = [[0] * 512 for _ in range(4)]
        if sine_tables is not None:
            for k, table in enumerate(sine_tables):
                if table is not None:
                    self.sine_tables[k] = [int(e) & MASK16 for e in table] + [0] * (512 - len(table))
        self.shadow = [0] * HISTORY_DEPTH
        if coefficients is not None:
            self.shadow = [int(wrap_signed(int(c), 18)) for c in coefficients]
        self.active_bank = list(self.shadow)
        self.cos_table, self.sin_table = rotate_cordic(np.arange(1 << 16), stages)

    # Settings

    def _register_arrays(self, schedule, ncycles):
        changes = {}
        for item in schedule:
            if item[1] == "write":
                cycle, _, address, value = item
                changes.setdefault(address, []).append((cycle, int(value) & 0xFFFFFFFF))
        for address in changes:
            changes[address].sort(key=lambda entry: entry[0])

        def register(address, mask, reset=0):
            return _step_array(ncycles, [(c, v & mask) for c, v in changes.get(address, [])], reset)

        self.control = register(REG_CONTROL, 0x7)
        self.harmonic = (register(REG_HARMONIC, 0xF) + 1)
        self.window_phase = register(REG_WINDOW_PHASE, MASK16)
        self.mag_threshold = register(REG_MAG_THRESHOLD, 0xFFFFFF)
        self.bunch_enable = register(REG_BUNCH_ENABLE, 0xFFFF)
        self.radial_min = register(REG_RADIAL_MIN, 0x1FFFFFFF)
        self.dds_control = register(REG_DDS_CONTROL, 0x3FFF)
        self.prescale = np.maximum(register(REG_RAMP_PRESCALE, MASK16, 3), 3)
        bits = np.arange(BUNCHES)[:, None]
        self.active = (((self.bunch_enable[None, :] >> bits) & 1) == 1) & (bits < self.harmonic[None, :])
        self.gain_active = np.zeros_like(self.active)
        self.gain_active[:, MASK_DELAY:] = self.active[:, :-MASK_DELAY]
        # The radial sums are indexed by decimation cycle, so their mask looks ahead
        lead = RADIAL_SUM_DELAY - MASK_DELAY
        self.radial_active = np.concatenate((self.active[:, lead:], np.repeat(self.active[:, -1:], lead, axis=1)), axis=1)
        disabled = 1 - (self.control & 1)
        self.disabled_prefix = np.concatenate(([0], np.cumsum(disabled)))
        enabled_prefix = np.concatenate(([0], np.cumsum(self.control & 1)))
        cycles = np.arange(ncycles)
        drain_start = np.maximum(cycles - DETECTOR_DRAIN_CYCLES, 0)
        self.detector_clock = enabled_prefix[cycles + 1] - enabled_prefix[drain_start] > 0

    def _ramp_engines(self, schedule, ncycles):
        """Values of the six engines per cycle; they depend on the schedule and tables only."""
        tables = [list(t) for t in self.ramp_tables]
        change_points = np.nonzero(np.diff(self.prescale))[0] + 1
        per_engine = [[] for _ in range(6)]
        for order, item in enumerate(schedule):
            cycle, kind = item[0], item[1]
            if kind == "event" and item[2] in (EVENT_RAMP_START, EVENT_RAMP_STOP):
                for k in range(6):
                    if (item[3] >> k) & 1:
                        per_engine[k].append((cycle, order, "start" if item[2] == EVENT_RAMP_START else "stop", None))
            elif kind == "table" and item[2] < 6:
                per_engine[item[2]].append((cycle, order, "table", (item[3], item[4])))
        self.ramp_values = np.zeros((6, ncycles), dtype=np.int64)
        self.ramp_running = []
        for k in range(6):
            events = sorted(per_engine[k], key=lambda e: (e[0], e[1]))
            table = tables[k]
            value_changes = [(0, 0)]
            running_changes = [(0, 0)]
            running = False
            value = 0
            segment = 0
            count = 0
            duration = 0
            increment = 0
            tick = None
            position = 0

            def fetch(index):
                entry = table[index]
                return entry >> 48, entry & MASK48

            def set_running(cycle, state):
                # A start or stop overrides a stop still on its way out of the pipeline
                while running_changes and running_changes[-1][0] > cycle:
                    running_changes.pop()
                running_changes.append((cycle, state))

            while True:
                event_cycle = events[position][0] if position < len(events) else None
                if event_cycle is None and tick is None:
                    break
                if tick is not None and (event_cycle is None or tick < event_cycle):
                    # Tick
                    count += 1
                    finished = False
                    if k != TABLE_SCHEDULE:
                        value = (value + increment) & MASK48
                        value_changes.append((tick + 1, value))
                    if count == duration:
                        count = 0
                        if segment == 0xFF:
                            finished = True
                        else:
                            segment += 1
                            if k == TABLE_SCHEDULE:
                                duration, value = fetch(segment)
                                value_changes.append((tick + 1, value))
                            else:
                                duration, increment = fetch(segment)
                            finished = duration == 0
                    if finished:
                        running = False
                        set_running(tick + 1, 0)
                        tick = None
                    else:
                        tick = _next_tick(tick, self.prescale, change_points, ncycles)
                    continue
                cycle, _, kind, data = events[position]
                position += 1
                if kind == "table":
                    address, entries = data
                    for offset, entry in enumerate(entries):
                        table[address + offset] = int(entry) & ((1 << 64) - 1)
                elif kind == "stop":
                    if running:
                        running = False
                        set_running(cycle, 0)
                    tick = None
                else:
                    running = True
                    set_running(cycle, 1)
                    count = 0
                    segment = 0
                    if k == TABLE_SCHEDULE:
                        duration, value = fetch(0)
                    else:
                        value = table[0] & MASK48
                        segment = 1
                        duration, increment = fetch(1)
                    value_changes.append((cycle + RAMP_START_DELAY, value))
                    if duration == 0:
                        running = False
                        set_running(cycle + RAMP_START_DELAY, 0)
                        tick = None
                    else:
                        tick = _next_tick(cycle, self.prescale, change_points, ncycles)
            value_changes.sort(key=lambda change: change[0])
            self.ramp_values[k] = _step_array(ncycles, value_changes, 0)
            self.ramp_running.append(running_changes)
        schedule_value = self.ramp_values[TABLE_SCHEDULE]
        self.set_point = (schedule_value >> 32) & MASK16
        self.phase_gain = wrap_signed((schedule_value >> 16) & MASK16, 16)
        self.radial_kp = wrap_signed((schedule_value >> 8) & 0xFF, 8)
        self.radial_ki = wrap_signed(schedule_value & 0xFF, 8)

    # Event queue

    def _push(self, cycle, order, kind, payload=None):
        self._sequence += 1
        heapq.heappush(self._queue, (cycle, order, self._sequence, kind, payload))

    def _seed_events(self, schedule, ncycles):
        for order, item in enumerate(schedule):
            cycle, kind = item[0], item[1]
            if cycle >= ncycles:
                continue
            if kind == "write":
                self._push(cycle, _ORDER_SCHEDULE, "write", (item[2], int(item[3]) & 0xFFFFFFFF))
            elif kind == "event":
                if item[2] == EVENT_COMMIT:
                    self._push(cycle, _ORDER_SCHEDULE, "commit")
            elif kind == "table":
                if item[2] >= TABLE_SINE:
                    self._sine_writes.append((cycle, item[2] - TABLE_SINE, item[3], list(item[4])))
            elif kind == "bist":
                self._push(cycle, _ORDER_CLEAR, "clear_all")
            else:
                raise ValueError("unknown schedule item %r" % (item,))

        # Enable rises
        previous = np.concatenate(([0], self.control[:-1]))
        for cycle in np.nonzero((self.control & 2) & ~(previous & 2))[0]:
            self._push(int(cycle) + RISE_CLEAR_DELAY, _ORDER_CLEAR, "clear_all")
        self._radial_rises = np.nonzero((self.control & 4) & ~(previous & 4))[0]
        for cycle in self._radial_rises:
            self._push(int(cycle) + RISE_CLEAR_DELAY, _ORDER_CLEAR, "clear_radial")
        previous = np.concatenate(([0], self.bunch_enable[:-1]))
        rises = self.bunch_enable & ~previous
        for cycle in np.nonzero(rises)[0]:
            self._push(int(cycle) + RISE_CLEAR_DELAY, _ORDER_CLEAR, "clear_bunches", int(rises[cycle]))
        # An inactive bunch's stored product is held at zero
        for bunch, cycle in zip(*np.nonzero(self.gain_active[:, :-1] & ~self.gain_active[:, 1:])):
            self._push(int(cycle) + 1, _ORDER_CLEAR, "hold_zero", int(bunch))
        radial_enable = (self.control >> 2) & 1
        self._radial_enabled_prefix = np.concatenate(([0], np.cumsum(radial_enable)))

    def _set_status(self, cycle, bit, value):
        new = (self._status & ~(1 << bit)) | (int(value) << bit)
        if new != self._status:
            self._status = new
            self.status_log.append((cycle, new))

    def _store_product(self, cycle, bunch, value):
        if self._stored[bunch] != value:
            self._stored[bunch] = value
            self._product_changes.append((cycle, bunch, value))
            self.products.append((cycle, bunch, value))

    def _swap_coefficients(self, cycle):
        self.active_bank = list(self.shadow)
        self._bank_changes.append((cycle, self.active_bank))
        self._commit_pending = False
        self._set_status(cycle, 2, 0)
        self.commits.append(cycle)

    def _handle(self, cycle, kind, payload):
        if kind == "window":
            self._decimate(cycle, payload)
        elif kind == "history":
            self._history_write(cycle, *payload)
        elif kind == "filter_start":
            self._filter_start(cycle, *payload)
        elif kind == "filter_end":
            self._filter_end(cycle, *payload)
        elif kind == "product":
            bunch, value = payload
            self._store_product(cycle, bunch, value if self.gain_active[bunch, cycle] else 0)
        elif kind == "hold_zero":
            self._store_product(cycle, payload, 0)
        elif kind == "radial_start":
            self._radial_start(cycle, *payload)
        elif kind == "radial":
            self._radial_update(cycle, *payload)
        elif kind == "radial_status":
            self._set_status(cycle, 1, int(payload))
        elif kind == "write":
            self._register_write(cycle, *payload)
        elif kind == "commit":
            if not self._commit_pending:
                self._commit_pending = True
                self._set_status(cycle, 2, 1)
                self._commit_check(cycle)
        elif kind == "clear_all":
            for bunch in range(BUNCHES):
                if (cycle, bunch) not in self._kept_counts:
                    self._valid_count[bunch] = 0
                self._store_product(cycle, bunch, 0)
        elif kind == "clear_bunches":
            for bunch in range(BUNCHES):
                if (payload >> bunch) & 1:
                    if (cycle, bunch) not in self._kept_counts:
                        self._valid_count[bunch] = 0
                    self._store_product(cycle, bunch, 0)
        elif kind == "clear_radial":
            self._integrator = 0
            self._set_radial_correction(cycle, 0)

    def _commit_check(self, cycle):
        control = int(self.control[cycle])
        if self._commit_pending and ((control & 1) == 0 or (control & 2) == 0):
            self._swap_coefficients(cycle)

    def _register_write(self, cycle, address, value):
        if address == REG_CONTROL:
            self._commit_check(cycle)
        elif address == REG_STATUS:
            if value & 1:
                self._set_status(cycle, 0, 0)
        elif REG_BUNCH_GAIN <= address < REG_BUNCH_GAIN + BUNCHES:
            self.gains[address - REG_BUNCH_GAIN] = int(wrap_signed(value & MASK16, 16))
        elif address == REG_FILTER_CYCLES:
            self.filter_cycles = 0
        elif address == REG_FILTER_RUNS:
            self.filter_run_count = 0
        elif REG_COEFFICIENT <= address < REG_COEFFICIENT + HISTORY_DEPTH:
            if self._commit_pending:
                self.refused_writes.append((cycle, address, value))
            else:
                self.shadow[address - REG_COEFFICIENT] = int(wrap_signed(value & 0x3FFFF, 18))

    # Decimation, history and filter

    def _decimate(self, cycle, window):
        # ready is the last sample's cycle plus the window's wait for issue, and the later
        # latencies count from it. A dropped window issues no phasors.
        (index, bunch, turn, valid, ready, issued, beam_phase, gap_phase, beam_magnitude,
         left_magnitude, right_magnitude) = window
        if not issued:
            return
        error = int(wrap_signed(beam_phase - gap_phase - int(self.set_point[cycle]), 16))
        if beam_magnitude < int(self.mag_threshold[cycle]):
            error = 0
        if not valid:
            self._block_flag = [False] * BUNCHES
        self._block_sum[bunch] = int(wrap_signed(self._block_sum[bunch] + error, 19))
        closing = turn == (-bunch) % TURNS_PER_BLOCK
        sample = None
        written = False
        if closing:
            sample = self._block_sum[bunch]
            self._block_sum[bunch] = 0
            if self._block_flag[bunch] and valid:
                written = True
                self._push(ready + history_write_delay(self.stages), _ORDER_PIPE, "history", (bunch, sample))
            self._block_flag[bunch] = True
        self.decimation_log.append((cycle, index, bunch, turn, error, closing, sample, written))

        # Radial sums of the turn. The window of bunch 0 restarts them, and the
        # window of bunch h - 1 ends the turn, with h as it stands in the cycle
        # in which the window is added.
        added = cycle + RADIAL_SUM_DELAY
        if bunch == 0:
            self._radial_first = added
            self._radial_left = 0
            self._radial_right = 0
            self._radial_invalid = False
        if not valid:
            self._radial_invalid = True
        if self.radial_active[bunch, cycle]:
            self._radial_left = (self._radial_left + left_magnitude) & RADIAL_SUM_MASK
            self._radial_right = (self._radial_right + right_magnitude) & RADIAL_SUM_MASK
        if bunch == int(self.harmonic[min(added, self.ncycles - 1)]) - 1:
            self._push(ready + radial_update_delay(self.stages), _ORDER_PIPE, "radial_start",
                       (self._radial_left, self._radial_right, self._radial_invalid, turn, self._radial_first))

    def _clear_due(self, cycle, bunch):
        """Whether the phase loop enable or the bunch's enable rises in this cycle."""
        if cycle < 1 or cycle >= len(self.control):
            return False
        loop = (int(self.control[cycle]) & 2) and not (int(self.control[cycle - 1]) & 2)
        own = (int(self.bunch_enable[cycle]) >> bunch) & 1 and not (int(self.bunch_enable[cycle - 1]) >> bunch) & 1
        return bool(loop or own)

    def _filter_reads(self, cycle, bunch, slot):
        """Whether a filter run reads the given slot of the bunch in this cycle."""
        for start, run_bunch, newest in self._runs:
            k = cycle - start
            if run_bunch == bunch and 0 <= k < FILTER_RUN_CYCLES:
                lane = (newest - slot) % 2
                if (newest - 2 * k - lane) % HISTORY_DEPTH == slot:
                    return True
        return False

    def _history_write(self, cycle, bunch, sample):
        slot = self._write_slot[bunch]

        # Port A takes one write a cycle, a held write first. A write that
        # meets the filter's read of its slot in the cycle in which port A
        # stores it is held for a cycle. A run that starts in that cycle
        # reads its own newest slots, never this one.
        if cycle < self._port_a_free or self._filter_reads(cycle + PORT_A_DELAY, bunch, slot):
            if cycle >= self._port_a_free:
                self.filter_meets.append((cycle, bunch, slot, "held"))
            self._push(max(cycle + 1, self._port_a_free), _ORDER_HELD, "history", (bunch, sample))
            return
        self._port_a_free = cycle + 1
        if self._filter_reads(cycle, bunch, slot):
            self.filter_meets.append((cycle, bunch, slot, "write cycle"))

        # A clear of the bunch's count in the cycle of the write (an enable
        # that rose in this cycle) goes first, and the sample then counts as
        # the first valid one. The clear due in the next cycle leaves it.
        if self._clear_due(cycle, bunch):
            self._valid_count[bunch] = 0
            self._kept_counts.add((cycle + RISE_CLEAR_DELAY, bunch))
        self.history[bunch][slot] = sample
        self._write_slot[bunch] = (slot + 1) % HISTORY_DEPTH
        self._valid_count[bunch] = min(self._valid_count[bunch] + 1, HISTORY_DEPTH)
        self.history_writes.append((cycle, bunch, slot, sample))

        # Filter request, which arrives in the cycle its run could start.  The
        # waiting request leaves its place in the cycle its own run starts.
        start = cycle + FILTER_START_DELAY
        if self._waiting_start is not None and self._waiting_start <= start:
            self._waiting_start = None
        if self._engine_free_at <= start:
            self._engine_free_at = start + FILTER_RUN_CYCLES
            self._push(start, _ORDER_PIPE, "filter_start", (bunch, cycle, slot, self._valid_count[bunch]))
        elif self._waiting_start is None:
            start = self._engine_free_at
            self._waiting_start = start
            self._engine_free_at = start + FILTER_RUN_CYCLES
            self._push(start, _ORDER_PIPE, "filter_start", (bunch, cycle, slot, self._valid_count[bunch]))
        else:
            self.overruns.append((cycle, bunch))
            self._set_status(cycle, 0, 1)

    def _filter_start(self, cycle, bunch, requested, slot, count):
        if bunch == 0 and self._commit_pending:
            self._swap_coefficients(cycle)

        # The request carries its write's slot and valid count, so a count
        # clear between the write and the start leaves the run alone.
        samples = self.history[bunch]
        self._runs = [run for run in self._runs if run[0] + FILTER_RUN_CYCLES > cycle] + [(cycle, bunch, slot)]
        ages = [samples[(slot - age) % HISTORY_DEPTH] for age in range(count)]
        self.filter_cycles += FILTER_RUN_CYCLES
        self._push(cycle + FILTER_END_DELAY, _ORDER_PIPE, "filter_end", (bunch, ages, requested, cycle))

    def _filter_end(self, cycle, bunch, ages, requested, started):
        # Ages 2k and 2k+1 read the active bank as it stands in cycle started + k
        banks = [bank for when, bank in self._bank_changes if when <= started]
        bank = banks[-1] if banks else self._bank_changes[0][1]
        later = [(when, new) for when, new in self._bank_changes if started < when <= started + FILTER_RUN_CYCLES - 1]
        if not later:
            result = sum(c * x for c, x in zip(bank, ages))
        else:
            result = 0
            for age, sample in enumerate(ages):
                read = started + age // 2
                coefficients = bank
                for when, new in later:
                    if when <= read:
                        coefficients = new
                result += coefficients[age] * sample
        self.filter_run_count += 1
        gain = self.gains[bunch]
        product = saturate((gain * result) >> 22, 28)
        self.filter_results.append((cycle, bunch, result, requested, started))
        self._push(cycle + PRODUCT_DELAY, _ORDER_PIPE, "product", (bunch, product))

    # Radial loop

    def _set_radial_correction(self, cycle, value):
        if value != self._radial_correction:
            self._radial_correction = value
            self._radial_changes.append((cycle, value))

    def _radial_start(self, cycle, left, right, invalid, turn, first):
        finish = cycle + radial_delay(self.stages) - radial_update_delay(self.stages)
        log = (finish, turn, left, right)
        held = (self._radial_error, self._radial_correction)
        if not (self.control[cycle] >> 2) & 1:
            self.radial_log.append(log + ("disabled",) + held)
            return

        # An enable rise clears the sums, so a turn counts only if its bunch 0
        # window was added after the last rise. A window added in the cycle of
        # the rise is lost.
        rise = np.searchsorted(self._radial_rises, cycle, side="right")
        skip = rise > 0 and self._radial_rises[rise - 1] >= first
        if skip:
            self.radial_log.append(log + ("skipped",) + held)
            return

        # A turn whose update starts 1 to DIVIDER_CYCLES cycles after that of a
        # turn whose division started is skipped, and STATUS bit 1 keeps its
        # value. An enable rise clears the divider.
        if not invalid and self._divider_start is not None and 0 < cycle - self._divider_start <= DIVIDER_CYCLES:
            if not (rise > 0 and self._radial_rises[rise - 1] > self._divider_start):
                self.radial_log.append(log + ("busy",) + held)
                return

        # STATUS bit 1 follows the low-sum check: RADIAL_MIN is read two cycles
        # after the update starts and the bit changes in the cycle after that.
        # The division starts unless the sum is low.
        check = cycle + RADIAL_STATUS_DELAY
        if not invalid and check < self.ncycles:
            if self._radial_enabled_prefix[check] - self._radial_enabled_prefix[cycle] == check - cycle:
                total = left + right
                low = total < int(self.radial_min[check - 1]) or total == 0
                self._push(check, _ORDER_PIPE, "radial_status", low)
                if not low:
                    self._divider_start = cycle

        # An update is dropped if the loop is disabled before its result is stored
        high = min(finish, self.ncycles)
        if self._radial_enabled_prefix[high] - self._radial_enabled_prefix[cycle] != high - cycle:
            self.radial_log.append(log + ("dropped",) + held)
            return
        if finish < self.ncycles:
            self._push(finish, _ORDER_PIPE, "radial", (left, right, invalid, turn, int(self.radial_min[cycle + RADIAL_STATUS_DELAY - 1])))

    def _radial_update(self, cycle, left, right, invalid, turn, minimum):
        total = left + right
        if invalid:
            self.radial_log.append((cycle, turn, left, right, "invalid", self._radial_error, self._radial_correction))
            return
        if total < minimum or total == 0:
            self.radial_log.append((cycle, turn, left, right, "low", self._radial_error, self._radial_correction))
            return
        difference = left - right
        quotient = min((abs(difference) << 15) // total, 32767)
        error = quotient if difference >= 0 else -quotient
        self._radial_error = error
        self._integrator = saturate(self._integrator + int(self.radial_ki[cycle]) * error, 32)
        correction = saturate(self._integrator + ((int(self.radial_kp[cycle]) * error) << 8), 32)
        self._set_radial_correction(cycle, correction)
        self.radial_log.append((cycle, turn, left, right, "update", error, correction))

    # Main loop

    def run(self, adc_beam, adc_gap, adc_left, adc_right, schedule=(), ncycles=None):
        """Run from reset over the given ADC records (one sample a cycle) and return a Result.

        schedule items take effect in the given cycle (a register holds the new value in it):
          (cycle, "write", address, value)        register write
          (cycle, "event", code, mask)            RAMP_START, RAMP_STOP or COMMIT
          (cycle, "table", target, address, [entries])   table write
          (cycle, "bist")                         end of a memory BIST run
        """
        adc = [np.asarray(a, dtype=np.int64) for a in (adc_beam, adc_gap, adc_left, adc_right)]
        if ncycles is None:
            ncycles = len(adc[0])
        adc = [wrap_signed(a[:ncycles], 14) for a in adc]
        schedule = sorted(schedule, key=lambda item: item[0])
        stages = self.stages
        delay = self.delay

        self._register_arrays(schedule, ncycles)
        self._ramp_engines(schedule, ncycles)

        # State
        self._queue = []
        self._sequence = 0
        self._sine_writes = []
        self._status = 0
        self.status_log = []
        self.gains = [0] * BUNCHES
        self.filter_cycles = 0
        self.filter_run_count = 0
        self.refused_writes = []
        self.commits = []
        self._commit_pending = False
        self.history = [[0] * HISTORY_DEPTH for _ in range(BUNCHES)]
        self._write_slot = [0] * BUNCHES
        self._valid_count = [0] * BUNCHES
        self._block_sum = [0] * BUNCHES
        self._block_flag = [False] * BUNCHES
        self._engine_free_at = 0
        self._waiting_start = None
        self._port_a_free = 0
        self._runs = []
        self._kept_counts = set()
        self._bank_changes = [(0, self.active_bank)]
        self.ncycles = ncycles
        self._stored = [0] * BUNCHES
        self._product_changes = []
        self._radial_first = -1
        self._radial_left = 0
        self._radial_right = 0
        self._radial_invalid = False
        self._divider_start = None
        self._integrator = 0
        self._radial_correction = 0
        self._radial_error = 0
        self._radial_changes = []
        self.history_writes = []
        self.filter_meets = []
        self.filter_results = []
        self.products = []
        self.overruns = []
        self.decimation_log = []
        self.radial_log = []
        self._seed_events(schedule, ncycles)

        theta = np.zeros(ncycles, dtype=np.int64)
        freq = np.zeros((5, ncycles), dtype=np.int64)
        product_sum_raw = np.zeros(ncycles, dtype=np.int64)
        product_sum = np.zeros(ncycles, dtype=np.int64)
        phase_corr = np.zeros(ncycles, dtype=np.int64)
        radial_corr = np.zeros(ncycles, dtype=np.int64)
        integrals = np.zeros((8, ncycles + 1), dtype=np.int64)
        windows = {name: [] for name in ("first", "last", "bucket", "turn", "valid", "processed", "issue", "issued",
                                         "invalidated")}
        window_sums = []
        window_results = []

        lo_accumulator = 0
        previous_phi = 0
        window_first = 0
        bucket = 0
        turn = 0
        # A window's issue is known only at the start of the chunk after its dump, and a
        # waiting window can still be marked invalid in the cycle before its load, so the
        # chunk is kept shorter than the decimator's latency
        chunk = decimate_delay(stages) - 4
        banks = IssueBanks()
        waiting_windows = {}
        stored_at_chunk = [0] * BUNCHES
        radial_at_chunk = 0
        product_bits = np.zeros((BUNCHES, chunk), dtype=np.int64)
        phase_bits = np.array([4, 5, 6, 7, 12])[:, None]
        radial_bits = np.array([8, 9, 10, 11, 13])[:, None]
        adc = np.array(adc)
        mixed = np.zeros((8, chunk), dtype=np.int64)

        for n0 in range(0, ncycles, chunk):
            n1 = min(n0 + chunk, ncycles)
            width = n1 - n0

            # Windows whose issue is fixed, since no later window is dumped before n0 + 2
            for index, load, issued in banks.fixed(n0 + DUMP_DELAY - 2):
                payload = waiting_windows.pop(index)
                windows["issue"][index] = load + 1
                windows["issued"][index] = issued
                if index in banks.invalidated:
                    windows["invalidated"][index] = True
                    payload = payload[:3] + (False,) + payload[4:]
                ready = load + 1 - DUMP_DELAY
                cycle = ready + decimate_delay(stages)
                if cycle < n0:
                    raise RuntimeError("latency constants too small for the model's chunk")
                if cycle < ncycles:
                    self._push(cycle, _ORDER_PIPE, "window", payload[:4] + (ready, issued) + payload[4:])

            # Back end up to n1
            while self._queue and self._queue[0][0] < n1:
                cycle, _, _, kind, payload = heapq.heappop(self._queue)
                self._handle(cycle, kind, payload)

            # Stored products, sum and phase correction
            stored = product_bits[:, :width]
            stored[:] = np.array(stored_at_chunk, dtype=np.int64)[:, None]
            for cycle, bunch, value in self._product_changes:
                stored[bunch, cycle - n0:] = value
            self._product_changes = []
            stored_at_chunk = list(self._stored)
            product_sum_raw[n0:n1] = (stored * self.gain_active[:, n0:n1]).sum(axis=0)
            product_sum[n0:n1] = _shifted(product_sum_raw, n0, n1, SUM_DELAY)
            corr = (_shifted(product_sum, n0, n1, PHASE_CORR_DELAY)
                    * _shifted(self.phase_gain, n0, n1, PHASE_CORR_DELAY)) >> 12
            phase_corr[n0:n1] = saturate(corr, 32)
            radial = radial_corr[n0:n1]
            radial[:] = radial_at_chunk
            for cycle, value in self._radial_changes:
                radial[cycle - n0:] = value
            self._radial_changes = []
            radial_at_chunk = self._radial_correction

            # Frequency sum
            control = self.control[n0:n1]
            dds_control = self.dds_control[n0:n1]
            phase_term = phase_corr[n0:n1] << 8
            radial_term = radial_corr[n0:n1] << 8
            phase_enable = ((dds_control[None, :] >> phase_bits) & 1) & ((control >> 1) & 1)
            radial_enable = ((dds_control[None, :] >> radial_bits) & 1) & ((control >> 2) & 1)
            correction = phase_enable * phase_term + radial_enable * radial_term
            count = min(n1 + FREQ_SUM_DELAY, ncycles) - n0 - FREQ_SUM_DELAY
            if count > 0:
                # the ramp value joins the corrections one stage later
                ramp_start = n0 + FREQ_SUM_DELAY - RAMP_SUM_DELAY
                total = self.ramp_values[:5, ramp_start:ramp_start + count] + correction[:, :count]
                np.clip(total, 0, MASK48, out=total)
                freq[:, n0 + FREQ_SUM_DELAY:n0 + FREQ_SUM_DELAY + count] = total

            # LO accumulator
            lo_freq = freq[4, n0:n1]
            steps = np.concatenate(([0], np.cumsum(lo_freq[:-1])))
            accumulator = (lo_accumulator + steps) & MASK48
            lo_accumulator = int((accumulator[-1] + lo_freq[-1]) & MASK48)
            theta[n0:n1] = accumulator >> 32

            # Mixers
            phi = _shifted(theta, n0, n1, delay)
            cos = self.cos_table[phi]
            sin = self.sin_table[phi]
            samples = adc[:, n0:n1]
            mix = mixed[:, :width]
            mix[0::2] = (samples * cos) >> 6
            mix[1::2] = (samples * sin) >> 6
            integrals[:, n0 + 1:n1 + 1] = integrals[:, n0:n0 + 1] + np.cumsum(mix, axis=1)

            # Bucket edges
            edge_phase = _shifted(self.window_phase, n0, n1, delay)
            phi_before = np.concatenate(([previous_phi], phi[:-1]))
            starts = np.nonzero(((phi - edge_phase) & MASK16) < ((phi_before - edge_phase) & MASK16))[0]
            previous_phi = int(phi[-1])
            closed = []
            for offset in starts:
                sample = n0 + int(offset)
                closed.append((window_first, sample - 1, bucket, turn))
                harmonic = int(self.harmonic[max(sample - 1, 0)])
                if bucket >= harmonic - 1:
                    bucket = 0
                    turn = (turn + 1) % TURNS_PER_BLOCK
                else:
                    bucket += 1
                window_first = sample
            if not closed:
                continue

            # Window dumps and vector CORDIC
            first = np.array([c[0] for c in closed], dtype=np.int64)
            last = np.array([c[1] for c in closed], dtype=np.int64)
            end = np.minimum(last, first + INTEGRATION_LIMIT - 1)
            sums = wrap_signed(integrals[:, end + 1] - integrals[:, first], 32)
            guard = first - delay - 4
            valid = (guard >= 0) & (self.disabled_prefix[last + 1] - self.disabled_prefix[np.maximum(guard, 0)] == 0)

            # A window dumped while the detector drains is invalid, and one dumped
            # after its clock has stopped is never processed
            dump = np.minimum(last + DUMP_DELAY, ncycles - 1)
            valid &= (self.control[dump] & 1) == 1
            processed = self.detector_clock[dump]
            phase = np.zeros((len(closed), 4), dtype=np.int64)
            magnitude = np.zeros((len(closed), 4), dtype=np.int64)
            sum_rows = sums.T.tolist()
            for k in range(len(closed)):
                for phasor in range(4):
                    phase[k, phasor], magnitude[k, phasor] = vector_cordic_fast(
                        sum_rows[k][2 * phasor], sum_rows[k][2 * phasor + 1], stages)
            for k, (first_sample, last_sample, bunch, window_turn) in enumerate(closed):
                index = len(windows["first"])
                windows["first"].append(first_sample)
                windows["last"].append(last_sample)
                windows["bucket"].append(bunch)
                windows["turn"].append(window_turn)
                windows["valid"].append(bool(valid[k]))
                windows["processed"].append(bool(processed[k]))
                windows["issue"].append(-1)
                windows["issued"].append(0)
                windows["invalidated"].append(False)
                if processed[k]:
                    banks.dump(index, last_sample + DUMP_DELAY - 1)
                    waiting_windows[index] = (index, bunch, window_turn, bool(valid[k]),
                                              int(phase[k, 0]), int(phase[k, 1]), int(magnitude[k, 0]),
                                              int(magnitude[k, 2]), int(magnitude[k, 3]))
            window_sums.append(sums.T)
            window_results.append((phase, magnitude))

        # Issue of the windows still in the banks, beyond the run
        for index, load, issued in banks.fixed(ncycles + 4 * ISSUE_CYCLES):
            windows["issue"][index] = load + 1
            windows["issued"][index] = issued
            windows["invalidated"][index] = index in banks.invalidated

        result = Result()
        result.stages = stages
        result.ncycles = ncycles
        result.theta = theta
        result.phi = _shifted(theta, 0, ncycles, delay)
        result.freq = freq
        result.product_sum = product_sum
        result.phase_corr = phase_corr
        result.radial_corr = radial_corr
        result.ramp_values = self.ramp_values
        result.ramp_running = self.ramp_running
        result.active = self.active
        result.gain_active = self.gain_active
        result.dac = self._dds(freq, ncycles)
        count = len(windows["first"])
        result.windows = {name: np.array(values) for name, values in windows.items()}
        result.windows["sums"] = np.concatenate(window_sums) if window_sums else np.zeros((0, 8), np.int64)
        result.windows["phase"] = np.concatenate([p for p, _ in window_results]) if count else np.zeros((0, 4), np.int64)
        result.windows["magnitude"] = np.concatenate([m for _, m in window_results]) if count else np.zeros((0, 4), np.int64)
        result.history_writes = self.history_writes
        result.filter_meets = self.filter_meets
        result.filter_results = self.filter_results
        result.products = self.products
        result.overruns = self.overruns
        result.decimation_log = self.decimation_log
        result.radial_log = self.radial_log
        result.status_log = self.status_log
        result.status = self._status
        result.commits = self.commits
        result.refused_writes = self.refused_writes
        result.history = [list(h) for h in self.history]
        result.write_slot = list(self._write_slot)
        result.valid_count = list(self._valid_count)
        result.active_coefficients = list(self.active_bank)
        result.shadow_coefficients = list(self.shadow)
        result.filter_cycles = self.filter_cycles
        result.filter_runs = self.filter_run_count
        result.radial_error = self._radial_error
        result.pending_events = len(self._queue)
        return result

    # DDS

    def _dds(self, freq, ncycles):
        dac = np.full((4, ncycles), DAC_MID, dtype=np.int64)
        cycles = np.arange(ncycles)
        for channel in range(4):
            running = ((self.dds_control >> channel) & 1).astype(bool)
            step = np.where(running, freq[channel], 0).astype(np.uint64)
            prefix = np.concatenate((np.zeros(1, dtype=np.uint64), np.cumsum(step, dtype=np.uint64)))
            stopped = np.maximum.accumulate(np.where(running, -1, cycles))
            last_stop = np.concatenate(([-1], stopped[:-1]))
            accumulator = ((prefix[:ncycles] - prefix[last_stop + 1]) & np.uint64(MASK48)).astype(np.int64)
            phase = accumulator >> 37
            quadrant = phase >> 9
            address = np.where(quadrant & 1, 511 - (phase & 511), phase & 511)
            output = np.zeros(ncycles, dtype=np.int64)
            table = np.array(self.sine_tables[channel], dtype=np.int64)
            boundaries = sorted({c for c, target, _, _ in self._sine_writes if target == channel and c < ncycles})
            segment_start = 0
            writes = sorted((w for w in self._sine_writes if w[1] == channel), key=lambda w: w[0])
            position = 0
            for boundary in boundaries + [ncycles]:
                entry = wrap_signed(table[address[segment_start:boundary]], 16)
                signed = np.where(quadrant[segment_start:boundary] >= 2, wrap_signed(-entry, 16), entry)
                output[segment_start:boundary] = (DAC_MID + (signed >> 2)) & 0x3FFF
                while position < len(writes) and writes[position][0] <= boundary:
                    _, _, start, entries = writes[position]
                    table[start:start + len(entries)] = np.array(entries, dtype=np.int64) & MASK16
                    position += 1
                segment_start = boundary
            dac[channel, 3:] = np.where(running, output, DAC_MID)[:ncycles - 3]
        return dac


def bucket_lengths(harmonic, revolution_hz, turns=16):
    """Window lengths in samples over the given turns, open loop with WINDOW_PHASE = 0."""
    lo_freq = round(harmonic * revolution_hz / CLOCK_HZ * (1 << 48))
    cycles = int(math.ceil(turns * CLOCK_HZ / revolution_hz)) + 2
    phase = ((np.arange(cycles, dtype=object) * lo_freq) % (1 << 48) >> 32).astype(np.int64)
    starts = np.nonzero(phase[1:] < phase[:-1])[0] + 1
    return lo_freq, starts, np.diff(starts)


def filter_contention(harmonic, revolution_hz, stages=DEFAULT_STAGES):
    """Worst extra wait of a filter run over one round of 8 turns, in cycles."""
    _, starts, _ = bucket_lengths(harmonic, revolution_hz, turns=3 * TURNS_PER_BLOCK)
    requests = []
    for index in range(len(starts)):
        bunch = index % harmonic
        turn = (index // harmonic) % TURNS_PER_BLOCK
        if turn == (-bunch) % TURNS_PER_BLOCK:
            requests.append(int(starts[index]) - 1 + history_write_delay(stages))
    free_at = 0
    worst = 0
    for request in requests:
        start = max(request + FILTER_START_DELAY, free_at)
        worst = max(worst, start - request - FILTER_START_DELAY)
        free_at = start + FILTER_RUN_CYCLES
    return worst


def main():
    parser = argparse.ArgumentParser(description="Bucket lengths and loop delay of Kenitra-BPC")
    parser.add_argument("--harmonic", type=int, default=16, help="harmonic number h (1 to 16)")
    parser.add_argument("--frev", type=float, default=1.4e6, help="revolution frequency in Hz")
    parser.add_argument("--stages", type=int, default=DEFAULT_STAGES, help="CORDIC_STAGES (6 to 10)")
    args = parser.parse_args()
    lo_freq, _, lengths = bucket_lengths(args.harmonic, args.frev)
    values, counts = np.unique(lengths, return_counts=True)
    print("harmonic %d, revolution %.6g Hz, LO word 0x%012x" % (args.harmonic, args.frev, lo_freq))
    print("turn %.2f cycles, 8 turns %.1f cycles" % (CLOCK_HZ / args.frev, 8 * CLOCK_HZ / args.frev))
    for value, number in zip(values, counts):
        print("bucket length %d samples: %d of %d windows" % (value, number, len(lengths)))
    print("phase loop delay %d cycles, radial loop delay %d cycles (CORDIC_STAGES %d, no contention)"
          % (phase_loop_delay(args.stages), radial_loop_delay(args.stages), args.stages))
    print("worst filter wait from contention %d cycles" % filter_contention(args.harmonic, args.frev, args.stages))


if __name__ == "__main__":
    main()
