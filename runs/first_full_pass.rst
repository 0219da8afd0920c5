First full pass: floorplan, global route and detailed route
===========================================================

This pass took the block from synthesis to a routed database on the
outline of the RTL freeze. It started from the congestion map of the
earlier global route (runs/route_attempt.rst), where 1,091 edges had
overflowed after the clock tree.

History row
-----------

Binned by 100 um, that map put most of the overflow not at the ramp-table
channel mouths but in two strips. Horizontal overflow sat at x 700 to 800
and 1900 to 2000, y 1000 to 1300, which is the 227 um strip between the
history row and the lowest ramp tables, where all west-east traffic of the
upper half passes. Vertical overflow sat in the 60 um gap between the two
history macros, the only south-north passage across the middle of the core
below Metal5. The row was therefore moved 125 um below the core's middle
and its macros were set 140 um apart (``HISTORY_DROP``, ``HISTORY_GAP``).

==========================================  ===========  ===========
global route                                 before       after
==========================================  ===========  ===========
placed database (``5_grt``), overflow        16           2
after the tree and repair, overflow          1,091        0
after the tree, runtime                      34 min       3.6 min
==========================================  ===========  ===========

The placed route of the frozen RTL (da22b45) on the new floorplan used the
channel mouths as follows (``flow/channels.py``)::

    channel mouth, use/capacity    Metal2         Metal3         Metal4         Metal5
    west 4/5                    183/210  87%   205/240  85%   103/210  49%    75/240  31%
    west 5/0                    195/210  93%   208/240  87%   129/210  61%   129/240  54%
    east 1/2                    176/210  84%   215/240  90%    99/210  47%   126/240  52%
    east 2/3                    177/210  84%   233/240  97%   167/210  80%   231/240  96%

The placed setup slack of the frozen RTL on this floorplan was -0.38 ns
(TNS -5.69 ns), against -0.53 ns on the old one.

Repairs on global-route estimates
---------------------------------

On global-route parasitics, setup of the repaired tree read -1.57 ns
(TNS -584 ns), and a few nets were far worse than placement had estimated:
single-strength drivers with 0.3 pF of routed wire around a macro and slews
of 2 to 9 ns, which the SRAMs' setup tables turn into several nanoseconds.
Inside one session the resizer needed 18 minutes to repair slew and
capacitance on those estimates (247 buffers in 175 nets), and its setup
and hold repairs had not finished a first pass after 45 and 15 minutes,
so both runs were stopped. Timing is now repaired after the tree with
wires cut every 400 um and a 20% slew margin, and again in the ECO on
extracted parasitics, while the global-route stage only routes.

The wire-length limit has a price. It added 2,190 buffers in 1,530 nets,
hold repair then added 1,273 buffers, and the global route after the tree
went from no overflow to 165, all at the inner end of the east column
(x 1900 to 2000, y 1300 to 1500, the mouth of channel 2/3 and the end of
table 3). That route took 20 minutes.

Idle gating and the second netlist
----------------------------------

The detailed route was run on the RTL with the root gate enables driven
from flops and the idle clock gating (commits ae90ae2, 0ce923e and the
merge of the idle gating). Figures at the slow corner, func mode:

==========================================  ============  ============
stage                                        0ce923e       idle gating
==========================================  ============  ============
cells after synthesis (without buffers)      73,777        75,264
placed setup WNS / TNS                       -0.65 / -30.9  -0.05 / -0.05
stitched, setup func / shift / mbist         -0.73 / +3.36  -0.15 / +2.69
                                             / -0.73        / -0.15
after the tree and repair, setup WNS / TNS   -0.73 / -61.1  -1.08 / -13.2
after the tree, hold slow / fast             +0.11 / +0.04  +0.04 / +0.04
register clock arrival at slow, spread       0.86 ns       1.17 ns
global route overflow                        175           165
==========================================  ============  ============

The spread of register clock arrival grew with the three new root gates
(register bus, history, frequency sum). The tree builder balances each
gated branch on its own, so the branches differ by up to 1.2 ns at slow.

Detailed route
--------------

The detailed route of the idle-gating netlist started from the 165
global-route overflows and reached no violation in 40 minutes on 8 threads
(19,873 violations after the first pass, 3,659 after the second). The
antenna check then found 161 nets, the first repair round left 4 and the
second none, each round rerouting the design in about 17 minutes. The
whole stage took 85 minutes and 6.1 GB::

    Total wire length = 5494214 um
    Metal2 1202992 um, Metal3 2034262 um, Metal4 967691 um, Metal5 1289266 um
    Total number of vias = 695976

On global-route parasitics just before, setup at slow read -4.13 ns
(TNS -531 ns). The worst paths were not logic but wire: a nor4_1 driving
0.35 pF with a 8.9 ns slew into the filter's active-bank gate, and nets to
the history macros' MEN pins that reach around the macro row. These are
the nets that the ECO's slew and capacitance repair is meant for.

Sign-off of the routed database
-------------------------------

``signoff run signoff/kenitra_bpc.toml -D stage=6_final`` judged the routed
database before the ECO. The checks that the old pending list still named
as unreached now pass, so the run ended with those rows stale; what failed
on the design itself:

=============  ==============================================================
check          figure
=============  ==============================================================
slack          setup -8.71 ns at slow (295 endpoints), -1.47 ns at typical;
               hold -0.258 ns at slow and -0.272 ns at fast
electrical     318 slew and 99 capacitance misses at slow, 6 fanout misses
clocks         clock-pin slew 445 ps at 7 registers (limit 150 ps)
ir             VDD 2.70%, VSS 2.38% (limit 1.6%)
=============  ==============================================================

Everything else passed: bench, coverage (98.1% lines, 95.6% branches),
mutants (28 of 30, 20 of 20), gate simulation on both netlists,
equivalence, the RTL comparison, structure, crossings, placement, macros,
grid, routing, antenna, parasitics, corners, power (88.0 mW at the virus
workload), sdc, constrained, exceptions, LVS and DRC (the kit's decks, in
almost two hours; metal density was not checked, since the flow adds no
metal fill). The run wrote runs/signoff.csv with ``--record``.

The setup misses are wire, not logic. The worst path runs from the
detector's edge flag through a nor4_1 that drives 0.35 pF around the
history row into the history macro's A_MEN, and a ramp table's A_DOUT pins
drive up to 319 fF against their 64 fF limit. The link FIFO word gates,
added for idle power, were not in the list of gated nets that the tree
builder is given, so each drives 32 registers directly.

The static drop map (doc/images/ir_before_VDD.png and ir_before_VSS.png)
is flat between about 19 mV next to the south taps and 32 mV at the east
edge by the sine column. With only five taps per rail, the resistance from
the TopMetal2 taps down to the Metal1 rails dominates, so the grid needs
more straps and vias rather than a local fix at the west edge.

The project's own checks on the final netlist: scan shift passes through
all nine chains, the reset X check passes, and the clock report gives an
insertion delay of 1.90 to 3.71 ns for the ``clk`` registers at slow
(1.06 to 2.13 ns for the macros) and a utilization of 56.2%. The idle check
measured 27.5% of the virus run's standard-cell power (idle 21.50 mW,
virus 78.07 mW, with the extracted parasitics of the final netlist): the
clock network is 11.94 mW of the idle figure, and 2,103 flops stay clocked,
1,124 of them in the ramp engines, whose gate opens for every table request
on the link while the testbench loads the sine tables.

ECO on the routed database
--------------------------

The ECO (``flow/eco.tcl``) read the extracted parasitics and started from
setup -7.32 ns (TNS -245 ns) and hold -0.33 ns. Its repairs took about
eight minutes: 84 buffers in 253 nets for slew and capacitance, 98 cells
upsized, 64 pin swaps and 470 hold buffers, which left its own estimate at
setup -0.92 ns (TNS -2.3 ns) and hold +0.067 / +0.040 ns. The incremental
detailed route then cleared all violations, and the antenna check found 17
nets, which three antenna rounds brought to none.

``signoff run --only timing,layout`` on the released database (``7_eco``)
then gave:

==================  =====================  ===================================
check               6_final                7_eco
==================  =====================  ===================================
setup, slow         -8.71 ns, 295 ends     -0.957 ns, 56 ends, TNS -11.6 ns
hold                -0.258 / -0.272 ns     met in every mode and corner
slew misses, slow   318                    277 (ramp A_DIN 4.49 ns / 0.595 ns)
capacitance, slow   99                     91 (ramp A_DOUT 318 fF / 64 fF)
clock-pin slew      445 ps at 7 pins       423 ps at 7 pins
IR VDD / VSS        2.70% / 2.38%          2.70% / 2.38%
==================  =====================  ===================================

Placement, antenna, grid, parasitics, corners, power, routing, macros,
sdc, constrained and exceptions pass on it. The remaining setup misses all
end at the history macros' A_MEN and at ramp-table inputs, whose wires the
ECO's repair, working from Steiner estimates, did not cut short enough.

The routed area gives a new outline. Cells of 1.651 mm2 and macros of
1.042 mm2 at 53% need a core of 5.08 mm2, 2761 x 1840 um at 1.5:1, against
the present 2682 x 1788 um, where the routed utilization is 56.2%. The
floorplan has not been moved to it.
