=========================
Kenitra-BPC specification
=========================

Kenitra-BPC (top module ``kenitra_bpc``) is the digital core of the
low-level RF ASIC of one synchrotron ring. It mixes four 14-bit ADC streams
(beam pickup, reference-cavity gap, left and right radial plates) with a
shared local oscillator, measures the phase and magnitude of up to 16
bunches, and closes two loops. The phase loop filters the beam-minus-gap
phase of every bunch and the radial loop acts on the radial position error.
Both corrections are added to ramp-interpolated frequencies that drive four
DDS channels and their 14-bit DACs. The host configures the core, loads its
tables and sends timing events over a 16-bit packet link.

The core is implemented flat in IHP SG13G2 at 120 MHz. It holds about
73,000 standard cells and 12 SRAM macros. A partition would add abstracts,
a second IR budget and antenna work at its edges without any timing benefit,
so the whole design is one level. What is seen at the pins, in the packets
and in the registers is specified in the interface specification. The
arithmetic of the signal path is given bit for bit in the section
Arithmetic at the end of this document.

The RTL was frozen at commit 310bdb0, once the testbench passed every run
and reached 97.8% of the lines and 95.4% of the branches. The placement
report then showed the worst setup paths to be pipelining in the phase
gain, the radial PI, the ramp engines and the frequency sum, so those units
were re-pipelined (the phase loop grew from 61 to 64 cycles and the radial
loop from 40 to 42), and the freeze moved to commit da22b45. A later RTL change needs a reason from a
report, a review or a failing test. These came after the freeze:

========  ==========================================================  ==============================
commit    change                                                      reason
========  ==========================================================  ==============================
ae90ae2   BIST read data registered behind each macro before the      placement, setup -0.53 ns at
          compare                                                     the history BIST compares
0ce923e   root gate enables driven from flops                         tree repair, setup -0.92 ns at
                                                                      the filter gate's enable
bde1c42   three more root gates (register bus, history, frequency     idle power 41% of the virus
to        sum), bank gates under the bus gate, idle link FIFOs,       on the tree-built netlist
9b79a81   MBIST sequencer and response encoder gated                  (own script)
ed1fe88   merge of both, filter gate also woken by the schedule       merge of the two changes
          engine and BIST
9e7c2ef   ``clk_ramp`` opened only by ramp-table requests, memory     idle power 27.5% of the virus
to        wrappers' BIST read and control registers gated             on the first routed database
0d93674                                                               (own script)
bfbb065   frequency sum's clamp stage moved into the DDS channels     sign-off of the third routed
          and the LO, beside each accumulator                         pass, setup -0.263 ns at DDS
                                                                      1's accumulator
52b7d79   leaf gates on the decoder's input, header and entry         idle power 21.01% of the virus
          registers, the link FIFO pointers and framing, the DDS      on the third routed pass (own
          handshakes, the discard counter and the TAP's shift         script)
          registers; the LO's window and drain flops on ``clk_det``
6b6bfdb   detector integrator's window-start select moved after the   tree repair, setup -0.46 ns at
          adder                                                       the integrator's holding bank
8af6291   frequency sum in three stages (enabled corrections, sum     sign-off of the release, setup
          with the ramp value, frequency register), and ``clk_sum``   -0.978 ns at slow into the
          open for three edges after each wake                        frequency sum (channel 1,
                                                                      ``total[47]``)
02e8a6a   ramp tables and history macros behind root gates of         idle power 19.10% of the virus
          their own (``clk_ramp_table``, ``clk_history_macro``),      on the release (own script)
          with their wrappers' BIST registers, open through a core
          reset
b6d7566   table acknowledge and read word registered beside the       global route of the regioned
          packet decoder, and every table source guards the cycle     pass, worst endpoints in the
          that this adds to its request                               decoder and encoder, engine 5's
                                                                      acknowledge across the die
                                                                      through 14 repair buffers
0710bd8   detector's history write registered at the history's        class table of the main
          input (``write_strobe``), from which the held write, slot   build's sign-off (run record
          and count logic, filter request and port A work. The        Main branch pass): u_detector
          clock requests of ``clk_hist``, ``clk_history_macro`` and   -> u_history, 185 endpoints,
          the filter's wake take the registered write                 -0.935 ns, TNS -129.8 ns
0710bd8   history link read made one cycle after the table request,   class u_link.u_decoder ->
          whose registered copy (``link_read_seen``) opens            u_gate_history_macro,
          ``clk_history_macro`` in place of the decoded request       -0.681 ns
42bd15d   phase gain's active mask registered on ``clk_filt``, one    class table of the fifth
          cycle after a ``BUNCH_ENABLE`` or ``HARMONIC`` write; the   round's sign-off (run record
          settle starts from the decoded set against the mask         Fifth closure round):
                                                                      u_config -> u_phase_gain, 3
                                                                      endpoints, -0.131 ns
5f62901   port A of the history macros registered at the macros       class table of the fifth
          (address, enables, write data), with the filter request,    round's sign-off (run record
          bunch, slot and count beside it. Writes and link reads      Fifth closure round):
          are compared with the filter's read of the next cycle,      u_history macros' port A read
          which the filter gives a cycle ahead. The stage's bits      data, 39 endpoints, -0.105 ns;
          open ``clk_hist``, ``clk_history_macro`` and the filter's   the macros' clock delayed
          wake                                                        1.6 ns for port A's inputs
0a5ebdc   radial loop's active set registered on ``clk_rad``, so a    sign-off of the sixth round's
          write of ``BUNCH_ENABLE`` or ``HARMONIC`` reaches the       build (run record Sixth
          radial sums one cycle later                                 closure round): u_config ->
                                                                      u_radial, 16 endpoints,
                                                                      -0.317 ns
7952ac3   history macros' gate takes the BIST hold from a flop on     class table of the sixth
          the ungated branch (``bist_hold_seen``)                     round's sign-off: u_mbist ->
                                                                      u_gate_history_macro, 1
                                                                      endpoint, -0.112 ns
24cf9ee   filter's next read addresses formed apart for a starting    class table of the flow's
          and a running run and chosen last, and the radial sums'     routed extraction of the build
          selects moved behind their adders (same functions)          of 7952ac3 (run record Sixth
                                                                      closure round): u_fir ->
                                                                      u_history, 137 endpoints,
                                                                      -0.293 ns; u_detector ->
                                                                      u_radial, 13 endpoints,
                                                                      -0.271 ns
2873e46   history compares with the filter's starting and running     class table of the flow's
          reads of the next cycle apart and chooses by the filter's   routed extraction of the build
          ``engine_free`` last (same function)                        of 24cf9ee (run record Sixth
                                                                      closure round): u_fir ->
                                                                      u_history, 63 endpoints,
                                                                      -0.303 ns
819c930   phase gain's settle started by a flop (``settle_started``)  sign-off of the build of
          that the count follows for the other nine cycles, and the   a2ef77b (run record Sixth
          filter's wake a copy of the filter request on ``clk``       closure round): u_config ->
          (``filter_wake``); the same clock requests in every cycle   u_phase_gain, 4 endpoints,
                                                                      -0.197 ns; u_history ->
                                                                      u_gate_filter, 1 endpoint,
                                                                      -0.140 ns
========  ==========================================================  ==============================

Three of these changes move a latency of the Latencies table. The
frequency-sum stage (8af6291) adds one cycle to both loops, and the
history's input register (0710bd8) and port A's register (5f62901) add one
each to the phase loop, so the loops now take 67 and 43 cycles at N = 6
against the bound of 80. The filter still counts 32 read cycles a run, so
a round of 16 bunches still takes 512 cycles. The table acknowledge
register (b6d7566) adds one core cycle to every link access to a table
(interface specification, section Table access against the units), and the
registered link request and port A's register of the history add one more
each to a history read. Neither touches the signal path. The gain's mask
register (42bd15d) adds one cycle between a write of ``BUNCH_ENABLE`` or
``HARMONIC`` and the product sum, and none to either loop. The radial
loop's mask register (0a5ebdc) likewise applies such a write to the radial
sums one cycle later. The bench
measures a loop delay of 67 cycles and a filter update of 512 cycles. Every gate of the leaf-gate
change (52b7d79) opens exactly when its registers can change.
With it, 622 flops rather than 828 are clocked in the idle run, and the
idle estimate on the synthesized netlist without a clock tree fell from
17.75% to 15.96% of the virus run. On the routed release, with extracted
parasitics, the idle check measured 19.10% (run record Fourth full pass).
The macro gates (02e8a6a) change no latency. On the netlist after the
tree, with placement parasitics, they took the idle estimate from 18.63%
to 16.88% of the virus run (idle 10.69 to 9.62 mW, virus 57.39 to
56.99 mW).

Clocks, resets and modes
========================

The three clocks are asynchronous to each other. There are no generated
clocks, because decimation, the filter schedule and the ramp ticks all run
on enables.

============  ======================  ==================================================
clock         frequency               domain contents
============  ======================  ==================================================
``clk``       120 MHz (8.333 ns)      signal path, SRAMs, MBIST controller, link core side
``link_clk``  50 MHz (20 ns)          link receive and transmit side, open-packet flags
``tck``       20 MHz (50 ns)          IEEE 1149.1 TAP and its data registers
============  ======================  ==================================================

============  ===============  =============  =============================================
mode          ``test_mode``    ``scan_en``    clock periods (``clk``, ``link_clk``, ``tck``)
============  ===============  =============  =============================================
``func``      0                0              8.333 ns, 20 ns, 50 ns
``shift``     1                1              40 ns, 40 ns, 50 ns
``mbist``     1                0              8.333 ns, 20 ns, 50 ns
============  ===============  =============  =============================================

Timing is signed off at the slow corner (1.08 V, 125 C, maximum RC) and the
fast corner (minimum RC) with 5% OCV. Setup uncertainty is 250 ps on
``clk`` and 500 ps on ``link_clk`` and ``tck``, and hold uncertainty is
50 ps on all three.

Every domain has its own active-low reset, asserted asynchronously. The
exact rules, including the first cycle after release, are in the interface
specification, section Resets. In short:

- ``rst_n`` alone returns every ``clk`` register to its reset value, sets
  the DAC outputs to mid-scale, stops the ramp engines and aborts a running
  memory BIST. Table contents are kept. The link FIFOs, decoder and encoder
  are cleared, but the open-packet flags live in ``link_clk`` flops that
  ``rst_n`` does not clear. A request cut by the reset is therefore
  discarded up to its last word, and a response cut by it is ended with the
  abort word 0xFF00.
- ``link_rst_n`` alone clears the link FIFOs, decoder, encoder and packet
  state. Registers, tables and the signal path are untouched, and the host
  restarts both channels at a packet boundary.
- ``trst_n`` alone resets the TAP to Test-Logic-Reset and aborts a running
  memory BIST.

``rst_n`` and ``link_rst_n`` are released through reset synchronizers.
Inside the link each of them reaches the other clock's half through a
capture flop and two stages on that clock, so it asserts there just after
a clock edge, and ``link_rx_ready`` and ``link_tx_valid`` change only on
``link_clk`` edges. ``link_rx_ready`` stays low until both link halves are
out of reset, so no word is accepted while the link's own logic is in
reset. While one half is in reset the other runs on for two or three of its
own edges and may see the reset half's FIFO pointer jump to zero. A stale
word popped that way is taken no earlier than the edge after which the
running half's own reset asserts, so it never gets past the decoder's input
register or the transmit register. The FIFO words have no reset, so the
words popped before that are the words written. The edge count is at the
crossing in ``rtl/bpc_link.sv``. ``trst_n``
resets the TAP state machine and instruction register directly, with no
synchronizer, so the first rising edge of ``tck`` after release already
counts. In ``shift`` and ``mbist`` the reset synchronizers are bypassed and
the port resets drive the flops directly.

Signal flow
===========

Each ``clk`` cycle one sample of each ADC is registered and multiplied by
the LO's cosine and sine. The LO is a 48-bit phase accumulator whose
frequency word is ramp table 4 plus the enabled corrections, so the bucket
windows follow the beam when the loops pull it. A bucket is one LO period,
and a turn holds h buckets (h = 1 to 16). The eight mixer outputs are
integrated over the window of each bucket and dumped with the bucket
(bunch) number and the turn number.

Each dump gives four phasors, which the vector CORDIC turns into phase and
magnitude on four consecutive cycles. The decimator sums the beam-minus-gap
phase error of each bunch over 8 turns and writes the sum to that bunch's
phase history. Every history write requests a 64-tap FIR run for that
bunch. The filtered value is scaled by the bunch's gain, and the products of
all active bunches are summed and scaled by the scheduled loop gain to give
the phase correction. Once a turn, the radial loop divides the difference
of the left and right magnitude sums by their sum and runs a PI controller.
The frequency sum adds the corrections to the ramp values for the four DDS
channels and the LO.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - unit
     - size
     - pipeline and notes
   * - ADC registers and LO
     - 4 x 14-bit input registers, 48-bit phase accumulator, rotation CORDIC
       on 18-bit x and y and 16-bit z
     - LO latency D = N + 1 from accumulator to mixer, where N is
       ``CORDIC_STAGES``. Cosine and sine are registered once and then fan
       out to the eight mixers.
   * - mixers
     - 8 signed 14 x 16 multipliers
     - 2 stages
   * - bunch integrators
     - 8 x 32-bit accumulators, bucket and turn counters, window control,
       holding and waiting banks of 4 phasors
     - sums the first 256 samples of a window and dumps at its end. A
       window that ends during the previous one's issues waits in the
       second bank.
   * - vector CORDIC
     - 28-bit x and y, 16-bit z, octant fold
     - fold, N stages, output register. One issue a cycle, 4 issues a bucket.
   * - decimator
     - 16 x 19-bit sums, 16 block flags
     - turn error wrapped to a signed 16-bit fraction of a turn, then
       sign-extended
   * - phase history
     - 2 two-port 512 x 32 macros, 16 write slots and valid counts
     - port A for decimator writes and link reads, port B for FIR reads
   * - FIR engine
     - 2 MAC lanes of 18 x 20 bits into 44-bit accumulators, shadow and active
       banks of 64 x 18-bit coefficients, one waiting request
     - 32 cycles a run. Lane 0 takes even ages, lane 1 odd ages.
   * - phase gain
     - 16 x 16-bit gains, 16 x 28-bit stored products, 32-bit sum, 16-bit
       active mask
     - the sum is a four-stage adder tree over the stored products of the
       active bunches, so it equals their sum by construction. The mask is
       the active set registered one cycle after the register write.
   * - radial loop
     - 2 x 28-bit magnitude sums, radix-2 divider, 32-bit PI integrator
     - divider 18 cycles. An update is skipped while L+R is below
       ``RADIAL_MIN``.
   * - ramp engines
     - 6 engines, 48-bit value each, one prefetched breakpoint
     - one table read per segment
   * - frequency sum
     - 5 x 48-bit saturating adders (4 DDS channels and the LO)
     - 3 stages. The enabled corrections are added first, the ramp value
       joins them in the second stage, and the third is the frequency
       register beside each accumulator.
   * - DDS channels
     - 4 x 48-bit frequency registers and accumulators, quarter-wave sine
       lookup, 14-bit DAC register
     - one-cycle accumulator loop, 4 cycles from frequency register to DAC
   * - link
     - 2 asynchronous FIFOs of 16-bit words plus last flag, packet decoder,
       response encoder
     - responses in request order
   * - test
     - TAP, MBIST controller, root-level clock gates
     - see Test

CORDICs
-------

Both CORDICs are built from one double-rotation stage module, following
the reference paper (Floating-point-based hardware accelerator of a beam
phase-magnitude detector and filter, section Phase-Magnitude Computation,
Algorithms 1 and 2). We use it in fixed point with the non-redundant
direction choice of Algorithm 2, so the scale factor is a constant (about
1.0847 over 8 stages) and no run-time scaling is needed. Stage i shifts by
i and by 2i+2 and adds or subtracts the angle 2 atan(2^-(i+1)). The rotation
CORDIC of the LO starts from a pre-scaled x, and the vector CORDIC leaves
the gain in the magnitude, which only the threshold and the radial ratio
see.

The stages together cover plus or minus 0.9885 rad (56.6 degrees), so each
CORDIC first folds its input into plus or minus 45 degrees. The LO folds by
quadrant, and the vector CORDIC by half-plane and then by quadrant. The stage count
``CORDIC_STAGES`` is the main sizing parameter. It was planned at 8, any
value from 6 to 10 is accepted, and it is set to 6 (see Sizes and
margins). It changes precision, area and latency
(one cycle per stage), never throughput, because every stage has its own
register.

Filter schedule
---------------

Bunch b closes its 8-turn block in turn c(b) = (-b) mod 8. Its history
write requests a filter run, and runs are served in request order. One
request can wait while a run is in progress. A request that finds one
already waiting is dropped and sets the sticky overrun bit in ``STATUS``.
The schedule below shows that this never happens at the top revolution
frequency.

A run starts on the sample just written and reads 64 ages back from it. Ages
beyond the bunch's valid-sample count read as zero, so after a reset, a
BIST run, a rise of the phase loop enable or a rise of the bunch's enable,
the filter starts from a clean history instead of old samples. The stored
products are cleared on the same events.

The coefficients are double-buffered. The link writes the shadow bank, and
a ``COMMIT`` event swaps it in at the start of bunch 0's next run, so every
bunch of a round uses one set. While the detector or the phase loop is
disabled the swap happens at once. Coefficient writes are refused with
``BUSY`` while a commit is pending, so a new set never leaks into the one
waiting to be swapped.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 8 30 20 42

   * - count
     - macro
     - use
     - access and collisions
   * - 6
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - ramp tables 0 to 5
     - The engine reads once a segment and has priority. A link access takes
       the next free cycle, at most 2 cycles later.
   * - 2
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - phase history
     - Slot s of bunch b is in macro s mod 2 at address 32b + s/2. Port A
       takes decimator writes (priority) and link reads, port B takes FIR
       reads. Port A's access is chosen a cycle ahead and registered at
       the macros. A write whose address port B reads in the cycle in
       which the write reaches the macro is held for a cycle, and a link
       read waits in the same case, so one address is never on both ports
       in one cycle.
   * - 4
     - RM_IHPSG13_1P_512x16_c2_bm_bist
     - quarter-wave sine, one per DDS channel
     - Read every cycle while the channel runs. A link access to a running
       channel's table is refused at once with ``BUSY``, so later responses
       are not held up.

The link-visible outcome of each collision is in the interface
specification, section Table access against the units.

Every macro sits behind a wrapper. DLY pins are tied high and byte masks to
all ones. The wrapper drives BIST_EN from a ``clk`` flop, and BIST_CLK is on
the same net as CLK. The kit's datasheets forbid any access in the cycle
before and the cycle after BIST_EN changes, so the wrapper holds MEN and
BIST_MEN low in both cycles while the functional readers hold their outputs.
This applies to entry, normal exit and abort alike.

At the slow corner the kit's Liberty gives clock-to-output times of 5.15 ns
(256x64), 6.56 ns (512x32) and 6.25 ns (512x16) at a light load. After the
250 ps uncertainty, the history read leaves only 1.5 ns of the 8.333 ns
period for wire and setup, so read data is registered directly at the macro
pins with no logic in between. The macros also take an early clock (see
Clock structure).

Loop delay and throughput
=========================

At the top revolution frequency of 1.4 MHz a turn is 85.7 cycles, a bucket
at h = 16 is 5.36 cycles and a block of 8 turns is 686 cycles. A full round
of the filter is 16 bunches of 64 taps, 1,024 MACs, which the two lanes do
in 512 cycles. That leaves 174 cycles of the 686 free. The four CORDIC
issues of a bucket fit its 5.36 cycles.

A window shorter than 4 samples does not leave room for its own issues. It
comes from a ``WINDOW_PHASE`` write that puts W just ahead of the LO phase,
and the integrator keeps it in a second bank until the previous window's
four issues are out. A window of k samples waits 4 - k cycles, at most 3,
and each following window of L samples takes L - 4 off the wait. At the top
rate every window without a W change has 5 or 6 samples, so the wait is
gone after three windows at most. The second bank overflows only if a
window ends while another still waits, which needs a window shorter than
that wait and so another W change soon after the first. With W changes at
least 12 cycles apart this never happens and the wait stays at 3 cycles or
less, which the model's ``test_issue_backlog`` checks over every sequence of
window lengths. With changes 11 cycles apart the backlog can grow, and
since no number of banks holds a backlog that keeps growing, the integrator
drops the window that ends while another waits and clears the valid flag
of the waiting one. The turn and the block of both are then skipped, as
for an invalid window, and no sample or update is made from a window that
lost phasors. With the LO above 30 MHz, where every window is shorter than
4 samples, this happens every few windows, so the detector writes no
history and the radial loop makes no update.
The wait adds at most 3 cycles to the loop delay of a window with W changes
at least 12 cycles apart, and at most 4 otherwise, which gives 75 cycles at
N = 10, inside the bound.

Throughput alone does not give the loop bound, because a bunch that waits
for the filter adds its wait to its loop delay. The closing turns are
therefore staggered. With c(b) = (-b) mod 8, turn t closes bunches
b0 = (-t) mod 8 and b0 + 8 (when b0 + 8 < h). Within a turn the two are 8
buckets apart. From the second bunch of turn t to the first of turn t+1
(bunch b0 - 1) there are h - 9 buckets, or h - 1 when b0 is 0. At h = 16
that is 7 buckets, or 37.5 cycles, longer than the 32-cycle run, so every
bunch finds the filter free. At h = 8 only one bunch closes per turn and
the closings are at least 7 buckets (75 cycles) apart.

The obvious order c(b) = b mod 8 fails at the block boundary. Bunch 15
closes in the last bucket of turn 7 and bunch 0 in the first bucket of
turn 0, one bucket later, so bunch 0 waits 26.6 cycles and sees a loop
delay of about 89 cycles. Reversing the order puts the late bunches of one
turn ahead of the early bunches of the next.

At h = 10 to 14 the gap of h - 9 buckets is shorter than a run at
1.4 MHz, and the request waits. The wait is short and the next closing is
8 buckets later, so the one waiting request covers it and no request is
dropped. The table gives the worst case over a block at 1.4 MHz. Lower
revolution frequencies stretch every gap.

====  ==============  ===============================  ====================
h     bucket, cycles  shortest gap between closings    longest wait, cycles
====  ==============  ===============================  ====================
8     10.71           7 buckets (75.0 cycles)          0
9     9.52            8 buckets (76.2 cycles)          0
10    8.57            1 bucket (8.6 cycles)            23.4
11    7.79            2 buckets (15.6 cycles)          16.4
12    7.14            3 buckets (21.4 cycles)          10.6
13    6.59            4 buckets (26.4 cycles)          5.6
14    6.12            5 buckets (30.6 cycles)          1.4
15    5.71            6 buckets (34.3 cycles)          0
16    5.36            7 buckets (37.5 cycles)          0
====  ==============  ===============================  ====================

The table holds for a fixed h. Writes of ``HARMONIC`` from turn to turn can
bring three closings into four windows. With h = 3 from a turn 5 (mod 8) and
h = 2 from the turn after, bunch 2 closes in turn 6, bunch 1 in turn 7 and
bunch 0 in turn 0, and the third request is dropped with the overrun bit
set. With the LO above 30 MHz (windows shorter than 4 samples) the
integrator drops windows and no history is written at all (see Loop delay
and throughput).

The loop bound of 80 cycles applies without contention, that is to a
bunch that finds the filter free. It is counted from the last window sample
at the ADC port to the new frequency word at the DDS. The tables give the
implemented paths at N = 6 (``CORDIC_STAGES``), cycle by cycle as the
section Arithmetic lists them. Each extra CORDIC stage adds one cycle to
both paths.

.. list-table:: Phase path at N = 6
   :header-rows: 1
   :widths: 80 20

   * - step
     - cycles
   * - ADC register, LO multiply (2 stages), integrator dump
     - 4
   * - vector CORDIC of beam and gap (fold, 6 stages, output), phase
       difference, 8-turn sum, history input register, history write and
       port A's register
     - 11
   * - filter run: 32 read cycles, data register, multiply and accumulate,
       lane sum
     - 38
   * - stored product, sum of products (four adder stages), scheduled loop
       gain and saturation
     - 11
   * - frequency sum (three stages) into the DDS frequency register
     - 3
   * - total
     - 67

.. list-table:: Radial path at N = 6
   :header-rows: 1
   :widths: 80 20

   * - step
     - cycles
   * - ADC register, LO multiply, integrator dump of bunch h-1
     - 4
   * - vector CORDIC, left and right issued third and fourth, turn sums
     - 11
   * - L-R and L+R, low-sum check, radix-2 divider
     - 19
   * - PI update, with the adds and their saturation in separate cycles
     - 6
   * - frequency sum (three stages) into the DDS frequency register
     - 3
   * - total
     - 43

The DDS adds a fixed 4 cycles from its frequency register to the DAC pins.
The testbench run ``+test=loop_delay`` steps the phase of one bunch at a
time (and then the radial error) with a correction large enough to change
the DAC code in its first cycle. It measures from the last window sample at
the ADC port to the first changed DAC sample, subtracts those 4 cycles, and
prints ``FIGURE loop_delay_cycles N`` as the worst over all 16 bunches and
both loops. The workload run ``+test=virus`` prints
``FIGURE filter_update_cycles N``, the MAC-issue cycles of one complete
16-bunch round as counted by ``FILTER_CYCLES``. The limits are 80 and 512.

Sizes and margins
=================

The macros take 1.04 mm2.

=================================  =====  ===============  ==========
macro                              count  size (um)        area (mm2)
=================================  =====  ===============  ==========
RM_IHPSG13_1P_256x64_c2_bm_bist    6      784.5 x 118.8    0.559
RM_IHPSG13_2P_512x32_c2_bm_bist    2      685.5 x 219.8    0.301
RM_IHPSG13_1P_512x16_c2_bm_bist    4      236.8 x 191.3    0.181
total                              12                      1.04
=================================  =====  ===============  ==========

The plan estimated the logic at about 9,000 flops and 25,000 other cells
(0.85 mm2 with scan, 0.95 mm2 after the tree and repair), which gave a core
of (0.95 + 1.04) / 0.53 = 3.75 mm2. Synthesis of the full RTL measured far
more, as the table shows (cell counts leave out the buffers that the
mapper inserts and the flow removes).

=====================  ==========  ======  ===================================
``CORDIC_STAGES``      cells       flops   cell area without buffers (mm2)
=====================  ==========  ======  ===================================
8 (first synthesis)    75,053      10,673  1.15
6                      72,955      10,473  1.12
=====================  ==========  ======  ===================================

The stage count was therefore set to 6, the accepted value nearest the
planned 32,000 cells. At the freeze the planned size was corrected to the
measured 75,000 synthesized cells (without the mapper's buffers), and
sign-off passes a synthesized netlist of at most 1.5 times that figure,
112,500 logic cells with buffers and ties left out. The difference from the plan
lies in the datapath itself: eight 14 x 16 multipliers, two CORDICs with
18-bit and 28-bit stages, the two 64 x 18 coefficient banks, the gain and
loop-gain multipliers and their adder tree, and 48-bit adders in the ramp
engines, the frequency sum and the DDS channels, each mapped for speed at
the slow corner. Placed with scan flops, the cells take 1.28 mm2, and the
tree and repair are expected to bring them to 1.50 mm2. At 53% utilization
the core is then (1.50 + 1.04) / 0.53 = 4.79 mm2, which at 1.5:1 is 2.68 x
1.79 mm. The standard cells fill about 40% of the area outside the macros.

The first routed database of the frozen RTL measured 1.651 mm2 of cells
(97,213 cells after the tree, repair and routing), which filled
56.2% of that core. The outline now follows the measured figure. At 53%
the core is (1.651 + 1.042) / 0.53 = 5.08 mm2, which at 1.5:1 gives a core
of 2760.5 x 1837.1 um and a die of 2790.2 x 1867.3 um.

The ramp tables set the floorplan. Each 256x64 macro carries all of its
346 signal pins on one long edge, and every net of a table and of its
engine has to leave through that edge. The table below counts them on the
floorplan database (``make ramp-counts``, which runs
``flow/ramp_counts.py``). A pin tied to a constant needs no route, and the
BIST data and mask pins are driven by one or two background nets, so they
count as few nets. The engine includes its table wrapper. Its gates are
found from the registers they feed, since flat synthesis keeps only the
register names.

=====  ========  =======  ============  ====  =====  =====  =========  ==========  ==========
table  data out  data in  address and   BIST  clock  cells  registers  area (um2)  nets to
                          controls                                                 the rest
=====  ========  =======  ============  ====  =====  =====  =========  ==========  ==========
0      64        64       11            13    1      1833   311        32,902      200
1      64        64       11            13    1      1815   294        31,826      190
2      64        64       11            13    1      1818   294        31,895      165
3      64        64       11            13    1      1834   294        31,823      158
4      64        64       11            13    1      1792   294        31,640      160
5      64        64       11            13    1      814    197        17,366      158
=====  ========  =======  ============  ====  =====  =====  =========  ==========  ==========

So 153 nets leave each table's pin edge, and an engine of about 32,000
um2 with 160 to 200 nets of its own wants to sit in front of it. The
arrangements compare as follows, with track counts after the global
router's layer adjustments (Metal2 0.65, Metal3 0.5, Metal4 and Metal5
0.15).

=====================================  ===============================  =========================
arrangement                            tracks out of the pin side       cell area beside the pins
=====================================  ===============================  =========================
two columns of three, 90 um channels   289 (Metal3 107, Metal5 182)     16,500 um2 at a 30% cap
two columns of three, 200 um channels  642 (Metal3 238, Metal5 404)     42,400 um2 at a 30% cap
two rows along the north edge          as a 90 um channel, opening      as a 90 um channel
                                       only into a 400 um gap
a north and a south row (chosen)       1,961 (Metal2 572, Metal4 1389)  open core
=====================================  ===============================  =========================

In release 1.0 the tables stood in two columns of three in the north
corners, with 90 um channels between them that opened only at their inner
end. Such a channel is left only on the horizontal layers through that
end, and the 289 tracks there must carry the table's 153 nets, the macro
clock group and the nets of any engine logic inside. The engine does not
fit in the channel, so engines 2 and 3 spread across ramp table 3, and
their entry bits crossed a macro that blocks Metal1 to Metal4. The global
route overflowed there (183 and 713 in the closure trials). Wider
channels would cost about 220 um of core height per column and still open
at one end. Two rows along the north edge would leave the outer row a
channel that opens only into the gap beside the link pins.

The tables therefore stand in two rows along the north and south edges,
pins towards the core. The north row holds tables 4, 0 and 1 from west to
east, and the south row tables 5, 2 and 3, turned by 180 degrees. Table 4
(the LO frequency) sits in the north-west corner above the LO, tables 0 to
3 lie in the eastern two thirds near their DDS channels, and table 5 (the
loop schedule) in the south-west corner. Each row leaves one gap of 395 um
at x = 799 to 1195 um, which holds the link pins in the north and the
clock, reset and test pins in the south. Neighbouring tables stand 10 um
apart, because the SRAMs' wells and buried n-layer reach their edges and
two tables 0.32 um apart broke the kit's NBL.c, NBL.d and NW.b1 rules. Nothing routes behind a table,
since its back faces the die edge.

Each engine and its wrapper are placed in a region in front of their own
table: 784 um wide, deep enough to hold the cells at half density (about
83 um, 45 um for the smaller engine 5), starting past the 10 um halo. The
regions hold during a wire-length-driven global placement, after which
the engines are fixed and the rest of the block is placed timing-driven
around them. Without regions the timing-driven placer drew every engine
several hundred microns into the core, engine 4 to x = 1,509 um against a
table that ends at 799 um, and engines 0, 2 and 3 around the history
macros (run record Floorplan trials: ramp tables in rows).

Floorplan
=========

The floorplan follows the data from west to east. The ADC pins are on the
west edge, the DAC pins on the east, the link on the north, and the test
pins and clocks on the south. The sketch is not to scale.

::

                   north: link pins in the gap
       +------------+ +---------+ +-------------+--------------+
       |  ramp 4    | |  link,  | |   ramp 0    |    ramp 1    |
       |  engine 4  | | config  | |   engine 0  |    engine 1  |
       |                                                       |
   ADC | LO, mixers,      +------------+------------+  sine 0  | DAC
  pins | integrators      | history 0  | history 1  |  sine 1  | pins
       |                  +------------+------------+  sine 2  |
       |   vector CORDIC,     FIR lanes, gain logic    sine 3  |
       |   decimator                                DDS stages |
       |  engine 5  |             |   engine 2  |    engine 3  |
       |  ramp 5    | clock root  |   ramp 2    |    ramp 3    |
       +------------+ +---------+ +-------------+--------------+
                  south: clocks, resets, test pins in the gap

- The six ramp tables stand in a north and a south row, pins towards the
  core, each with its engine in front of it. The gap in each row carries
  the pins of that edge.
- The LO, mixers and integrators sit along the west edge beside the ADC
  pins, between the rows, with the vector CORDIC and decimator east of
  them.
- The two history macros sit side by side in the middle of the core, pins
  facing down, with the FIR lanes and gain logic below them. The row sits
  125 um below the core's middle and its macros stand 140 um apart, the
  spacing that cleared the overflow of the first global route.
- The four sine macros stand in a column near the east edge, centred
  between the rows, each with its DDS output stage between it and that
  channel's DAC pins.

Signals route on Metal1 to Metal5. The macros block Metal1 to Metal4.

Clock structure
===============

``clk`` enters at the south edge and runs up a trunk to a root placed near
the centre of gravity of the flops. The root-level clock gates sit at the
root, and each is open only while the units behind it have work.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - clock
     - units
     - gate open while
   * - ``clk_det``
     - ADC registers, LO rotation CORDIC, mixers, integrators, vector
       CORDIC, decimator
     - the detector is enabled, and for the drain cycles after it is
       disabled
   * - ``clk_filt``
     - FIR engine, active coefficient bank, throughput counters, gain
       multiply, stored products, product sum and loop gain
     - the detector or the phase loop is enabled, the history requests a
       filter run, a filter run or a gain update is in flight, BIST is
       active, a commit is pending, a register is written or was accessed
       in the cycle before, or ``clk_ramp`` was open in the cycle before
   * - ``clk_rad``
     - radial loop
     - the radial loop is enabled
   * - ``clk_ramp``
     - ramp engines
     - an engine runs or starts, or a link access to a ramp table (targets
       0 to 5) is open
   * - ``clk_hist``
     - history input register, write, slot and count logic, port A's
       register, link reads of the history
     - the detector or the input register offers a history write or one is
       held, port A's register holds a write or a link read, a link read
       of the history is open or was open at the last edge, BIST is
       active, or in the cycle after a register access
   * - ``clk_bus``
     - register banks and read data registers
     - a register is written or read, and in the cycle after
   * - ``clk_sum``
     - frequency sum (first two stages)
     - in the three cycles after ``clk_filt`` or ``clk_rad`` was open, a
       ramp engine requested its clock, or a register was written
   * - ``clk_ramp_table``
     - the six ramp-table macros and their wrappers' BIST registers
     - ``clk_ramp`` was requested in the cycle before, BIST is active, or
       the core is in reset or left it at the last edge
   * - ``clk_history_macro``
     - the two history macros and their wrappers' BIST registers
     - port A's register holds a write or a link read, the filter reads,
       the BIST hold was seen at the last edge, or the core is in reset or
       left it at the last edge

The ungated branch feeds only what must run while idle: the LO
accumulator, the bucket and turn counters, the DDS channels and the DAC
registers, the link synchronizers, the status bits of the configuration
registers, the reset synchronizers and the MBIST input synchronizers. It
also clocks the few flops that form the root gates' enables or watch an
enable for its rise, such as ``sum_wake_seen``, ``ramp_awake``,
``macro_reset_seen`` and ``bist_hold_seen``, because they must follow their
inputs while the gates are shut. Beside the nine root gates it reaches the leaf gates below. The packet
sequencer of the decoder is clocked only while a word waits or a packet is
open, the response encoder only while it holds a response, the words of
the transmit FIFO only while a word is pushed, and the MBIST sequencer only
during a run. Leaf gates also hold the decoder's input, header and entry
registers, each link FIFO's pointers, the link framing in both directions,
the DDS sine-table handshakes, the discard counter and the TAP's shift
registers until they can change, and the LO's window and drain flops run
on ``clk_det``. The frequency registers beside the accumulators of the DDS
channels and the LO, which form the frequency sum's last stage, open
with ``clk_sum``. The words of the receive FIFO have the same kind of gate on
``link_clk``. Each memory wrapper registers its BIST read data (the raw
words in the history wrappers, the two-bit compares in the others) behind
a gate of its own, which opens only in the cycle after a BIST read of that
port. Functional reads never clock these registers. In the ramp-table and
history wrappers these gates and the other BIST registers hang below
``clk_ramp_table`` and ``clk_history_macro``, so only the four sine
wrappers keep theirs on the ungated branch.

Register banks have their own gates on their write enables. These hang
below ``clk_bus``, and the gates of the stored products and of the active
coefficient bank below ``clk_filt``, so the ungated tree reaches no bank
gate at all. Each gate is a wrapper around sg13g2_slgcp_1 with its test
enable on ``scan_en``. In shift every gate is therefore open, the two macro
gates included, so every flop shifts. The ramp tables and history macros then
see every shift edge with whatever the chains hold at their pins, as the sine
tables do, so no table content survives scan.

A gate must never change the function, so every enable covers each cycle
in which a flop behind it loads a new value. The frequency sum shows how.
Its inputs come from flops on ``clk_filt``, ``clk_rad``, ``clk_ramp`` and
the register banks, so a new input can only appear after an edge at which
one of these gates was open, and the sum's three register stages need
three more edges to pass it on. Its enable is therefore the OR of the
enables of ``clk_filt`` and ``clk_rad``, the ramp engines' clock requests
and the register write strobe, delayed by one, two and three cycles in
flops. The requests stand in for the enable of ``clk_ramp`` because a ramp
value changes only at the end of a cycle in which its engine runs, and so
requests its clock. For example, a ``CONTROL`` write that turns both loops
off while the detector is off loads the register at edge e. The write opens
the gate for edge e+1 (the enabled corrections, now zero), e+2 (the sum with
the ramp value) and e+3 (the frequency registers). ``clk_filt`` also passes
edge e+1, which follows a register access, so the sum passes e+4 as well,
and nothing wakes it afterwards. A stage added to the sum must lengthen
this window, or the old frequency would stay in the DDS channels and the
LO until the next unrelated wake. The gate at the root sees an early
clock and leaves its enable little time, so every root enable is an OR of flops, a few of them
ANDed in pairs (``history_write``, ``filter_read``) or masked during BIST
(``clk_ramp``), with at most a decode of the table target in front
(``clk_hist``). The decoder keeps a separate
request flop for the ramp tables, set with the table request when the
target is 0 to 5, so that sine and history accesses leave ``clk_ramp``
shut. The gain unit settles its product sum after a change of the active
set or of the scheduled gain, which it finds by comparing the decoded set
with its registered mask and G with a registered copy. Those
comparisons stay out of the ``clk_filt`` enable, which instead takes the
flops that mark the only cycles in which they can turn true: a register
access, BIST, a new product and an open ``clk_ramp``. A new set is seen in
the cycle after the register write, in which the register access also
opens ``clk_filt`` for the edge that loads the mask, and the settle keeps
the gate open for the sum's stages after it.

The macros take their clock from a shorter branch than the flops, so their
clock arrives early. That early clock adds directly to the 1.5 ns read
margin of the history macros (see Memories), and it also helps with the
macros' input hold time of about 1 ns at slow, because the data launched by
the later flop clock arrives that much later at the macro pins. The tree
must keep the macros ahead of the flops at both corners.

Only the sine tables, which are read in every cycle while their channel
runs, take the macro branch ungated. The ramp tables and the history
macros sit behind ``clk_ramp_table`` and ``clk_history_macro``. Both gates
stand at the root on the first buffer of the macro branch, and each drives
its own copy of the branch through one strong buffer beside it. The gate
and that buffer cost about 0.4 ns at the slow corner, so after the tree
the ramp tables take their clock at 2.32 to 2.46 ns and the history
macros' port B at 1.74 and 1.87 ns, still well ahead of the registers'
mean of 2.89 ns. A ramp table cannot use ``clk_ramp``, which is held shut
while BIST runs. Its gate instead takes ``ramp_awake``, the flop that
follows the engines' clock requests, because an engine read or a link
access to a table always comes at least one cycle after its request. For
example, a link write to ramp table 2 raises the engine's request in cycle
t, ``ramp_awake`` opens the gate for the edge that ends cycle t+1, and the
earliest table access is made in that cycle.

The history gate works the same way for port A. Apart from the filter's
read, an AND of two flops, and the BIST hold, its enable takes only port
A's register. The detector's write strobe crosses about 1.5 mm and the
link's table request comes from decoder registers that are clocked late
in the tree, so the history registers both before it chooses port A's
access. A decimator write is taken into the history's input register
(``write_strobe``) and decided in the next cycle, or later if it is held.
A link read is decided only once the history has seen the request for a
cycle (``link_read_seen``). The decision is registered at the macros
(``port_a_write``, ``port_a_read`` and the address, enables and sample
beside them), and the gate opens from those two bits for exactly the
edge that makes the access. For example, a link read of the history that
the decoder issues in cycle t sets ``link_read_seen`` for t+1, is decided
in t+1 if port A is free, and is made on the edge that ends t+2, for
which ``port_a_read`` opens the gate.

The filter's run of a write starts in the cycle after the macro takes
the sample, so its first read is that word. The filter request, with its
bunch, slot and count, is therefore a register beside port A's, and it
alone wakes ``clk_filt``. Because the access reaches the macro a cycle
after it is decided, the history compares it with the address that port B
reads in that later cycle. The filter gives that address from the state
its next edge loads (its run state, the waiting request and the
registered request). Those registers do not change while ``clk_filt`` is
shut, and its enable covers every cycle with a run, a waiting request or
a request, so the address given is the one read. A BIST hold that rises
in the access's cycle is not foreseen. It can only hold a write or a link
read for no reason, and the hold then drops them as it does every
access.

A core reset clears BIST_EN in every wrapper at once. With the clock
stopped, the macro would see the next access as the first edge after a
change of BIST_EN, which the kit's access rule forbids (see Memories). A
flop that the reset sets and the first edge after it clears
(``macro_reset_seen``) therefore keeps both macro gates open through
every core reset and for one edge after it. In a BIST run the ramp
tables' gate follows the controller's hold, which rises two edges before
the wrappers set BIST_EN and falls two edges after they clear it. The
history macros' gate follows a registered copy of the hold
(``bist_hold_seen``), which rises one edge before BIST_EN is set and falls
three edges after it is cleared. The edge that the copy leaves out makes no
access, because the hold already masks every functional enable. Either way
the macros see a quiet edge on each side of every change of BIST_EN.

Port A of each history macro used to be the exception. Its address,
enables and write data came through the held-write choice, the slot
select and the compare with the filter's address from registers clocked
about 1.7 ns after the macro, so the flow delayed the macros' clock by
1.6 ns (14 and 15 buffers in the fifth round's build) until those inputs
met setup, and the port's read data then missed by the same amount. Port
A's inputs now come straight from registers beside the macros, like the
other macro inputs, and need no clock delay. Any macro port whose inputs
still miss setup after the tree gets a chain of buffers at its clock pin
until they meet setup or its read paths would keep less than 0.4 ns.

Every driven SRAM pin has a buffer of its own beside the macro edge, placed
after global placement and held FIRM. The pins allow 0.595 ns of slew at
the slow corner and the outputs drive at most 64 fF, and in the first routed
pass the detours around the ramp tables took the data pins to 4.5 ns and
318 fF.

The routed tree gets a clock ECO of its own before the timing ECO, judged
on extracted parasitics with sign-off's corner capacitance. Registers on
port paths must stay within 0.5 ns of the mean register arrival, since the
port budgets count from that mean; a leaf that clocks such a register more
than 0.3 ns early at the slow corner gets delay buffers in front of its
driver (one leaf of the register-bus tree, 4 buffers, in the third routed
pass). Register and macro clock pins must see at most 150 ps of slew at the
typical corner; a leaf whose pins see more than 180 ps at slow gets a larger
driver when its sinks lie within one cluster diameter (60 um), and
otherwise its slow sinks are grouped by place, each group behind a buffer
of its own. The clock ECO is routed and extracted before the timing ECO
starts, so that hold repair sees the new clock wires.

``link_clk`` and ``tck`` also enter at the south edge and feed small trees
of their own, to the link logic below the north edge and to the TAP near
the test pins.

Power grid and IR drop
======================

The grid uses Metal1 rails along the rows, TopMetal1 and TopMetal2 straps
over the whole core, and Metal5 straps over the macros that cross their
Metal4 supply pins. The TopMetal1 straps are 6 um wide and the TopMetal2
straps 8 um, both on a 75.6 um pitch. The first routed pass had straps of
2.2 um and dropped 2.7%, of which 18 mV was already lost within 20 um of a
tap, because each strap crossing held a single TopVia2 cut and each tap fed
the core through one narrow strap. At the new widths each crossing holds a
4 x 3 array. The stacked vias from TopMetal1 down to the rails keep five
cuts across, so they block no more routing tracks than before. Each rail (VDD and VSS) is fed at five pad taps. There
are two on the north edge and two on the south edge, at one quarter and
three quarters of the width, and one on the west edge at half the height.
Supply pins stand only at these taps, and the sign-off configuration names
them as the power sources.

The limit is a static drop of 2% per rail at 1.25 times the power-virus
power. Static drop scales with current, so this is 1.6% at the virus power
itself (about 19 mV at 1.2 V), which is the limit that sign-off checks. The
core is flat, so the whole budget belongs to this level.

The power virus is the testbench run ``+test=virus``. It drives full-scale
noise on every ADC, runs h = 16 at 1.4 MHz with all four DDS channels at
their top frequency (22.4 MHz), steps the ramps and keeps the filter busy.
We expect the hot spot at the west edge, where the mixers, CORDICs and
their clock buffers meet only the mid-west tap. It is cleared with added
straps and vias or by spreading the clock buffers, never by lowering the
activity, and timing must still hold afterwards.

Idle power
==========

With the beam off and the ramps stopped, the standard-cell power (total
minus macros) must be at most 15% of that of the virus run. The testbench
run ``+test=idle`` keeps the DDS channels running at a held frequency and
noise on the ADC pins. Every root gate is then closed, apart from single
cycles around the testbench's occasional register reads, and the ADC noise
stops at the gated input registers. Only the ungated branch of Clock
structure should then keep its clock, 611 of the 11,494 flops on the
netlist after the tree, and of the macros only the four sine tables. The
limit is checked on the final netlist with extracted parasitics.

The netlist after the tree still clocked 2,103 flops in idle, because the
ramp engines' root gate opens for every table request on the link, and the
testbench loads the sine tables during the idle run. Of those flops, 1,124
are in the ramp engines and 133 are the history wrappers' BIST read
registers, which take every functional read. The own check measured 27.5%
on the final netlist with extracted parasitics.

The LO accumulator and the bucket and turn counters stay on the ungated
clock. The beam keeps following the DDS channels while the detector is off,
and a stopped LO would come back with a phase offset to them, so the bucket
windows would land on the wrong bunches. Keeping these few flops running
costs little and keeps the windows aligned across idle.

The root gates make large branches switch together when an enable changes.
This happens only when a unit is enabled or disabled, and the static IR
analysis covers both steady states.

Test
====

Full scan covers every flop except the TAP's. The flow replaces the flops by
scan flops and stitches the chains by location, 8 chains on ``clk`` and 1
on ``link_clk``, so no chain mixes domains. With about 9,000 flops a
``clk`` chain is about 1,100 flops long, a load of about 44 us at the 25 MHz
shift clock. The scan ports (``scan_in[8:0]``, ``scan_out[8:0]``,
``scan_en`` and ``test_mode``) are declared in the RTL. During shift the
clock gates are forced open by ``scan_en`` and the reset synchronizers are
bypassed by ``test_mode``.

The TAP follows IEEE 1149.1 with a 4-bit instruction register (BYPASS,
IDCODE, MBIST_CTRL, MBIST_STATUS). Its codes and data registers are in the
interface specification, section Test access port. ``tdo`` changes on the
falling edge of ``tck``, so its output budget is counted from that edge.

The MBIST controller runs March C- at 120 MHz on all 12 macros in
parallel, through their BIST ports, with an all-zero and an all-one
background. The two history macros are tested a second time through port B.
With all macros in parallel on their A ports and a second pass on the history macros' B ports, a run takes about 10,500 cycles (87 us). A fail
flag is kept per macro. A diagnostic bit inverts the expected data, so that
every macro must fail, which proves the comparators without reaching into
the macros. BIST starts only while ``test_mode`` is high. A TAP reset or a
fall of ``test_mode`` reaches the controller as a synchronized abort and
runs the same exit sequence as a normal end, so the BIST_EN access rule of
Memories holds in every case. BIST overwrites every table.

Scan, BIST and the TAP are proven by simulation on the final netlist. A
bench assertion at every macro wrapper checks the BIST_EN access rule.

.. include:: arithmetic.rst
