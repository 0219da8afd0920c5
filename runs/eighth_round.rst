Eighth closure round: windows dropped whole, the filter gate's common delay and the seventh build
=================================================================================================

This round mends one more fault of the integrator, moves the delay that the
clock balance put below the filter's root gate in front of it, builds the
main branch again from synthesis (the seventh build) and signs it off.

The RTL change
--------------

A window that ended while one window waited and the holding bank still had
phasors to issue moved the waiting window in at once. The window being
issued lost its last phasors, and nothing marked it, so a turn's L and R or
a bunch's block sum could be made without them. Writes queued in the
receive FIFO behind a stalled response reach the decoder 5 and 6 cycles
apart, so this needs no more than ordinary link traffic. Since no number of
banks holds a backlog that keeps growing, the integrator now issues every
window in the holding bank to the end, drops the window that ends while
another waits, and clears the valid bit of the waiting one (cb6bf23). The
decimator and the radial loop then skip that block and that turn as for
any invalid window, and the host spacing rule for ``WINDOW_PHASE`` is gone.
The reference model follows (7b61e22).

The ``stalled_writes`` scenario of the ``radial`` run makes six bursts of a
stalled 16-register read and three ``WINDOW_PHASE`` writes, with windows of
1, 5 and 1 samples at 1.4 MHz, and compares every history write and the
radial registers with the model (fbfe0bf). It fails on the former
integrator (fault ``integrator_cut``) and on a drop without the mark
(``integrator_drop_mark``)::

   BENCH FAIL register 0000000d reads 0582206c between model cycles 1712 and 1729; in order the model has 05e42dac@1640 (cycle 273397, 2280310700)
   BENCH FAIL history entry 2 (bunch 0 slot 2) reads 0000cb7a, the model has 0000735c (cycle 286219, 2387490700)

With windows of 3 samples at a 2.5 MHz revolution every few windows are
now dropped, so the former ``filter_overrun`` scenario no longer reached
the overrun. Its place in the ``filter`` run is taken by ``above_top_rate``
(383 of 1,537 windows dropped, no history written), and the ``filter``
scenario reaches the overrun through ``HARMONIC`` writes from turn to turn
(h = 3, then h = 2, three closings in four windows). Raising h back to 16
there showed that the model kept the products of bunches made inactive,
where the RTL holds them at zero as the interface specification says. The
model now holds them at zero (a923822).

The filter gate's enable
------------------------

The filter's root gate takes its enable from registers on its own gated
tree. The balance rounds had put seven buffers in front of each of the two
trees below the gate, so the gate's clock pin stood 4.57 ns ahead of the
registers that launch its enable, and that check missed by 0.377 ns at
sign-off of the sixth build. After the balance rounds, the buffers common
to every tree below a root gate, less the last of each, are now moved in
front of the gate (cb6bf23). On the sixth build's tree database this moved
6 buffers and put the gate's clock pin from 0.76 to 1.53 ns with the
register arrival unchanged (2.983 ns), and the enable check went from
-0.062 to +0.703 ns on placement parasitics. In the seventh build the step
moved 6 buffers below ``u_gate_filter``.

The seventh build
-----------------

The seventh build is cb6bf23, built from synthesis at the Makefile's
thread counts. Its second ECO round stopped on::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout42860/X' and net 'net42859' at grid (1364400, 694800): found route to 1 pins, expected 4

Gate cloning and buffer removal build their trees from the global route
guides, and after the first round a guide can miss pins that the detailed
route reached. The setup repair of the ECO now sizes and swaps pins only
(cce06be). The same repair on the first round's database then ran to
-0.025 ns on its estimate. The build went on from the clock ECO's database
with that change, so both ECO rounds ran again. Figures are the flow's
own, on its slow extraction:

==============================================  ======================  ===================
stage                                           setup WNS / TNS (ns)    hold (ns)
==============================================  ======================  ===================
synthesis                                       86,101 cells, 83,066
                                                without buffers,
                                                11,904 flops
tree and repair, placement parasitics           +0.024 / 0              +0.037 fast
global route after repair                       -0.107 / -0.89,         -0.440 fast
                                                0 congested edges
routed (clock ECO's start)                      -0.185 / -1.96          -0.517 fast
timing ECO, estimate / rerouted and extracted   -0.146 / -0.186         +0.062 fast
                                                (TNS -0.49)
second round, estimate / rerouted               -0.025 / -0.084         +0.079 fast,
and extracted                                   (TNS -0.08,             +0.092 slow
                                                1 endpoint)
==============================================  ======================  ===================

The first round put in 1,575 hold cells and buffered 328 of them with far
loads, the second 21 and 35. The first round's figures are the same in the
run that stopped and in the run after the change. The one miss left is
``phase_corr[1]`` into ``u_freq_sum.channel[4].correction[30]``, the LO
channel's correction sum, through 30 cells. The filter gate's enable is no
longer among the ten worst paths (doc/images/units.jpg).

A first sign-off of that database (cce06be, stopped in its DRC once the
reason was clear) read the setup miss above and two more::

   FAIL  clocks       31 of 33 items passed, 484 s
           fail port_skew/func/slow_1p08V_125C/clk: 0.51497 ns (at most 0.5), u_detector.u_lo.turn[2]$_DFFE_PN0P_/CLK at 4.867, mean 4.352; 2 of 128 port registers over
           fail hold/func/fast_1p32V_m40C: -0.012252 ns (at least 0), scan_in[0] to u_detector.u_lo.turn[2]$_DFFE_PN0P_/SCD; 2 of 25248 endpoints miss

The clock ECO had put a 0.12 ns buffer in front of
``clkbuf_5_0_0_clk_root_free_regs`` for an early port register on that
buffer's own net, 0.026 ns short of its target, and so delayed the turn
counter's leaf below it, which was late already. A stage after the second
timing round (``7_1_eco3``, flow/eco_skew.tcl, f23ff56) now takes out every
port-skew buffer on the clock path of a port register later than
``PORT_SKEW_LATE`` (0.45 ns) and repairs hold. It took out
``port_skew_buffer42748`` and inserted 2 hold cells. Rerouted and
extracted, setup stayed at -0.084 ns, hold at +0.080 ns fast and +0.092 ns
slow, and the port registers came within -0.298 and +0.362 ns of the mean.

Sign-off
--------

``signoff run signoff/kenitra_bpc.toml -j 11 --record`` on f23ff56, with
the seventh build's ``7_eco``, ended in 71 minutes with::

   OPEN  slack        55 of 57 items passed, 421 s
           fail setup/func/slow_1p08V_125C: -0.083745 ns (at least 0), phase_corr[1]$_DFF_PN0_/Q to u_freq_sum.channel[4].correction[30]$_DFF_PN0_/D; 1 of 25287 endpoints miss, by 0.08374 ns in all
   PASS  clocks       33 of 33 items passed, 956 s
   PASS  drc          3 of 3 items passed, 3779 s
   PASS  faults       23 of 23 items passed, 408 s
   SIGNOFF OPEN kenitra_bpc (not signed off): 29 passed; open: slack; not applicable: frozen, rebuilt, levels, record

Hold is +0.092 ns at slow, +0.089 ns at typical and +0.054 ns at fast
(``scan_in[0]`` into ``u_detector.u_lo.turn[2]``). Port register skew is
0.362 ns on ``clk`` and 0.467 ns on ``link_clk``. Electrical (28 of 28), IR
(VDD 0.67%, VSS 0.57% at 71.08 mW), LVS, DRC (0 markers), equivalence, the
RTL match, gate simulation, coverage (98.7% of lines, 96.3% of branches),
mutants (30 of 30, 20 of 20), size (83,064 logic cells) and faults
(23 of 23) pass. The run wrote ``runs/signoff.csv``.

The miss is the end of the LO channel's correction sum, where a weak gate
drives a long wire into the buffer before the register:

.. code-block:: text

   Fanout   Cap    Slew   Delay    Time   Description
                                   5.332 ^ phase_corr[1]$_DFF_PN0_/CLK
        1  0.008  0.231   0.114  10.600 v _106240_/Y (sg13g2_a22oi_1)
        1  0.079  1.210   0.582  11.182 ^ _106241_/Y (sg13g2_o21ai_1)
        1  0.080  0.120   0.466  11.648 ^ place24042/X (sg13g2_buf_8)
                                  11.663 ^ u_freq_sum.channel[4].correction[30]$_DFF_PN0_/D, required 11.580

Idle power (``make idle-power`` on the released netlist with sign-off's
typical parasitics) reads 17.90% of the virus run's standard-cell power
(idle 11.262 mW, virus 62.913 mW), with 5.39 mW in the clock network. The
same script on the sixth build's netlist and parasitics reads 17.41%
(clock network 4.89 mW). Summed by cell name on the idle run, the 119
clock repeaters take 0.57 mW and the 71 balance buffers 0.47 mW, so the six
buffers moved in front of the filter's gate take about 0.04 mW at that mean, of
the 0.51 mW more in the clock network. The rest comes with the new tree,
which has more leaf and repeater buffers than the sixth build's (546 leaf
delay buffers against 489, 119 repeaters against 100).

What stays open
---------------

* Setup at slow: -0.084 ns at one endpoint, the LO channel's correction
  sum. Release 1.1 (-0.131 ns, 42 endpoints) stays the release, and
  release 1.2 is not made.
* Idle power: 17.90% against 15%, worse than release 1.1's 17.35% and the
  sixth build's 17.41%. No change of this round was aimed at it.
* The build needed two flow changes after its first one: the setup repair
  by sizing only, after the second ECO round stopped on RSZ-0074, and the
  port-skew stage after the first sign-off. Both ECO rounds ran again on
  the first change's clock ECO database.
