=============
Design review
=============

The plan was reviewed before design work by reading it against the
requirements, the reference paper and the kit's SRAM and standard-cell
views. Each fault was shown with a concrete failing case and then fixed in
the plan. Rows R1 to R12 come from that review. Rows S1 to S6 were found by
working further cases through the revised plan, and their fixes are part of
the specification and the interface specification. Each row names the
testbench run (``+test=NAME``) or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At h = 16 and 1.4 MHz all 16 bunches closed their blocks in one
       turn, 5.36 cycles apart, on a 32-cycle filter. Bunch 1 waited
       89 cycles and bunch 15 462 cycles, against the bound of 80.
     - high
     - Closing turns are staggered over the 8 turns of a block (final rule
       in S1), so every bunch finds the filter free.
     - ``+test=loop_delay`` at h = 16 and h = 4, at 1.4 MHz and at a low
       revolution frequency
   * - R2
     - The link had no framing. After a core reset at word 100 of a table
       load the fresh decoder took word 101 as a header, and after a link
       reset alone the following packets were written into a ramp table.
     - high
     - Last-word flags in both directions. Decoder and encoder are cleared
       with either side, and after a reset or a malformed header words are
       discarded up to the next last word and counted. A cut load writes
       only complete entries.
     - ``+test=link``, ``+test=resets``
   * - R3
     - A steady error of 0.0625 turn summed over 8 turns to 0.5 turn and
       jittered between +0.49 and -0.49. With plain guard bits an operating
       point near half a turn gave 135 degree errors.
     - high
     - The scheduled set point is subtracted first, the turn error wraps to
       plus or minus half a turn and is sign-extended by 3 bits.
     - ``+test=detector`` at 0.0625 and 0.49 turn plus jitter, against the
       reference model
   * - R4
     - The correction was updated as S += g_b (y_new - y_old). Writing g_3
       from 4 to 0 left 4 y_3 in S for good, and lowering h or disabling a
       bunch did the same.
     - high
     - Each product p_b is stored, and S is an adder tree over the stored
       products of the active bunches, so it equals their sum by
       construction two cycles after any change. An inactive bunch reads
       zero, and a bunch whose enable rises starts from zero.
     - ``+test=filter`` with a gain write and a lowered h in mid-run
   * - R5
     - ``tdo`` launched on the falling edge at 25 ns and checked against the
       next rising edge with a 25 ns output delay had to arrive before its
       own launch, about -1.5 ns in every mode.
     - high
     - ``tdo`` stays on the falling edge as IEEE 1149.1 requires. Its 50%
       budget is counted from that edge, with the reason beside the
       constraint.
     - sign-off timing of ``tdo`` in all three modes at slow and fast
   * - R6
     - The LO ran on ramp table 4 alone while the beam followed the
       corrected DDS. A steady 1 kHz radial correction at 22.4 MHz slipped
       one bucket per millisecond, so windows measured the next bunch.
     - high
     - The LO frequency word also takes the enabled corrections.
     - ``+test=lo_track`` with a held radial correction and bunches in
       buckets 0, 4, 8 and 12 of h = 16 for 2 ms
   * - R7
     - Each 256x64 macro has 346 signal pins on its bottom edge. The channels
       between macros of a column open only at their inner end, and at 40 um
       they offered about 190 tracks on Metal3 and Metal5 for 157 to 220
       nets.
     - high
     - Inner channels 90 um, bottom channel 40 um. BIST data pins are driven
       by one or two background nets.
     - global route of the first floorplan, with overflow and Metal3 and
       Metal5 use at the channel ends in its run record
   * - R8
     - A coefficient reload takes at least 128 words (about 310 cycles),
       longer than the 174-cycle gap between rounds, so some bunches ran
       with part old and part new taps.
     - medium
     - The link writes a shadow bank and a commit swaps it in (final rule
       in S3).
     - ``+test=filter`` with reloads at random points of the workload
   * - R9
     - Starting BIST with the DDS channels reading every cycle, or an abort
       on a TAP reset with BIST_EN gated by ``test_mode``, accessed a macro
       in the cycle next to a BIST_EN change, which the datasheet forbids.
     - medium
     - BIST_EN from a ``clk`` flop in each wrapper, BIST_CLK on the CLK
       net, MEN and BIST_MEN low around every change, aborts synchronized.
     - assertion at every wrapper on the final netlist, ``+test=mbist``
       with the DDS running and aborts in mid-March. The assertion
       ``bist_en_quiet`` in the testbench's SRAM models checks every port of
       every macro on the RTL and on both netlists.
   * - R10
     - With the radial loop on and no beam the divider returned all ones,
       or noise over plus or minus one, and the integrator reached its rail
       in about 1,000 turns.
     - medium
     - The update is skipped below ``RADIAL_MIN`` with the integrator held
       and a status bit set. The integrator is cleared when the loop is
       enabled.
     - ``+test=radial`` with quiet, then noisy, plates for 2,000 turns,
       then beam on
   * - R11
     - The loop-delay figure was first taken from the workload as the worst
       path at the ports, which read 462 with queueing, and a small
       correction can take tens of cycles to change a DAC code.
     - medium
     - A run of its own steps one bunch at a time with a correction that
       changes the DAC code at once, and subtracts the 4-cycle DDS latency.
     - ``+test=loop_delay``, checked against the model at 8 and 10 CORDIC
       stages
   * - R12
     - A sine table is read every cycle while its channel runs, so a link
       read of it never found a free cycle and held up every later response.
     - medium
     - Access to a running channel's table is refused at once with ``BUSY``.
     - ``+test=link``, a read of a running channel's table followed by a
       register read
   * - S1
     - With closing turn b mod 8, bunch 0 closed one bucket after bunch 15
       across the block boundary, found the filter busy and missed the
       80-cycle bound.
     - high
     - Closing turn c(b) = (-b) mod 8, so closings at h = 8 and 16 are at
       least 7 buckets apart. One waiting request covers the short waits at
       h = 10 to 14.
     - ``+test=loop_delay``, ``+test=filter`` (no overrun at any h at
       1.4 MHz)
   * - S2
     - The filter started each beam cycle on old or random history and on
       stale stored products.
     - high
     - A valid-sample count per bunch, cleared by reset, BIST, a rise of
       the phase loop enable and a rise of the bunch enable. Older samples
       read as zero, and products and sum are cleared on the same events.
     - ``+test=filter``, ``+test=resets``
   * - S3
     - A coefficient commit could swap banks in the middle of a round, and
       writes of set B could leak into a pending commit of set A.
     - medium
     - The swap happens at the start of bunch 0's run, or at once while the
       detector or phase loop is disabled. Coefficient writes are refused
       with ``BUSY`` while a commit is pending.
     - ``+test=filter``
   * - S4
     - Gating the LO in idle lost its alignment with the running DDS, so
       the windows came back on the wrong bunches.
     - high
     - The LO accumulator and the bucket and turn counters stay outside the
       detector's clock gate.
     - ``+test=idle``, ``+test=lo_track`` across an idle period
   * - S5
     - A core reset alone lost a good request that followed it, or joined
       a cut response to the next one.
     - high
     - Open-packet flags per direction in ``link_clk`` flops that ``rst_n``
       does not clear. Words are discarded only if the host was inside a
       packet, and an open response is ended with the abort word 0xFF00.
     - ``+test=resets``, ``+test=link``
   * - S6
     - The TAP missed the first ``tck`` edges after the release of
       ``trst_n`` because the release went through a synchronizer.
     - medium
     - The state machine and instruction register are reset directly by
       ``trst_n``, and ``tms`` is held high at the release.
     - ``+test=resets``, ``+test=mbist``
