Trial: nested clock gates moved up their parent tree
====================================================

The two worst setup classes of the fourth pass start at configuration
registers behind nested leaf gates of the register bus (``control``,
``harmonic``). Each nested gate's clock pin hangs on a leaf of its parent's
tree, and the tree builder then builds a tree below the gate, so those
registers are clocked 0.3 to 0.4 ns after the registers they feed already
at the tree stage. This trial tried to take that lag out in the tree step
itself, and was judged at global route only.

Change
------

A step in the tree script, after the root balance and before the fanout
split and the leaf window, finds every clock gate whose clock pin hangs on
a built tree and whose registers arrive later on average than their
parent tree's own registers. Latest first, it moves the gate's clock pin to
a higher net of the parent tree, one driven by a buffer with fewer than 8
loads and a load within 200 um, picking the net whose predicted arrival
comes nearest the parent's mean. Gates without such a net are grouped, up
to 8 in a 200 um square, behind one new ``sg13g2_buf_8`` on a higher net.
Leaf buffers left without loads are removed, and drivers that gained loads
become ``sg13g2_buf_16``. Of 113 late gates, 37 moved (15 directly and 22
behind 12 shared buffers), among them ``control``, ``harmonic``,
``dds_control``, ``prescale``, ``bunches``, 4 gain gates and 19 FIR shadow
gates. The other 76 found no net with room within reach.

Two earlier forms were dropped. Moved before the root balance, the balance
levelled the trees again. Moved straight to the top of the parent tree, the
gates piled onto the bus gate's output and ``clknet_0``, and the whole bus
tree came out 1.5 ns later.

Figures
-------

The baseline is the fourth pass's own database at each stage. Setup is at
slow in ``func`` on the flow's own timing, and the register arrival is that
of the ``clk`` registers at slow.

==========================================  ======================  ======================
figure                                      fourth pass             trial
==========================================  ======================  ======================
after the tree's repair, setup              -0.458 ns, TNS -10.00   -0.268 ns, TNS -7.82
same, ``control`` to the frequency sum      -0.438 ns               -0.033 ns
same, ``harmonic_minus1`` to the pair sum   -0.300 ns               -0.093 ns
same, ``dds_control`` to the frequency sum  -0.458 ns               -0.254 ns
global route, setup                         -2.203 ns, TNS -520.7   -1.215 ns, TNS -498.0
global route, frequency sum class           -1.415 ns (74)          -1.215 ns (64)
global route, overflow                      0                       0
register arrival after repair               2.261 to 3.215 ns,      2.318 to 3.246 ns,
                                            mean 2.836              mean 2.846
register arrival at global route            2.253 to 3.041 ns       2.313 to 3.159 ns
``control`` registers' mean, global route   2.869 ns                2.530 ns
``harmonic`` registers' mean, global route  2.881 ns                2.512 ns
hold buffers after the tree's repair        1,100                   1,273
leaf delay buffers                          142                     195
==========================================  ======================  ======================

The fourth pass's worst path at global route (-2.203 ns) is the enable of
the FIR's active gate, which has +2.6 ns after the tree in both runs and
+0.85 ns at the trial's global route, so it comes from a different global
route and not from this change. Like for like, the trial gains about
0.2 ns at global route on the frequency sum and 0.1 to 0.4 ns on the moved
gates' paths. The gates left behind on the nets that gained loads became
0.08 to 0.16 ns later (``radial_minimum``, ``window``, ``threshold``, a FIR
shadow gate, a gain gate).

Conclusion
----------

The change takes the lag out of the configuration registers' launch, but
it does not close setup alone. At the trial's global route the worst paths
no longer start behind a nested gate: ``radial_corr`` and ``phase_corr``
into the frequency sum (-1.22 and -1.19 ns) and the decimator's block sum
(-1.16 ns) are adder depth and wire, not skew. The trial was not routed in
detail, not taken through the ECO and not signed off, and its script change
is not part of the released flow. It is the first candidate for the next
routed pass, together with a pipeline stage in the frequency sum that the
loop delay allows (64 of 80 cycles).
