=============
Design review
=============

The plan was reviewed before design work by reading it against the
requirements, the reference paper and the kit's SRAM and standard-cell
views. Each fault was shown with a concrete failing case and then fixed in
the plan. Rows R1 to R12 come from that review. Rows S1 to S6 were found by
working further cases through the revised plan, and their fixes are part of
the specification and the interface specification. Rows C1 to C10 come
from a review of the changed Clock structure section after the post-freeze
changes. Rows H1 to H3 come from a review of the register stage at the
history macros' port A (5f62901). Each row names the testbench run
(``+test=NAME``) or flow run that covers it, or says that none does.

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
       construction, four cycles after a new product and five after a
       write of ``BUNCH_ENABLE`` or ``HARMONIC`` (42bd15d). An inactive
       bunch reads zero, and a bunch whose enable rises starts from zero.
     - ``+test=filter`` with a gain write and a lowered h in mid-run,
       ``+test=write_idle`` with a bunch disabled and h lowered, timed at
       the frequency register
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
       by one or two background nets. The 90 um sized the channels for the
       macro pins alone. The engines and macro clock groups did not fit
       beside them, and the global route of the later RTL overflowed at the
       east column (183, then 713). The tables now stand in a north and a
       south row with their pins towards open core, and each engine is
       placed in a region in front of its own table (specification, Sizes
       and margins).
     - global route of the first floorplan, with overflow and Metal3 and
       Metal5 use at the channel ends in its run record. For the rows, the
       global route of the floorplan trials, with the use in front of each
       table and in each gap (``make mouths``)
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
       every macro on the RTL and on both netlists. It is not judged while
       ``rst_n`` is low: a core reset in mid-March clears BIST_EN at once,
       one edge after a BIST access, so the macros' contents are undefined
       after such a reset. This case remains open.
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
   * - C1
     - The ``clk_sum`` row said that the gate follows ``clk_ramp`` being
       open, but its enable takes the ramp engines' clock requests, and
       these are not the enable of ``clk_ramp``. That gate opens one edge
       after each request, opens at once for a ramp event or a link request
       to a ramp table, and stays shut through BIST while a request can be
       high. Nothing is lost, because a ramp value changes only at the end
       of a cycle in which its engine runs and requests its clock.
     - low
     - The row and the text name the engines' requests and say why they
       are enough.
     - ``+test=ramps`` (DAC checksums over ramp steps and an engine stop
       with the detector and both loops off). It checks the outcome but
       not the term itself: ``clk_filt`` also opens in the cycle after every
       engine request and wakes the sum as well, and a copy of the RTL
       without the ramp term in the sum's enable passed this run.
   * - C2
     - The example of a ``CONTROL`` write that turns both loops off said
       that ``clk_sum`` passes edges e+1 to e+3 and nothing after them.
       ``clk_filt`` passes edge e+1 as well, as it does after every register
       access, so ``clk_sum`` also passes e+4.
     - low
     - Example corrected. The extra edge loads unchanged values.
     - ``+test=write_idle`` (new frequency words exactly ``SUM_STAGES``
       cycles after the write, root gates shut from 64 cycles after it)
   * - C3
     - The section said that every root enable is an OR of flops with at
       most a decode of the table target in front, but ``history_write``
       and ``filter_read`` are ANDs of two flops, and the enable of
       ``clk_ramp`` is masked by the BIST hold.
     - low
     - The text names the ANDed pairs and the mask. Since 0710bd8 the
       history macro gate and the filter's wake take the history's
       registered write (``write_strobe``) instead of ``history_write``,
       and the macro gate takes the registered link request
       (``link_read_seen``) instead of the decoded table request, so only
       ``clk_hist`` keeps a decode. Since 5f62901 the macro gate takes port
       A's registered write and read bits instead, and the filter's wake
       the registered filter request.
     - sign-off setup timing at slow, in which the enable pin of every gate
       cell is an endpoint
   * - C4
     - The list of what the ungated branch clocks left out the flops that
       form the root enables or watch an enable for its rise, among them
       ``sum_wake_seen``, ``ramp_awake``, ``ramp_clock_seen``,
       ``schedule_seen``, ``reg_access_seen``, ``macro_reset_seen`` and the
       rise flops of the radial loop and the gain unit. Behind
       ``clk_sum``, as the list suggests, ``sum_wake_seen`` would shift out
       its last wake and never take the next one.
     - low
     - The text names these flops and says why they stay on the ungated
       branch.
     - ``+test=idle`` with the root gate check, ``+test=write_idle``, and
       the own idle power check on the final netlist
   * - C5
     - The clock table gave "BIST is active" as a term of both macro gates
       without saying how long it lasts. Had it ended with BIST_EN, the
       gates would shut at the edge that clears BIST_EN, and the next
       functional access, for example a link read of ramp table 2 after the
       run, would be the first edge after the change, which the kit forbids.
     - medium
     - None needed in the RTL. The term is the controller's hold, which
       rises two edges before the wrappers set BIST_EN and falls two edges
       after they clear it. The section now says so. Since 7952ac3 the
       history macros' gate takes the hold one edge late from
       ``bist_hold_seen``, which still leaves a quiet edge before BIST_EN
       is set.
     - ``+test=mbist`` (``bist_en_quiet`` at every macro port over whole
       runs and over aborts by ``trst_n`` and ``test_mode``, with table
       accesses after each)
   * - C6
     - A core reset in mid-March clears BIST_EN, and the history macros
       are then clocked only through ``macro_reset_seen`` until their next
       access. No run accessed a history macro after such a reset, and a
       copy of the RTL without the reset term in the enable of
       ``clk_history_macro`` passed every run.
     - medium
     - None needed in the RTL. ``macro_reset_seen`` keeps both macro gates
       open through the reset and for one edge after it, so the macros see
       quiet edges after the change. The test was missing.
     - ``+test=mbist``, now with a read of both history macros after each
       abort. The copy above fails at the first of them, and the same copy
       for the ramp-table gate already failed at the first ramp-table
       access.
   * - C7
     - BIST started right after a core reset, when both macro gates have
       shut again one edge after the release. No run started BIST after a
       core reset.
     - low
     - None needed. The hold rises two edges before BIST_EN as at any
       start, and the MBIST input synchronizer takes two edges after the
       release before a start can be seen. A rise of the run bit while
       ``rst_n`` is low starts nothing, because the synchronizer leaves
       reset with the run bit seen as set. The interface specification,
       section Memory BIST, now says so.
     - ``+test=mbist``, with a whole run started by the first DR scan after
       a core reset (done, no fail bit, tables usable after it) and a rise
       of the run bit while ``rst_n`` is low, after which MBIST_STATUS must
       read 0 for 2,000 cycles past the release and the tables stay usable.
       A copy of the RTL whose MBIST input synchronizer leaves reset with
       the run bit at 0 (``tests/faults/mbist_run_reset.patch``) fails the
       new check, and the check of a core reset in mid-March fails on it
       first.
   * - C8
     - A BIST run while the link accesses a table. A read of ramp table 2
       decoded just before the hold rises finds ``clk_ramp`` shut, waits
       through the whole run (about 10,500 cycles) and then returns what
       the March left, with status ``OK``. History reads and sine-table
       accesses wait in the same way. A write to ramp table 2 decoded 8
       cycles ahead of the run bit is made in the last cycle before the
       hold rises, the March then overwrites the word, and the host gets
       ``OK`` after the run. The interface specification said only that
       accesses during BIST are refused with ``BUSY``.
     - low
     - None needed in the RTL. The hold masks every functional macro
       enable, and both macro gates stay open through the run. A BIST run
       overwrites every word of every table, so a write that meets the
       start of a run is lost like any other word, and the host must load
       the tables after BIST in any case. The interface specification,
       section Table access against the units, now says that such an
       access waits for the run and is answered ``OK``, that a read
       returns what the March left, and that the March can overwrite a
       write like every other word. Its section Memory BIST counts that
       entry among those to be loaded again.
     - ``+test=mbist +bist_start_writes``, for reads of ramp table 2, of
       the phase history and of a stopped sine table, and for writes of
       ramp table 2. With the core clock stopped, each access and a
       register read behind it are offered from 16 core cycles before to 4
       cycles after the TAP update that sets the run bit, and the clock
       then runs on. Every point must be answered at once with ``OK``,
       refused at once with ``BUSY``, or answered after the whole run with
       ``OK``, in that order along the sweep, with the register read
       behind it. A read answered at once returns the old entry and one
       answered after the run the March's data. After a write that waited,
       the entry must hold the word written or the March's data (the write
       at lead 8 leaves the March's, those at leads 7 to 1 their word). At
       least one point of each sweep must wait (7, 5, 6 and 8 do). Copies
       of the RTL in which a sine-table access or a history read goes
       ahead under the hold, or in which the decoder refuses a waiting
       write with ``BUSY`` (``tests/faults/table_write_bist_busy.patch``),
       fail it and no other run. Since the table acknowledge is
       registered beside the decoder (b6d7566), every source holds off a
       new access for the cycle after its own acknowledge, and the four
       sweeps give the same outcomes as before.
   * - C9
     - A core reset, or a link reset through its synchronizer, asserted
       about 0.5 ns after the edge at which ramp table 2 takes a link write.
       MEN, WEN, address and data at the macro come from flops with an
       asynchronous reset (the engine's ``link_wanted``, the decoder's
       address and entry registers), so they move inside the macros' input
       hold time of about 1 ns at slow. The kit gives no outcome for such an
       edge, so the word written, or another word if the address moves, is
       undefined. This breaks the rule that ``rst_n`` keeps the table
       contents and ``link_rst_n`` leaves the tables untouched. A running
       sine table is read in every cycle, so a core reset that lands in
       that window while a channel runs always meets a read, and a history
       write can be met in the same way.
     - medium
     - The interface specification, section Resets, now limits the promise
       to entries that no access meets as the reset is asserted: that word
       is undefined. Driving the macro pins from flops that a reset does not
       move between edges would keep it, and is left for a later RTL
       change. The clock structure does not change this.
     - not covered. The RTL bench has no macro timing, and the assertion of
       a reset is asynchronous to ``clk``, so no timing check covers it.
   * - C10
     - Scan shift. The section did not say what the macro gates do in
       shift. Every gate, the two macro gates included, takes ``scan_en``
       as its test enable, so every flop shifts. The ramp tables and the
       history macros then see every shift edge with whatever the chains
       hold on MEN, WEN and BIST_EN, as the sine tables always did, and
       lose their contents.
     - low
     - None needed for the shift. The section now says that no table
       content survives scan.
     - the own scan shift simulation through all nine chains of the final
       netlist (``make scan-shift``) and the floorplan check, which fails on
       a flop outside the chains. Table contents after scan are not checked.
   * - H1
     - A register stage at port A moves the write of bunch b, slot s from
       cycle t to t+1, but a filter request in cycle t starts the run at
       t+1 with a first read of the same address on port B. Both ports
       meet on one edge, the run reads the 64-sample-old word as the
       newest, and the collision checks still compare with the filter's
       address of cycle t.
     - high
     - The filter request, bunch, slot and count are registered with port
       A, so the run starts at t+2. Writes and link reads are compared
       with the address that the filter reads in the cycle in which they
       reach the macro, which the filter gives a cycle ahead.
     - ``+test=detector`` (``history_fast``: a write whose slot the filter
       reads in the cycle after its issue is held, and goes ahead when
       issued again in the cycle of that read; ``no_collision`` in the
       SRAM models, products against the model; a link read swept across
       a write). Fault copies with the compare on the current address or
       with the filter's next slot not advanced fail it.
   * - H2
     - With the filter idle, none of the macro clock's terms is high in the
       stage's cycle, so the slot and count advance with no edge to write
       the sample, and with the phase loop off the filter's wake misses the
       registered request.
     - high
     - The stage's write and read bits open ``clk_hist`` and
       ``clk_history_macro``, and the registered request is the filter's
       wake.
     - ``+test=detector`` (``history_drain``: a write made with the filter
       idle and the detector and phase loop off is counted in
       ``FILTER_RUNS`` and read back; after ``history_fast``, a core reset
       in the stage's cycle leaves no run). Fault copies without each of these terms, or with
       the stage's write bit kept through a reset, fail it.
   * - H3
     - A BIST hold that rises in the stage's cycle. The wrapper keeps the
       access from the macro, but a write has already taken its slot and
       a link read would be answered with the word that port A read last.
     - medium
     - The write keeps its slot and loses its sample, and BIST clears every
       valid count, so no run reads that slot (specification, Arithmetic,
       History). A link read met by the hold at the macro is not answered
       and waits for the run.
     - ``+test=detector`` (BIST started at one-cycle steps before a write
       must give made, then slot kept without its sample once, then
       dropped; a history read swept across a BIST start must be answered
       with its own word before or after the run, or refused). A fault copy
       that answers the cut read fails it.
