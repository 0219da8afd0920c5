Arithmetic
==========

This section defines every number that the signal path computes, bit for
bit, so that the reference model and the RTL agree exactly. ``>>>`` is an
arithmetic shift right (truncation toward minus infinity), ``sat_n`` clamps
to the range of an n-bit signed number, and angles are unsigned 16-bit
fractions of a turn (0x4000 is a quarter turn) unless called signed. N is
``CORDIC_STAGES``.

Time
----

Cycle n is the n-th period of ``clk``. A register's value "in cycle n" is
the value it holds between edges n and n+1.

LO and buckets
--------------

The LO phase accumulator ``P`` is 48 bits, cleared by reset, and never stops
(the detector's clock gate does not cover it)::

    P[n+1] = (P[n] + F_lo[n]) mod 2^48

``F_lo`` is the LO's frequency register (see Frequency sum). The rotation
CORDIC takes ``theta[n] = P[n][47:32]``. The ADC sample presented at the
port in cycle m is mixed with the LO of phase ``phi[m] = theta[m - D]``,
where ``D = N + 1``.

Sample m starts a new bucket when ``(phi[m] - W) mod 2^16 <
(phi[m-1] - W) mod 2^16``, with W the ``WINDOW_PHASE`` register as it
stands in cycle m - D (the edge search runs on theta, D cycles ahead of the
mixer). The bucket counter then steps from b to b+1, or to 0 when b >= h-1
(h as it stands in cycle m - 1), and in that case the turn counter steps from t
to (t+1) mod 8. Both counters are cleared by
reset, and they also never stop. The window of a bucket is the set of
samples from the one that starts it to the one before the next start.

Rotation CORDIC (LO)
--------------------

The quadrant ``q = ((theta + 0x2000) mod 2^16) >> 14`` and the signed residue
``z0 = theta - 0x4000 q``, read as a signed 16-bit number, lie in
[-8192, 8191]. The stages start from ``x0 = X_INIT``, ``y0 = 0`` with
X_INIT = 29501 for N = 6 to 8 and 29500 for N = 9 and 10 (32000 divided by
the CORDIC gain K_N, rounded), on 18-bit signed x and y and a 16-bit signed
z. For i = 1 to N, with ``d = +1`` if z >= 0 and -1 otherwise::

    x' = x - (x >>> (2i+2)) - d (y >>> i)
    y' = y - (y >>> (2i+2)) + d (x >>> i)
    z' = z - d T_i

``T_i = round(2 atan(2^(-i-1)) / 2 pi * 2^16)``: 5110, 2594, 1302, 652, 326,
163, 81, 41, 20, 10 for i = 1 to 10. With (c, s) = (x_N, y_N) the outputs
are (cos, sin) = (c, s), (-s, c), (-c, -s) or (s, -c) for q = 0, 1, 2, 3,
as 16-bit signed numbers.

Mixers and integrators
----------------------

For each ADC input a (beam, gap, left, right) and each sample m::

    Ia[m] = adc_a[m] * cos(phi[m])        (14 x 16 bits, signed)
    Qa[m] = adc_a[m] * sin(phi[m])

The integrator of a window sums ``Ia[m] >>> 6`` and ``Qa[m] >>> 6`` in 32-bit
accumulators over the first 256 samples of the window (later samples of a
longer window are left out). At the window's end the eight sums are
dumped with the window's bunch number (the bucket number) and turn number.

A window is valid when the detector was enabled for every sample of it and
for the D + 4 samples before its first one. Invalid windows are dumped and
processed too, but they carry a flag, see Decimation.

Vector CORDIC
-------------

Each window gives four phasors, beam, gap, left and right, issued in that
order on consecutive cycles. A window whose last sample is at the port in
cycle c0 issues its beam phasor in cycle::

    I = max(c0 + 4, I' + 4)

where I' is the beam issue of the last window before it that was not
dropped. A window whose beam phasor would follow the previous one by less
than four cycles therefore waits for that window's right phasor. Its wait
``w = I - c0 - 4`` delays every later event of the window (see Latencies).
For example, a window of 1 sample waits 3 cycles, and at h = 16 and 1.4 MHz
the two 5-sample windows after it wait 2 and 1 cycles.

A window whose wait would exceed 4 cycles is dropped. It issues no phasors,
and the window before it, which is still waiting, is issued with its valid
flag cleared. The block flags are then cleared (see Decimation) and the
radial loop skips the turn of both windows, since that turn's flag stays
set until the next window of bunch 0 (see Radial loop). Windows shorter
than 4 samples come from ``WINDOW_PHASE`` changes, or from an LO above
30 MHz. With changes at least 12 cycles apart and the LO at most at its top
rate, w never exceeds 3 and no window is dropped. For example, at h = 16 and
1.4 MHz, windows of 1, 5 and 1 samples in a row wait 3, 2 and 5 cycles, so
the third is dropped and the second marked invalid.

The input is ``x0 = I >>> 6``, ``y0 = Q >>> 6`` on 28-bit signed x and y
and a 16-bit angle z. The fold:

1. if x0 < 0: x = -x0, y = -y0, z = 0x8000; otherwise x = x0, y = y0, z = 0.
2. if y > x: (x, y) = (y, -x) and z += 0x4000; else if -y > x: (x, y) =
   (-y, x) and z -= 0x4000.

For i = 1 to N, with ``d = +1`` if y >= 0 and -1 otherwise::

    x' = x - (x >>> (2i+2)) + d (y >>> i)
    y' = y - (y >>> (2i+2)) - d (x >>> i)
    z' = z + d T_i

The phase is ``z_N mod 2^16`` and the magnitude is ``x_N >>> 3``, a 24-bit
unsigned number. The magnitude carries the CORDIC gain K_N (about 1.0847).

Decimation
----------

For bunch b in turn t, with beam phase pB, gap phase pG, beam magnitude mB
and the scheduled set point sp, the turn error is::

    e = (pB - pG - sp) mod 2^16, read as signed 16-bit
    e = 0 if mB < MAG_THRESHOLD

The error is sign-extended to 19 bits and added to the bunch's sum. Bunch b
closes its block of 8 turns in turn ``c(b) = (-b) mod 8``. At its window in
turn c(b) the sum including that window's error is the decimated sample x,
and the sum restarts from zero. Eight 16-bit errors cannot overflow 19 bits,
so the sum needs no saturation and never wraps.

Each bunch keeps a block flag. An invalid window of any bunch clears the
flags of all bunches, and reset clears them too. At a closing window the
sample is written to the history only if the bunch's flag is set and the
window is valid. After every closing window the bunch's flag is set.

History
-------

Bunch b has a 6-bit write slot w_b and a valid count v_b (0 to 64). A
decimated sample is written to slot s = w_b, which lies in history macro
``s mod 2`` at address ``32 b + s >> 1``; then w_b = (w_b + 1) mod 64 and
v_b = min(v_b + 1, 64). Reset, a BIST run, a rise of the phase loop enable
and a rise of the bunch's enable bit set v_b to 0 (w_b is kept). A rise
clears v_b at the edge that ends the cycle in which its write takes effect,
so v_b reads 0 from the next cycle.

Port A makes one write a cycle. A write takes its slot and count in the
cycle of the write, and port A stores the sample on the edge that ends the
next cycle. A write whose slot the filter reads in that next cycle is held
for one cycle and made in the next, ahead of any newer write, and its
filter request moves with it. A filter read of the slot in the cycle of the
write itself does not hold it. A write in a cycle in which the BIST hold is
high is dropped, and w_b stays as it was. A write in the cycle before the
hold rises keeps its slot, but the hold keeps its sample out of the macro.
The BIST run clears every valid count, so no filter run reads that slot.

Filter
------

Each history write of bunch b requests a filter run. Runs take 32 cycles on
two lanes and go in request order. One request can wait while a run is in
progress; a request that finds one already waiting is dropped and sets the
sticky filter overrun bit. The run for bunch b, whose write put its sample
in slot s0 and left the valid count at v, computes::

    y = sum over a = 0..63 of C[a] * x(a)

where C[a] is the active coefficient of age a (18-bit signed), x(a) is the
sample in slot (s0 - a) mod 64, sign-extended to 20 bits, and x(a) = 0 for
a >= v. y is a 44-bit signed number, computed exactly. Lane 0 takes the
even ages, which lie in macro s0 mod 2, and lane 1 the odd ages.

Gain and sum
------------

When bunch b's run ends, its stored product becomes::

    p_b = sat_28((g_b * y) >>> 22)

with g_b the bunch's 16-bit signed gain. The sum S (32 bits, which cannot
overflow) is the sum of p_b over the active bunches. The phase correction
is, with G the scheduled phase loop gain::

    c_phi = sat_32((S * G) >>> 12)

Radial loop
-----------

For each turn, L and R are the sums of the left and right magnitudes of the
active bunches (28 bits each). The window of bunch 0 restarts both sums, and
the turn ends at the window whose bunch equals h-1, with h as it stands in
the cycle in which that window is added (c0 + w + N + 9, see Latencies). For
example, a write lowering h from 16 to 15 that takes effect in the cycle in
which bunch 14 is added ends the turn at bunch 14. Taking effect a cycle
later, it leaves that turn without an end, because bunch 15 follows and no
longer matches, and the turn gets no update.

The turn's update runs after the window that ends it. It is skipped, with
the integrator and the correction held, when any window since the last
window of bunch 0 was invalid, and it is skipped with ``STATUS`` bit 1 set when L + R <
``RADIAL_MIN`` or L + R = 0. A turn whose update cycle (c0 + w + N + 9)
comes 1 to 16 cycles after that of a turn whose division started is
skipped, and ``STATUS`` bit 1 keeps its value. Otherwise bit 1 is cleared
and::

    e     = sign(L - R) * min(floor(|L - R| * 2^15 / (L + R)), 32767)
    integ = sat_32(integ + Ki * e)
    c_r   = sat_32(integ + ((Kp * e) << 8))

Kp and Ki are the scheduled 8-bit signed gains. ``integ`` and ``c_r`` are
cleared by reset and when the radial loop enable rises. The rise clears them
at the edge that ends its own cycle, so in that cycle the frequency sum still
adds the c_r held from before.

Ramp engines
------------

An engine starts in the cycle s in which its START event takes effect (the
cycle after the event's header is decoded). Its output holds entry 0 (the
start frequency, or the first schedule entry) from cycle s+4. Tick k (k = 1,
2, ...) falls in cycle s + k(P+1), with P from ``RAMP_PRESCALE`` (at least
3), and its result is the output from the cycle after the tick. A STOP in
cycle y ends the ticks from cycle y on, and a START while running restarts
the engine from entry 0. An engine of tables 0 to 4
sets its 48-bit frequency to entry 0 when it starts, then runs segment 1,
2, ...: at each tick of a segment of duration d (d ticks in all) it adds the
segment's increment (mod 2^48). A segment of duration 0 stops the engine at
the tick that would start it, and that tick adds nothing.
The loop schedule engine (table 5) applies the fields of entry 0 when it
starts and those of entry k+1 after the d_k ticks of entry k. An entry of
duration 0 applies its fields and stops the engine as it is applied (entry 0
from cycle s+4). ``RAMP_STATUS`` reads the engine stopped from the cycle
after the stopping tick, or from s+4 when entry 0 stops it. Stopped engines
hold their outputs, and reset clears them to 0. A frequency table without a
segment of duration 0 stops after segment 255, and a schedule table without
one keeps the fields of entry 255.

Frequency sum
-------------

For DDS channel k (ramp table k) and for the LO (ramp table 4)::

    f = clamp(ramp + [pe] (c_phi << 8) + [re] (c_r << 8), 0, 2^48 - 1)

where [pe] is the channel's phase correction enable AND the phase loop
enable, and [re] its radial correction enable AND the radial loop enable.
The sum takes three register stages. Corrections and enables of cycle n
give the frequency register value ``F[n+3]``, and ramp values of cycle n
give ``F[n+2]``. The first stage holds the enabled corrections
``[pe] c_phi + [re] c_r`` as a 33-bit signed number, the second the
unclamped sum with the ramp value, and the third, the clamped word F, is
the frequency register beside the accumulator that it feeds, in each DDS
channel and in the LO. An engine's value is the ``value`` register of the
engine, which changes in the cycle after the tick.

DDS
---

Each channel has a 48-bit phase accumulator A and a run bit r::

    A[n+1] = r[n] ? (A[n] + F[n]) mod 2^48 : 0

With ``p = A[n][47:37]``, the quadrant ``u = p[10:9]`` and ``i = p[8:0]``,
the sine table is read at address ``i`` for u = 0 and 2 and ``511 - i`` for
u = 1 and 3. The entry e is read as signed 16 bits, s = e for u < 2 and
s = -e (mod 2^16) for u >= 2, and::

    dac[n+3] = r[n] ? (8192 + (s >>> 2)) mod 2^14 : 8192

So a new frequency register value in cycle n first moves the DAC output in
cycle n + 4: the DDS latency is 4 cycles. Reset sets every DAC output to
8192.

Latencies
---------

The latencies below are those of the implementation, for N stages, counted
in cycles from c0, the cycle in which the last sample of a window is at the
ADC port, and w, the window's wait for issue (section Vector CORDIC). A
register named here holds its new value from the cycle given, and a value
that is taken is used as it stands in the cycle given.

======================================================  ================
event                                                   cycle
======================================================  ================
window dumped to the vector CORDIC (beam phasor)        c0 + w + 4
set point and ``MAG_THRESHOLD`` taken by the decimator  c0 + w + N + 5
history write of a closing window                       c0 + w + N + 8
sample stored by port A                                 write + 1
filter run of that write reads ages 2k and 2k+1         write + 2 + k
filter result y                                         write + 39
stored product p_b and ``BUNCH_PRODUCT[b]``             write + 42
sum S and ``PRODUCT_SUM``                               write + 46
phase correction c_phi                                  write + 50
S and G taken for c_phi of cycle n                      n - 4
radial update of a turn (window of bunch h-1)           c0 + w + N + 9
``STATUS`` bit 1 (``RADIAL_MIN`` read a cycle before)    c0 + w + N + 12
Kp and Ki taken for the radial update                   c0 + w + N + 28
radial correction c_r and ``RADIAL_ERROR``              c0 + w + N + 34
frequency register F after a change of c_phi or c_r     change + 3
======================================================  ================

So the phase loop takes N + 61 cycles (67 at N = 6) from the last window
sample to the frequency register, and the radial loop N + 37 (43 at N = 6),
for a window with w = 0.
A change of the active set reaches S five cycles after the write of
``BUNCH_ENABLE`` or ``HARMONIC`` takes effect, one more than a new product,
because the gain unit registers the set first (interface specification,
section Gains and enables).
With the DDS latency of 4 cycles, the first DAC sample that can show a new
correction is 4 cycles later.

Edge rules
----------

- A valid-count clear and a history write of the same bunch in the same
  cycle apply the clear first, so the count becomes 1.
- A filter run uses the slot and valid count of its write, so a clear in a
  later cycle, even before the run starts, leaves that run alone.
- A history write's filter request reaches the filter in the cycle after
  the write. A waiting request starts its run in the cycle of the previous
  run's last read, one cycle before its own first read. A request arriving
  in that cycle becomes the waiting request and is not an overrun.
- A filter run that has started when the phase loop enable rises still
  stores its product.
- An immediate commit (detector or phase loop disabled) while a run is in
  progress lets that run use old coefficients for its earlier ages and new
  ones for the rest. Its product is not used while the phase loop is
  disabled.
- The radial loop updates only while it is enabled. An update in progress
  when the loop is disabled is dropped. When the enable rises in cycle r,
  the turn in progress is skipped, since it was seen only in part. The next
  turn counts from its bunch 0 window, whose add (cycle c0 + w + N + 9 of that
  window) must come in cycle r + 1 or later. A window added in cycle r is
  lost, so a rise in the cycle of a bunch 0 add skips that turn, and a rise
  after the add of bunch h-1 and before that of the next bunch 0 skips none.
- After the detector enable falls, the detector's clock runs for 31 more
  cycles so that the windows in flight drain, and then stops. The windows
  dumped in that time are invalid.
