Kenitra-BPC interface
=====================

This document specifies what is seen at the ports of ``kenitra_bpc``: the
pins, the link packets, the registers, the tables, the test access port and
the behaviour of each reset. The arithmetic behind the register and table
values is defined in the specification (section Arithmetic). Every rule that
a testbench needs is stated here once.

Ports
-----

All data ports are synchronous to the clock named in the table. Buses are
two's complement unless the table says otherwise.

=======================  =====  ============  ==============================================
port                     dir    clock         function
=======================  =====  ============  ==============================================
``clk``                  in     --            120 MHz core clock (ADC sample clock)
``rst_n``                in     async         core reset, active low
``link_clk``             in     --            50 MHz link clock
``link_rst_n``           in     async         link reset, active low
``tck``                  in     --            20 MHz test clock
``trst_n``               in     async         TAP reset, active low
``tms``                  in     ``tck``       TAP mode select, sampled on the rising edge
``tdi``                  in     ``tck``       TAP data in, sampled on the rising edge
``tdo``                  out    ``tck``       TAP data out, changes on the falling edge
``test_mode``            in     static        1 in scan and memory BIST modes
``scan_en``              in     ``clk``       scan shift enable
``scan_in[8:0]``         in     ``clk``       scan chain inputs (chain 8 on ``link_clk``)
``scan_out[8:0]``        out    ``clk``       scan chain outputs (chain 8 on ``link_clk``)
``adc_beam[13:0]``       in     ``clk``       beam pickup sample
``adc_gap[13:0]``        in     ``clk``       reference-cavity gap sample
``adc_left[13:0]``       in     ``clk``       left radial plate sample
``adc_right[13:0]``      in     ``clk``       right radial plate sample
``dac0_data[13:0]``      out    ``clk``       DDS channel 0, offset binary (8192 is zero)
``dac1_data[13:0]``      out    ``clk``       DDS channel 1, offset binary
``dac2_data[13:0]``      out    ``clk``       DDS channel 2, offset binary
``dac3_data[13:0]``      out    ``clk``       DDS channel 3, offset binary
``link_rx_data[15:0]``   in     ``link_clk``  host to core word
``link_rx_last``         in     ``link_clk``  last word of a host packet
``link_rx_valid``        in     ``link_clk``  host word valid
``link_rx_ready``        out    ``link_clk``  core accepts the word
``link_tx_data[15:0]``   out    ``link_clk``  core to host word
``link_tx_last``         out    ``link_clk``  last word of a response
``link_tx_valid``        out    ``link_clk``  core word valid
``link_tx_ready``        in     ``link_clk``  host accepts the word
``VDD``, ``VSS``         inout  --            supply, in the layout and the abstract only
=======================  =====  ============  ==============================================

A word moves on a rising edge of ``link_clk`` at which both valid and ready
are high. A sender holds data and last while valid is high and ready is low.
The core never lowers ``link_tx_valid`` before the transfer, and the host
must not either.

ADC samples are registered on the first rising edge of ``clk`` after they
are presented. The DAC outputs are registers. ``link_rx_ready`` and
``link_tx_valid`` are low while the link is in reset (section Resets), and
``tdo`` is 0 after a TAP reset.

The RTL ties ``scan_out`` to 0, because the chains are stitched in the
layout. In the final netlist each ``scan_out[i]`` is driven by the last flop
of chain i in every mode, so a testbench on the netlist must not expect 0
there outside scan.

In the functional mode ``test_mode`` and ``scan_en`` are 0. Scan shift has
both at 1, memory BIST has ``test_mode`` at 1 and ``scan_en`` at 0.

Link packets
------------

The host sends request packets on the receive channel, and the core answers
each request with one response packet on the transmit channel, in request
order. A packet is a run of 16-bit words whose final word carries the last
flag. Its first word is the header:

======  ========================================================
bits    field
======  ========================================================
15:12   opcode
11:8    target (table number, or event code)
7:0     count minus one (1 to 256 registers or entries)
======  ========================================================

========  ===============  =================================================  ==========================
opcode    request          words after the header                             response
========  ===============  =================================================  ==========================
``0x1``   register write   start address, then count x (data[31:16],          header
                           data[15:0])
``0x2``   register read    start address                                      header, count x (high, low)
``0x3``   table write      start address, then count entries of W words,      header
                           most significant word first
``0x4``   table read       start address                                      header, count entries
``0x5``   event            none (count field holds the event's mask)          header
========  ===============  =================================================  ==========================

Registers and entries are taken at consecutive addresses from the start
address. The response header echoes the opcode, target and count, with the
status in bits 11:8 in place of the target:

=======  ===========  ====================================================================
status   name         meaning
=======  ===========  ====================================================================
0        ``OK``       done
1        ``BUSY``     refused: sine table of a running channel, memory BIST active, or a
                      coefficient write while a commit is pending. Nothing was written.
2        ``SHORT``    the last flag came early. Only the complete registers or entries,
                      up to and including one that the last-flagged word completes,
                      were written. A read answers with no data.
3        ``LONG``     the expected last word had no last flag. A write was carried out
                      and the words after it were discarded up to and including the
                      next last-flagged word. A read is not performed.
=======  ===========  ====================================================================

A response with a status other than ``OK`` carries no data words. A header
that is malformed (below) is discarded even where it would also be refused
with ``BUSY``, and a refused header that carries the last flag is answered
with ``BUSY``. A read's
data words follow its header, and the final data word (or the header alone)
carries ``link_tx_last``.

Malformed headers
~~~~~~~~~~~~~~~~~

A header with an opcode that is not in the table above, a table write or
read to a target that is not a table, a table write to the phase history, an
event code that is not defined, or a start address plus count that runs past
the end of the register space or the table, is malformed. The core then
discards words up to and including the next last-flagged word (the header
itself if it is last-flagged), sends no response, and increments
``LINK_DISCARDS``.

Events
~~~~~~

=========  ==============  ===============================================================
code       name            action
=========  ==============  ===============================================================
0          ``RAMP_START``  engines whose bit is set in the mask (bits 5:0) start from entry 0
1          ``RAMP_STOP``   engines whose bit is set stop and hold their outputs
2          ``COMMIT``      the shadow coefficient bank is swapped in (see Coefficients)
=========  ==============  ===============================================================

An event takes effect in the core cycle after its header is decoded, and its
response is then queued.

Tables
------

=======  ===================  =======  ======  ============================================================
target   table                entries  W       access
=======  ===================  =======  ======  ============================================================
0 to 3   ramp, DDS 0 to 3     256      4       read and write
4        ramp, LO             256      4       read and write
5        loop schedule        256      4       read and write
6        phase history        1024     2       read only; entry 64 b + s is slot s of bunch b
8 to 11  sine, DDS 0 to 3     512      1       read and write while the channel is stopped
=======  ===================  =======  ======  ============================================================

A frequency ramp entry (tables 0 to 4) is 64 bits. Entry 0 holds the start
frequency in bits 47:0 (bits 63:48 are ignored). Every later entry is a
segment: bits 63:48 are its duration in ticks and bits 47:0 a signed
increment added to the frequency at each tick. A segment of duration 0 ends
the ramp, and the frequency is then held.

A loop schedule entry (table 5) is a segment of its own, from entry 0 on:

======  ===================================================
bits    field
======  ===================================================
63:48   duration in ticks (0: hold these values for good)
47:32   phase set point, a signed fraction of a turn
31:16   phase loop gain G, signed
15:8    radial proportional gain Kp, signed
7:0     radial integral gain Ki, signed
======  ===================================================

A phase history entry holds the decimated phase sample in bits 18:0,
sign-extended to 32 bits. A sine entry holds the quarter-wave value for its
address, a 16-bit number that the DDS reads as signed (see the specification).

Table access against the units
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The decoder issues one table access at a time, an entry at a time, and
holds the request until the table acknowledges it. The acknowledge and the
read word of every table pass a register beside the decoder, because they
come from tables on all sides of the die. Counted from the clock edge that
issues an access, a read word enters the response encoder after the number
of core cycles below, when the table's port is free. That is one cycle more
than in release 1.0, and a write likewise frees the decoder for the next
entry one cycle later, while it still reaches the table on the same edge
as before. A phase history read takes two more cycles, because the
history registers the request before it opens its macro clock and
registers port A's access at the macros. The order and outcome of every access are unchanged, including
multi-entry accesses, accesses that wait for a BIST run and accesses cut by
a reset.

====================  ===========  =======================================
table                 readback     when the port is busy
====================  ===========  =======================================
ramp, 0 to 5          5 cycles     up to 2 more behind an engine fetch
phase history         6 cycles     more while a decimator write or a
                                   filter read of the same address goes
                                   first
sine, 8 to 11         5 cycles     refused while the channel runs
====================  ===========  =======================================

At the link these cycles hardly show, because a ramp entry takes four link
words, about 10 core cycles, to send.

- Ramp tables: an engine's fetch has priority, and a link access waits for a
  free cycle, at most 2 cycles. A link write to an entry that a running
  engine has not fetched yet is used by the engine; one to an entry already
  fetched is not. The order of a write and a fetch of one entry in the same
  segment is free.
- Phase history: decimator writes have priority on port A, and link reads
  wait for a cycle in which port A is free and port B (the filter) does not
  read the same address in the cycle in which the read reaches the macro,
  one cycle after it is chosen. A read chosen just before the BIST hold
  rises is not made, and waits for the run like the other accesses below.
  Reads never change the history.
- Sine tables: a link access to the table of a running channel (its
  ``DDS_CONTROL`` run bit set) is refused at once with ``BUSY``, so later
  responses are not held up.
- While memory BIST is active every table access is refused with ``BUSY``.
  An access decoded in the few cycles before the run starts waits for the
  run and is then answered ``OK``. A read returns what the March test left,
  and the March can overwrite a write like every other word.

Registers
---------

Registers are 32 bits wide at addresses 0x00 to 0xFF. Bits not listed read 0
and ignore writes. Unlisted addresses read 0 and ignore writes, with status
``OK``. A write takes effect in the cycle after its last data word is decoded.
A read samples its registers one at a time in address order, each only after
the response encoder has passed the header and the earlier registers on to
the transmit FIFO. The registers of one read therefore come from different
cycles, and a register is sampled later while the transmit channel is
stalled.

=============  =====================  =====  ===========  ========================================
address        name                   type   reset        fields
=============  =====================  =====  ===========  ========================================
0x00           ``ID``                 RO     0x4B425043   block identifier
0x01           ``CONTROL``            RW     0            [0] detector enable, [1] phase loop
                                                          enable, [2] radial loop enable
0x02           ``STATUS``             RW1C   0            [0] filter overrun (sticky, write 1
                                                          to clear), [1] radial sum low (live),
                                                          [2] commit pending (live), [3] memory
                                                          BIST active (live)
0x03           ``HARMONIC``           RW     0            [3:0] harmonic number h minus one
0x04           ``WINDOW_PHASE``       RW     0            [15:0] LO phase W at the bucket edge
0x05           ``MAG_THRESHOLD``      RW     0            [23:0] beam magnitude threshold
0x06           ``BUNCH_ENABLE``       RW     0            [15:0] one bit a bunch
0x07           ``RADIAL_MIN``         RW     0            [28:0] least L+R for a radial update
0x08           ``DDS_CONTROL``        RW     0            [3:0] run, a bit a channel;
                                                          [7:4] phase correction enable;
                                                          [11:8] radial correction enable;
                                                          [12] LO phase correction enable;
                                                          [13] LO radial correction enable
0x09           ``RAMP_PRESCALE``      RW     3            [15:0] P; a tick every P+1 cycles
                                                          (values below 3 act as 3)
0x0A           ``RAMP_STATUS``        RO     0            [5:0] engine running
0x0B           ``LINK_DISCARDS``      RO     0            [15:0] discard events, wraps
0x0C           ``PHASE_CORR``         RO     0            phase correction c_phi, signed
0x0D           ``RADIAL_CORR``        RO     0            radial correction c_r, signed
0x0E           ``RADIAL_ERROR``       RO     0            [15:0] last radial error e, signed
0x10 to 0x1F   ``BUNCH_GAIN[b]``      RW     0            [15:0] gain g_b, signed
0x20 to 0x2F   ``BUNCH_PRODUCT[b]``   RO     0            [27:0] stored product p_b, signed,
                                                          sign-extended (0 while b is inactive)
0x30           ``PRODUCT_SUM``        RO     0            S, the sum of the active p_b, signed
0x31           ``FILTER_CYCLES``      RW     0            cycles in which the filter issued MACs;
                                                          any write clears it
0x32           ``FILTER_RUNS``        RW     0            filter runs completed; any write clears it
0x40 to 0x7F   ``COEFFICIENT[a]``     RW     0            [17:0] shadow coefficient of age a,
                                                          signed, sign-extended on read
=============  =====================  =====  ===========  ========================================

The reset value of ``RAMP_PRESCALE`` is 3.

``WINDOW_PHASE`` can be written while the detector runs. A new W just ahead
of the LO phase ends the window in progress early, and a window shorter
than 4 samples makes the windows after it wait for the vector CORDIC. With
changes closer than 12 cycles a window can be dropped, and its turn and
block are then skipped as for an invalid window (specification, section
Arithmetic, Vector CORDIC).

Coefficients
~~~~~~~~~~~~

The link writes and reads the shadow bank. ``COMMIT`` marks a swap pending
(``STATUS`` bit 2). The swap copies the shadow bank into the active bank:

- at once, if the detector or the phase loop is disabled;
- otherwise at the start of the next filter run of bunch 0, before that run
  reads its first coefficient, so every bunch of a round uses one set.

While a commit is pending, a register write to ``COEFFICIENT[a]`` is refused
with ``BUSY`` and writes nothing (the whole packet is refused). A second
``COMMIT`` while one is pending has no further effect.

Gains and enables
~~~~~~~~~~~~~~~~~

A bunch b is active when its ``BUNCH_ENABLE`` bit is set and b < h. The sum
S always equals the sum of the stored products of the active bunches. An
inactive bunch's stored product is held at zero, so a bunch made active
again by a write of ``HARMONIC`` starts from zero (its valid-sample count is
kept). A gain written in mid-run is used from the next filter result of that
bunch. When a bunch's enable bit rises, its stored product and its
valid-sample count are cleared. When the phase loop enable rises, all stored
products and all valid-sample counts are cleared. Both clears act at the
edge that ends the cycle in which the write takes effect, so the products
and valid counts read 0 from the next cycle.

The phase gain keeps its own registered copy of the active set, which
follows the registers one cycle late. A write of ``BUNCH_ENABLE`` or
``HARMONIC`` that takes effect in cycle w therefore reaches the gain unit in
cycle w+1. From then on ``BUNCH_PRODUCT[b]`` reads with the new set and a
filter result is stored or held at zero by it, and the sum follows through
its four adder stages:

==========================================  ==========
register or signal                          new set in
==========================================  ==========
``BUNCH_PRODUCT[b]``                        w + 1
sum S and ``PRODUCT_SUM``                   w + 5
phase correction c_phi and ``PHASE_CORR``   w + 9
frequency register F                        w + 12
==========================================  ==========

For example, a bunch disabled by a write that takes effect in cycle w still
counts in S up to cycle w+4, and a DDS channel that takes the phase
correction shows the change at its DAC from cycle w+16.

A rise of the phase loop enable that takes effect in cycle w clears the
products on the same timing, so c_phi follows the cleared products from
cycle w+9. The phase correction enables of the DDS channels and the LO,
however, apply from cycle w, so in cycles w to w+8 the frequency sum adds
the c_phi computed while the loop was off.

The radial loop keeps its own registered copy of the active set, so a
write of ``BUNCH_ENABLE`` or ``HARMONIC`` that takes effect in cycle w
applies to the radial updates from cycle w+1. Each bunch's magnitudes are
added to L and R in cycle c0 + N + 9 of its own window, later by the
window's wait for issue if it had one (arithmetic specification, section
Latencies), with the set of the cycle before. For example, at N = 6 a bunch
whose window did not wait and that is disabled by a write that takes effect
14 cycles after the last sample of its window is left out of that turn's L
and R, and one disabled a cycle later still counts in them.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Its state
machine and instruction register are reset directly by ``trst_n``, with no
synchronizer, so the first rising edge of ``tck`` after the release already
counts. The host must hold ``tms`` high while ``trst_n`` rises. The
instruction register captures 0b0001 in Capture-IR.

============  ======  ==============  ===============================================
instruction   code    data register   description
============  ======  ==============  ===============================================
IDCODE        0x1     32 bits         0x1B9C006F; selected after reset
MBIST_CTRL    0x8     2 bits          [0] run, [1] diagnostic invert
MBIST_STATUS  0x9     14 bits         [0] done, [1] running, [13:2] fail per macro
BYPASS        0xF     1 bit           any other code also selects BYPASS
============  ======  ==============  ===============================================

Data registers shift LSB first. ``tdo`` changes on the falling edge of
``tck`` and is 0 outside Shift-IR and Shift-DR. Test-Logic-Reset reached by
five TMS = 1 clocks selects IDCODE, but it neither aborts a BIST run nor
changes MBIST_CTRL. Only ``trst_n`` does both. MBIST_CTRL is written in
Update-DR, and reads back its value in Capture-DR. Because a run starts only
on a rise of the run bit, a new run needs the bit written 0 before it is
written 1.

Memory BIST starts on a rise of the run bit while ``test_mode`` is 1 and no
BIST is running. A rise while ``rst_n`` is low starts nothing, because
the core side sees the run bit as already set when it leaves reset. It
runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1;
down r1 w0; down r0) with an all-zero and all-one background. The first
pass runs on all 12 macros at once, through the A port of each (512
addresses, the 256-word macros taking part in the lower half), and a second
pass runs on the two history macros through their B ports, so a run takes
about 10,500 cycles. The diagnostic bit inverts the expected read data, so
every macro fails, and every fail bit is set during the first pass. The fail bits are numbered: 0 to 5 ramp tables 0 to 5, 6 and 7 phase
history macros 0 and 1, 8 to 11 sine tables 0 to 3. ``done`` is set when a
run ends normally and cleared when a new run starts.

A TAP reset (``trst_n`` low) or a fall of ``test_mode`` during a run aborts
it through the same exit sequence as a normal end: ``done`` stays 0 and the
macros return to functional use. BIST overwrites every table. After a BIST
run the tables must be loaded again, including an entry written by an
access that waited for the run, and the stored products and valid counts
are cleared.

Each macro wrapper drives the macro's BIST enable from a ``clk`` register.
In the cycle before and the cycle after every change of that enable, both
the functional and the BIST memory enables are low. While BIST is active the
DDS channels hold their DAC outputs and the ramp engines hold their values.

Resets
------

Each reset is asserted asynchronously. ``rst_n`` and ``link_rst_n`` are
released through reset synchronizers, ``trst_n`` directly. While
``test_mode`` is 1 the synchronizers are bypassed, so the reset pins act on
the flops directly and a release takes effect at once.

The link has a core side on ``clk`` (the packet decoder, the response
encoder and the core halves of both link FIFOs) and a link side on
``link_clk`` (the ports, the packet state of both channels and the link
halves of the FIFOs). Each of the two resets clears its own side at once
and reaches the other side only on that side's clock edges:

=================  ==================================================  ==================================================
reset              other side enters reset                             other side leaves reset
=================  ==================================================  ==================================================
``rst_n``          link side, just after the second rising edge of     link side, just after the third rising edge of
                   ``link_clk`` after ``rst_n`` falls                  ``link_clk`` after the core's reset synchronizer
                                                                       releases the core (two ``clk`` edges after
                                                                       ``rst_n`` rises)
``link_rst_n``     core side, just after the second rising edge of     core side, just after the third rising edge of
                   ``clk`` after ``link_rst_n`` falls                  ``clk`` after the link side leaves reset, which
                                                                       is just after the fourth rising edge of
                                                                       ``link_clk`` after ``link_rst_n`` rises
=================  ==================================================  ==================================================

If the reset falls within a flop's setup time ahead of an edge, that edge
may not count, and the other side then enters reset one edge later. A pulse shorter than a clock
period is held until the other side has seen it. Up to its reset edge the
other side works on, so words still move at the ports, and the decoder
still issues register writes, table accesses and events. Each of these is
carried out whole or not at all, except a table entry written on the core
side's reset edge (below).

After a core reset the core side also stays in reset until it has seen the
link side in reset, and after a link reset the link side accepts no word
until it has seen the core side in reset and out again. So
``link_rx_ready`` rises only after both sides have been through the reset,
even while ``clk`` is stopped.

``rst_n`` alone
  Resets every ``clk`` register: registers to their reset values, units
  idle, DAC outputs to mid-scale (8192), ramp engines stopped, memory BIST
  aborted and the macros in functional use. Table contents are kept,
  except a word that a table access meets as the reset is asserted: the
  macro's address, enables and data come from flops that the reset clears
  at once, inside the macro's hold time, so that word (a running sine
  table's current entry, or the entry being written) is undefined.
  Because this reset clears the wrappers' BIST enables asynchronously, the
  macros' rule of an idle cycle around a BIST enable change cannot hold at
  that instant; the tables are not valid after a BIST start in any case. The two
  link FIFOs, the packet decoder and the response encoder are cleared, and
  the requests and responses in them are lost. ``link_rx_ready`` and
  ``link_tx_valid`` are low from the link side's reset edge until both
  sides are out of reset. A word that moves on an earlier edge counts as
  moved before the reset. For example, a read whose header the host offers
  just after ``rst_n`` falls may have that header taken, and it is then
  discarded as a packet cut by the reset. If the host was inside a packet at
  the link side's reset edge (a word without the last flag had been
  accepted and no last word since), the words that follow are accepted and
  discarded up to and including the next last-flagged word, and the event
  is counted in ``LINK_DISCARDS``. Otherwise the next word is decoded as a
  header. If a response was partly sent at that edge, the core ends it with
  the abort word 0xFF00 carrying the last flag before any later response.

``link_rst_n`` alone
  Clears the link FIFOs, the decoder and the encoder, and the packet state
  on both channels. Registers, tables and the signal path are untouched,
  except an entry that a link write writes on the clock edge at which the
  reset reaches the decoder. The macro's address and data come from the
  decoder's flops, which the reset clears just after that edge and possibly
  inside the macro's hold time, so that entry is undefined. A register
  write, table access or event that the
  decoder issues on the first ``clk`` edge after the assertion or earlier
  is carried out, and none is issued later. So a request whose words were
  all accepted before the reset may or may not be carried out, and its
  response is lost. The host restarts both channels at a packet boundary.
  ``link_rx_ready`` and ``link_tx_valid`` are low from the assertion until
  both sides are out of reset.

``trst_n`` alone
  Resets the TAP to Test-Logic-Reset with IDCODE selected, and aborts a
  running memory BIST. The rest of the core is untouched.

In every case a transfer offered in the first cycle after the reset's
release is either accepted (ready high) or held off (ready low) and accepted
later, never lost.

