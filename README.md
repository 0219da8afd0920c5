# Kenitra-BPC

Kenitra-BPC is the beam phase and radial loop controller core of a heavy-ion
synchrotron's low-level RF ASIC, one per ring, in IHP SG13G2 at 120 MHz. It
mixes four 14-bit ADC streams with a common LO, measures the phase and
magnitude of up to 16 bunches with double-rotation CORDICs, filters each
bunch's beam-minus-gap phase with a programmed 64-tap FIR, closes a radial
PI loop on (L-R)/(L+R), and adds both corrections to ramp-interpolated
frequencies that drive four DDS channels and the LO. A 16-bit packet link
configures it, a TAP runs memory BIST, and the block holds 12 SRAM macros.

**The block is not signed off.** Release 1.1 (bde1ee0, built from c798cb1) is the best routed
database of the closure work, and its release run ended SIGNOFF OPEN with
setup open by 0.131 ns at the slow corner in func and mbist. Every other
check of the sign-off passed. Idle power, one of the project's own checks,
is also open. Both stand in [signoff/pending](signoff/pending) with their
figures and causes.

Release 1.1 is the build of the fifth closure round (run record Fifth
closure round). Against release 1.0 (17d35ec, setup -0.978 ns), it maps
adders without the generic ABC pass, adds a third register stage in the
frequency sum, repairs on the global route's parasitics, puts the ramp
tables and the history macros behind root clock gates of their own, and
places the six ramp tables in a north and a south row, 10.08 um apart
(run record Floorplan trials: ramp tables in rows). The table answers are
registered beside the packet decoder (readback one core cycle longer),
and the detector's history write is registered at the history's input
(loop delay 66 cycles, history readback 5 cycles). The estimates take the
per-layer wire values of the routed extraction, the tree's delay buffers
are named apart from their nets, the ramp tree is built per row, the leaf
gates stand at their registers and the scan chains start and end on the
free tree. Two classes remain open: from the register bank's
`harmonic_minus1` into the phase gain's pair sum (3 endpoints, -0.131 ns),
and the history macros' read data (39 endpoints, -0.105 ns), whose clock
the tree delays by 1.6 ns so that the write port's inputs meet setup.

The main branch has moved on from release 1.1 (run record Sixth closure
round). The history's port A is registered beside its macros, so the tree
no longer delays the macros' clock (loop delay 67 cycles, history readback
6 cycles). The phase gain and the radial loop register their active masks
(a write of `BUNCH_ENABLE` or `HARMONIC` reaches the product sum and the
radial sums one cycle later), the history macros' gate takes the BIST
hold from a flop of its own, and the filter's next reads and the radial
sums keep their late selects behind the arithmetic. The clock ECO now
resizes slow branches above late registers, moves a late port register to
a nearby leaf and measures each early leaf's delay step on its own net,
and a second timing ECO round works from the first round's routed
extraction. No build of these changes has been signed off yet. The third
read -0.038 ns at slow after a trial second ECO round, with hold at
+0.080 ns, but its port registers reached +0.549 ns of the mean, and the
fourth, with both ECO rounds, reads -0.197 ns at sign-off (5 endpoints,
on the phase gain's settle start) with every other timing, electrical,
clock, IR, DRC and LVS check passing, but its check of the final netlist
against the RTL failed on a register that synthesis merged under the new
BIST-hold flop's name (fixed in the RTL since). The phase gain's settle
now starts from a flop and the filter's wake is a copy of the filter
request on the free-running clock (proved equal in `make ci`), which takes
the fourth build's misses apart from the hold delay on their nets. The
fifth build, with that RTL and a buffer beside each far leaf clock gate,
read -0.437 ns at the global route but -0.770 ns after both ECO rounds,
because the first round's hold repair delayed `bist_active`'s whole net by
1.0 ns. It was not signed off. None of these builds is a release.

![Main branch layout: SRAM macros and standard-cell regions](doc/images/layout.jpg)

The picture is release 1.1 (`7_eco` of c798cb1, the same database as
the fifth round's build at 6b435f5) with its cells and macros only, without wires, fill or the supply grid. The
six ramp tables stand in a north and a south row with their pins towards
the core and a gap for the edge's pins in each row, the two history macros
sit in the middle with the routing gap between them left free, and the four
sine tables stand on the east edge, beside the DAC pins. The grey regions
are the standard cells. Release 1.0 had its six ramp tables in the north
corners.

![Main branch placement by unit with the ten worst setup paths](doc/images/units.jpg)

The second picture shows the same database with each standard cell in the
colour of its top-level unit and the ten worst setup paths at slow in func
drawn through their cells. It is generated by `make unit-picture`
(flow/unit_map.py and flow/unit_image.py) from release 1.1's `7_eco`, timed
on that database's own extraction with the slow corner's capacitance,
which gives the five worst endpoints and slacks that sign-off lists. A cell whose name holds a
unit's instance path (most registers and the leaf clock buffers) takes
that unit, and every other logic cell takes the unit of most of the cells
it is wired to. Clock-tree cells and repair buffers without a unit in
their name are grey. Two of the ten paths run from the register bank's
`harmonic_minus1[0]` across the gain's area into its pair sum (-0.131 and
-0.095 ns), and eight are the history macros' read data into their output
registers below the macros (-0.105 to -0.080 ns).

## Targets and measured figures

Every figure below comes from the release run of release 1.1, `make
signoff` in a fresh clone of c798cb1 with the locked limits beside it and
an empty `build/`, unless its row names another. Its sign-off run wrote
[runs/signoff.csv](runs/signoff.csv). The commits after c798cb1 up to the
release 1.1 commit bde1ee0 change only documents and run records. No
input of a flow stage differs, and the release run's `7_eco` is the same
database, bit for bit, as the fifth round's own build of 6b435f5.

| target (specification) | limit | measured | run |
| --- | --- | --- | --- |
| setup, `clk` at 8.333 ns, slow corner | WNS >= 0 | **open:** -0.131 ns in func and mbist, 42 of 24,707 endpoints, TNS -2.225 ns (worst `harmonic_minus1[0]` to `u_phase_gain.pair_sum[137]`); typical +2.196 ns, fast +2.810 ns; shift +1.994 ns at slow | sign-off of `7_eco` |
| hold, slow, typical and fast | >= 0 | met in every mode: +0.118 ns at slow, +0.089 ns at typical, +0.052 ns at fast | sign-off of `7_eco` |
| electrical | Liberty and SDC limits | met: no slew, capacitance or fanout miss (worst slew 0.161 ns at a history address pin against 0.595 ns, worst load 32.2 fF against 64 fF) | sign-off of `7_eco` |
| clocks | 150 ps clock-pin slew, 0.5 ns port register skew | met: worst clock-pin slew 122.1 ps at typical; port register skew at slow 0.303 ns on `clk` (0 of 128 over) and 0.446 ns on `link_clk` (limit 0.6 ns there) | sign-off of `7_eco` |
| loop delay | <= 80 cycles | 66 cycles (`bench_loop_delay_cycles`) | sign-off, bench |
| filter update of 16 bunches | <= 512 cycles | 512 cycles (`bench_filter_update_cycles`) | sign-off, bench |
| size | about 75,000 cells, at most 112,500 logic cells after synthesis | 85,082 cells after synthesis, 82,104 without the mapper's buffers, 11,615 flops, 162 clock gates; 82,102 logic cells and 108,833 placed cells in `7_eco`, which sign-off's size check passes; 82,256 logic cells in the synthesized netlist of f7ddd4c, which it passes against 112,500 | synthesis; sign-off size, and `signoff run --only size` on f7ddd4c |
| die area | 5.20 to 5.22 mm2 | 5.210 mm2 (die 2790.24 x 1867.32 um, core 2760.48 x 1837.08 um) | sign-off of `7_eco` |
| utilization | 53% | 54.5% (cells 1.722 mm2 and macros 1.042 mm2 over a 5.071 mm2 core) | sign-off of `7_eco` |
| static IR at virus power | <= 1.6% per rail (2% at 1.25 times) | VDD 0.69% (8.26 mV at the free tree's clock buffer between the history macros), VSS 0.55% (6.58 mV), at 68.88 mW ([VDD after](doc/images/ir_after_VDD.png), [VSS after](doc/images/ir_after_VSS.png)) | sign-off of `7_eco` |
| idle standard-cell power | <= 15% of virus | **open:** 17.35% (idle 10.531 mW, virus 60.690 mW, on the final netlist with sign-off's typical parasitics; clock network 4.74, registers 4.22, logic 1.57 mW of the idle figure; 676 flops clocked above 24 MHz in idle) | `make idle-power` on `7_eco` |
| routing and antennas | clean | 0 router violations, 0 antenna violations | `7_1_eco`; sign-off routing and antenna |
| DRC | clean | clean: 0 markers from 862 rules of the kit's decks in 3,714 s; metal density not checked, since the flow adds no metal fill, and the macros are black boxes to the deck | sign-off of `7_eco` |
| LVS | clean | clean: 312,054 instances, 109,310 nets and 181 ports compared, 0 opens and 0 shorts, the macros as black boxes | sign-off of `7_eco` |
| gate simulation, equivalence, crossings, structure, grid | pass | pass | sign-off of `7_eco` |
| bench coverage | 90% of lines and branches | 98.7% of lines, 96.1% of branches | sign-off, coverage |
| mutants | 26 of 30, 14 of 20 | 30 of 30 and 20 of 20 with the root-gate bench; 28 of 30 and 20 of 20 by the design's own bench alone | sign-off, mutants |
| faults | each caught | 10 of 10 fault patches caught by the bench run each names | sign-off, faults |
| scan shift, reset X | pass | 9 of 9 chains intact on the final netlist; no control output unknown after any reset | `make scan-shift`, `make reset-x` |
| hand-off views | read back | 49 readback items passed and none failed: Liberty models at slow, typical and fast against the block, the netlist, SPEF, each mode's SDC, the LEF and the GDS | `make views` |

## Closed and open

Closed at the release: hold in every mode and corner, the electrical
limits, the clock checks, static IR, the loop delay and filter throughput,
size and outline, routing, antennas, DRC, LVS, equivalence, gate
simulation, crossings, coverage and mutants, scan shift, reset X and the
hand-off views with their readback.

Open at the release, each in [signoff/pending](signoff/pending):

- Setup misses by 0.131 ns at slow in func and mbist, at 42 register
  inputs inside the block and at no port. Three endpoints run from the
  register bank's `harmonic_minus1` into the phase gain's pair sum, 868 um
  away, where the active mask is decoded and feeds the adders in the same
  cycle (7.1 ns of cells). The other 39 are the history macros' read data
  into their BIST read registers, whose clock the tree delays by 1.6 ns (14
  and 15 buffers) because port A's address and enables come through the
  slot arbitration in the macros' own cycle.
- Idle standard-cell power is 17.35% of the virus run's against 15%. Root
  gates, leaf gates, smaller tree buffers and the macro gates took it from
  27.5% to between 16.36% and 19.10% over the builds. Of the 10.5 mW left
  in idle, the clock network takes 4.74 mW, and the flops that keep their
  clock belong to the DDS channels, the LO and the counters that must run
  in idle.

Known weaknesses of the verification, with their reasons:

- The BIST_EN assertion is not judged while `rst_n` is low, because a core
  reset in mid-March switches BIST_EN one edge after an access (the design
  review, finding R9).
- The radial run's two timed CONTROL writes must land on their exact cycle
  (the testbench notes).
- The design's own bench alone catches 27 of the 30 mutants of the first
  draw on the main branch. The other three are caught only by the second
  bench, which binds a check onto the root clock gates (the testbench
  notes). One of them holds the ramp table request high at the link's
  reset gate, which keeps the ramp clock open and changes no port.
- The ramp engines' term in the enable of the frequency sum's clock cannot
  be seen at the ports: ``clk_filt`` opens in the cycle after every ramp
  request and keeps the sum's window open as well, so a mutant that drops
  the term would survive every test (the design review, finding C1).
- A table word met by a reset as it is asserted is undefined, and no test
  covers that case (the design review, finding C9).
- No bench case places a `HARMONIC` write or a rise of the radial loop
  enable within a few cycles of a radial add. The reference model's rules
  for both were compared with the RTL only in trial copies of the `radial`
  run, with a latch in place of the kit's clock gate cell.
- Each reset reaches the other half of the link through a capture flop and
  two stages, so that no flop takes part of a strobe or of a transfer. A
  zero-delay bench cannot show such a partial capture, so the `resets` run
  checks the outcomes and the edge on which each reset arrives, and the
  argument that a stale FIFO word never leaves the decoder rests on an
  edge count (the testbench notes, section Resets at the link). The clear
  of the decoder's flops is not timed, and the strobes into the core are
  gated with the reset flops to keep them on timed paths.
- Above the top bucket rate, or with `WINDOW_PHASE` changed less than 12
  cycles apart, a window can end while another waits, and the window being
  issued loses its last phasors. If that is the right phasor of bunch 0,
  the RTL adds the rest of the turn onto the previous turn's radial sums.
  No bench run covers that case with the radial loop on (the `filter` run
  overloads the integrator with the radial loop off), so the reference
  model's radial sums there were never compared with the RTL.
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
| `make ci` | the test command: bench, coverage and mutants in sign-off, the model's self-test, the proof that the filter's wake equals port A's write bit (and its failure on a wake that is never set), the flow through placement and scan stitching, `signoff run --early` on the placed database, and the floorplan and scan check with its three fault cases (an ADC pin on the wrong edge, a ramp engine register away from its table, a ramp table off its core edge) |
| `make synth`, `floorplan`, `pdn`, `place`, `grt` | the flow to global route, a database per stage in `build/kenitra_bpc/` |
| `make ramp-counts`, `mouths`, `congestion` | the nets and cells each ramp table needs at its pin edge, the global route's use in front of each table and in each row gap, and a congestion map of the global route |
| `make scan cts route final eco` | scan stitching, clock tree and repair, detailed route, final files, and the scripted ECO stages (clock tree, then timing) |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC, each read back by the tool that consumes it |
| `make picture`, `unit-picture`, `irmap` | the pictures of the released database (its layout, and its placement by unit with the ten worst setup paths at slow) and the IR map of each rail from the last sign-off run |
| `make checks`, `check-faults` | the project's own checks (scan shift, reset X, idle power, clock report) and the fault case of each |
| `make signoff` | everything from a clean checkout to GDS, then `signoff run`, the views, the own checks and the IR maps |

A stage reruns only when the content of its inputs changes. `build/` may be
a link to a cache folder. On 15 cores, the release run of release 1.1
(`make signoff` from a clean clone) reached sign-off's verdict after
2 h 51 min, 62 min of it in sign-off's DRC, and ended with the own checks
and maps after 3 h 20 min. Bench, synthesis and placement runs of other
work shared the machine during its first hour. `make signoff` exits with
an error while sign-off or any own check is open, as it is at release 1.1.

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
