Seventh closure round: short windows, the link's reset crossings and the sixth build
=====================================================================================

This round mends three faults of the RTL in one change, builds the main
branch again from synthesis and signs the build off. The faults were a
holding bank that dropped phasors after a window of under four samples, and
two reset crossings at the link that could cut a strobe or a handshake
inside a clock cycle.

The RTL change
--------------

The integrator loaded its holding bank at every window end, whatever was
still owed to the window before. A ``WINDOW_PHASE`` write that puts the next
edge 1 to 3 samples after the last one therefore lost the gap, left and
right phasors (1 sample), the left and right ones (2) or the right one (3)
of the window before. A second bank now keeps a window that ends while the
holding bank still issues, and it moves in on the cycle of the last phasor,
so every window's four phasors stay consecutive and in order (b54d325,
b98883a). The window after a short one is issued up to 3 cycles later, and
the arithmetic specification's Latencies table carries that wait as w. At
the top bucket rate (5.36 cycles a bucket) the backlog is gone within three
windows, and an exhaustive search of the reference model's bank states
(``test_issue_backlog``) finds no overflow with ``WINDOW_PHASE`` changes at
least 12 cycles apart, and an overflow at 11. The interface specification
now gives that spacing as a rule for the host. The ``short_windows`` scenario
(4d2532c), played in the ``radial`` run, makes windows of 1, 2 and 3 samples twelve times and compares
every history write and the radial registers with the model. It fails on
the two fault copies ``integrator_overwrite`` and ``integrator_wait_tag``
and passes on the change.

At the link, ``link_rst_n`` cleared the decoder at once through a reset
synchronizer, so a strobe into state that only ``rst_n`` clears (a ramp
start, a register write, a commit, a table request) could fall inside its
cycle and be taken by some of its flops and not others. ``rst_n`` likewise
cleared the flops behind ``link_rx_ready`` and ``link_tx_valid`` away from
a ``link_clk`` edge, while the open-packet flags decide on the edges. Each
reset now reaches the other half of the link through a capture flop and
two stages on that half's clock, so it arrives just after the second (or
third) edge, and the strobes into the core are gated with the core side's
reset (6c9b272). Two handshakes keep a short ``rst_n`` and a stopped core
clock from opening the link early, and the FIFO words lose their reset so
that the half still running reads only words that were written. The
interface specification's section Resets gives the edge on which each
reset enters and leaves the other half. A zero-delay bench cannot show a
partial capture, so the new cases in the ``resets`` run sweep each reset
across a strobe's cycle and a last transfer's link cycle and check the
documented outcome and the arrival edge (a54bad2).

Both changes add 221 flops (11,683 to 11,904 after synthesis), most of
them the waiting bank. The bench passes 18 of 18 runs on 30e3fd2, with
loop delay 67 cycles and filter update 512 cycles.

The ECO's hold cells
--------------------

The fifth build was built again from synthesis at f7ddd4c in its own
folder and came to the same figures at every stage (global route -0.437
ns, routed -0.600 ns, first ECO round -1.496 ns, TNS -188.7 ns). Its worst
path after the first ECO round shows the cause:

.. code-block:: text

   Fanout   Cap    Slew   Delay    Time   Description
        3  0.028  0.114   0.487   4.945 v bist_active$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
        3  0.186  0.074   0.175   5.122 v place32328/X (sg13g2_buf_16)
        4  0.236  1.217   1.602   6.794 v hold42843/X (sg13g2_dlygate4sd3_1)
        ...
        2  0.053  0.979   0.871  10.353 v _143215_/Y (sg13g2_nand4_1)
                                 10.360   u_gate_filter.u_cell/GATE, slack -1.496

The hold repair puts its delay gate beside the driver and judges it without
the wire it will drive, since the rerouted nets have no parasitics until
the extraction. Of the 3,913 hold cells in that database, 425 drive loads
spread over more than 40 um, 152 over 80 um and 42 over 160 um, up to
554 um. The timing ECO now puts a ``sg13g2_buf_4`` beside every hold cell
whose loads spread wider than ``HOLD_DRIVE_REACH`` (40 um) and repairs hold
again (8597f1d). On the same database its first round read -0.758 ns (TNS
-34.5 ns) rerouted and extracted, against -1.496 ns. That trial routed with
4 threads, so its figures are not those a 12-thread run gives. The rest is
still the hold delay on ``bist_active``'s net (0.765 ns in the delay gate
and 0.333 ns in its new buffer), ahead of the filter gate's enable and the
history's valid counts.

The sixth build
---------------

The sixth build is 30e3fd2 (the RTL of this round) with the flow of
2e7f586, built from synthesis at the Makefile's thread counts. Figures are
the flow's own, on its slow extraction:

==============================================  ======================  ===================
stage                                           setup WNS / TNS (ns)    hold (ns)
==============================================  ======================  ===================
synthesis                                       85,918 cells, 82,895
                                                without buffers,
                                                11,904 flops
global route after repair                       -0.295 / -0.90,         -0.562 fast
                                                0 congested edges
routed (clock ECO's start)                      -0.395 / -1.40          -0.601 fast
clock ECO                                       port registers -0.277
                                                to +0.060 of the mean
timing ECO, estimate / rerouted and extracted   -0.090 / -0.362         +0.042 fast
                                                (TNS -0.49)
second round, estimate / rerouted               -0.081 / -0.377         +0.073 fast,
and extracted                                   (TNS -0.38,             +0.121 slow
                                                1 endpoint)
==============================================  ======================  ===================

The first round buffered 299 hold cells with far loads and the second 50.
Against the fifth build's -0.770 ns after both rounds, the hold delay no
longer reaches the ``u_mbist`` classes.

Sign-off
--------

``signoff run signoff/kenitra_bpc.toml -j 11 --record`` on 9ccc011, with
the sixth build's ``7_eco`` (its flow inputs are those of 2e7f586), ended
in 71 minutes with::

   OPEN  slack        55 of 57 items passed, 483 s
           fail setup/func/slow_1p08V_125C: -0.37655 ns (at least 0), u_fir.accumulator_last$_DFF_PN0_/Q to u_gate_filter.u_cell/GATE; 1 of 25287 endpoints miss, by 0.3766 ns in all
   PASS  drc          3 of 3 items passed, 3785 s
   PASS  faults       21 of 21 items passed, 268 s
   SIGNOFF OPEN kenitra_bpc (not signed off): 29 passed; open: slack; not applicable: frozen, rebuilt, levels, record

A first run on f547cb7 was stopped after its design check failed on 13
bench runs (at most 12), and the short-window scenario moved into the
``radial`` run. Hold is +0.121 ns at slow, +0.085 ns at typical and
+0.039 ns at fast. Electrical (28 of 28), clocks (port register skew
0.282 ns on ``clk``), IR (VDD 0.67%, VSS 0.57% at 70.55 mW), LVS, DRC,
equivalence, the RTL match, gate simulation, coverage (98.8% of lines,
96.4% of branches), mutants (30 of 30, 20 of 20) and faults (21 of 21)
pass. The run wrote ``runs/signoff.csv``.

The one miss is the filter root gate's enable. Its launch flop is on the
gated filter clock, 4.57 ns after the gate's own clock at slow, and the
enable's wide OR takes 1.27 ns in a ``sg13g2_nor4_2`` into a long wire:

.. code-block:: text

   Fanout   Cap    Slew   Delay    Time   Description
                                   5.674 ^ u_fir.accumulator_last$_DFF_PN0_/CLK
        2  0.026  0.152   0.475   6.149 v u_fir.accumulator_last$_DFF_PN0_/Q
        2  0.379  0.490   0.385   6.534 v wire38058/X (sg13g2_buf_4)
        1  0.064  0.906   1.269   7.804 ^ _144374_/Y (sg13g2_nor4_2)
        ...
                                   9.470 v u_gate_filter.u_cell/GATE, required 9.094

The next worst endpoint passes by +0.124 ns.

What stays open
---------------

* Setup at slow: -0.377 ns at one endpoint, the filter root gate's enable.
  Release 1.1 (-0.131 ns, 42 endpoints) stays the release, and release 1.2
  is not made.
* Idle power was not measured on the sixth build. The last figure is
  release 1.1's 17.35% against 15%.
* The comparison of the hold-cell buffers on the fifth build was routed
  with 4 threads, so it is a trial, not a flow figure.
