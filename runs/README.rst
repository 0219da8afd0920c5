Runs
====

This folder keeps a record of each run that decided something, failed ones
included, and the figures of the last sign-off run, which ``signoff run
--record`` writes into ``signoff.csv``. The table lists every run that the
records give figures for, at the last stage it reached. Each figure is
copied from the record named in the last column, and a cell that the record
does not give reads "not recorded". Unless a row says otherwise, timing is
setup at the slow corner in ``func``, and hold is the worst over the
corners. Flow figures come from the flow's own reports, and sign-off figures
from the sign-off command. Overflow is that of the global route, and DRC is
the count of markers from the kit's decks.

.. list-table::
   :header-rows: 1
   :widths: 16 7 12 8 8 9 8 8 12 12

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - worst hold (ns)
     - overflow
     - DRC
     - area, utilization
     - record
   * - first synthesis, ``CORDIC_STAGES`` = 8
     - not recorded
     - synthesis
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 75,053 cells without buffers, 1.149 mm2
     - Synthesis size and placed timing, Size
   * - placement 1, plan outline, default adders
     - not recorded
     - placement
     - -4.20
     - -1305
     - not recorded
     - not run
     - not run
     - 66%
     - Synthesis size and placed timing, Placement
   * - placement 2, Booth multipliers and Han-Carlson carry tree
     - not recorded
     - global route
     - -2.05
     - -320
     - not recorded
     - 3,215
     - not run
     - not recorded
     - Synthesis size and placed timing, Placement
   * - placement 3, macro pin edges on router tiles
     - not recorded
     - global route
     - -1.80
     - -218
     - not recorded
     - 6,631
     - not run
     - 66%
     - Synthesis size and placed timing, Placement
   * - placement 4, outline from the measured 1.50 mm2
     - not recorded
     - global route
     - -1.32
     - -111
     - not recorded
     - 16
     - not run
     - 51%
     - Synthesis size and placed timing, Placement
   * - placement 5, re-pipelined RTL
     - not recorded
     - placement
     - -0.53
     - -5.15
     - not recorded
     - not run
     - not run
     - 73,846 cells without buffers, 1.147 mm2
     - Synthesis size and placed timing, Placement
   * - clock trees and repair on the measured outline
     - not recorded
     - tree and repair
     - -1.601
     - -137.3
     - +0.036 (fast)
     - not run
     - not run
     - die 2711.52 x 1818.18 um
     - Clock tree, first pass on the full netlist, Figures
   * - global route of the tree-built design
     - 27d223d
     - global route
     - -8.75
     - -1711
     - -0.716 (fast)
     - 1,091
     - not run
     - not recorded
     - Global route of the tree-built design
   * - first pass, frozen RTL on the moved history row
     - da22b45
     - global route of the placed database
     - -0.38
     - -5.69
     - not recorded
     - 2
     - not run
     - not recorded
     - First full pass, History row
   * - first pass, root gate enables from flops
     - 0ce923e
     - global route after the tree
     - -0.73 (after the tree and repair)
     - -61.1 (after the tree and repair)
     - +0.04 (fast)
     - 175
     - not run
     - not recorded
     - First full pass, Idle gating and the second netlist
   * - first pass, idle gating, routed database ``6_final``
     - not recorded
     - sign-off of ``6_final``
     - -8.71 (sign-off, 295 endpoints)
     - not recorded
     - -0.272 (fast)
     - 165
     - 0
     - 56.2%, cells 1.651 mm2
     - First full pass, Sign-off of the routed database
   * - first pass, ECO, released database ``7_eco``
     - not recorded
     - sign-off of timing and layout of ``7_eco``
     - -0.957 (sign-off, 56 endpoints)
     - -11.6
     - met, value not recorded
     - 165
     - not run
     - 56.2%
     - First full pass, ECO on the routed database
   * - second pass, ``7_eco``
     - not recorded
     - sign-off of ``7_eco``
     - -0.347 (sign-off, 61 endpoints)
     - -7.56
     - -0.027 (fast)
     - 53
     - 0
     - 53.8%, 99,894 cells
     - Second full pass, Sign-off of ``7_eco``
   * - second pass, second ECO round
     - not recorded
     - ECO, stopped by RSZ-0074
     - -0.414 (flow, at the start)
     - not recorded
     - not recorded
     - 53
     - not run
     - not recorded
     - Second full pass, Own checks on the final netlist
   * - third pass, clock edits inside the timing ECO
     - 9d266c4
     - sign-off of ``7_eco``, stopped during DRC
     - -0.226 (sign-off, 25 endpoints)
     - -2.37
     - -0.081 (fast)
     - 53
     - not finished
     - not recorded
     - Third full pass, Why the clock edits are a stage of their own
   * - third pass, second round of the timing ECO
     - not recorded
     - ECO
     - -0.741 (flow, from -0.574)
     - not recorded
     - not recorded
     - 53
     - not run
     - not recorded
     - Third full pass, Why the clock edits are a stage of their own
   * - third pass, ``7_eco``, the released database
     - not recorded
     - sign-off of ``7_eco``, SIGNOFF OPEN
     - -0.263 (sign-off, 25 endpoints; -0.262944 in ``signoff.csv``)
     - -2.68
     - +0.015 (fast; 0.015208 in ``signoff.csv``)
     - 53
     - 0
     - 53.8%, cells 1.689 mm2, macros 1.042 mm2, core 5.071 mm2
     - Third full pass, Sign-off of ``7_eco``; ``signoff.csv``
   * - third pass's ``7_eco`` timed on the kit's current Liberty
     - db98409
     - sign-off, timing only
     - -0.630 (sign-off, 228 endpoints)
     - -34.55
     - -0.021 (fast, 1 endpoint)
     - 53
     - not run
     - as the third pass
     - Timing on the kit's current Liberty
   * - trial of f0c971d, scratch clone
     - f0c971d
     - ECO
     - -1.268 (flow, on its extraction)
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not recorded
     - Fourth full pass, Not run or not checked
   * - fourth pass at 10a214b, cut off during sign-off's DRC
     - 10a214b
     - sign-off of ``7_eco``, not finished
     - -0.978 (sign-off, 258 endpoints)
     - -55.44
     - +0.067 (fast, flow)
     - 0
     - not finished
     - not recorded
     - Fourth full pass
   * - fourth pass, ``7_eco``, the release run
     - a4291fe
     - sign-off of ``7_eco``, SIGNOFF OPEN
     - -0.978 (sign-off, 258 endpoints; the flow's own reading equal)
     - -55.44
     - +0.067 (fast)
     - 0
     - 0
     - 52.4%, cells 1.615 mm2, macros 1.042 mm2, core 5.071 mm2
     - Fourth full pass, Sign-off of ``7_eco``; ``signoff.csv``
   * - trial, nested clock gates moved up their parent tree
     - a4291fe with the trial's tree step
     - global route
     - -1.215 (flow)
     - -498.0
     - -0.108 (fast, before hold repair at global route)
     - 0
     - not run
     - not recorded
     - Trial: nested clock gates moved up their parent tree
   * - release's flow rebuilt in an empty folder
     - 17d35ec
     - global route
     - -2.203 (flow)
     - -520.7
     - -0.079 (fast, before hold repair)
     - 0
     - not run
     - not recorded
     - Closure trials after release 1.0
   * - trial, repair on the global route's parasitics, all endpoints
     - 17d35ec with the trial's script
     - global route
     - -0.936 (flow)
     - -139.8
     - -0.074 (slow, before hold repair)
     - not recorded
     - not run
     - not recorded
     - Closure trials after release 1.0, Global route against the tree's estimate
   * - trial, synthesis without the generic ABC pass
     - 17d35ec with b186c62
     - global route
     - -0.650 (flow)
     - -39.0
     - -0.107 (fast, before hold repair)
     - 0
     - not run
     - cells 82,508 without mapper buffers, 1,216,709 um2
     - Closure trials after release 1.0, Adders
   * - trial, tree builder through the gates
     - 17d35ec with the trial's tree step
     - clock tree, before its repair
     - -0.823 (flow)
     - -86.0
     - -0.675
     - not run
     - not run
     - not recorded
     - Closure trials after release 1.0, Nested gates and the tree
   * - trial, macro clock gates
     - 62e6b62 with 02e8a6a and b78418f
     - clock tree
     - -0.526 (flow)
     - -10.6
     - +0.038 (fast)
     - not run
     - not run
     - not recorded
     - Closure trials after release 1.0, Idle power
   * - pass A
     - 47a48e7
     - global route
     - -1.646 (flow, before repair)
     - -218.8
     - -0.401 (fast, before hold repair)
     - 183
     - not run
     - 48.1% after placement
     - Closure trials after release 1.0, Integrated passes
   * - pass B
     - 709a4ca; guard at e7c9790
     - detailed route, stopped at its 18th iteration with 1,271 violations
     - -3.753 (flow)
     - -99.8
     - -0.250 (slow, before hold repair)
     - 713
     - not run
     - 48.1% after placement
     - Closure trials after release 1.0, Integrated passes
   * - pass C, routability-driven placement
     - b154eb2
     - global route
     - -2.380 (flow, before repair)
     - -97.3
     - -0.531 (slow, before hold repair)
     - 958
     - not run
     - not recorded
     - Closure trials after release 1.0, Integrated passes
   * - rows without engine regions
     - acfe9d9 with ``ENGINE_REGION_FILL`` 0
     - sign-off of ``7_eco`` in its own build (SIGNOFF OPEN: setup, port register skew, clock fanout)
     - -0.869 (sign-off)
     - -20.76
     - met (sign-off)
     - 0
     - not recorded
     - 50.2% after placement
     - Floorplan trials: ramp tables in rows, Routed pass of the rows without regions
   * - rows with engine regions, first balance
     - 53149b9
     - global route
     - -0.747 (flow)
     - -36.5
     - -0.901 (slow, before hold repair)
     - 0
     - not run
     - not recorded
     - Floorplan trials: ramp tables in rows, Results
   * - rows with engine regions, fixed balance target
     - e8f3296
     - global route
     - -0.587 (flow)
     - -13.8
     - -0.421 (slow, before hold repair)
     - 0
     - not run
     - not recorded
     - Floorplan trials: ramp tables in rows, Results
   * - rows with engine regions, fixed balance target, after the timing ECO
     - e8f3296, ECO at 4c4a761
     - ``7_1_eco`` rerouted and extracted
     - -1.297 (flow)
     - -194.1
     - +0.035 (fast, flow)
     - 0
     - not run
     - not recorded
     - Main branch pass, Setup classes of the regioned routed pass
   * - spaced tables, global route repaired outside the incremental mode, 400 um buffering
     - 305a35d with the stage of 54c63fc
     - global route
     - -0.748 (flow)
     - -12.7
     - -0.491 (fast, before hold repair)
     - 0
     - not run
     - not recorded
     - Main branch pass, Global route repair and GRT-0229
   * - spaced tables, 1,500 um buffering
     - 305a35d with the stage of 54c63fc
     - global route
     - -0.614 (flow)
     - -9.4
     - -0.441 (slow, before hold repair)
     - 0
     - not run
     - not recorded
     - Main branch pass, Global route repair and GRT-0229
   * - main branch, table answers registered, history gap filled
     - 2f2efd6
     - global route, repair left out
     - -10.429 (flow, before repair)
     - -4421.6
     - -4.102 (slow, before hold repair)
     - 151
     - not run
     - not recorded
     - Main branch pass, The history gap
   * - main branch build
     - 7bc42d9
     - sign-off of ``7_eco`` in its own build (SIGNOFF OPEN: setup, hold, electrical, port register skew)
     - -0.935 (sign-off)
     - -144
     - -0.046 (fast, sign-off)
     - 0
     - 0 (3,604 s)
     - not recorded
     - Main branch pass, Sign-off of the main build
   * - shallower tree trial
     - 7bc42d9 with trunk repeaters at 600 um and larger tree buffers
     - global route
     - -0.160 (flow)
     - -0.33
     - -0.552 (fast, before hold repair)
     - 0
     - not run
     - not recorded
     - Main branch pass, Shallower tree trial
   * - leaf clock gates at their registers' centre (trial)
     - 7bc42d9 with the gate move in the trunk stage
     - ``6_final``, routed and extracted
     - -1.869 (flow)
     - -164.0
     - not recorded
     - 0
     - not run
     - not recorded
     - Main branch pass, Leaf gates at their registers (trial)
   * - main build's global route timed with the measured wire values
     - 7bc42d9 (databases)
     - global route, parasitics estimated again, no repair
     - -1.684 (flow)
     - -217.6
     - not recorded
     - 0
     - not run
     - not recorded
     - Clock and wire correlation, Clock arrivals
   * - clock routing rule (trial): double spacing, tree nets on Metal3 to Metal5
     - 14b6534 on the main build's placement, kit wire values
     - global route, after its repair
     - -1.323 (flow)
     - -8.3
     - -3.825 (slow)
     - 0
     - not run
     - not recorded
     - Fifth closure round, The clock routing rule
   * - fifth round build, global route
     - 6b435f5
     - global route, after its repair
     - -0.358 (flow)
     - -4.1
     - -0.354 (slow, before the ECO)
     - 0
     - not run
     - not recorded
     - Fifth closure round, The build
   * - fifth round build, signed off in its own folder
     - 6b435f5
     - sign-off of ``7_eco``
     - -0.131
     - -2.225
     - +0.052 (fast, scan input)
     - 0
     - 0 (3,137 s)
     - 82,102 cells without buffers and ties, 54.5%
     - Fifth closure round, Sign-off
   * - release 1.1, release run (``make signoff`` in a clean clone)
     - c798cb1
     - sign-off of ``7_eco``
     - -0.131
     - -2.225
     - +0.052 (fast, scan input)
     - 0
     - 0 (3,714 s)
     - 82,102 cells without buffers and ties, 54.5%
     - Fifth closure round, Release 1.1
   * - sixth round build, global route
     - 6c23e25
     - global route, after its repair
     - -0.372 (flow)
     - -13.0
     - -0.662 (slow, before the ECO)
     - 0
     - not run
     - not recorded
     - Sixth closure round, The build
   * - sixth round build, signed off in its own folder
     - 6c23e25
     - sign-off of ``7_eco``
     - -0.317
     - -2.284
     - +0.060 (fast)
     - 0
     - 0 (4,020 s)
     - 82,433 logic cells, 54.8%
     - Sixth closure round, Sign-off
   * - sixth round, second build, global route
     - 7952ac3
     - global route, after its repair
     - -0.138 (flow)
     - -0.41
     - -0.747 (slow, before the ECO)
     - 0
     - not run
     - not recorded
     - Sixth closure round, Second build
   * - sixth round, second build, timing ECO
     - 7952ac3
     - ``7_1_eco``, rerouted and extracted
     - -0.293 (flow)
     - -18.93
     - -0.026 (fast)
     - 0
     - not run
     - not recorded
     - Sixth closure round, Second build
   * - sixth round, third build, timing ECO
     - 973d3a5
     - ``7_1_eco``, rerouted and extracted
     - -0.133 (flow)
     - -0.82
     - -0.087 (fast)
     - 0
     - not run
     - not recorded
     - Sixth closure round, Third build
   * - sixth round, third build, second ECO round (trial)
     - 973d3a5 with a2ef77b's ``eco.tcl``
     - ``7_1_eco2``, rerouted and extracted
     - -0.038 (flow)
     - -0.05
     - +0.080 (fast)
     - 0
     - not run
     - not recorded
     - Sixth closure round, Third build
   * - sixth round, fourth build, global route
     - a2ef77b
     - global route, after its repair
     - -0.688 (flow)
     - -1.05
     - -0.866 (slow, before the ECO)
     - 0
     - not run
     - not recorded
     - Sixth closure round, Fourth build
   * - sixth round, fourth build, routed
     - a2ef77b
     - ``6_final``, extracted
     - -0.942 (flow)
     - -2.36
     - -0.945 (slow, before the ECO)
     - 0
     - not run
     - not recorded
     - Sixth closure round, Fourth build
   * - sixth round, fourth build, timing ECO
     - a2ef77b
     - ``7_1_eco``, rerouted and extracted
     - -0.274 (flow)
     - -1.89
     - +0.054 (fast)
     - 0
     - not run
     - not recorded
     - Sixth closure round, Fourth build
   * - sixth round, fourth build, second ECO round
     - a2ef77b
     - ``7_1_eco2``, rerouted and extracted
     - -0.197 (flow)
     - -0.61
     - +0.080 (fast)
     - 0
     - not run
     - not recorded
     - Sixth closure round, Fourth build
   * - sixth round, fourth build, signed off in its own folder
     - a2ef77b
     - sign-off of ``7_eco``
     - -0.197
     - -0.608
     - +0.041
     - 0
     - 0 (4,010 s)
     - not recorded
     - Sixth closure round, Fourth build
   * - sixth round, fifth build, global route (stopped)
     - 619ea55
     - ``6_1_grt`` after repair
     - -2.205 (flow)
     - -9.72
     - -0.720 (fast)
     - 0
     - not run
     - not recorded
     - Sixth closure round, Fifth build
   * - sixth round, fifth build, global route
     - 619ea55, flow of 5124240
     - ``6_1_grt`` after repair
     - -0.437 (flow)
     - -1.29
     - -0.643 (fast)
     - 0
     - not run
     - not recorded
     - Sixth closure round, Fifth build
   * - sixth round, fifth build, timing ECO
     - 619ea55, flow of 5124240
     - ``7_1_eco``, rerouted and extracted
     - -1.496 (flow)
     - -188.68
     - +0.030 (fast)
     - 0
     - not run
     - not recorded
     - Sixth closure round, Fifth build
   * - sixth round, fifth build, second ECO round
     - 619ea55, flow of 5124240
     - ``7_1_eco2``, rerouted and extracted
     - -0.770 (flow)
     - -46.00
     - +0.073 (fast)
     - 0
     - not run
     - not recorded
     - Sixth closure round, Fifth build
   * - seventh round, fifth build again, timing ECO with hold cell buffers (4 route threads)
     - f7ddd4c, flow of 8597f1d
     - ``7_1_eco``, rerouted and extracted
     - -0.758 (flow)
     - -34.49
     - not recorded
     - 0
     - not run
     - not recorded
     - Seventh closure round, The ECO's hold cells
   * - seventh round, sixth build, global route
     - 30e3fd2, flow of 2e7f586
     - ``6_1_grt`` after repair
     - -0.295 (flow)
     - -0.90
     - -0.562 (fast)
     - 0
     - not run
     - not recorded
     - Seventh closure round, The sixth build
   * - seventh round, sixth build, timing ECO
     - 30e3fd2, flow of 2e7f586
     - ``7_1_eco``, rerouted and extracted
     - -0.362 (flow)
     - -0.49
     - +0.042 (fast)
     - 0
     - not run
     - not recorded
     - Seventh closure round, The sixth build
   * - seventh round, sixth build, second ECO round
     - 30e3fd2, flow of 2e7f586
     - ``7_1_eco2``, rerouted and extracted
     - -0.377 (flow)
     - -0.38
     - +0.073 (fast)
     - 0
     - not run
     - not recorded
     - Seventh closure round, The sixth build
   * - seventh round, sixth build, sign-off
     - 9ccc011 (RTL of 30e3fd2)
     - ``7_eco``, sign-off
     - -0.377
     - -0.38
     - +0.039 (fast)
     - 0
     - 0
     - 1.759 mm2 of cells, 55.2%
     - Seventh closure round, Sign-off
   * - eighth round, seventh build, global route
     - cb6bf23
     - ``6_1_grt`` after repair
     - -0.107 (flow)
     - -0.89
     - -0.440 (fast)
     - 0
     - not run
     - not recorded
     - Eighth closure round, The seventh build
   * - eighth round, seventh build, timing ECO
     - cb6bf23 (and cce06be, the same figures)
     - ``7_1_eco``, rerouted and extracted
     - -0.186 (flow)
     - -0.49
     - +0.062 (fast)
     - 0
     - not run
     - not recorded
     - Eighth closure round, The seventh build
   * - eighth round, seventh build, second ECO round
     - cce06be
     - ``7_1_eco2``, rerouted and extracted
     - -0.084 (flow)
     - -0.08
     - +0.079 (fast)
     - 0
     - not run
     - not recorded
     - Eighth closure round, The seventh build
   * - eighth round, seventh build, port-skew stage
     - f23ff56
     - ``7_1_eco3``, rerouted and extracted
     - -0.084 (flow)
     - -0.08
     - +0.080 (fast)
     - 0
     - not run
     - not recorded
     - Eighth closure round, The seventh build
   * - eighth round, seventh build, sign-off
     - f23ff56 (RTL of cb6bf23)
     - ``7_eco``, sign-off
     - -0.084
     - -0.08
     - +0.054 (fast)
     - 0
     - 0
     - 1.765 mm2 of cells, 55.3%
     - Eighth closure round, Sign-off
   * - ninth round, eighth build, global route
     - ee50c3c
     - ``6_1_grt``, after repair
     - -0.103
     - -0.50
     - -0.485 (fast)
     - 0
     - not run
     - not recorded
     - Ninth closure round, The eighth build
   * - ninth round, eighth build, second ECO round
     - ee50c3c
     - ``7_1_eco2``, rerouted and extracted
     - -0.219 (flow)
     - -2.88
     - +0.079 (fast)
     - 0
     - not run
     - not recorded
     - Ninth closure round, The eighth build
   * - ninth round, eighth build, sign-off
     - e58ee25 (flow of ee50c3c, RTL of cb6bf23)
     - ``7_eco``, sign-off
     - -0.393
     - -3.06
     - +0.073 (fast)
     - 0
     - 0
     - 1.754 mm2 of cells, 55.1%
     - Ninth closure round, Sign-off

An ECO keeps the global route of the routed database that it starts from,
and the third pass reused the second pass's stages up to ``6_final``, so
those rows repeat the overflow of the route beneath them. Both second ECO
rounds were scratch runs, and their slack is the flow's own reading on its
extraction, which differs from sign-off's (third pass, Flow figures).
