# Kenitra-BPC

Kenitra-BPC is the beam phase and radial loop controller core of a heavy-ion
synchrotron's low-level RF ASIC, one per ring, in IHP SG13G2 at 120 MHz. It
mixes four 14-bit ADC streams with a common LO, measures the phase and
magnitude of up to 16 bunches with double-rotation CORDICs, filters each
bunch's beam-minus-gap phase with a programmed 64-tap FIR, closes a radial
PI loop on (L-R)/(L+R), and adds both corrections to ramp-interpolated
frequencies that drive four DDS channels and the LO. A 16-bit packet link
configures it, a TAP runs memory BIST, and the block holds 12 SRAM macros.

**The block is not signed off.** Release 1.0 is the best routed database
of the closure work, and its sign-off run ended SIGNOFF OPEN with setup
open at the slow corner. Idle power, one of the project's own checks, is
also open. Both stand in [signoff/pending](signoff/pending) with their
figures and causes.

The main branch has moved on from release 1.0 (17d35ec) with fixes at the
causes its records name (runs/closure_trials.rst): synthesis without the
generic ABC pass, a third register stage in the frequency sum (loop delay
65 cycles), repair on the global route's parasitics, root clock gates for
the ramp tables and the history macros, and a floorplan with the six ramp
tables in a north and a south row, 10.08 um apart, and each ramp engine in
a region in front of its own table (run record Floorplan trials: ramp
tables in rows). Since then the table answers are registered beside the
packet decoder (readback one core cycle longer), the global route's repair
runs outside the router's incremental mode, the history gap is kept free of
cells, and the clock tree keeps long tree wires and antenna diodes within
bounds (run record Main branch pass).

One build of the main branch at 7bc42d9 was routed and signed off in its
own build folder. The global route after its repair read -0.144 ns with no
congested edge, and sign-off of the ECO'd database read SIGNOFF FAIL:
setup -0.935 ns at slow in func and mbist (253 endpoints, TNS -144 ns,
worst from the detector's `history_bunch` across the die to the history's
valid counts), hold -0.046 ns on five scan-input paths, one pin at
301.1 fF against 300 fF, and port register skew 0.870 ns on engine 5's
`entry[8]`, whose branch of the ramp tree reaches the south row late.
Its record check fails too, since it compares with release 1.0's figures.
DRC (0 markers with the tables 10.08 um apart), LVS, static IR (VDD 0.66%,
VSS 0.55% at 69.0 mW), routing, antennas, gate simulation, equivalence,
crossings, bench, coverage and mutants pass, and idle reads 17.07%. Since
hold, the electrical limits and the clocks read worse than at release 1.0,
no release has been made from the main branch yet, and the figures below
are those of release 1.0.

![Main branch layout: SRAM macros and standard-cell regions](doc/images/layout.jpg)

The picture is the main branch's signed-off build (`7_eco` at 7bc42d9)
with its cells and macros only, without wires, fill or the supply grid. The
six ramp tables stand in a north and a south row with their pins towards
the core and a gap for the edge's pins in each row, the two history macros
sit in the middle with the routing gap between them left free, and the four
sine tables stand on the east edge, beside the DAC pins. The grey regions
are the standard cells. Release 1.0 had its six ramp tables in the north
corners.

## Targets and measured figures

Every figure below comes from the release run, `make signoff` in a fresh
clone of a4291fe with an empty `build/` (runs/fourth_full_pass.rst),
unless its row names another. Its sign-off run wrote
[runs/signoff.csv](runs/signoff.csv). The commits after a4291fe up
to the release 1.0 commit 17d35ec change only documents, run records, the pictures, the
pending list's text, and the layout picture's script with its make rule.
No input of a flow stage differs, so the same commands rebuild the same
database.

| target (specification) | limit | measured | run |
| --- | --- | --- | --- |
| setup, `clk` at 8.333 ns, slow corner | WNS >= 0 | **open:** -0.978 ns in func and mbist, 258 endpoints, TNS -55.44 ns (worst `u_config.control[1]` to `u_freq_sum.channel[1].total[47]`); shift +2.210 ns; typical +2.527 ns, fast +3.047 ns | sign-off of `7_eco` |
| hold, slow, typical and fast | >= 0 | met in every mode: +0.149 ns at slow, +0.093 ns at typical, +0.067 ns at fast | sign-off of `7_eco` |
| electrical | Liberty and SDC limits | met: no slew, capacitance or fanout miss | sign-off of `7_eco` |
| clocks | 150 ps clock-pin slew, 0.5 ns port register skew | met: worst clock-pin slew 106.4 ps at typical; port register skew at slow 0.296 ns on `clk` and 0.328 ns on `link_clk` (limit 0.6 ns there) | sign-off of `7_eco` |
| loop delay | <= 80 cycles | 64 cycles (`bench_loop_delay_cycles`) | sign-off, bench |
| filter update of 16 bunches | <= 512 cycles | 512 cycles (`bench_filter_update_cycles`) | sign-off, bench |
| size | about 75,000 cells, ceiling 150,000 | 75,188 cells after synthesis without the mapper's buffers, 11,322 flops, 160 clock gates; 75,170 logic cells and 100,009 placed cells in `7_eco`, which sign-off's size check passes | synthesis; sign-off size |
| die area | 5.20 to 5.22 mm2 | 5.210 mm2 (die 2790.24 x 1867.32 um, core 2760.48 x 1837.08 um) | sign-off of `7_eco` |
| utilization | 53% | 52.4% (cells 1.615 mm2 and macros 1.042 mm2 over a 5.071 mm2 core) | `make clock-report` on `7_eco` |
| static IR at virus power | <= 1.6% per rail (2% at 1.25 times) | VDD 0.68% (8.17 mV at the east edge), VSS 1.20% (14.45 mV at the clock root between the history macros), at 67.7 mW; 0.85% and 1.50% at 1.25 times that power ([VDD before](doc/images/ir_before_VDD.png), [VDD after](doc/images/ir_after_VDD.png), [VSS before](doc/images/ir_before_VSS.png), [VSS after](doc/images/ir_after_VSS.png)) | sign-off of `7_eco` |
| idle standard-cell power | <= 15% of virus | **open:** 19.10% (idle 10.796 mW, virus 56.527 mW, on the final netlist with sign-off's typical parasitics; 622 flops clocked in idle) | `make idle-power` on `7_eco` |
| routing and antennas | clean | 0 router violations, 0 antenna violations | `7_1_eco`; sign-off routing and antenna |
| DRC | clean | clean: 0 markers from 862 rules of the kit's decks in 6,917 s; metal density not checked, since the flow adds no metal fill, and the macros are black boxes to the deck | sign-off of `7_eco` |
| LVS | clean | clean: 305,288 instances, 100,377 nets and 181 ports compared, 0 opens and 0 shorts, the macros as black boxes | sign-off of `7_eco` |
| gate simulation, equivalence, crossings, structure, grid | pass | pass | sign-off of `7_eco` |
| bench coverage | 90% of lines and branches | 98.1% of lines, 95.3% of branches | sign-off, coverage |
| mutants | 26 of 30, 14 of 20 | 30 of 30 and 20 of 20 with the root-gate bench; 28 of 30 and 20 of 20 by the design's own bench alone | sign-off, mutants |
| scan shift, reset X | pass | 9 of 9 chains intact on the final netlist; no control output unknown after any reset | `make scan-shift`, `make reset-x` |
| hand-off views | read back | 49 readback items passed and none failed: Liberty models at slow, typical and fast against the block, the netlist, SPEF, each mode's SDC, the LEF and the GDS | `make views` |

## Closed and open

Closed at the release: hold in every mode and corner, the electrical
limits, the clock checks, static IR, the loop delay and filter throughput,
size and outline, routing, antennas, DRC, LVS, equivalence, gate
simulation, crossings, coverage and mutants, scan shift, reset X and the
hand-off views with their readback.

Open at the release, each in [signoff/pending](signoff/pending):

- Setup misses by 0.978 ns at slow in func and mbist, at 258 register
  inputs inside the block and at no port. The two worst classes, the
  frequency sum and the phase loop's pair sum, start at configuration
  registers behind nested leaf clock gates of the register bus, which are
  clocked 0.7 to 0.8 ns after the registers they feed. The 48-bit adders of
  the frequency sum, the DDS and LO accumulators and the radial sums map
  about 50 cells deep, which takes most of the rest. A trial that moves the
  nested gates up their parent tree gained 0.2 to 0.4 ns on those paths at
  global route but was not routed (runs/nested_gates_trial.rst). A
  pipeline stage in the frequency sum, which the loop delay allows (64 of
  80 cycles), is the other step left.
- Idle standard-cell power is 19.10% of the virus run's against 15%. Root
  gates, leaf gates and smaller tree buffers took it from 27.5% to 19.10%.
  Of the 10.8 mW left in idle, the clock network takes 4.85 mW, and the
  622 flops that keep their clock belong to the DDS channels, the LO and
  the counters that must run in idle.

Known weaknesses of the verification, with their reasons:

- The BIST_EN assertion is not judged while `rst_n` is low, because a core
  reset in mid-March switches BIST_EN one edge after an access (the design
  review, finding R9).
- The radial run's two timed CONTROL writes must land on their exact cycle
  (the testbench notes).
- The design's own bench alone catches 28 of the 30 mutants of the first
  draw. The other two are caught only by the second bench, which binds a
  check onto the root clock gates (the testbench notes).
- The ramp engines' term in the enable of the frequency sum's clock cannot
  be seen at the ports: ``clk_filt`` opens in the cycle after every ramp
  request and keeps the sum's window open as well, so a mutant that drops
  the term would survive every test (the design review, finding C1).
- A table word met by a reset as it is asserted is undefined, and no test
  covers that case (the design review, finding C9).
- DRC runs on the kit's decks without metal density, since the flow adds
  no metal fill, and treats the SRAM macros as black boxes.

## Using the repository

The project needs these installed tools: Yosys with `read_slang`,
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout with its Python
module, Python 3 with pytest and NumPy, GNU make, the IHP SG13G2 PDK under
`$PDK_ROOT`, the OpenROAD flow scripts' platform files under `$FLOW_HOME`,
and the `signoff` command, which is the project's sign-off. Only
`SIGNOFF PASS` from `signoff run signoff/kenitra_bpc.toml` signs the block
off.

| command | what it does |
| --- | --- |
| `make ci` | the test command: bench, coverage and mutants in sign-off, the model's self-test, the flow through placement and scan stitching, `signoff run --early` on the placed database, and the floorplan and scan check with its three fault cases (an ADC pin on the wrong edge, a ramp engine register away from its table, a ramp table off its core edge) |
| `make synth`, `floorplan`, `pdn`, `place`, `grt` | the flow to global route, a database per stage in `build/kenitra_bpc/` |
| `make ramp-counts`, `mouths`, `congestion` | the nets and cells each ramp table needs at its pin edge, the global route's use in front of each table and in each row gap, and a congestion map of the global route |
| `make scan cts route final eco` | scan stitching, clock tree and repair, detailed route, final files, and the scripted ECO stages (clock tree, then timing) |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC, each read back by the tool that consumes it |
| `make checks`, `check-faults` | the project's own checks (scan shift, reset X, idle power, clock report) and the fault case of each |
| `make signoff` | everything from a clean checkout to GDS, then `signoff run`, the views, the own checks and the IR maps |

A stage reruns only when the content of its inputs changes. `build/` may be
a link to a cache folder. On 15 cores, a full `make signoff` reached
sign-off's verdict after 5 h 13 min, 1 h 55 min of it in sign-off's DRC,
and ended with the own checks and maps after 5 h 40 min.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its clocking,
  floorplan, sizes and margins; [doc/arithmetic.rst](doc/arithmetic.rst)
  is its bit-exact arithmetic and latencies.
- [doc/interface.rst](doc/interface.rst): ports, packets, registers,
  tables, the TAP and the resets.
- [doc/integration.rst](doc/integration.rst): notes for chip integration.
- [doc/design_review.rst](doc/design_review.rst): the review of the plan
  and the test or run that covers each finding.
- [tb/README.rst](tb/README.rst): the bench runs.
- [runs/README.rst](runs/README.rst): the table of runs and their records.
