Ninth closure round: the clock network that runs in idle, and the eighth build
==============================================================================

This round takes on the idle power of the seventh build, which read 17.90%
of the virus run's standard-cell power against release 1.1's 17.35%, with
the whole rise in the clock network that keeps running in idle. It changes
the clock-tree stage once (27c0cb8), builds the main branch again from that
stage (the eighth build) and signs it off.

The cause
---------

The project's idle-power script, run again on the seventh build's netlist,
idle trace and sign-off typical parasitics with each clock cell's power
listed, gives 403 clock cells whose output toggles above 24 MHz in idle.
Against the sixth build they differ in three places:

* The free registers' tree (470 sinks) has a fifth H-tree level of 32
  buffers. The builder stops dividing when a sub-region holds fewer than 8
  leaf clusters; the sixth build's placement gave 109 clusters and stopped
  after four levels of 16 buffers, the seventh 114 clusters, 8 per region at
  the fourth level, and went on. The tree's level buffers took 1.37 mW in
  idle against 1.06 mW.
* The balance at ``clk_root`` gave each of the eight trees that lagged its
  own chain of ``sg13g2_buf_4`` at the root (2 to 12 buffers, 60 in all,
  with 6 more in front of the filter's gate). Every one of them sits above
  a root gate and runs in idle: 66 buffers, 0.47 mW.
* The builder's dummy loads, cells whose only job is to load a tree net,
  took the rest of the clock group that the cell list does not show: 5.39 mW
  in the group against 5.16 mW in the listed cells with outputs.

The change
----------

In the tree stage (flow/cts.tcl, flow/backend.mk):

* A tree that lags gets one first buffer, which drives the wire from the
  root to it, and each later round puts one ``sg13g2_buf_2`` in front of the
  highest balance cells that only lagging trees are below. The lagging
  trees thus share one chain. The chain that all trees below a root gate
  share moves in front of the gate, as before.
* Leaf clusters may be 80 um across (60 before). The free registers' tree
  then makes 92 clusters and stops after four levels.
* The builder's dummy loads are left out.
* A root gate whose whole branch the builder made gets a buffer beside it
  when the branch's first buffer is farther than ``CLOCK_GATE_REACH``, as
  leaf gates already did. With the larger clusters the builder put the
  radial tree's first buffer 251 um from ``u_gate_radial``; in a first run
  of the change without this rule the gate took 1.49 ns into 0.31 pF on the
  global route, the radial registers launched 2.8 ns after the frequency
  sum's, and the global route's repair ended at -0.795 ns (TNS -9.08 ns), on
  ``radial_corr[1]`` into the frequency sum. That run was stopped in its
  detailed route, and the rule is part of the change.

Judged at the tree stage on the seventh build's trunk database, with that
build's idle and virus traces and placement parasitics (a scratch estimate
with the idle-power script's grouping), the first three points gave idle
8.093 mW and virus 51.834 mW (15.61%) against 8.890 and 54.409 mW (16.34%)
for the seventh build's own tree stage. The balance chains alone gave
16.00%. Clusters of 100 um with the three changes gave 15.70%: fewer
leaf buffers, but slower slews at the registers' clock pins.

The eighth build
----------------

The eighth build is ee50c3c, built on a copy of the seventh build's folder
(synthesis, placement and scan are the same, since none of their inputs
changed) at the Makefile's thread counts. Its run up to the route was made
with the change as it stood before the renaming below, whose first
extraction stopped on::

   Error: extract.tcl, 18 extract: net clock_balance_chain35263 shares its name with a cell

The shared chains' buffers and nets are numbered from one count, as the
macro clock delay buffers' were, and 24 nets took a cell's name. The final
stage now gives such nets a suffix before the first extraction, with the
names stage's code moved to ``flow/net_names.tcl``, and the build went on
from the fill stage; no input of the stages before it differs. Figures are the flow's own, on its slow
extraction:

==============================================  ======================  ===================
stage                                           setup WNS / TNS (ns)    hold (ns)
==============================================  ======================  ===================
tree and repair, placement parasitics           -0.002 / -0.002         +0.040 fast
global route after repair                       -0.103 / -0.50,         -0.485 fast
                                                0 congested edges
routed (clock ECO's start)                      -0.051 / -0.15          -0.524 fast
after the clock ECO (timing ECO's start)        -0.500 / -2.60          -0.498 fast
timing ECO, estimate / rerouted and extracted   -0.035 / -0.887         +0.069 fast
                                                (TNS -2.57)
second round, estimate / rerouted               -0.278 / -0.219         +0.079 fast
and extracted                                   (TNS -2.88)
port-skew stage, rerouted and extracted         -0.219 / -2.88          +0.073 fast
==============================================  ======================  ===================

The clock ECO put 31 port-skew buffers on the free registers' leaves (10
in the seventh build) and 58 slew buffers on clock nets whose routed slews
passed 0.18 ns (worst 0.358 ns; 108 buffers in the seventh build). The first ECO
round put in 1,328 hold cells and buffered 319 of them with far loads, the
second 25 and 42. The port-skew stage took out two port-skew buffers
ahead of ``u_detector.u_lo.turn[1]`` (0.613 ns after the mean before it)
and left the port registers within -0.309 and +0.266 ns of the mean.

The worst path runs from ``u_phase_gain.active[8]`` into
``u_phase_gain.pair_sum[136]``, the phase gain's pair sum, where release 1.1
also missed. It passes six ``sg13g2_dlygate4sd3_1`` hold cells (4.2 ns of
its 8.5 ns), which the hold repair put on nets it shares with short paths
into the pair sum. Both registers hang on the filter's free tree, the
launch register's clock 0.15 ns ahead of the capture register's (4.89
against 5.04 ns), so the miss lies in the hold cells. The next are the phase
gain's half sum (-0.17 ns) and the history's write counters from
``u_history.write_bunch[1]`` (-0.09 to -0.06 ns), the five-path group that
stood at +0.07 to +0.20 ns in the seventh build (doc/images/units.jpg).

Sign-off
--------

``signoff run signoff/kenitra_bpc.toml -j 11 --record`` on e58ee25 (the
flow of ee50c3c with documents and the reference model after it), with the
eighth build's ``7_eco``, ended in 68 minutes with::

   OPEN  slack        55 of 57 items passed, 342 s
           fail setup/func/slow_1p08V_125C: -0.39274 ns (at least 0), u_phase_gain.active[8]$_DFF_PN0_/Q to u_phase_gain.pair_sum[136]$_DFF_PN0_/D; 72 of 25287 endpoints miss, by 3.058 ns in all
   PASS  drc          3 of 3 items passed, 3728 s
   PASS  faults       23 of 23 items passed, 355 s
   SIGNOFF OPEN kenitra_bpc (not signed off): 29 passed; open: slack; not applicable: frozen, rebuilt, levels, record

Hold is +0.093 ns at slow, +0.091 ns at typical and +0.073 ns at fast.
Port register skew at slow is 0.309 ns on ``clk`` and 0.473 ns on
``link_clk``, and the worst clock-pin slew 117.0 ps at typical. Electrical
(28 of 28), IR (VDD 0.63%, VSS 0.54% at 67.76 mW), LVS, DRC (0 markers),
equivalence, the RTL match, gate simulation, coverage (98.7% of lines,
96.3% of branches), mutants (30 of 30, 20 of 20), size (83,064 logic
cells) and faults (23 of 23) pass. The run wrote ``runs/signoff.csv``.

Idle power (``scripts/idle_power.py`` on the eighth build's netlist with
sign-off's typical parasitics, run from the sign-off worktree) reads::

   virus   +test=virus +period_ns=8.333          68.130      8.540    59.591      98.6%
   idle    +test=idle +period_ns=8.333           16.656      6.454    10.202      98.6%
   standard-cell power by group, mW (idle / virus): clock 4.35 / 18.74, register 4.22 / 27.77, logic 1.63 / 13.08
   FAIL  idle standard-cell power is 17.12% of the power virus's (at most 15%)

The clock network in idle falls from 5.39 to 4.35 mW against the seventh
build, and to 0.39 mW below release 1.1's 4.74 mW; registers and logic are
as before. The virus run's clock network falls from 22.03 to 18.74 mW.

What stays open
---------------

* Setup at slow: -0.393 ns at 72 endpoints, worse than release 1.1
  (-0.131 ns) and the seventh build (-0.084 ns). The worst path carries
  4.2 ns of hold cells; the hold repair's view of the short paths into the
  phase gain's pair sum, and whether those cells can be smaller, is not
  examined in this round. Release 1.1 stays the release.
* Idle power: 17.12% against 15%, under release 1.1's 17.35%.
* The change reached its run in three steps: the radial gate's buffer after
  a run's global route, and the net names after a failed extraction. Both
  are part of ee50c3c.
