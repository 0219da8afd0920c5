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
step, and measures the step again each round. The filter's trees came
level with one buffer (spread 0.022 ns) and the root's trees with 78
(spread 0.094 ns).

Results
-------

Slack is the flow's own, at slow in func, on placement-estimated
parasitics after the tree and on the global route's after it. The global
route's repair covers the worst quarter of the failing endpoints, as in
the closure trials.

===================================  ============  ===============  ===============  ============
figure                               pass B        rows, no         rows, regions    rows, regions
                                     (columns)     regions          (first tree)     (fixed tree)
===================================  ============  ===============  ===============  ============
setup after the tree's repair        -0.007 ns     +0.017 ns        -0.007 ns        see below
hold after the tree's repair         +0.038 ns     +0.040 ns        +0.037 ns
register arrival at slow, mean/max   2.837/3.297   3.133/3.662 ns   3.927/4.417 ns
global route, congested edges        681           0                0
setup at global route, before repair -3.753 ns     -6.078 ns        -1.565 ns
setup after the route's repair       not run       -0.153 ns        -0.747 ns
                                                   (TNS -0.8)       (TNS -36.5)
register arrival at global route     2.796/3.403   3.212/4.271 ns   4.150/5.629 ns
global route wire length             7.55 m        7.99 m           8.83 m
===================================  ============  ===============  ===============  ============

The rows cleared the overflow with and without regions. Without regions
the engines moved into the core, up to 1.3 mm from their tables' pin
edges (register spans in the table above). With regions the engines
stay at the die's edges, and two things cost setup at the global route.
The paths from the engines to their users cross the die. The worst
endpoints after the repair are the link's response encoder in the north
gap, and one of its paths starts at ramp engine 5's table acknowledge in
the south-west corner and crosses the die's height through 14 repair
buffers. And the clock registers arrive 0.8 ns later on
average, which the balancing step added (below).

Use at the mouths
-----------------

``make mouths`` reads the global route's use in the gcell row just in
front of each table's pin edge, past its halo, and in the row at the core
edge inside each gap. Use over the router's capacity, with regions after
the route's repair:

====================  ===========  ===========  ===========  ===========
mouth                 Metal2       Metal3       Metal4       Metal5
====================  ===========  ===========  ===========  ===========
north table 4         68%          85%          22%          37%
north gap             72%          54%          22%          19%
north table 0         68%          89%          23%          47%
north table 1         68%          88%          22%          35%
south table 5         84%          89%          30%          71%
south gap             71%          59%          25%          20%
south table 2         88%          89%          31%          80%
south table 3         88%          87%          27%          47%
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
