Floorplan trials: ramp tables in rows
=====================================

The main branch's global route overflowed at the east ramp column, 183
without and 713 with the macro clock gates (Closure trials after release
1.0). Its cause was in the floorplan. Each column stacked three 784 um
wide tables with their pins facing 90 um channels that open only at their
inner end, and an engine with its wrapper did not fit in such a channel, so
ramp engines 2 and 3 lay on both sides of ramp table 3 and their entry
bits crossed it. These trials count what each table needs at its pin edge,
move the tables into a north and a south row with their pins towards the
core, and hold each engine in front of its own table. All of them start
from the same synthesized netlist as pass B (709a4ca) and ran at 4 threads
each, side by side.

Counts
------

``make ramp-counts`` counts the nets and cells of each table on the
floorplan database. The specification's Sizes and margins section has the
full table. Every table needs 153 nets at its pin edge (64 data out, 64
data in, 11 address and controls, 13 BIST, 1 clock; the 64 mask pins are
tied). The engine and its wrapper take 1,792 to 1,834 cells, 294 to 311
registers and 31,640 to 32,902 um2 (engine 5, which steps the loop
schedule, 814 cells and 17,366 um2), with 158 to 200 nets to the rest of
the block.

=====================================  ===============================  =========================
arrangement                            tracks out of the pin side       cell area beside the pins
=====================================  ===============================  =========================
two columns of three, 90 um channels   289 (Metal3 107, Metal5 182)     16,500 um2 at a 30% cap
two columns of three, 200 um channels  642 (Metal3 238, Metal5 404)     42,400 um2 at a 30% cap
a north and a south row                1,961 (Metal2 572, Metal4 1389)  open core
=====================================  ===============================  =========================

Trials
------

pass B
   The two columns (709a4ca), for reference.

rows without regions
   Tables 4, 0 and 1 in a north row and 5, 2 and 3 in a south row, each
   row with a 405 um gap for its edge's pins, and the placer left free.

rows with regions
   The same rows, with each engine and its wrapper held in a region in
   front of its own table (``ENGINE_REGION_FILL`` 0.5, so 784 x 83 um for
   most engines and 784 x 45 um for engine 5).

The first attempt with regions placed timing-driven with the regions in
force, and the resizer inside the placer stopped with RSZ-2008 ("wire step
options empty") on a net that reaches into them. It stopped again with the
regions made exclusive and with the resizer's changes kept virtual. A
wire-length-driven placement with the regions then read -8.95 ns after the
electrical repair and failed legalization, since repair had sized up some
of the fixed SRAM pin buffers over their neighbours (DPL-0033). Without
regions, a timing-driven placement from the regioned one's locations drew
the engines out again. The placement that was kept does both in turn: the
engines are placed in their regions by wire length, then fixed, and the
rest is placed timing-driven around them. Its slack after placement repair
was 0.00 ns.

The rows without regions cleared the overflow, but the placer drew every
engine away from its table, to where its ramp values are used.

======  ==================================  =========================================
engine  registers near the region, no regs  register span without regions (um)
======  ==================================  =========================================
0       175 of 308                          x 1614-2322, y 401-1535
1       240 of 291                          x 1947-2398, y 416-1527
2       122 of 291                          x 1618-2209, y 208-994
3       160 of 291                          x 1945-2358, y 223-994
4       0 of 291                            x 1509-1972, y 404-1538 (table at x 15-799)
5       28 of 195                           x 755-2182, y 151-1036
======  ==================================  =========================================

Engines 0, 2 and 3 then spread around history macro 1, which is the split
across a macro that the regions are there to prevent. With the regions
every register of every engine lies in its region.

Clock tree
----------

With the engines at the die's edges, the first tree of the regioned trial
read -2.296 ns of setup and -2.357 ns of hold at slow before repair, and
the registers' mean arrival was 4.55 ns against 3.13 ns without regions.
The tree means below the root were measured before any balance buffer:
the filter's gate is the latest in both trials (3.38 and 3.39 ns), so the
engines did not cause it. The balancing step did. It took one buffer's
delay from the earliest tree (0.043 ns at the filter's gate) and gave every
early tree as many buffers as its lag rounded to. The filter's trees then
overshot each other (spread 0.34, 0.64, 1.19 ns over three rounds) and
every other tree was padded to meet them. The balancing now gives one
buffer per round to each tree that lags by more than most of the last
step, and measures the step again each round. Taken afresh each round, the
latest tree's mean crept up as trees overshot it in turn: 78 buffers in the
24 rounds allowed, and 3.927 ns of mean arrival after the tree's repair.
With the target held at the latest tree's first reading, the root's trees
came level with 63 buffers in 13 rounds (spread 0.085 ns) and the filter's
with 16 in 9 (0.095 ns), at a mean arrival of 3.711 ns. The rows without
regions were built before either change, with the old balancing, which
skipped the filter's trees (its measured step was negative there).

Results
-------

Every macro's worst slack after the tree's repair, with regions (fixed
target), from ``report_macros`` (``5_2_cts_repair.macros.txt``): inputs are
the macro's own setup and hold checks, reads are the paths through its
data outputs.

===================  ========  =======  ==========  =========
macro                in setup  in hold  read setup  read hold
===================  ========  =======  ==========  =========
sine 0               0.877     0.276    0.792       1.866
sine 1               0.866     0.184    0.810       1.832
sine 2               0.759     0.748    1.727       1.482
sine 3               1.719     0.672    2.046       1.476
ramp table 0         0.055     0.381    2.611       1.118
ramp table 1         1.777     0.311    2.532       1.184
ramp table 2         1.548     0.328    2.359       0.759
ramp table 3         1.927     0.310    2.418       1.271
ramp table 4         0.008     0.348    2.679       0.967
ramp table 5         0.069     0.382    2.477       0.953
history 0            0.041     0.047    0.023       1.375
history 1            0.302     0.213    0.135       1.462
===================  ========  =======  ==========  =========

The history macros stay the tightest, as after the macro gates came in:
their address and enable inputs and their read paths are within 0.05 ns
of the limit after the tree. The ramp tables read with 2.4 to 2.7 ns to
spare, although their engines now sit at the die's edges.

Slack is the flow's own, at slow in func, on placement-estimated
parasitics after the tree and on the global route's after it. The global
route's repair covers the worst quarter of the failing endpoints, as in
the closure trials.

===================================  ============  ===============  ===============  ===============
figure                               pass B        rows, no         rows, regions,   rows, regions,
                                     (columns)     regions          first balance    fixed target
===================================  ============  ===============  ===============  ===============
setup after the tree's repair        -0.007 ns     +0.017 ns        -0.007 ns        +0.002 ns
hold after the tree's repair         +0.038 ns     +0.040 ns        +0.037 ns        +0.044 ns
register arrival at slow, mean/max   2.837/3.297   3.133/3.662 ns   3.927/4.417 ns   3.711/4.250 ns
global route, congested edges        681           0                0                0
setup at global route, before repair -3.753 ns     -6.078 ns        -1.565 ns        -1.594 ns
setup after the route's repair       not run       -0.153 ns        -0.747 ns        -0.587 ns
                                                   (TNS -0.8)       (TNS -36.5)      (TNS -13.8)
hold at global route (slow)          -0.250 ns     -0.633 ns        -0.901 ns        -0.421 ns
register arrival at global route     2.796/3.403   3.212/4.271 ns   4.150/5.629 ns   3.793/4.691 ns
global route wire length             7.55 m        7.99 m           8.83 m           8.80 m
threads (tree / global route)        4 / 12        4 / 12           4 / 3            3 / 3
===================================  ============  ===============  ===============  ===============

The rows cleared the overflow with and without regions. Without regions
the engines moved into the core, up to 1.3 mm from their tables' pin
edges (register spans in the table above). With regions the engines
stay at the die's edges, and two things cost setup at the global route,
which still misses the aim of -0.15 ns by 0.44 ns.
The paths from the engines to their users cross the die. The worst
endpoints after the repair are the link's response encoder in the north
gap, and one of its paths starts at ramp engine 5's table acknowledge in
the south-west corner and crosses the die's height through 14 repair
buffers. And the registers' clock arrives 0.6 ns later on average than
without regions (3.711 against 3.133 ns after the tree), since the engine
trees now reach both edges of the die.

Use at the mouths
-----------------

``make mouths`` reads the global route's use in the gcell row just in
front of each table's pin edge, past its halo, and in the row at the core
edge inside each gap. Use over the router's capacity, with regions (fixed
target) after the route's repair:

====================  ===========  ===========  ===========  ===========
mouth                 Metal2       Metal3       Metal4       Metal5
====================  ===========  ===========  ===========  ===========
north table 4         68%          84%          22%          39%
north gap             72%          54%          22%          19%
north table 0         68%          88%          22%          49%
north table 1         68%          87%          22%          37%
south table 5         84%          87%          29%          69%
south gap             71%          57%          25%          20%
south table 2         87%          89%          31%          74%
south table 3         88%          88%          27%          43%
====================  ===========  ===========  ===========  ===========

Without regions the same rows read 68 to 86% on Metal2 and 76 to 95% on
Metal3. The Metal2 figure is mostly the pins' own access, which fills the
row in front of every table alike.

Pictures: ``doc/images/placement_rows.jpg`` (placement with regions,
``flow/image.tcl``), ``doc/images/congestion_columns_passB.png``,
``doc/images/congestion_rows_free.png`` and
``doc/images/congestion_rows_regions.png`` (``flow/congestion_map.py``:
use of each routing tile over Metal2 to Metal5 from grey through yellow to
red at full use, magenta where a layer overflows, macros in blue).

Routed pass of the rows without regions
---------------------------------------

The rows without regions were routed in detail, through the clock and
timing ECO stages, and signed off in their own build (``signoff run
signoff/kenitra_bpc.toml -j 11`` on ``7_eco``). They are the only routed
database of the new floorplan so far, and they are not the main branch's
configuration, which holds the regions. The detailed route converged: 23,416
violations after the first iteration, 4,957, 4,389 and 39 after the next
three and 0 after the fifth, then two rounds of antenna repair, in 25
minutes at 12 threads in all (pass B stood at about 1,000 from its fifth
to its eighteenth iteration). The ECO's database has 0 router violations
and 0 antenna violations.

====================================  ==================================
figure                                rows without regions, routed
====================================  ==================================
setup before the ECO (extracted)      -1.345 ns, hold -1.587 ns at slow
setup after the ECO's repair          -0.103 ns (estimated, before reroute)
setup of ``7_eco``, flow              -0.869 ns, TNS -20.96 ns
setup of ``7_eco``, sign-off          -0.869 ns, 74 endpoints, TNS -20.76 ns
hold, sign-off                        met in every mode and corner
electrical, sign-off                  fanout 9 on two clock buffers
                                      (limit 8), else met
clocks, sign-off                      port register skew 0.786 ns at slow
                                      (limit 0.5), 5 of 127 registers
static IR at 67.3 mW                  VDD 0.68% (8.16 mV, east edge),
                                      VSS 0.59% (7.12 mV, a ramp clock
                                      buffer near the history macros)
routing, antenna, LVS, gate sim       pass
DRC, sign-off                         NBL.c and NBL.d (8 markers each),
                                      NW.b1 (4), all at x = 1,989.9 um
====================================  ==================================

The flow's timing of the ECO'd database and sign-off's agree to the
picosecond this time, against a 0.52 ns step from the tree to sign-off at
release 1.0. The rerouting of the ECO's repairs cost 0.77 ns (-0.103 to
-0.869 ns).

The five worst paths at slow all lie inside ramp engine 4, from its
increment register to its stepped frequency (22 cells, 8.1 ns from the
clock pin to the data pin). Without a region that engine was spread over
x = 1,509 to 1,972 um and y = 404 to 1,538 um, about 1.1 mm from end to
end, and its capture register's clock arrives 0.71 ns before the launch
register's (3.108 against 3.819 ns). Keeping each engine in a strip 83 um
deep is what the regions are for.

============================================================  =======  ======  =======
path (sign-off, func, slow)                                   slack    launch  capture
============================================================  =======  ======  =======
g_ramp[4] frequency.increment[19] to frequency.stepped[45]    -0.869   3.819   3.108
g_ramp[4] frequency.increment[19] to frequency.stepped[41]    -0.796   3.819   3.132
g_ramp[4] frequency.increment[19] to frequency.stepped[44]    -0.735   3.819   3.108
g_ramp[4] frequency.increment[19] to frequency.stepped[40]    -0.609   3.819   3.133
g_ramp[4] frequency.increment[16] to frequency.stepped[43]    -0.576   3.804   3.136
============================================================  =======  ======  =======

The DRC markers lie where ramp tables 0 and 1, and 2 and 3, stood side
by side 0.32 um apart. The SRAMs' wells and buried n-layer reach their
edges, so two of them that close leave too narrow a p-well between them.
The tables of a row now stand 10.08 um apart (``RAMP_SPACING``), taken
from the row's gap (395.5 um left for the pins), and the floorplan check
holds every two macros at least 10 um apart. On the trial databases it
fails with "g_ramp[0] ... stands 0.32 um from g_ramp[1] ...".

The port register skew comes from ``g_ramp[5].u_ramp.link_wanted``, whose
clock arrives at 4.145 ns against a mean of 3.359 ns. The clock ECO found
two registers late and cannot advance them. Two clock buffers were left
with nine loads each (``clkbuf_1_1_0_clk_ramp_table_registers``,
``clkbuf_4_0_0_clk_root_free_regs``).

Main branch with spaced tables, and the routed regions
------------------------------------------------------

The main branch's configuration (regions, fixed balance target, tables
10.08 um apart; 305a35d) was rebuilt from the floorplan at 3 threads. It
passed the floorplan check (11 of 11, every engine register in front of its
table), read -0.064 ns of setup and +0.046 ns of hold after the tree's
repair, -1.557 ns at the global route with no congested edge, and -2.891 ns
after the electrical repair there. The setup repair on the global route
then stopped with GRT-0229 ("Vertical edge usage exceeds the maximum
allowed", usage 65533 at gcell 114, 140), an unsigned wrap in the router's
incremental update, so this build has no global route database. It is a
failure of the tool's incremental mode, not a judged result, and it has not
been run again.

The regioned trial with a fixed target (table spacing 0.32 um) was routed
in detail: 24,822 violations after the first iteration and 0 after the
route and its antenna rounds (1,556 s at 12 threads), then the clock ECO.
The timing ECO estimated -0.453 ns after its repair, and its legalization
then failed (DPL-0033, 20 overlaps), because SRAM pin buffers that the
repair had resized are FIRM and the legalizer does not move them. The ECO
now releases such buffers before it legalizes, and its rerun on the same
clock ECO database had not finished when this record was written, so the
regioned pass has no sign-off yet.
