Fourth full pass: the release run
=================================

This pass rebuilt the block with ``make signoff`` in a fresh clone of
a4291fe, with ``build/`` linked to an empty cache folder, from synthesis to
the released database ``7_eco``, and ran the sign-off command, the hand-off
views, the project's own checks and the IR maps on it. Sign-off now times
every corner on the kit's current Liberty (runs/liberty_rebaseline.rst), so
the flow, the ECO, the hand-off models and sign-off read the same cells.

An earlier run of the same flow inputs at 10a214b, whose later commits
changed only documents, the pending list and the picture's size, was cut
off during sign-off's DRC when its machine was shut down. Its flow figures
equal this run's to the last digit, which shows that the flow repeats at
its pinned thread counts.

Changes
-------

- RTL (specification, RTL freeze): the frequency sum's clamp register sits
  beside each DDS and LO accumulator (bfbb065), leaf clock gates hold the
  decoder, the link FIFO pointers and framing, the LO window, the DDS
  handshakes, the discard counter and the TAP shift registers in idle
  (52b7d79), and the detector integrator selects the window start after its
  adder (6b6bfdb). Synthesis gave 75,188 cells without the mapper's
  buffers, 11,322 flops and 160 clock gates.
- Clock trees: ``sg13g2_buf_8`` at the tree levels and ``sg13g2_buf_4`` at
  the leaves, with ``sg13g2_buf_16`` left only on the hand-built trunks,
  the roots and the macro branch. Leaves whose registers run more than
  0.35 ns ahead of the clock's 90th percentile get ``sg13g2_buf_4`` delay
  buffers (142 here).
- ECO: setup margin 0.3 ns and hold margin 0.08 ns. Drivers still over a
  slew or capacitance limit on the extracted wires are resized to the next
  drive strength, get a buffer beside them, or have their far loads split
  off (2 buffers and 2 resized drivers here).

Electrical
----------

The third pass's slew miss was one two-pin net whose pins lie 150 um apart
on either side of ramp 3's table macro. The macro blocks Metal1 to Metal4,
and Metal5 above it carries the macro's supply straps, so the router had to
take the net around the macro, about 1.4 mm of wire and 276 fF. The
ECO's ``repair_design`` judges its repairs on wire-load
estimates, on which the net is short, and left it alone. The ECO now reads
the routed wires' extraction, and a driver still over its slew or
capacitance limit is resized to the next drive strength, gets a buffer
beside it, or has its far loads split off behind a buffer. This pass
started the ECO with 21 slew and 12 capacitance misses and ended it with
none, and sign-off found no electrical miss.

Flow figures
------------

Setup is at slow in ``func``, on the flow's own timing.

==============================================  ==================  ==================
stage                                           third pass          this pass
==============================================  ==================  ==================
after the tree's repair                         -0.454 ns, TNS      -0.458 ns, TNS
                                                -14.9 ns            -10.0 ns
global route                                    -1.405 ns, 53       -2.203 ns, no
                                                overflows           overflow
detailed route                                  0 violations        0 violations
ECO start (corner parasitics)                   -3.74 ns, TNS -346  -2.03 ns, TNS -161
ECO start, slew and capacitance misses          41 and 31           21 and 12
ECO repairs                                     256 upsized, 292    722 upsized, 690
                                                pin swaps, 600      pin swaps, 611
                                                hold buffers        hold buffers
ECO estimate after repair                       -0.216 ns           -0.781 ns
nets rerouted by the ECO                        4,762               7,115
ECO result on its own extraction                -0.630 ns, hold     -0.978 ns, TNS
                                                +0.008 ns, 2 slew   -55.6 ns, hold
                                                and 7 capacitance   +0.067 ns, no slew
                                                misses              or capacitance miss
detailed route, clock ECO, timing ECO           32, 14, 25 min      67, 38, 53 min
==============================================  ==================  ==================

The run times of this pass are from its ``logs/times.txt``. A trial run
shared the machine during the detailed route and the clock ECO, and the
timing ECO routed twice, once more after its antenna repair (8 diodes).

The global route had no overflow for the first time, and the clock ECO
found the smaller tree buffers over the 180 ps clock-pin slew target at
slow on the routed wires (0.703 ns worst), which 6 resized drivers and 16
buffers brought under it.

Clock trees
-----------

The first two rows are the project's clock report on sign-off's slow
parasitics, the next two the flow's extraction after the ECO, and the idle
figures come from the idle check on sign-off's typical parasitics.

==============================  ==================  ==================
figure                          third pass          this pass
==============================  ==================  ==================
clk registers, clock report     1.908 to 3.653 ns   2.185 to 3.581 ns
spread, clock report            1.745 ns            1.396 ns
clk registers, flow             2.038 to 3.450 ns,  2.318 to 3.383 ns,
                                mean 2.809 ns       mean 2.864 ns
spread, flow                    1.412 ns            1.064 ns
clock cells                     2,674 buf_16, 34    43 buf_16, 1,478
                                buf_8, 56 buf_4,    buf_8, 1,365 buf_4,
                                142 gates           160 gates
hold buffers (named hold*)      1,878               1,711
clock network power in idle     8.92 of 15.50 mW    4.85 of 10.80 mW
flops clocked in idle           828                 622
==============================  ==================  ==================

The spread is still well above the 0.4 ns that was aimed for. Its late end
is the register bank's leaf gates below ``clk_bus`` and the other nested
gates: each adds a gate and a tree of its own below a leaf of its parent
tree, so its registers arrive 0.5 to 0.8 ns after their parent's. The leaf
delay step only lifts early leaves and cannot pull these in.

Setup paths
-----------

On the ECO's extraction the misses fall into these classes (worst slack,
endpoints):

=========================================  ========  =========
class                                      worst     endpoints
=========================================  ========  =========
frequency sum, ``channel.total``           -0.98 ns  54
phase loop's pair sum                      -0.86 ns  22
vector CORDIC's stage inputs (x, y)        -0.45 ns  49
detector ``issue_y``                       -0.45 ns  6
DDS phase accumulators                     -0.42 ns  25
radial sums                                -0.38 ns  15
integrator sums, FIR accumulator           -0.33 ns  22
phase-gain partial products, ramp values   -0.31 ns  25
=========================================  ========  =========

The two worst classes start at configuration registers behind leaf gates
of the register bus (``u_config.control``, ``harmonic_minus1``). Their
clock arrives at 3.38 and 3.24 ns, while the frequency sum's and the pair
sum's registers are clocked at 2.58 and 2.56 ns, so 0.7 to 0.8 ns of each
cycle is lost to skew before any logic. The DDS accumulators show the same
at a smaller scale: the new frequency register sits behind its own leaf gate
and launches 0.4 ns after the phase register. The DDS loop itself is now
local, and its miss fell from -0.63 ns to -0.42 ns.

The other part is the adders. A 48-bit accumulator alone, synthesized with
the flow's script, maps to 35 cells and 4.2 ns at slow without wires; in
place, with wires and derates, the DDS add takes 7.6 ns. The mapper's
script toggles wire loads on in its sizing steps, where the kit's default
wire-load model reads the critical path as 570 ns, and leaves 82,643
buffers that the flow removes again.

The next steps are therefore in the clock tree: drive each nested gate from
a point of its parent tree early enough that its registers arrive with the
parent's, and then tighten the leaf window. A multicycle path from the
configuration registers would also serve but needs its proof.

Sign-off of ``7_eco``
---------------------

The sign-off command ran on ``7_eco`` from ``make signoff`` with
``--record``, which wrote runs/signoff.csv. Its last line:

::

    SIGNOFF OPEN kenitra_bpc (not signed off): 28 passed; open: slack; not applicable: frozen, rebuilt, levels, faults, record

Worst slack by mode and corner (ns), from sign-off's timing reports:

=====  ============  ============  ============
mode   corner        setup         hold
=====  ============  ============  ============
func   slow          -0.978        +0.149
func   typical       +2.527        +0.093
func   fast          +3.047        +0.067
shift  slow          +2.210        +0.149
shift  typical       +4.581        +0.093
shift  fast          +5.935        +0.067
mbist  slow          -0.978        +0.149
mbist  typical       +2.527        +0.093
mbist  fast          +3.047        +0.067
=====  ============  ============  ============

Setup misses at 258 endpoints at slow in func and mbist (TNS -55.44 ns),
all register inputs and none a port. The flow's own timing of the same
database on its own extraction read -0.978 ns and TNS -55.56 ns, so the
flow, the ECO and sign-off now agree on the cells.

===============================  ===========================================
check                            this pass
===============================  ===========================================
electrical                       no slew, capacitance or fanout miss
clocks                           clock-pin slew 106.4 ps at typical, port
                                 register skew 0.296 ns on clk and 0.328 ns
                                 on link_clk at slow
static IR at virus power         VDD 0.68% (8.17 mV at the east edge, 2773,
                                 903 um), VSS 1.20% (14.45 mV at the clock
                                 root, 1454, 877 um); at 1.25 times the
                                 virus power 0.85% and 1.50%
DRC                              0 markers, 862 rules in 6,917 s (density
                                 not checked, macros black boxes)
LVS                              305,288 instances, 100,377 nets and 181
                                 ports compared, 0 opens, 0 shorts
coverage                         98.1% of lines, 95.3% of branches
mutants                          30 of 30 and 20 of 20 with the root-gate
                                 bench, 28 of 30 and 20 of 20 by the
                                 design's bench alone
scan shift                       9 of 9 chains intact
reset X                          no control output unknown after any reset
clock report, slow               clk registers 2.185 to 3.581 ns, macros
                                 1.249 to 2.739 ns, link_clk 1.505 to
                                 2.272 ns, tck 0.795 to 1.207 ns
utilization                      52.4% (cells 1,615,161 um2, macros
                                 1,041,621 um2, core 5,071,223 um2)
idle power                       19.10% (idle 10.796 mW, virus 56.527 mW;
                                 clock network 4.85 mW in idle, 622 flops
                                 clocked), against 21.01% in the third pass
views readback                   49 items passed, none failed
===============================  ===========================================

Each own check's fault case was caught: a chain cut at chain 3, the reset
synchronizer swapped for one that leaves the DAC outputs unknown, a busy
idle run, ``link_clk`` cut from its flops, and a cut slow model in the
views. ``make signoff`` ended at 04:56 UTC, 5 h 40 min after its start,
with exit status 1 because the idle check failed, as the pending list
expects.

The VSS drop rose from 0.80% to 1.20% while the virus power fell from 83.9
to 67.7 mW. Its worst point is now the clock root in the channel between the two
history macros, where the free tree's root buffers, the macro branch's buffer and
the balance buffers stand within 15 um of each other on the same rails.
In the third pass the worst VSS point lay 110 um west of it, at 9.6 mV.
The maps (doc/images/ir_after_VSS.png) were drawn by ``make irmap`` from
this run's analysis.
The drop is within the limit on both rails, so the grid was not changed.
Spreading those buffers apart is the fix if a later pass needs margin.

Not run or not checked
----------------------

- The global route's congestion map was not drawn for this pass, since
  there was no overflow to look at.
- A trial run of f0c971d (this pass's flow and the DDS and integrator
  changes, without the idle gates), in a scratch clone, reached -1.268 ns
  after the ECO and was not signed off. It showed that the routed-wire
  electrical repair clears the slew misses, and its worst paths (pair sum
  -1.27 ns, DDS -1.26 ns) pointed at the late leaf-gated launches first.
