Sixth closure round: release 1.1, the history's port A and the gain's active mask
=================================================================================

Release 1.1 is the release run of the fifth round's commit (run record
Fifth closure round, section Release 1.1). It read setup -0.131 ns at slow
in func and mbist on two classes, each within one cycle of a single unit,
and passed every other check of the sign-off. This round takes both
classes out at their cause in the RTL and builds the main branch once
more.

The two changes
---------------

Port A of both history macros took its address, enables and write data in
one cycle from the held-write mux, the 16-way slot select, the 9-bit
compare with the filter's read address and ``write_now``. The tree
therefore delayed the macros' clock by 1.6 ns (14 and 15 buffers) to meet
setup at port A, and the read data lost the same amount (39 endpoints,
-0.105 ns). Port A's access is now decided a cycle ahead and registered
beside the macros, with the filter request, its bunch, slot and count
registered with it (5f62901). The collision checks compare with the
filter's read of the cycle in which the access reaches the macro, which
the filter gives a cycle ahead. The loop delay grows from 66 to 67 cycles
and history readback from 5 to 6 cycles; the filter update stays at 512
cycles.

The phase gain decoded its active mask every cycle from the register bank,
868 um away, and fed it to the pair sum's adders in the same cycle (3
endpoints, -0.131 ns). The mask is now a register on ``clk_filt``
(42bd15d), so a write of ``BUNCH_ENABLE`` or ``HARMONIC`` reaches the
product sum one cycle later. In the fifth round's sign-off every path from
``harmonic_minus1`` or ``bunch_enable`` with less than +0.3 ns of slack
ended in the phase gain (12 endpoints, -0.13 to +0.27 ns), so the radial
loop and the detector kept their own decode.

The merged RTL passes the bench (17 of 17), coverage (98.8% of lines,
96.2% of branches), both mutant draws (30 of 30, 20 of 20) and all 16
fault patches, in ``signoff run --only
lock,design,bench,coverage,mutants,faults`` at ``-j 4``.

The build
---------

The build is the main branch with both changes (6c23e25 on main; its flow
inputs are those of 98301bf, where it was built), at the Makefile's pinned
thread counts. Synthesis gives 85,408 cells, 82,435 without the mapper's
buffers.

The tree now delays no macro port: every port's inputs met setup after
the tree, so ``macro skew`` added no buffer (the fifth round's build added
14 and 15 at the history's port A). Port A's slack at the global route,
after its repair:

.. list-table::
   :header-rows: 1

   * - history macro
     - inputs, setup (ns)
     - inputs, hold
     - read data, setup
     - read data, hold
   * - 0, fifth round (6b435f5)
     - +0.232
     - -0.005
     - -0.099
     - +1.408
   * - 0, this build
     - +1.571
     - +0.402
     - +1.863
     - +1.047
   * - 1, fifth round (6b435f5)
     - +0.282
     - +0.096
     - -0.128
     - +1.515
   * - 1, this build
     - +1.014
     - +0.569
     - +1.696
     - +1.133

Setup and hold at slow in func through the flow, from the flow's own
reports:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ns)
     - hold WNS / TNS (ns)
     - fifth round, setup
   * - after the tree's repair
     - -0.013 / -0.013
     - +0.062 / 0
     - -0.197 / -5.6
   * - global route, before repair
     - -6.235 / -1245.7
     - -0.593 / -52.8
     - -4.397 / -452.4
   * - global route, after repair
     - -0.372 / -13.0
     - -0.662 / -56.0
     - -0.358 / -4.1
   * - routed and extracted
     - -0.515 / -45.2
     - -0.902 / -99.1
     - -0.719 / -3.3
   * - after the clock ECO
     - -0.554 / -6.8
     - -0.903 / -88.6
     - not recorded
   * - timing ECO, its estimate
     - -0.053 / -0.1
     - +0.089 / 0
     - not recorded
   * - timing ECO, routed and extracted
     - -0.316 / -2.3
     - +0.088 / 0
     - -0.131 / -2.2

The global route had 0 congested edges before and after its repair, but
its setup after the repair, -0.372 ns, is 0.014 ns worse than the fifth
round's -0.358 ns, so the round's first gate was missed by that margin. Its
class table (after repair, slow, func) no longer holds either class of
release 1.1:

.. code-block:: text

   launching unit     capturing unit          count   worst      TNS launch capture
   u_link             u_config                    2  -0.372    -0.55  5.202   3.882
   u_fir              u_history                 150  -0.198   -12.40  5.715   4.050
   g_ramp[1].u_ramp   u_link.u_decoder            1  -0.082    -0.08  4.835   4.648
   u_fir              u_gate_history_macro        1  -0.020    -0.02  5.715   1.294

The new ``u_fir -> u_history`` class is the collision compare against the
filter's next read address. It is launched by the filter's registers,
whose clock arrived 1.7 ns after the history's at this route, and the
timing ECO closed it. Hold after the route was much worse than in the
fifth round (-0.902 ns, 610 endpoints at slow), on registers that the tree
clocks late (the phase gain's sums, the radial sums, the decoder); the
timing ECO repaired all of it.

Sign-off
--------

``signoff run signoff/kenitra_bpc.toml -j 11 --out build/signoff`` on
``7_eco`` in the build's own folder:

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 484 s
   OPEN  slack        55 of 57 items passed, 498 s
     fail setup/func/slow_1p08V_125C: -0.31649 ns (at least 0),
       bunch_enable[15]$_DFF_PN0_/Q to u_radial.left_sum[27]$_DFFE_PN0P_/D;
       18 of 24805 endpoints miss, by 2.284 ns in all

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow / typical / fast (ns)
     - hold slow / typical / fast (ns)
   * - func
     - -0.317 / +2.221 / +2.788
     - +0.088 / +0.087 / +0.060
   * - shift
     - +2.708 / +4.866 / +6.093
     - +0.088 / +0.087 / +0.060
   * - mbist
     - -0.317 / +2.221 / +2.788
     - +0.088 / +0.087 / +0.060

Hold keeps at least +0.060 ns in every mode and corner. The class table on
sign-off's slow extraction (``scripts/setup_classes.py``):

.. code-block:: text

   launching unit   capturing unit          count   worst      TNS launch capture  span um
   u_config         u_radial                   16  -0.317    -2.10  4.760   4.860      189
   u_mbist          u_gate_history_macro        1  -0.112    -0.11  4.625   1.340     1027
   u_fir            u_fir                       1  -0.067    -0.07  5.432   4.929      370

Both classes of release 1.1 are gone. The worst class is now the radial
loop's own decode of the active set: ``bunch_active =
bunch_enable[radial_bunch] & (radial_bunch <= harmonic_minus1)`` gates the
28-bit left and right magnitude sums in the same cycle (7.9 ns of cells).
In the fifth round's sign-off these paths had more than +0.3 ns, so the
mask was not registered there. Four hold buffers sit on the worst path,
2.76 ns of the 8.3 ns: two on ``bunch_enable[15]``'s own output
(``hold42687`` and ``hold42636``, 1.31 ns before the net branches) and two
inside the sum's adder (``hold42212``, ``hold42388``). Registers that the
tree clocks late, such as the phase gain's new mask on ``clk_filt``, take
the same ``bunch_enable`` bits through short paths, and the hold repair
delayed the shared net rather than the short branch.

.. code-block:: text

     0.3785    5.1387 ^ bunch_enable[15]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     0.6579    5.7966 ^ hold42687/X (sg13g2_dlygate4sd3_1)
     0.6477    6.4443 ^ hold42636/X (sg13g2_dlygate4sd3_1)
     ...
     0.6944    9.2645 v hold42212/X (sg13g2_dlygate4sd3_1)
     ...
     0.7615   12.0645 ^ hold42388/X (sg13g2_dlygate4sd3_1)
               13.0456   data arrival time

The next class is ``bist_active`` into the history macro gate's enable,
1 mm across the die to the early-clocked gate.

Electrical (28 of 28), clocks (33 of 33; after the clock ECO the flow put
the latest port register on ``clk`` 0.395 ns from the mean, against
0.5 ns), corners, parasitics, equivalence, gate simulation, crossings,
mutants, faults (16 of 16), routing, antennas and static IR pass. Sign-off
puts the latest port register on ``clk`` 0.368 ns from the mean at slow
(0 of 128 over 0.5 ns) and the worst clock-pin slew at 110.5 ps. IR reads
VDD 0.66% (7.94 mV) and VSS 0.58% (6.91 mV) at 69.17 mW, against 1.6% per
rail. DRC found 0 markers (4,020 s) and LVS compared 311,685 instances,
110,416 nets and 181 ports with 0 opens and 0 shorts. The verdict is

.. code-block:: text

   SIGNOFF FAIL kenitra_bpc (not signed off): 29 passed; failed: record;
     open: slack; not applicable: frozen, rebuilt, levels

where the record compares with the figures of release 1.0 that the build's
checkout held (setup -0.978 ns, loop delay 64, cell area and others
differ). Cells: 85,408 after synthesis, 82,433 logic cells, 109,959 placed,
54.8% utilization.

Idle power from ``make idle-power`` on sign-off's typical parasitics reads
17.90% of the virus run (idle 10.915 mW, virus 60.989 mW; clock network
5.03, registers 4.40, logic 1.49 mW of the idle figure), against 17.35% at
release 1.1. The macro clock gate of the history now opens only for port
A's stage, the filter's reads and BIST, but the idle figure rose with the
clock network, which holds 516 leaf delay buffers against 420 in the fifth
round's tree. This round did no idle work.

What the first build left open
------------------------------

* Setup at slow, -0.317 ns in func and mbist on 18 endpoints. The radial
  loop's active decode is the cause of 16 of them, with hold buffers on
  the shared ``bunch_enable`` net taking 1.3 ns of it. A registered mask in
  the radial loop, as in the phase gain, takes the decode and that net out
  of the sums' cycle. It is on the main branch (0a5ebdc; bench 17 of 17,
  coverage, both mutant draws), without its bench case and fault patch
  at the time (both came with the second build), and not yet built. The
  gate's enable from ``bist_active`` needs a flop beside the gate.
* Idle power, 17.90% against 15%.
* Release 1.2 is not made, since setup does not pass and the build does
  not improve on release 1.1.

Second build
------------

The second build takes both causes of the first build's sign-off out in
the RTL. The radial loop registers its active mask on ``clk_rad``
(0a5ebdc), and the history macros' gate takes the BIST hold from a flop
on the ungated branch, ``bist_hold_seen`` (7952ac3), so the gate's enable
no longer crosses 1 mm from the BIST controller in its cycle. The edge
that the registered hold leaves out, the one after the hold rises, makes
no access, and BIST_EN is set an edge later, so the macros still see a
quiet edge on each side of every change of BIST_EN. The radial run gained
timed ``BUNCH_ENABLE`` writes at 1 to 4 cycles after a bunch's decimation,
which the RTL before 0a5ebdc fails at 3 cycles, and two fault patches
came in (``radial_mask_hold``, ``history_macro_bist``): 18 of 18 faults
are caught, bench 17 of 17, coverage 98.8% of lines and 96.2% of
branches.

The build (flow inputs of 7952ac3, own folder, pinned threads) gives
85,194 cells after synthesis. The global route had 0 congested edges and
read setup -0.138 ns (TNS -0.41 ns) at slow after its repair, against the
first build's -0.372 ns, with hold at -0.747 ns for the ECO to repair.
Its classes were small:

.. code-block:: text

   launching unit     capturing unit          count   worst      TNS launch capture
   u_radial           u_freq_sum                  2  -0.138    -0.15  5.520   4.081
   g_ramp[0].u_ramp   u_link.u_decoder            2  -0.090    -0.17  4.483   4.057
   u_phase_gain       u_phase_gain                2  -0.048    -0.09  4.630   4.118

Routed and extracted with the flow's slow rules, setup read -0.485 ns (TNS
-6.47 ns). The worst class starts at the packet decoder's address
register, whose leaf gate (``u_sequence_gate``) feeds a tree of five
levels across the die, so it launches at 5.417 ns against a mean register
arrival of 4.14 ns:

.. code-block:: text

   launching unit     capturing unit          count   worst      TNS launch capture
   u_link             u_phase_gain               25  -0.485    -4.07  5.417   3.550
   u_link             u_fir                       9  -0.179    -0.72  5.417   3.550
   u_radial           u_freq_sum                  2  -0.123    -0.13  5.554   4.082
   u_link             u_gate_filter               1  -0.118    -0.12  5.304   1.180
   u_fir              u_history                  35  -0.096    -1.43  4.525   3.948

The clock ECO then found a port register late, which it could not mend:
``u_detector.u_lo.theta_previous[0]`` at +0.719 ns from the mean on
``clk`` (sign-off allows 0.5 ns), with two more over +0.4 ns. Three level
buffers of the free tree above them drove nets of 0.28 to 0.37 pF at 0.40
to 0.47 ns of slew at their sinks. The clock ECO now resizes each buffer
on a late port register's clock path whose net is slower than the clock
slew limit, which keeps the routed wires, and moves a register that is
still late to another leaf of the same root within 400 um (d9ef831). On
this build it resized the three buffers (latest +0.569 ns) and moved
``theta_previous[0]`` to a leaf 167 um away. On the clock ECO's own
extraction the port registers then lie from -0.277 to +0.234 ns of the
mean with the slow rules and from -0.256 to +0.213 ns with the nominal
ones.

The timing ECO, run on the clock ECO without that change, estimated
+0.042 ns of setup and +0.107 ns of hold after its repair, but read
-0.293 ns (TNS -18.93 ns) and -0.026 ns of hold at fast once rerouted and
extracted. Two of its classes lie within one unit's logic:

.. code-block:: text

   launching unit     capturing unit          count   worst      TNS launch capture
   u_fir              u_history                 137  -0.293   -16.55  4.513   3.956
   u_detector         u_radial                   13  -0.271    -1.54  4.356   4.780
   u_link             u_phase_gain                5  -0.241    -0.68  5.382   3.537
   u_config           u_phase_gain                2  -0.078    -0.15  4.316   4.186
   u_config           u_radial                    1  -0.017    -0.02  4.480   4.326

In the first, ``engine_free`` from the filter's pair count chose the next
slot ahead of its decrement and of the address mux, and the history's
collision compare, ``write_now`` and the 16 valid counts followed in the
same cycle (6.7 ns of cells). In the second, the bunch's mask select and
the turn's first window fed the 28-bit adders (7.8 ns). Both are now the
same functions with the late selects behind the arithmetic (24cf9ee):
the filter forms the next addresses of a starting and of a running run
apart and chooses last, and the radial adders take only the registered
sums and magnitudes. Yosys proves each module equal to its previous RTL
(``equiv_make``, ``equiv_simple``, ``equiv_induct``), and the proof fails
on a copy whose running slot does not advance. This build was not signed
off.

Third build
-----------

The third build is 973d3a5: the RTL of 24cf9ee and both clock ECO changes
(d9ef831, 973d3a5). Synthesis gives 84,977 cells. The global route had 0
congested edges and read -0.173 ns (TNS -0.53 ns) after its repair, inside
the detector's vector CORDIC, with hold at -0.852 ns. Routed and extracted
with the flow's slow rules it read -0.585 ns (TNS -7.66 ns):

.. code-block:: text

   launching unit   capturing unit          count   worst      TNS launch capture
   u_history        u_link.u_decoder            1  -0.585    -0.59  4.957   3.851
   u_fir            u_history                  63  -0.303    -6.71  5.413   4.396
   u_history        u_gate_filter               1  -0.149    -0.15  4.985   1.149
   u_history        u_gate_history_macro        1  -0.114    -0.11  4.985   1.153
   u_fir            u_fir                       1  -0.045    -0.05  5.376   4.780
   u_history        u_history                   2  -0.041    -0.06  5.021   4.458

The restructure of 24cf9ee removed the radial class, but the filter's
class now starts at ``u_fir.run_active``: ``engine_free`` still ran through
the next-address mux and the 9-bit collision compares before
``write_now``, and the filter's clock arrives 1.0 ns after the history's.
The clock ECO resized one buffer of the free tree (0.75 ns of slew at its
sinks), which left the latest port register at +0.308 ns with no leaf
within 400 um to move it to, but its early-leaf fix over-delayed
``dac0_data``: one buffer measured 0.105 ns for every leaf, while in front
of a larger driver a buffer adds up to 0.22 ns. The port registers came out
from -0.433 to +0.467 ns of the mean on the slow rules and up to +0.583 ns
on the nominal ones, over the 0.5 ns that sign-off allows.

The timing ECO estimated +0.179 ns of setup and +0.080 ns of hold at fast,
and read -0.133 ns (TNS -0.82 ns) and -0.087 ns at fast once rerouted and
extracted:

.. code-block:: text

   launching unit   capturing unit          count   worst      TNS launch capture
   u_fir            u_history                  12  -0.133    -0.71  5.397   4.391
   u_history        u_gate_filter               1  -0.114    -0.11  4.977   1.145

The hold miss is ``u_phase_gain.g_gain[0].value[2]`` on a bus-clock leaf
gate into ``gain_picked[2]`` on ``clk_filt``, 0.67 ns later at fast, a path
of 0.48 ns. The filter gate's enable runs from ``filter_request``, a
register beside port A with a wide fanout, through four wire buffers and
the gate's 15-term OR (3.3 ns of cells) to a gate clocked 3.8 ns before
its launch.

Three changes follow from it. The history now compares with a starting
and a running filter read apart and chooses by ``engine_free`` last
(2873e46), which Yosys proves equal to the previous RTL at the top
(34,585 equivalence cells). The clock ECO measures each early leaf's step
on its own net (ad87a09), which on this build's ``6_final`` leaves the
port registers from -0.296 to +0.290 ns of the mean. A second timing ECO
round works from the first round's routed extraction (a2ef77b).

The second round was tried on this build's ``7_1_eco`` outside the
Makefile (the same ``eco.tcl`` with ``ECO_STAGE=7_1_eco2``, 12 threads). It
touched 152 nets, estimated +0.310 ns and +0.080 ns, and read -0.038 ns
(TNS -0.05 ns) and +0.080 ns of hold at fast once rerouted and extracted.
Its port registers stay as the clock ECO left them (+0.549 ns on the slow
rules at ``7_1_eco``), so this build was not signed off.

Fourth build
------------

The fourth build is a2ef77b, with the history's split collision compares
(2873e46), the early-leaf steps measured per net (ad87a09) and the second
ECO round (a2ef77b). Bench 17 of 17 and 18 of 18 faults pass on its RTL.
Synthesis gives 85,246 cells. The global route had 0 congested edges and
read -0.688 ns (TNS -1.05 ns) after its repair, on one endpoint
(``radial_corr[1]`` into the frequency sum's channel 2, launched 1.34 ns
after its capture), with hold at -0.866 ns. Routed and extracted with the
flow's slow rules it read -0.942 ns (TNS -2.36 ns), still on one endpoint
of the frequency sum, with the rest of the misses on registers that
``clk_filt`` and the decoder's sequence tree clock late, read by the
register bus's early read registers or by a root gate:

.. code-block:: text

   launching unit   capturing unit          count   worst      TNS launch capture
   u_phase_gain     u_freq_sum                  1  -0.942    -0.94  5.578   4.613
   u_phase_gain     u_phase_gain                4  -0.378    -0.81  5.581   3.905
   u_link           u_phase_gain                3  -0.181    -0.28  4.839   3.880
   u_link           u_fir                       2  -0.147    -0.19  4.839   3.890
   u_history        u_gate_history_macro        1  -0.136    -0.14  5.168   1.313

The filter's class into the history is gone. The clock ECO resized one
branch buffer and left the port registers from -0.282 to +0.304 ns of the
mean on its own estimate.

The frequency sum's endpoint is an electrical miss rather than logic: the
shared correction mux's last cell, an ``sg13g2_o21ai_1``, drives 0.40 pF
of routed wire to ``channel[2].correction[15]`` beside DDS 2 (limit
0.30 pF), at 5.9 ns of slew and 2.8 ns of delay. The routed database has
eight slew and four capacitance misses of this kind, all on long routed
nets that the global route's repair had judged on its estimates. The
timing ECO put a buffer beside that driver and estimated -0.588 ns (TNS
-1.08 ns) after its repair. Rerouted and extracted, it read -0.274 ns
(TNS -1.89 ns, 11 endpoints) with hold at +0.054 ns at fast and no slew or
capacitance miss:

.. code-block:: text

   launching unit   capturing unit          count   worst      TNS launch capture
   u_config         u_phase_gain                4  -0.274    -0.79  4.927   4.429
   u_radial         u_radial                    5  -0.226    -0.80  5.935   5.092
   u_history        u_gate_filter               1  -0.187    -0.19  5.141   1.299
   u_fir            u_fir                       1  -0.122    -0.12  5.611   5.099

The first is the phase gain's settle start, which compares the decoded
active set from ``bunch_enable`` and ``harmonic_minus1`` with the
registered mask in one cycle (6.9 ns of cells). The second is the radial
sums' 28-bit adders themselves (7.0 ns), now that their selects come
after them. The third is the filter gate's enable from ``filter_request``
(3.4 ns of cells) into a gate clocked 3.8 ns before its launch. The
second ECO round estimated +0.143 ns after its repair and read -0.197 ns
(TNS -0.61 ns) once rerouted and extracted, with hold at +0.080 ns at
fast and no slew or capacitance miss. On that database the radial sums
meet setup (+0.362 ns at ``right_sum[19]``), though two hold buffers
(1.48 ns) sit inside their carry chain. The settle start still misses by
0.197 ns, and 1.40 ns of its path are hold buffers on
``harmonic_minus1[3]``'s own output, which also feeds the late-clocked
mask registers through short paths. As in the first build, the hold
repair delays the shared net rather than the short branch, and that is
the common cause left to take out.

The fourth build was signed off in its own folder (``signoff run
signoff/kenitra_bpc.toml -j 11 --out build/signoff`` on ``7_eco``, after
both ECO rounds). Setup reads -0.197 ns at slow in func and mbist, 5 of
24,837 endpoints (TNS -0.608 ns), worst ``harmonic_minus1[3]`` to
``u_phase_gain.settle_count[2]``, as the flow's second round read it.
Electrical (28 of 28), clocks (33 of 33), corners, parasitics, routing,
antennas, LVS (12 of 12), static IR, power, gate simulation (24 of 24),
netlist equivalence, crossings, structure, bench, coverage and mutants
pass. DRC found 0 markers in 4,010 s, all 18 fault patches are caught,
hold keeps +0.041 ns, and the run measured 70.04 mW and 85,234 cells after
synthesis. The verdict is

.. code-block:: text

   SIGNOFF FAIL kenitra_bpc (not signed off): 28 passed; failed: rtl,
     record; open: slack; not applicable: frozen, rebuilt, levels

where the record fails only on the count of excepted endpoints (47,330
against release 1.1's 47,070).

The check of the final netlist against the RTL failed (3 of 6 items):
15 registers differ (DDS 0's DAC word and its ``hold_delayed``), 2,881
are unmatched and 601 undecided, with ``link_rx_ready`` and 35 macro
inputs. Synthesis had merged the new ``bist_hold_seen`` with the four DDS
channels' ``hold_delayed[0]``, which take the same hold on the same clock
and reset, and kept the merged flop under the new name, so DDS 0's copy
in the RTL found no partner. The bench on the final netlist and the
netlist equivalence pass, and no register was found wrong by a
counterexample (ABC wrote none). ``bist_hold_seen`` is now set by the
reset (274f907), which makes it a register of its own: ``make synth``
then keeps it apart from one merged ``hold_delayed[0]``, as before it was
added. Whether the rest of the unmatched registers follow from that one
is not known until the check runs on a build of 274f907.

Fifth build
-----------

The fourth build's sign-off misses were all on two paths that carried hold
delay asked for by other loads of the same net. Two RTL changes take them
apart (819c930):

* The phase gain's settle now starts from a flop, ``settle_started``,
  which takes the comparisons of the new products, the decoded active set
  and G against their registered copies. The count then runs the other nine
  cycles. The clock request is high in the same cycles as before. Yosys
  proves it (``equiv_make``, ``equiv_simple -seq 4``, ``equiv_induct -seq
  18`` on ``bpc_phase_gain`` before and after, 5,070 of 5,070 ``$equiv``
  cells), and the same proof leaves ``gain_busy`` unproven on a copy whose
  count loads 8.
* The filter's wake is ``filter_wake``, a copy of port A's write bit on the
  free-running clock that feeds the filter gate's enable alone. In a cycle
  with ``clk_hist`` stopped the history's clock request was low, so both the
  write bit and ``write_now`` were 0, and the two flops are equal in every
  cycle. ``make ci`` proves that by induction (``tests/proofs``), and an
  assertion checks it in every bench run (619ea55).

With the copy in place, ``history_stage_reset`` (port A's write bit kept
through a core reset) no longer shows at any output, because the stale bit
no longer opens ``clk_filt`` and is cleared on the next ``clk_hist`` edge
with no macro enabled. ``signoff run --only bench,faults`` on 819c930
caught 18 of 19 faults and missed that one. The assertion fails on it in the
``detector`` run, and on 619ea55 all 19 faults are caught in 382 s at ``-j
5``, with the bench at 17 of 17, loop delay 67 cycles and filter update
512 cycles. CI (``.ci/run``, empty HOME, clean clone of 330b96a) passes 10 of
10 steps, with coverage at 98.8% of lines and 96.3% of branches and both
mutant draws at 100%.

The build of 619ea55 gave 85,238 cells after synthesis. Its global route
had 0 congested edges but read -2.205 ns (TNS -9.72 ns, 27 endpoints) after
its repair, on the register address flops:

.. code-block:: text

   launching unit   capturing unit          count   worst      TNS launch capture
   u_link           u_config                    2  -2.205    -2.23  6.425   3.797
   u_link           u_fir                      12  -1.418    -5.70  6.409   3.599
   u_link           u_phase_gain                6  -1.167    -1.27  6.409   3.652
   u_detector       u_detector                  6  -0.125    -0.44  4.596   4.069

Two causes add up on these paths. The packet decoder's sequence gate was
placed 250 um from the first buffer of its tree, and the kit's one gate
size took 1.53 ns into 0.33 pF of wire (slew 2.06 ns), so the address
flops launched 1.9 ns after the mean. The global route's timing repair had
also strung 30 buffers within 35 um on the address path to the filter's
shadow gates, which its own view put at -0.144 ns and the fresh route at
-2.5 ns. The build was stopped at the detailed route. The tree stage now
puts a ``sg13g2_buf_8`` beside every gate inside a unit whose load is over
100 um away, and the global route's repairs no longer rebuffer, as the
tree's repair does not (5124240).

Rebuilt from the tree stage on 5124240, the tree stage buffered one leaf
gate (the sequence gate) and the global route read -0.437 ns (TNS
-1.29 ns, 15 endpoints) after its repair, with 0 congested edges before
and after it and hold at -0.643 ns at fast before the tree's hold repair is
redone in the ECO. That is 0.079 ns short of the round's first gate
(-0.358 ns), and better than the fourth build's -0.688 ns:

.. code-block:: text

   launching unit   capturing unit          count   worst      TNS launch capture
   u_phase_gain     u_freq_sum                  2  -0.437    -0.51  5.208   3.870
   u_fir            u_gate_filter               1  -0.173    -0.17  5.473   1.190
   u_detector       u_detector                  7  -0.114    -0.53  4.453   3.933
   u_mbist          g_ramp[4].u_ramp (SRAM)     1  -0.037    -0.04  4.537   2.450
   u_fir            u_history                   3  -0.020    -0.03  5.987   4.194

The register address class is gone. The worst class is the phase
correction into the frequency sum 1,140 um away, launched 1.34 ns after its
capture, as the fourth build's radial correction was at this stage. The
filter gate's enable is now late from the filter's own registers
(``accumulator_last``), with 2.84 ns of cells into a gate clocked 4.28 ns
before them.

Routed and extracted with the flow's slow rules, the build read -0.600 ns
(TNS -31.9 ns) before the clock ECO, which left the port registers from
-0.397 to +0.057 ns of the mean. The timing ECO estimated -0.324 ns after
its repairs, but rerouted and extracted it read -1.496 ns (TNS -188.7 ns,
280 endpoints), and the second round came back to -0.770 ns (TNS
-46.0 ns, 185 endpoints) with hold at +0.073 ns at fast and +0.091 ns at
slow and no slew or capacitance miss:

.. code-block:: text

   launching unit   capturing unit          count   worst      TNS launch capture
   u_mbist          u_history                 175  -0.770   -44.11  4.461   4.160
   u_mbist          u_phase_gain                1  -0.597    -0.60  4.461   3.692
   u_fir            u_gate_filter               1  -0.596    -0.60  5.443   1.136
   u_phase_gain     u_freq_sum                  5  -0.384    -0.49  5.303   3.835
   u_mbist          u_gate_ramp_table           1  -0.107    -0.11  4.461   1.123

Every ``u_mbist`` path starts at ``bist_active``, whose net the first
round's hold repair had delayed by 1.0 ns with one ``sg13g2_dlygate4sd3_1``
(``hold44134``) ahead of all its loads. From there the history's valid
counts and port A's enables take about 6 ns of cells, so the delay that a
few early-clocked loads asked for pushed 249 setup endpoints past their
limit. The repair's own estimate did not show it, since the rerouted nets
kept their old parasitics until the extraction. This is the same cause as
the fourth build's settle start and filter wake, now on a net that no RTL
change can split. The build was not signed off: its setup is worse than
release 1.1's and than the fourth build's, and another build would not end
inside this round's time.

What the next build needs is in the flow, not the RTL. The timing ECO's
hold repair must leave out nets with setup-critical loads, or put its
delay only on the branch to the early loads, and its result must be judged
on the extraction of the rerouted database before the round ends.

What stays open
---------------

* Setup at slow. The best sign-off figure is still release 1.1's
  -0.131 ns. Of the later builds, only the first was signed off
  (-0.317 ns). The third build came to -0.038 ns on the flow's extraction
  after a trial second ECO round, but with port registers over 0.5 ns
  from the mean. The fourth build reads -0.197 ns at sign-off after both
  ECO rounds (5 endpoints), on the phase gain's settle start, where hold
  buffers on ``harmonic_minus1``'s shared net take 1.4 ns.
* The check of the final netlist against the RTL failed on the fourth
  build, on a register that synthesis merged under the new flop's name.
  The fix (274f907) is not yet built.
* Idle power, 17.90% against 15% on the first build. No later build has
  a figure.
* The fifth build (619ea55 with the flow of 5124240) reads -0.770 ns on
  the flow's extraction after both ECO rounds, on ``bist_active``'s net,
  which the first ECO round's hold repair delayed by 1.0 ns ahead of all
  its loads. It was not signed off.
* Release 1.2 is not made. No build of the main branch has passed setup.
