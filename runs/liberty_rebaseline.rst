Timing on the kit's current Liberty
===================================

Sign-off's default corners for this kit read older copies of the cell
Liberty (revision 0.1.3) than the kit's own views (revision 0.1.4), which
the flow, the ECO and the hand-off models use. The newer views are 2 to 6%
slower per cell. The sign-off configuration now names the kit's current
views for the slow, typical and fast corners, so that every tool times the
block on the same cells.

The third full pass's released database (``7_eco`` of
runs/third_full_pass.rst, unchanged) was timed again with
``signoff run signoff/kenitra_bpc.toml --only timing``. The flow's own
timing of that database on the same parasitics had read -0.630 ns, and
sign-off now agrees to the picosecond.

==========================  ==================  ==================
figure                      Liberty 0.1.3       Liberty 0.1.4
==========================  ==================  ==================
setup, func, slow           -0.263 ns (25)      -0.630 ns (228)
setup TNS, func, slow       -2.68 ns            -34.55 ns
setup, func, typical        +2.661 ns           +2.648 ns
setup, func, fast           +3.096 ns           +3.087 ns
hold, func, slow            +0.081 ns           +0.008 ns
hold, func, typical         +0.064 ns           +0.016 ns
hold, func, fast            +0.015 ns           -0.021 ns (1)
setup, shift, slow          +2.092 ns           +2.032 ns
capacitance misses, slow    6 pins              7 pins
slew misses, slow           2 pins              2 pins
==========================  ==================  ==================

The worst setup path is still DDS 1's phase accumulator (``freq[1]`` to
``phase[47]``). The one hold miss is the scan input ``scan_in[0]`` at the
scan data pin of ``u_fir.partial[17]``, 21 ps short at fast in every mode,
where the older views left 15 ps. The clock figures did not move (clock-pin
slew 113.4 ps at typical, port register skew 0.324 ns). Both misses are
repaired by the next routed pass, whose ECO already times on these views.
The mbist mode reads as func.
