Main branch pass: table access, global route repair and clock tree
====================================================================

This round takes the main branch itself (ramp tables in rows 10.08 um
apart, engines in regions) through routing and sign-off in one build. It
starts from the regioned routed pass of the floorplan trials, whose failing
setup endpoints decide what goes into the build, and it changes three
things on the way: the table answers are registered beside the packet
decoder, the global route's repair no longer stops on GRT-0229, and the
clock tree scripts fix the two clock misses that sign-off found on the rows
without regions.

Setup classes are read with ``scripts/setup_classes.py``. It groups the
failing setup endpoints at the slow corner by launching and capturing unit,
where a flop that flattening named after a unit's port is given to the unit
that drives it. Launch and capture are the clock arrivals of the worst path
at its two registers, and the derate column is the part of the 5% on-chip
variation that falls on the launch and capture clock paths below their
common point.

Setup classes of the regioned routed pass
-----------------------------------------

The regioned pass of the floorplan trials (ramp tables 0.32 um apart,
fixed-target tree balance) was routed to 0 violations and clock-ECO'd in the
last round. Its timing ECO was rerun on that database with the legalization
fix, then routed and extracted: the ECO estimated -0.453 ns (TNS -47.7 ns)
and read -1.297 ns (TNS -194.1 ns, 366 endpoints) once rerouted. The classes
below are on that extracted database (``7_1_eco`` with its slow-corner
parasitics, CAP_MAX 1.12). Mode ``mbist`` gives the same classes without the
three reset classes, since its test mode bypasses the reset synchronizers.

::

   mode func: 366 failing endpoints, worst -1.297 ns, TNS -194.12 ns
   launching unit     capturing unit        count   worst      TNS launch capture derate span um
   u_history          u_history (SRAM)         17  -1.297    -8.03  4.171   3.698  0.298     123
   u_history          u_history               203  -1.021  -154.20  4.171   4.080  0.083    1502
   u_config           u_phase_gain             54  -0.911   -15.10  4.430   4.527  0.344     241
   u_detector         u_history                 2  -0.674    -0.76  4.142   3.939  0.299      19
   u_history          u_config                  1  -0.639    -0.64  4.171   4.293  0.330    1175
   g_ramp[0].u_ramp   u_link                    4  -0.550    -1.20  4.125   3.425  0.270    1099
   g_dds[2].u_dds     g_dds[2].u_dds            5  -0.488    -1.60  3.912   3.482  0.023      89
   u_history          u_fir                    19  -0.454    -4.54  4.171   4.538  0.332    1226
   g_dds[0].u_dds     g_dds[0].u_dds            1  -0.426    -0.43  4.181   3.560  0.114     891
   u_core_reset       g_ramp[1].u_ramp         21  -0.333    -3.10  4.483   3.517  0.292    2766
   g_ramp[0].u_ramp   u_link.u_encoder          3  -0.271    -0.54  4.125   3.435  0.271    1159
   u_core_reset       g_ramp[0].u_ramp         21  -0.236    -2.63  4.483   3.471  0.290    2304
   g_ramp[3].u_ramp   u_link                    1  -0.202    -0.20  4.296   3.425  0.278    2183
   u_phase_gain       u_freq_sum                5  -0.198    -0.39  5.063   4.068  0.360    1565
   g_ramp[3].u_ramp   u_link.u_encoder          2  -0.143    -0.17  4.296   3.427  0.279    2139
   u_core_reset       u_fir                     5  -0.113    -0.56  4.483   3.580  0.307     913
   g_ramp[1].u_ramp   u_link                    2  -0.010    -0.02  3.951   3.425  0.262    1751

Before the timing ECO (the clock-ECO'd database on its own extraction) the
table answers were the worst class: ramp 1's read word to ``u_link.tx_word``
at -1.548 ns over 1,968 um, and ramp 5's acknowledge to the encoder at
-1.488 ns. The ECO sized those paths, and the history took the lead.

The history's worst paths all start at ``u_history.pending``, the flag of a
write held for a cycle. It selects the candidate bunch, whose slot is read
out of sixteen, compared with the filter's read address, and the result
enables both macros' port A and every valid count. The two history macros
stand 825 um apart, so this logic sits along both pin edges and the worst
path crosses between them three times. The timing ECO's hold repair also put
a 0.8 ns delay cell on ``pending``'s output, for the short paths to the
macro's data pins, whose clock the tree stage had delayed for their setup.

What the table decides for this build:

- the table answers (ramp and DDS to ``u_link``) get the register beside the
  decoder that the global route report had already called for;
- no class runs from the link to a table's address or data pins, or from an
  engine's values to their users across the die, so neither direction gets a
  stage;
- the history's write port gets its clock delayed until its inputs and its
  read data miss by the same amount (MACRO_SKEW_RESERVE 0.15 ns kept on the
  read side), where the tree stage had stopped with 0.4 ns kept on the read
  side and the inputs 0.7 ns short at the global route.

Table answers registered beside the decoder
-------------------------------------------

Each engine already sends its acknowledge and read word from registers in
its own region, so what shared one cycle was the crossing, the OR over the
eleven sources (six ramp tables, four sine tables and the history) and the
decoder's logic, which the acknowledge drives as well as the response word.
The decoder now registers the ORed acknowledge and read word
(``tbl_ack_returned``, ``tbl_rdata_returned``) before its sequencer or the
encoder sees them. The decoder then holds ``tbl_req`` one cycle longer, so
each source keeps a one-cycle flag after its own acknowledge
(``link_answered`` in the ramp engines and the DDS, ``read_answered`` in the
history) that stops the access from starting again. A flag of fixed length
was taken rather than one cleared by the falling request, since a source's
clock can stop under the BIST hold while the request falls and rises again.

Readback takes one core cycle more (five for the ramp and sine tables, four
for the history), which the interface specification gives. The loop delay
(65 cycles) and the filter update (512 cycles) are unchanged. The bench got
multi-entry reads and packet-ending writes of the south-row tables while
their engines fetch, and core resets inside a 64-entry read followed by a
clean read and write; the BIST-start sweep ran unchanged. A fault patch that
never clears the returned acknowledge fails the link run.

=================================  ==============================
check (signoff run --only, rtl4)   result
=================================  ==============================
bench                              17 of 17 runs pass
coverage                           98.1% lines, 95.4% branches
mutants, all / control             30 of 30, 20 of 20
faults                             5 of 5 caught
synthesis                          82,202 cells without buffers, 11,590 flops
=================================  ==============================

Global route repair and GRT-0229
--------------------------------

On the spaced tables the global route stage stopped in its setup repair::

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (114, 140) usage=65533 limit=2800

A usage of 65533 is a count that wrapped below zero. The resizer updates the
routes of the nets it changes in an incremental session of its own, and the
stage had wrapped both repairs in a second one (``global_route
-start_incremental`` before, ``-end_incremental`` after). The router's
maintainers have reports of edge usage underflowing in the incremental route
during repair. The stage now runs the repairs outside any session of its own,
legalizes each in a short session, routes the whole design afresh, and
repairs the worst endpoints once more on those routes, which the detailed
router will follow. It still stops on any router error, and with congested
edges left it says so and leaves the repair to the ECO.

The same run showed that the design repair at the global route did harm.
With the tree stage's 400 um wire limit it put 2,575 buffers on 1,027 nets
and took the worst slack from -1.56 to -2.89 ns; the resizer itself warns
that a limit under about 1,480 um slows the wires (RSZ-0065). The stage now
buffers only wires over 1,500 um. Both runs below started from the same tree
(spaced tables, release RTL, 4 threads, stage before the second repair):

=============================  ======================  ======================
global route stage             400 um                  1,500 um
=============================  ======================  ======================
before repair                  -1.557 ns               -1.557 ns
after design repair            -2.891 ns, 2,575        -1.311 ns, 372
                               buffers                 buffers
setup repair's own estimate    -0.251 ns               -0.118 ns
routed afresh                  -0.748 ns, TNS -12.7    -0.614 ns, TNS -9.4
hold, slow / fast              -0.405 / -0.491 ns      -0.441 / -0.421 ns
congested edges                0                       0
stage time                     1,849 s                 1,332 s
=============================  ======================  ======================

The fresh route reads 0.5 ns worse than the repair's incremental view, and a
standalone fresh route of the saved database (``setup_classes.py --spef
global_route``) gives the same -0.614 ns, so the figure repeats. That gap is
why the stage repairs once more after the fresh route.

Clock tree
----------

Sign-off of the rows without regions found two clock misses. Both were
traced through that build's stages with the tree report that the stages now
write (``report_tree``: the largest load count of any clock net, and the
clock arrival of each register on a port path against the mean of the
clock's registers at slow).

**Nine and ten loads.** Every clock net had at most 8 loads up to the global
route. After the detailed route two inner tree nets had 9, and after the
clock ECO three had 9 or 10. The extra loads are antenna diodes, which the
repair after the route puts on long nets, and the long clock nets are the
tree's inner ones. The fanout split now keeps one load free on any clock net
that drives no register or macro, and splits again where a split leaves a
driver with more groups than the limit.

**Engine 5's late port register.** ``g_ramp[5].u_ramp.link_wanted`` was
0.2 ns from the mean after the tree and 1.17 ns after it once routed (0.79 ns
at sign-off, after the clock ECO's slew buffers). Its leaf buffer was fed by
a level-5 tree buffer 500 um away, whose routed wire reached it with a slew
of 0.73 ns. The builder leaves such wires: the engines' free tree spans both
ramp rows, and 62 tree nets had loads more than 500 um from their driver, up
to 1,423 um. The tree stage now groups the loads of a tree buffer that lie
more than 500 um away and reaches each group through buffers at most that far
apart. A 300 um limit with groups half as wide had put 461 buffers on 103
nets and raised the latest register by 0.26 ns; at 500 um the stage adds
about 150 buffers and leaves the mean arrival where it was (3.676 against
3.677 ns on the spaced tables).

**History's write port.** Described with the classes above: the port's clock
is now delayed until its inputs and read data miss alike, with 0.15 ns more
kept on the read side (MACRO_SKEW_RESERVE).

The history gap
---------------

The first build of this round overflowed at the global route (151
congested edges, all at the two mouths of the 140 um gap between the history
macros) and read -10.4 ns before repair, with clock arrivals up to 8.8 ns on
nets that detoured round the overflow. The placer had filled the gap with
1,051 cells, where the release RTL's placement had 834 and the route was
clean. The gap is there for the south-north traffic, so the placement now
lays a soft blockage over it before the timing-driven pass, which left 7
cells in it. The blockage cannot go in before the engines are placed, since
the placer counts a blockage's area in every region and engine 5's region
then overflowed (GPL-0301 at 410%).

Main build at the global route
------------------------------

``make build/kenitra_bpc/6_1_grt.odb`` on a clean build folder at commit
7bc42d9, 4 threads, the global route at 12:

===============================  ==================================
after the tree (5_1)             mean register arrival 3.726 ns,
                                 latest 4.198 ns; port registers
                                 -0.251 to +0.386 ns from the mean;
                                 largest clock load count 8
after the tree's repair (5_2)    setup -0.021 ns, hold +0.073 ns
global route, before repair      setup -2.649 ns (TNS -703.5),
                                 hold -0.256 / -0.356 ns
after the design repair          -1.200 ns (TNS -100.0), 0 congested
routed afresh                    -0.939 ns (TNS -8.07)
after the second repair          -0.144 ns (TNS -0.29, 7 endpoints),
                                 hold -0.261 / -0.349 ns, 0 congested
                                 edges
clock at the global route        mean 3.790 ns, latest 4.733 ns; port
                                 registers -0.232 to +0.561 ns
                                 (``u_fir.run_pair[0]``)
===============================  ==================================

The classes at the global route are small, and none is a table access::

   mode func: 7 failing endpoints, worst -0.144 ns, TNS -0.29 ns
   launching unit     capturing unit     count   worst     TNS launch capture derate span um
   u_config           u_phase_gain           2  -0.144   -0.19  3.896   3.739  0.287     640
   u_history          u_config               1  -0.073   -0.07  4.222   3.339  0.291    1191
   u_history (SRAM)   u_history              3  -0.016   -0.03  4.151   3.266  0.222      79
   u_detector         u_history              1  -0.001   -0.00  3.924   3.642  0.283    1670

The history's write port now meets setup at the global route, and its read
data to the wrapper's registers misses by 16 ps, which is the balance the
tree stage aimed at.

Shallower tree trial
--------------------

The registers' mean clock arrival is about 3.7 ns at slow, and under 5% OCV
a path between two gated branches pays about a tenth of its clock path
below the common point. One attempt at a shallower tree ran beside the main
build from the same placement: fewer and larger buffers, with trunk
repeaters every 600 um instead of 300, ``sg13g2_buf_16`` at the tree roots,
``sg13g2_buf_8`` and ``sg13g2_buf_16`` in the trees, and the builder's buffer
distance at 400 um instead of 200. Its tree-repair stage needed the
legalization that the global route stage uses (a resized SRAM pin buffer
overlapped, DPL-0033), which the main build did not. Clock power is the
clock network's share at slow with default activity, on a fresh global
route of each saved database (``setup_classes.py --spef global_route``).

======================================  ==================  ==================
at the global route after its repair    main build          shallower trial
======================================  ==================  ==================
mean / latest register arrival, slow    3.790 / 4.733 ns    3.413 / 4.375 ns
setup, slow                             -0.144 ns, TNS      -0.160 ns, TNS
                                        -0.29               -0.33
hold before repair, slow / fast         -0.256 / -0.356 ns  -0.543 / -0.552 ns
port registers from the mean            -0.232 to +0.561    -0.531 to +0.733
clock network power                     26.4 mW             31.1 mW
leaf delay buffers                      420                 327
======================================  ==================  ==================

The trial took 0.38 ns off the mean arrival but did not win at the global
route: setup came out 16 ps worse, hold before repair twice as bad, the port
registers further from the mean, and the clock network 18% more power. It
stays out of the main branch.

Detailed route and ECO
----------------------

``make eco`` on the same build folder (detailed route and ECO stages at 12
threads):

=============================  ==========================================  ========
stage                          result                                      time
=============================  ==========================================  ========
global route                   above                                       873 s
detailed route                 0 violations after the first pass           1,814 s
                               (4,800 at 20%), antenna repair in two
                               rounds (6 nets, then 1), 0 at the end
routed, extracted (6_final)    setup -1.876 ns (TNS -248.5, 366
                               endpoints), hold -0.702 / -0.399 ns,
                               30 slew and 16 capacitance misses
clock ECO (7_0_clock)          8 port-skew buffers for early leaves,       570 s
                               15 slew fixes; worst port register
                               +0.575 ns from the mean (late, which a
                               buffer cannot mend)
timing ECO estimate            -1.498 ns (TNS -107.5)                      1,434 s
timing ECO, rerouted and       setup -0.935 ns (TNS -148.0, 261
extracted (7_1_eco)            endpoints), hold +0.070 / +0.030 ns
=============================  ==========================================  ========

The global route's -0.144 ns fell to -1.876 ns once routed and extracted.
The classes on the extracted route show why: clock arrivals that the global
route had right were far off once routed. The packet decoder's registers
launched 5.24 ns after the clock edge against a mean of 4.06 ns. The
decoder's sequence gate stood 500 um south of its registers, below the
history macros, where the placer had put it beside its enable logic, and it
took its clock from a leaf net whose routed wire reached it with a 0.6 ns
slew. That sort of miss is the tree's to fix: a leaf gate belongs at its
registers' centre (see the trial below).

The classes after the timing ECO, on its extraction at slow::

   mode func: 261 failing endpoints, worst -0.935 ns, TNS -147.98 ns
   launching unit     capturing unit            count   worst      TNS launch capture derate span um
   u_detector         u_history                   185  -0.935  -129.83  4.175   3.509  0.278    1565
   u_detector         u_history (SRAM)             18  -0.791    -6.48  4.175   3.410  0.284    1153
   u_link.u_decoder   u_gate_history_macro          1  -0.681    -0.68  3.804   1.128  0.134     473
   u_detector         u_config                      1  -0.615    -0.61  4.175   3.712  0.300    1272
   u_detector         u_fir                        15  -0.554    -3.47  4.175   4.073  0.308    1244
   u_config           u_phase_gain                 14  -0.302    -1.81  4.414   3.713  0.311     427
   u_link.u_decoder   u_link.u_encoder             26  -0.290    -5.04  3.804   3.770  0.114     326
   u_link             u_gate_filter                 1  -0.049    -0.05  5.244   1.117  0.214     293

Mode ``mbist`` gives the same table. One class is most of the total now:
the decimator's ``history_bunch`` register in the detector, on the west
side, feeds the history's candidate-bunch select, which picks one of sixteen
slot and valid counts and enables both history macros, 1.5 mm away along
the macros' pin edges. The table answers no longer appear. What limits this
build is therefore a data path that crosses the die within one cycle, from
the detector to the history, and a register at the history's end of it
(one cycle later for every history write) is the RTL step that the class
table calls for next. The ten worst paths all start at ``history_bunch[2]``:

::

     slack launch capture   cell   wire derate span um  endpoint
    -0.935  4.175   3.509  7.318  0.472  0.278    1565  u_history.valid_count[105]
    -0.924  4.175   3.698  7.448  0.492  0.288    1605  u_history.valid_count[94]
    -0.908  4.175   3.698  7.448  0.492  0.288    1612  u_history.valid_count[93]
    -0.908  4.175   3.698  7.468  0.482  0.288    1634  u_history.valid_count[95]
    -0.834  4.175   3.691  7.388  0.482  0.288    1577  u_history.write_slot[68]
    -0.833  4.175   3.699  7.388  0.492  0.288    1568  u_history.write_slot[71]
    -0.829  4.175   3.699  7.368  0.482  0.288    1593  u_history.valid_count[101]
    -0.822  4.175   3.707  7.388  0.492  0.289    1570  u_history.write_slot[67]
    -0.822  4.175   3.708  7.378  0.482  0.289    1781  u_history.valid_count[60]
    -0.818  4.175   3.687  7.368  0.482  0.288    1666  u_history.write_slot[91]

Leaf gates at their registers (trial)
-------------------------------------

A trial from the main build's placement moves every clock gate below the
root gates to the centre of the registers it clocks, in the trunk stage
before the tree is built (152 gates; the root gates and the macro branch's
gates stay at the root). It ran beside the main build's sign-off at 4
threads through the detailed route and extraction, since only the routed
wires had shown the decoder's late clock.

===============================  ==================  ==================
stage                            main build          leaf gates moved
===============================  ==================  ==================
after the tree's repair (5_2)    -0.021 ns, mean     -0.055 ns, mean
                                 3.733 ns, latest    3.735 ns, latest
                                 4.202 ns            4.215 ns
global route after its repair    -0.144 ns, TNS      -0.108 ns, TNS
                                 -0.29               -2.90
routed and extracted (6_final)   -1.876 ns, TNS      -1.869 ns, TNS
                                 -248.5, 366         -164.0, 316
                                 endpoints           endpoints
port registers from the mean,    -0.393 to +0.575    -0.436 to +0.718
routed
===============================  ==================  ==================

Moving the gates took a third off the routed TNS but not the worst path,
and the link's registers still launch 5.2 ns after the edge: the decoder's
late clock comes from the leaf net that feeds its gate as much as from the
gate's place. The trial's routed port registers spread further, so it does
not go in as it stands; a gate at its registers needs its own input net
kept short too.

Both routed databases had one tree net of ``clk_sum`` with 11 loads at
``6_final``: the detailed route's antenna repair put three diodes on it.
The clock ECO's reroute left the final database with 8 loads at most, and
sign-off's fanout limit passes, but one free load per inner net does not
cover a net that takes three diodes. The tree report's list of port
registers (117 on ``clk``) also misses some of sign-off's 125, among them
the failing ``g_ramp[5].u_ramp.entry[8]``, so the report can read inside
the limit where sign-off does not.

Sign-off of the main build
--------------------------

``signoff run signoff/kenitra_bpc.toml -j 11 --out build/signoff`` on the
build's ``7_eco`` (commit 7bc42d9, 11 cores beside the leaf-gate trial).
Verdict: ``SIGNOFF FAIL kenitra_bpc (not signed off): 27 passed; failed:
clocks, electrical, record; open: slack``. The slack check is open on the
pending list's row and holds the hold misses as well. The record check
compares against release 1.0's figures in ``runs/signoff.csv``, which this
run does not rewrite, so it fails on every figure that moved (cells,
wire length, timed endpoints).

============  ===========  ===========  ===========
worst         slow         typical      fast
============  ===========  ===========  ===========
func setup    -0.935 ns    +2.205 ns    +2.755 ns
func hold     -0.042 ns    +0.004 ns    -0.046 ns
shift setup   +5.965 ns    +6.951 ns    +7.441 ns
shift hold    -0.042 ns    +0.004 ns    -0.046 ns
mbist setup   -0.935 ns    +2.205 ns    +2.755 ns
mbist hold    -0.042 ns    +0.004 ns    -0.046 ns
============  ===========  ===========  ===========

- Setup: 253 endpoints in func and mbist, TNS -144 ns, worst
  ``history_bunch[2]`` to ``u_history.valid_count[105]``. The flow's own
  extraction of the ECO'd database read the same -0.935 ns, so the step
  from the flow's figure to sign-off's is 0.
- Hold: five scan-input (SCD) paths, three at slow (``g_ramp[4]``'s table
  check to its frequency increment) and two at fast (``u_phase_gain`` to
  ``radial_error``), by at most 46 ps. The ECO held hold 30 ps over zero on
  its own two-corner view (ECO_HOLD_MARGIN 0.08 ns).
- Electrical: one pin, ``place31538/X`` at 301.1 fF against 300 fF at slow.
- Clocks: port register skew 0.870 ns at slow and 0.603 ns at typical on
  ``g_ramp[5].u_ramp.entry[8]``, 3 of 125 port registers over 0.5 ns. The
  register sits in engine 5's region in the south-west corner. Its branch of
  the ramp engines' free tree climbs through five levels that all stand
  near the die's centre and then drops 750 um to the south row through two
  repeaters, the first fed by a 490 um wire at a 0.56 ns slew. The clock ECO
  can only delay early registers.
- DRC: 0 markers from the kit's decks in 3,604 s, with the ramp tables
  10.08 um apart (the wells, front and back decks; density not checked,
  the macros as black boxes). The NBL.c, NBL.d and NW.b1 markers of the
  abutted tables are gone.
- Size: 85,179 cells after synthesis with the mapper's buffers (82,202
  without), 109,107 placed standard cells and 198 antenna diodes in
  ``7_eco``; cell area 1.729 mm2, so 54.6% of the 5.071 mm2 core with the
  macros; die 5.210 mm2; routed wire 6.84 m.
- Static IR at 69.0 mW: VDD 0.66% (1.19207 V at worst), VSS 0.55%
  (6.62 mV), against 1.6% per rail.
- Passing: lock, design, size, bench (17 of 17), structure, placement,
  antenna, coverage, crossings, equivalence, grid, parasitics, corners,
  exceptions, constrained, sdc, macros, power, routing, ir, gate
  simulation, mutants (2 of 2 items; 93.3% of the first draw caught by the
  design's own bench alone, 100% of the control draw) and LVS (the macros
  as black boxes).

Idle power of the main build, ``make idle-power
CHECK_SPEF=build/signoff/parasitics/typ_1p20V_25C.spef`` on the build's
final netlist: 17.07% against 15% (idle 10.366 mW, virus 60.721 mW of
standard-cell power). Of the idle figure the clock network takes 4.64 mW,
the registers 4.19 mW and the logic 1.53 mW, and 676 of 11,590 registers
keep a clock above 24 MHz in idle. The best figure stays the 16.36% of the
rows without regions; this round made no idle rework.

What limits this build, and the next steps
------------------------------------------

- Setup: the detector-to-history class (185 endpoints, -0.935 ns, TNS
  -130 ns of the -144). ``history_bunch`` crosses 1.5 mm and then drives a
  sixteen-way select of slot and count. A register for the history write
  (bunch, sample and strobe) at the history's end would take the crossing
  out of that cycle, at one more cycle from the window's last sample to the
  history write; the loop delay (65 of 80 cycles) has room, and the filter
  update (512 cycles, at its limit) must be measured again.
- Port register skew: the ramp engines' free tree has its upper levels near
  the die's centre and reaches the south row late. A root buffer for each
  ramp row, at that row's registers, would let the builder make two compact
  trees instead of one that spans both rows.
- Leaf clock gates: the placer puts them beside their enable logic, up to
  500 um from their registers (the decoder's sequence gate). Moving them to
  their registers' centre cut the routed TNS by a third in the trial but
  left the link's late launch, so the gate's input net has to be kept short
  as well.
- Port-register list: the tree report should use sign-off's list of port
  registers, which has registers that the report's own search misses.
- Hold: five scan-input paths miss by up to 46 ps at sign-off, where the
  ECO's two-corner view had 30 ps to spare; the ECO's hold margin needs to
  cover the difference that sign-off's one-corner sessions show.
- Electrical: one pin over its capacitance limit by 1.1 fF.

Mouths and clock report
-----------------------

Use of the global route in front of each ramp table and in each row's gap
(``make mouths`` on the main build's ``6_1_grt``):

::

   mouth, use/capacity         Metal2            Metal3            Metal4            Metal5
   north table 4        1114/1635   68%   1714/1962   87%    365/1635   22%    963/1962   49%
   north gap             598/825    72%    498/935    53%    180/825    22%    178/935    19%
   north table 0        1106/1635   68%   1787/1962   91%    364/1635   22%    804/1962   41%
   north table 1        1115/1635   68%   1796/1962   92%    363/1635   22%   1015/1962   52%
   south table 5        1398/1635   86%   1634/1853   88%    452/1635   28%   1019/1853   55%
   south gap             592/825    72%    565/935    60%    206/825    25%    196/935    21%
   south table 2        1431/1635   88%   1652/1853   89%    552/1635   34%   1477/1853   80%
   south table 3        1434/1635   88%   1677/1853   91%    455/1635   28%    926/1853   50%
   overflow                          0                 0                 0                 0

The IR maps after the ECO (``make irmap`` on this sign-off's drop files)
put the worst VDD drop, 7.93 mV, at (1097, 685) um below the west history
macro, and the worst VSS rise, 6.62 mV, at (1650, 930) um just above the
east history macro.

The clock report (``make clock-report`` on ``7_eco``, its own extraction at
nominal RC) gives the clock insertion of the register clock pins; it passes,
since it judges structure rather than skew:

::

   corner clock     sinks    count  insertion min     max    skew
   slow   clk       flops    11303          2.027   5.547   3.520
   slow   clk       macros      28          1.870   4.203   2.333
   slow   link_clk  flops      199          1.531   2.270   0.739
   slow   tck       flops       88          0.856   1.255   0.399
   fast   clk       flops    11303          0.989   2.606   1.617
   utilization 54.6% (cells 1729029 um2, macros 1041621 um2, core 5071223 um2)

The spread of 3.5 ns on ``clk`` runs from the early registers beside the
root gates to the late south-row branches of the ramp tree and the leaf
gates that stand away from their registers.
