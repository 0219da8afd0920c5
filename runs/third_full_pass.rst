Third full pass: corner parasitics in the ECO and a clock-tree ECO stage
========================================================================

This pass rebuilt the block with ``make`` in a fresh clone, from synthesis
to the released database ``7_eco``, on a new machine whose build cache was
empty, and ran ``make signoff`` on it. The RTL, the floorplan and every
stage up to ``6_final`` are those of the second pass
(runs/second_full_pass.rst), and they gave the same figures again: 74,649
cells after synthesis without ABC's buffers, setup -0.454 ns after the tree
and its repair, 53 global-route overflows (Metal3 14, Metal4 3, Metal5 36)
and a detailed route without violations, whose antenna rounds went from 187
nets to 5 to none. Only the ECO changed.

Changes
-------

- Corner parasitics. Sign-off times the slow corner on maximum and the fast
  corner on minimum RC. For this kit it extracts the nominal rules and sets
  the parasitics file's capacitance unit to 1.12 or 0.88 (its corners check
  says so, and its slow, typical and fast files differ only there). The
  flow's extraction now writes the same two copies (``CAP_MAX``,
  ``CAP_MIN``, by ``adjust_rc`` on capacitance only), and the ECO reads them
  per corner. It had read the nominal file for both corners, which is how
  the second pass's ECO estimate of -0.031 ns became -0.347 ns at sign-off.
  On the same ``6_final``, the ECO's starting setup reads -3.74 ns on the
  corner files against -2.91 ns on the nominal one.
- A clock-tree ECO stage, ``7_0_clock``, on the routed tree before the
  timing ECO (``flow/eco_clock.tcl``, ``flow/clock_eco.tcl``). Registers on
  port paths more than 0.3 ns ahead of the mean register arrival at slow get
  delay buffers in front of their leaf driver: one leaf of the register-bus
  tree took 4 buffers of 0.128 ns, and the worst port register then sat
  0.314 ns from the mean. Clock nets whose register or macro clock pins see
  more than 180 ps at slow get a larger driver where their sinks lie within
  60 um, and otherwise a buffer per group of slow sinks, grouped by place
  (1 driver resized, 7 buffers). The stage is routed and extracted before
  the timing ECO (``7_0_clock.spef``), so that hold repair sees the new
  clock wires.
- The timing ECO repairs capacitance with a 20% margin, setup with a margin
  of 0.05 ns, and reroutes every net whose pins changed, pin swaps included.
  It reports slew and capacitance misses before and after, and extracts its
  own routed result after writing the database.

Why the clock edits are a stage of their own
--------------------------------------------

The first run of this pass made the clock edits inside the timing ECO
(flow of 9d266c4). Sign-off of that ``7_eco`` was stopped during DRC, after
these checks had finished:

==============================  ==============================================
check                           result (clock edits inside the timing ECO)
==============================  ==============================================
setup, slow, func and mbist     -0.226 ns, 25 endpoints, TNS -2.37 ns
hold, fast, func and shift      -0.081 ns at ``g_dds[0].u_dds.sine_memory.check``'s
                                scan input, 2 endpoints
clock-pin slew, typical         470 ps at 12 pins (worst
                                ``u_phase_gain.phase_loop_enable_seen``)
port register skew              met
electrical, slow                2 slew pins (4.91 ns against 2.507 ns),
                                8 capacitance pins (322.6 fF against 300 fF)
==============================  ==============================================

Both new misses came from one clock net. A level-5 buffer of the free tree
drove three flops up to 300 um apart, and the edit put one buffer at the
centre of all of them, which left the long wires at the flops' clock pins.
Inside the timing ECO that new net had no parasitics, so hold was repaired
against an early clock, and routed it arrived later. The stage of its own
and the grouping by place remove both.

A second round of the unchanged timing ECO on that ``7_eco`` was tried in a
scratch folder. On the flow's own extraction it went from -0.574 ns to
-0.741 ns of setup, so the ECO stays a single round.

Flow figures
------------

==============================================  ==================  ==================
stage                                           second pass         this pass
==============================================  ==================  ==================
ECO start, setup at slow                        -2.91 ns (nominal)  -3.74 ns (corner
                                                                    capacitance)
ECO start, slew and capacitance misses          not reported        41 and 31
ECO repairs                                     9 buffers, 16       9 buffers, 28
                                                resized, 51         resized (design);
                                                upsized, 86 pin     256 upsized, 292
                                                swaps, 570 hold     pin swaps, 600
                                                buffers             hold buffers
ECO estimate after repair, setup at slow        -0.031 ns           -0.216 ns
nets rerouted by the ECO                        not reported        4,762 touched,
                                                                    4,153 wires taken up
ECO result on the flow's own extraction         not measured        setup -0.630 ns,
                                                                    hold +0.008 ns, 2
                                                                    slew and 7
                                                                    capacitance misses
clock ECO, timing ECO run time                  -, 39 min           14 min, 25 min
==============================================  ==================  ==================

On the released database the flow's own timing reads setup at -0.630 ns
where sign-off reads -0.263 ns. It reads -0.630 ns on sign-off's own slow
parasitics too, and the nets' capacitance agrees. Along the worst path
(DDS 1's phase accumulator) each cell's delay is 2 to 6% longer in the
flow's session, which adds up to 0.35 ns of arrival. The cause is the cell
Liberty: the flow reads the kit's own views
(``libs.ref/sg13g2_stdcell/lib``, revision 0.1.4 of November 2025), while
sign-off's default corners read the flow platform's copies (revision
0.1.3 of June 2025), which differ at all three corners. Timed in the
flow's session with the platform's views and sign-off's parasitics, the
released database reads -0.263 ns and TNS -2.680 ns, equal to sign-off, and
hold +0.041 ns at fast. The flow thus
repairs against the newer and slower figures, and sign-off judges the
older ones. Sign-off should be given the newer views as each corner's
``lib``; this pass's figures are on the older ones.

Sign-off of ``7_eco``
---------------------

``make signoff`` ran the sign-off command with ``--record`` on the
released database. Its verdict, from its log::

    SIGNOFF OPEN kenitra_bpc (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

The open checks, with their lines from the log::

    OPEN  electrical   16 of 28 items passed
            slew/func/slow_1p08V_125C: 2 pins over; worst _247825_/B1 4.906 ns (at most 2.507)
            capacitance/func/slow_1p08V_125C: 6 pins over; worst place34559/X 348.7 fF (at most 300),
              place39699/X 608.7 fF (at most 600)
            (the same in shift and mbist; at typical 2 slew pins, 2.694 ns, and 1 capacitance pin)
    OPEN  slack        55 of 57 items passed
            setup/func/slow_1p08V_125C: -0.26294 ns, g_dds[1].u_dds.freq[1]$_DFF_PN0_/Q to
              g_dds[1].u_dds.phase[47]$_DFF_PN0_/D; 25 of 24105 endpoints miss, by 2.68 ns in all
            setup/mbist/slow_1p08V_125C: the same

The other checks passed: lock, design, bench (16 runs, loop delay 64 and
filter update 512 cycles), placement, size, structure, antenna, crossings,
coverage (98.1% of lines, 95.6% of branches), equiv, grid, mutants (28 of
30 and 20 of 20), macros, parasitics, corners, exceptions, clocks (worst
clock-pin slew 112.9 ps at typical, port register skew 0.324 ns), constrained,
sdc, gatesim, power (83.9 mW at virus), routing (5.53 m of wire), ir, lvs
(298,172 instances, 100,269 nets and 181 ports), rtl, drc (862 rules in
4,435 s, no marker; density not checked, macros as black boxes) and goals.
``record`` wrote 15 figures to runs/signoff.csv.

A first start of this run was stopped after ten minutes, once it had shown
that the pending row for ``clocks`` no longer had a failure under it; the
row was removed and the run started again, so that a stale row would not
fail the verdict as it had in the second pass.

Worst slack by mode and corner (ns), from the run's figures:

=====  ============  ============  ============
mode   corner        setup         hold
=====  ============  ============  ============
func   slow          -0.263        +0.081
func   typical       +2.661        +0.064
func   fast          +3.096        +0.015
shift  slow          +2.092        +0.081
shift  typical       +4.564        +0.064
shift  fast          +5.993        +0.015
mbist  slow          -0.263        +0.081
mbist  typical       +2.661        +0.064
mbist  fast          +3.096        +0.015
=====  ============  ============  ============

Static IR drop at virus power: VDD 0.87% (10.39 mV at 2773, 881 um, east
edge), VSS 0.80% (9.63 mV at 1341, 877 um), as in the second pass; the maps
are doc/images/ir_after_VDD.png and ir_after_VSS.png, and the first pass's
doc/images/ir_before_*.png stay as the "before" maps.

``make signoff`` exits with an error, since the idle check fails (below).

Own checks on the final netlist
-------------------------------

``make checks check-faults`` ran once beside the sign-off run, on the
released netlist and database with sign-off's typical parasitics (copied
from the run's parasitics folder), and once more inside ``make signoff``
after the sign-off command, with the same results.

===============================  ===========================================
check                            result
===============================  ===========================================
scan shift                       9 of 9 chains intact
reset X                          no control output unknown after any reset
clock report, slow               clk registers 1.908 to 3.653 ns, macros
                                 1.179 to 2.872 ns, link_clk 1.717 to
                                 2.441 ns, tck 0.817 to 1.213 ns
utilization                      53.8% (cells 1,688,580 um2, macros
                                 1,041,621 um2, core 5,071,223 um2)
idle power                       21.01% (idle 15.497 mW, virus 73.760 mW;
                                 clock network 8.92 mW in idle, 828 flops
                                 clocked), against 21.00% in the second pass
===============================  ===========================================

Each check failed on its fault case: chain 3 cut, the reset synchronizer
swapped, a busy idle run, and ``link_clk`` cut from its flops.

The released database holds 99,943 standard cells (fillers left out) and
the 12 macros, against 99,307 in ``6_final``.

Open
----

- Setup at slow misses by 0.26 ns at 25 endpoints, all register inputs:
  DDS 1's phase accumulator (10, worst ``freq[1]`` to ``phase[47]``), the
  detector's integrator (6), the phase loop's pair sum (4), ramp 2's value
  (4) and the frequency sum (1). The ECO sizes and swaps pins but does not
  buffer, and its estimate stopped at -0.216 ns.
- Two slew pins at one two-pin net (``_247823_`` to ``_247825_/B1``, pins
  150 um apart, 276 fF once routed, 4.9 ns at slow), and 6 capacitance
  pins up to 16% over. Run on the released database with sign-off's
  parasitics, the ECO's ``repair_design`` found 11 slew and 32 capacitance
  misses, resized 2 cells and left this net as it was: it judges its own
  repairs on wire-load estimates (EST-0027), on which the net is short.
- Idle power at 21.01%. A power report of the idle run by cell (the idle
  check's own script and activity, with a per-cell listing added in a
  scratch copy) puts 8.57 of the clock network's 8.92 mW in 443 clock
  cells that still toggle, and 8.04 mW in ``sg13g2_buf_16`` cells, which
  the tree builder chose at every level of the free trees.
- Cell count, the two mutant survivors and the R9 reset exemption as listed
  in the README.
