Fifth closure round: the history's write crossing, the estimate's wires, the ECO's view
=========================================================================================

The main build at 7bc42d9 (run record Main branch pass) read -0.144 ns of
setup at slow after the global route's repair and -1.876 ns once routed
and extracted, and sign-off then found setup at -0.935 ns, hold at
-0.046 ns on five scan-input paths, one pin 1.1 fF over its limit and one
port register 0.870 ns late. This round reads each of those at its cause
on that build's databases first, and then puts the fixes into one new build
of the main branch.

The estimate's wire values
--------------------------

The global route's view and the routed extraction of the main build were
compared with ``scripts/layer_rc.py`` and ``scripts/clock_correlation.py``
(run record Clock and wire correlation). The per-layer resistance and
capacitance that the estimates used, the kit flow's own values, were far
from what the kit's extraction rules give on the routed wires:

.. list-table::
   :header-rows: 1

   * - layer
     - R estimate (kOhm/um)
     - R extracted
     - C estimate (pF/um)
     - C extracted, signal nets
   * - Metal2
     - 2.535e-3
     - 4.37e-4
     - 1.691e-4
     - 1.29e-4
   * - Metal3
     - 1.543e-3
     - 4.42e-4
     - 1.828e-4
     - 1.68e-4
   * - Metal4
     - 6.314e-4
     - 4.35e-4
     - 1.665e-4
     - 1.70e-4
   * - Metal5
     - 6.841e-4
     - 4.40e-4
     - 8.574e-5
     - 1.85e-4
   * - Via1 to Via4 (kOhm each)
     - 2.0e-3
     - 2.00e-2
     -
     -

Metal5 carries a quarter of the routed length, and its capacitance was
estimated at less than half. Long nets on Metal5 therefore looked fast
until they were extracted. The estimates now take the extracted values,
scaled per corner as sign-off extracts them (capacitance x1.12 at slow,
x0.88 at fast), from ``flow/layer_rc.tcl`` in placement and in every stage
after it. On the main build's own global-route database the new values
read -1.684 ns (TNS -217.5 ns) at slow, against -0.144 ns with the old
ones and -1.876 ns (TNS -248.5 ns) routed and extracted. With them the
routed clock arrival of every register lies within 0.15 ns of the global
route's (95th percentile 0.106 ns, worst 0.188 ns). With the old values
88.4% of the registers moved by more than 0.15 ns, up to 0.81 ns.

Nets named like their cells
---------------------------

The tree stages gave the nets of the clock repeaters, the leaf delay
buffers and the macro clock delay buffers exactly the names of the cells
that drive them. The parasitics reader takes a node of such a net
(``clock_repeater34757:8``) for a pin of the cell of that name, warns
(STA-1652, 1,000 times before its message limit) and drops it, so 575 clock
nets were timed without their wires in every flow session on the routed
database: the clock ECO, the timing ECO and their reports. The release
stage renamed the nets, and sign-off, which extracts the release afresh,
read them whole. On ``7_1_eco`` the flow's view put 1,651 registers more
than 50 ps and 351 more than 0.15 ns earlier than sign-off did, up to
0.62 ns on the radial loop's registers.

This was the whole difference on the five scan-input hold paths. Launch
clock, data arrival, uncertainty, reconvergence pessimism, library hold
time and derates agree to the picosecond between the two views, and only
the capture clock differs:

.. list-table::
   :header-rows: 1

   * - path (corner)
     - capture clock, ECO (ns)
     - capture clock, sign-off (ns)
     - slack, ECO (ns)
     - slack, sign-off (ns)
   * - ``pair_mismatch[19]`` to ``increment[23]/SCD`` (slow)
     - 4.377
     - 4.521
     - +0.103
     - -0.042
   * - ``pair_mismatch[13]`` to ``increment[10]/SCD`` (slow)
     - 4.379
     - 4.524
     - +0.124
     - -0.021
   * - ``pair_mismatch[16]`` to ``increment[14]/SCD`` (slow)
     - 4.376
     - 4.521
     - +0.138
     - -0.006
   * - ``quarter_sum[102]`` to ``radial_error[9]/SCD`` (fast)
     - 1.886
     - 2.223
     - +0.291
     - -0.046
   * - ``active_seen[0]`` to ``radial_error[5]/SCD`` (fast)
     - 1.884
     - 2.221
     - +0.292
     - -0.045

The capture clocks run through ``clock_repeater34651`` and ``34650`` (70.6
and 43.8 fF of wire in sign-off's view, none in the ECO's) and
``clock_repeater34667`` (385.6 fF against none). The buffers now take names
of their own (``clock_repeater_buffer``, ``clock_leaf_delay_buffer``,
``macro_clock_delay_buffer``), and the extraction stage stops on any net
that shares a cell's name.

The clock routing rule
----------------------

A double-spacing rule on every clock net, with the nets above the leaves
held to Metal3 to Metal5, was tried on the main build's placement with the
old wire values (trial build at 14b6534). The global router dropped the rule
on no net and left no congested edge, and the clock nets took 8% more of the
routing resource (1,026,308 against 944,100 tracks of demand). But it
detoured them. A leaf net of the packet decoder's sequence tree whose pins
lie within 300 um took 6.4 mm of guides (0.78 pF, 2.55 ns of wire delay at
slow), and ``clk_trunk_3``, 310 um long, took 2.4 mm:

.. list-table::
   :header-rows: 1

   * - clock registers at slow, global route
     - earliest (ns)
     - mean (ns)
     - latest (ns)
     - worst hold (ns)
   * - without the rule (main build)
     - 2.033
     - 3.790
     - 4.733
     - -0.261
   * - with the rule, first route
     - 2.264
     - 4.055
     - 5.955
     - -1.177
   * - with the rule, after the repair's fresh route
     - 2.332
     - 4.366
     - 8.549
     - -3.825

Since the measured wire values already bring every register's routed clock
within 0.15 ns of the estimate, the rule was left out, and the clock nets
are routed on the signal layers as before.

The history's write
-------------------

One class held 130 of the 144 ns of TNS at sign-off: ``u_detector`` to
``u_history``, 185 endpoints at up to -0.935 ns. ``history_bunch`` crossed
about 1.5 mm from the detector and, in the same cycle, selected the
candidate bunch's slot and count out of sixteen and enabled every slot and
count update and both macros' port A (7.3 ns of cell delay on the worst
path). The history now registers ``history_write``, ``history_bunch`` and
``history_sample`` at its input (``write_strobe``, ``write_bunch``,
``write_sample``), and the held write, the collision check, the slot and
count updates, the filter request and port A all work from the registered
copy. The history's clock enable keeps ``history_write`` and takes the
strobe, and the macro gate and the filter's wake take the strobe instead
of the raw write, since port A is used from the registered write on. That
also removes the detector's 1.5 mm path into the early-clocked macro gate.

The class ``u_link.u_decoder`` to ``u_gate_history_macro`` (-0.681 ns) came
from the decode of a link read (launched at 3.804 ns by the decoder's
request registers) into the macro gate, which is clocked at 1.128 ns. The
history now registers that decode (``link_read_seen``), the macro gate
opens from the register, and the read is made one cycle later, in a cycle
whose macro clock the register opened. History readback takes 5 core
cycles instead of 4.

The loop delay grows from 65 to 66 cycles (limit 80) and the filter update
stays at 512 cycles (limit 512), both from the bench's figures in
``signoff run --only lock,design,bench,coverage,mutants,faults`` on the RTL
commit. The bench passes its 12 runs, coverage reads 98.73% of lines and
96.12% of branches, both mutant draws are killed (30 of 30 and 20 of 20),
and all 10 fault patches are caught, among them one per enable that drops
the strobe, one that drops the input register's reset and one that drops
the registered link request from the macro gate. The case of two bunches
writing in consecutive cycles cannot be made at the ports, since the
detector never closes two bunches one cycle apart, so a held write that
collides twice stays uncovered.

Clock tree
----------

Three changes go into the tree:

* The ramp gate's loads get a tree per row. Engine 5's branch had climbed
  to the die's centre and dropped 750 um to the south row through a chain
  of wandering tree buffers, and its port register came out 0.870 ns late
  at sign-off. Each row's buffer now stands among that row's loads (495
  loads in the north, 446 in the south on the main build's placement), fed
  by a trunk from the gate, and the two trunks are balanced like the root's
  trees.
* Leaf gates stand at the centre of the registers they clock. The placer had
  put them beside their enable logic, up to 600 um away: the packet
  decoder's sequence gate stood in the south half with its registers in the
  north gap, and its tree clocked them 1.2 ns after the mean once routed.
  The enable launched there also made the class ``u_link`` to
  ``u_gate_filter`` (``commit`` at 5.244 ns).
* Each scan chain starts and ends on a flop of the root's free tree. The
  port-register search of the tree report now includes the scan inputs'
  SCD pins: it found 117 port registers on ``clk`` and sign-off 125, and the
  eight missing were the chains' first registers, the failing
  ``g_ramp[5].u_ramp.entry[8]`` among them. On the main build's placement
  the report then lists the same 125 registers as sign-off.

The capacitance pin
-------------------

``place31538/X`` drives a 355 um net to a repair buffer. Its wire read
297.01 fF at slow on ``6_final``, 296.94 fF on ``7_0_clock``, 297.33 fF on
the ECO's extraction and 297.33 fF at sign-off, so the extractions agree.
It entered the ECO at 300.0 to 300.7 fF with its pin load and was never
repaired: ``report_check_types -violators`` did not list it, and the routed
pass took only violators. The reroute of its neighbours then added 0.4 fF
of coupling, to 301.1 fF. The routed pass now takes every net within the
slew and capacitance margins of a limit on the extraction.

The build
---------

One build of the main branch (6b435f5) was run in its own folder at the Makefile's thread counts (4, and
12 for routing). Its first tree repair stopped on DPL-0033 (35 pin buffers
of the history macros sized over each other, fixed in 9d3bb49), and the
build went on from the tree stage. Synthesis gives 85,082 cells (82,104
without the mapper's buffers, 11,615 flops, 162 clock gates).

.. list-table::
   :header-rows: 1

   * - stage (flow's view, slow, func)
     - setup WNS (ns)
     - setup TNS (ns)
     - worst hold (ns)
     - notes
   * - tree repair (placement estimate)
     - -0.197
     - -5.6
     - +0.028
     - port registers -0.409 to +0.207 ns from the mean (128 on ``clk``)
   * - global route, before repair
     - -4.397
     - -452.4
     - -0.365
     - 0 congested edges
   * - global route, after its repair
     - -0.358
     - -4.1
     - -0.354
     - 0 congested edges; 820 s
   * - routed and extracted (``6_final``)
     - -0.719
     - -3.3
     - -0.406
     - DRT 1,467 s, 0 violations; no STA-1652
   * - after the clock ECO and the timing ECO (``7_1_eco``, own extraction)
     - -0.131
     - -2.2
     - +0.067
     - 0 slew and 0 capacitance misses

Against the main build at 7bc42d9 the global route reads worse (-0.358
against -0.144 ns), because its estimate now carries the extracted wire
values, and the routed extraction reads far better (-0.719 ns and TNS
-3.3 ns against -1.876 ns and TNS -248.5 ns). The drop from the global
route to the routed extraction is 0.36 ns on the worst path and none on the
total.

Class table at slow on ``7_1_eco`` with its own extraction
(``scripts/setup_classes.py``; ``mbist`` gives the same):

::

   mode func: 42 failing endpoints, worst -0.131 ns, TNS -2.22 ns
   launching unit     capturing unit       count   worst     TNS launch capture derate span um
   u_config           u_phase_gain             3  -0.131   -0.24  4.526   4.247  0.333     868
   u_history (SRAM)   u_history               39  -0.105   -1.98  4.441   3.480  0.236     155

The history class is the macros' read data into their own output
registers. The tree delays the history macros' clock by 14 and 15 buffers
(1.6 ns) so that the write port's address and enables, which come through
the slot select and the collision check with the filter's read address,
meet setup, and the read data then has that much less of the cycle. Both
sides of port A end within about 0.1 ns of zero. The other class is the
register bank's ``harmonic_minus1`` into the phase gain's pair sum, 7.1 ns
of cells over 868 um.

Clock correlation on this build
-------------------------------

``scripts/clock_correlation.py`` on this build (``6_1_grt`` against
``6_final`` with its slow extraction):

.. list-table::
   :header-rows: 1

   * - routed minus global route, 11,328 ``clk`` registers
     - main build at 7bc42d9, kit values
     - this build
   * - mean
     - +0.290 ns
     - -0.186 ns
   * - 95th percentile of size
     - 0.510 ns
     - 0.305 ns
   * - worst
     - +0.808 ns
     - -0.349 ns
   * - registers moved by more than 0.15 ns
     - 88.4%
     - 81.5% (none later)

The estimate now runs ahead of the routed clock rather than behind it, and
by a nearly common amount, since most of the shift sits on the nets that
every register shares. ``clk_trunk_3`` alone gives 0.078 ns of it: routed
on 1,287 um (a detour of 3.33 against its pins) with a slew of 0.313 ns, it
was estimated at 0.448 ns. The per-layer values were fitted on long signal
nets, whose via count per micron is higher than a trunk's, so the clock
trunks are estimated too slow. That is the next cause to read before
another build: a clock-net fit (the tool's ``--rc`` option) for the
non-leaf clock nets, and the trunk's detour. Across the 20 worst routed
paths the data-path cell delay grows by at most 0.37 ns from the global
route to the routed extraction (the frequency sum's ``correction[29]``,
6.300 to 6.672 ns), and the history's read paths agree within 0.05 ns.

Sign-off
--------

``signoff run signoff/kenitra_bpc.toml -j 11 --out build/signoff`` on the
build's ``7_eco`` in its own build folder ended SIGNOFF FAIL with setup open
and the record failing, and every other check passing. The record check
compares with release 1.0's recorded figures, as it does in any build that
is not the release run.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - setup, func and mbist
     - slow -0.131 ns (42 of 24,707 endpoints, TNS -2.225 ns); typical
       +2.196; fast +2.810
   * - setup, shift
     - slow +5.948; typical +6.940; fast +7.436
   * - hold, every mode
     - slow +0.118; typical +0.089; fast +0.052 (``scan_in[8]`` to the link
       reset synchronizer's SCD)
   * - electrical
     - pass, 28 of 28
   * - clocks
     - pass; port register skew on ``clk`` 0.303 ns at slow, 0.184 ns at
       typical, 0.113 ns at fast (limit 0.5), 0 of 128 over
   * - static IR at 68.88 mW
     - VDD 0.69% (8.26 mV), VSS 0.55% (6.58 mV), limit 1.6% per rail
   * - DRC, LVS
     - 0 markers (3,137 s); LVS 12 of 12
   * - routing, antennas
     - 0 opens, shorts and rule violations; 0 antenna nets
   * - also pass
     - gate simulation, equivalence, crossings, bench 17 of 17, coverage,
       mutants, faults 10 of 10
   * - cells, area
     - 85,082 after synthesis; 82,102 without buffers and ties; cells
       1.722 mm2 and macros 1.042 mm2 in a 5.071 mm2 core (54.5%); die
       5.210 mm2
   * - loop delay, filter update
     - 66 and 512 cycles

Idle power, from ``make idle-power`` on sign-off's typical parasitics, reads
17.35% of the virus run (idle 10.531 mW, virus 60.690 mW; clock network
4.74, registers 4.22, logic 1.57 mW of the idle figure), against 17.07% on
the main build at 7bc42d9. This round did no idle work.

This build passes the round's acceptance: setup is the only failing check
apart from the record, and at -0.131 ns it is better than release 1.0's
-0.978 ns. The ECO's own extraction read the same -0.131 ns.

Release 1.1
-----------

Release 1.1 is the release run of c798cb1, whose flow inputs are those of
6b435f5: ``make signoff`` in a clean clone with the locked limits beside it
and an empty ``build/`` link. Every stage's database came out the same as
in the build above (the same checksum for ``1_synth.v`` through
``6_final.odb`` and ``7_eco.odb``), and sign-off read the same figures.

.. code-block:: text

   OPEN  slack        55 of 57 items passed, 323 s
   PASS  drc          3 of 3 items passed, 3714 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN kenitra_bpc (not signed off): 29 passed; open: slack;
     not applicable: frozen, rebuilt, levels, record

The verdict came after 2 h 51 min and the whole target ended after
3 h 20 min, with bench, synthesis and placement runs sharing the machine in
its first hour. ``make signoff`` exits with an error because sign-off is
open and the idle check fails at 17.35%. Scan shift (9 of 9 chains), reset
X, the clock report and the 49 view readback items pass, and each own
check's fault case is caught.

What stays open
---------------

* Setup at slow, -0.131 ns on two classes: the register bank's
  ``harmonic_minus1`` into the phase gain's pair sum (3 endpoints) and the
  history macros' read data (39 endpoints), which loses what the tree gives
  the write port of the same macro port.
* The estimate puts the routed clock 0.19 ns late on average, mostly on the
  shared trunks, since the per-layer values were fitted on signal nets.
* The history's clock gate (``u_gate_history``) still takes the raw
  ``history_write`` and the decoded link read, which it must so that the
  input registers capture. It did not fail in this build.
* The clock routing rule was left out after its trial.
* Idle power stays at 17.35% against 15%.
