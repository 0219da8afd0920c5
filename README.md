# Kenitra-BPC

Kenitra-BPC is the beam phase and radial loop controller core of a heavy-ion
synchrotron's low-level RF ASIC, one per ring, in IHP SG13G2 at 120 MHz. It
mixes four 14-bit ADC streams with a common LO, measures the phase and
magnitude of up to 16 bunches with double-rotation CORDICs, filters each
bunch's beam-minus-gap phase with a programmed 64-tap FIR, closes a radial
PI loop on (L-R)/(L+R), and adds both corrections to ramp-interpolated
frequencies that drive four DDS channels and the LO. A 16-bit packet link
configures it, a TAP runs memory BIST, and the block holds 12 SRAM macros.

![Routed block](doc/images/layout.png)

The layout above is the released database (`7_eco`) of the RTL at this
commit, which carries changes made after the freeze at da22b45 for
timing and idle power, each with its report (specification, RTL freeze).
The block is not signed off: its sign-off run ended SIGNOFF OPEN, with 27 checks passed and setup and electrical open on the pending list. The table gives each target of
the specification against the latest measured figure and the run that made
it. Unless the run says otherwise, the figures are from `make signoff` in a
fresh clone (runs/third_full_pass.rst), whose sign-off run wrote
[runs/signoff.csv](runs/signoff.csv). The open items are in
[signoff/pending](signoff/pending).

| target (specification) | limit | measured | run |
| --- | --- | --- | --- |
| core clock, slow corner, setup | 8.333 ns, WNS >= 0 | -0.263 ns in func and mbist, 25 endpoints, TNS -2.68 ns (worst DDS 1's phase accumulator); -0.347 ns in the second pass | sign-off of `7_eco` |
| hold, slow, typical and fast | >= 0 | met in every mode and corner | sign-off of `7_eco` |
| loop delay | <= 80 cycles | 64 cycles (`bench_loop_delay_cycles`) | sign-off, bench |
| filter update of 16 bunches | <= 512 cycles | 512 cycles (`bench_filter_update_cycles`) | sign-off, bench |
| size | about 32,000 cells (ceiling 64,000) | 74,649 cells after synthesis without ABC's buffers, 11,323 flops, `CORDIC_STAGES` = 6; 99,943 cells in `7_eco`; sign-off's size check passes | synthesis; `7_eco` |
| utilization | 53% | 53.8% (cells 1.689 mm2 and macros 1.042 mm2 over a 5.071 mm2 core) | `7_eco`, `make clock-report` |
| outline | 1.5:1 | die 2790.24 x 1867.32 um, core 2760.48 x 1837.08 um, from the first pass's routed area at 53% | floorplan |
| routing | clean | 0 router violations, 0 antenna violations | `6_2_route`, `7_1_eco`; sign-off routing and antenna |
| bench coverage | 90% lines and branches | 98.1% of lines, 95.6% of branches | sign-off, coverage |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 (two survivors that no port shows, see below) | sign-off, mutants |
| gate simulation, equivalence, crossings, structure, LVS | pass | pass; LVS compared 298,172 instances, 100,269 nets and 181 ports | sign-off of `7_eco` |
| electrical | Liberty and SDC limits | 2 slew pins (4.906 ns against 2.507 ns at one two-pin net) and 6 capacitance pins (348.7 fF against 300 fF) at slow, none at a macro pin; fanout met | sign-off of `7_eco` |
| clocks | 150 ps clock-pin slew, 0.5 ns port register skew | met: worst clock-pin slew 112.9 ps at typical, port register skew 0.324 ns (374 ps and 0.748 ns in the second pass) | sign-off of `7_eco` |
| static IR at virus power | <= 1.6% per rail | VDD 0.87% (10.39 mV at 2773, 881 um), VSS 0.80% (9.63 mV at 1341, 877 um); 2.70% and 2.38% in the first pass ([VDD before](doc/images/ir_before_VDD.png), [VDD after](doc/images/ir_after_VDD.png), [VSS before](doc/images/ir_before_VSS.png), [VSS after](doc/images/ir_after_VSS.png)) | sign-off of `7_eco` |
| idle standard-cell power | <= 15% of virus | 21.01% on the final netlist with sign-off's typical parasitics (idle 15.497 mW, virus 73.760 mW; clock network 8.92 mW of the idle figure; 828 flops clocked in idle) | `make idle-power` on `7_eco` |
| scan shift, reset X | pass | 9 of 9 chains intact on the final netlist; no control output unknown after any reset | `make scan-shift`, `make reset-x` |
| DRC | clean | clean, 862 rules of the kit's decks in 4,435 s (metal density not checked, since the flow adds no metal fill; the macros are black boxes to the deck) | sign-off of `7_eco` |

## Open work

- Setup misses by 0.26 ns at 25 endpoints: DDS 1's phase accumulator (10
  endpoints), the detector's integrator (6), the phase loop's pair sum (4),
  ramp 2's value (4) and the frequency sum (1); all 25 are register inputs,
  none a port. The ECO sizes cells and swaps pins but does not buffer, and
  its own estimate after repair was -0.216 ns.
- The flow and sign-off time the cells on different revisions of the kit's
  Liberty. The flow reads the kit's own views (revision 0.1.4), sign-off's
  default corners the flow platform's copies (revision 0.1.3), and the
  newer views are 2 to 6% slower per cell. On the released database the
  flow reads setup at -0.630 ns where sign-off reads -0.263 ns, on the same
  parasitics. Sign-off should judge the newer views (a corner's `lib` in
  the sign-off configuration), which would put setup near -0.63 ns.
- Electrical misses at 8 pins: one two-pin net whose pins lie 150 um apart
  carries 276 fF once routed and reaches 4.9 ns of slew behind a NAND4 of
  the smallest size, and 6 drivers are up to 16% over their capacitance
  limit. The ECO's `repair_design` counts these misses on the extracted
  parasitics but judges its own repairs on wire-load estimates (EST-0027),
  on which the long net looks short, so it leaves it alone; a buffer at the
  driver of each such net, placed by the ECO itself, is the next step.
- Idle standard-cell power is over 15% (table above). Further gating on the
  branch `idle3` (decoder, FIFO pointers, LO window, DDS handshakes, link
  framing; 621 flops clocked in idle) brings the estimate without a tree
  from 17.45% to 15.62%. The DDS channels and the LO, which must run in
  idle, take about 12% of the virus figure by themselves, so the clock
  network in idle is the part left to work on. Of its 8.92 mW in idle,
  443 clock cells that still toggle take 8.57 mW, and the tree's
  `sg13g2_buf_16` cells alone 8.04 mW: the tree builder chose the largest
  buffer at every level, so smaller tree buffers are the next step.
- The block has 74,649 cells against the planned 32,000; `CORDIC_STAGES`
  is already at its smallest accepted value.
- Two mutants survive: `sum_wake_seen[1]` stuck at 1 keeps the frequency
  sum's clock open, and a history wrapper's functional read enable held
  during writes reads a word that nothing takes. Neither changes a port,
  and the bench sees only the ports (tb/README.rst).
- The BIST_EN assertion is not judged while `rst_n` is low: a core reset
  in mid-March switches BIST_EN one edge after an access
  (doc/design_review.rst, R9).

## Using the repository

The tools the project needs are those of the `chip` machine: Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, the
IHP SG13G2 kit under `$PDK_ROOT`, and the `signoff` command, which is the
project's sign-off. Only `SIGNOFF PASS` from `signoff run
signoff/kenitra_bpc.toml` signs the block off.

| command | what it does |
| --- | --- |
| `make ci` | the test command: bench, coverage and mutants in sign-off, the model's self-test, the flow through placement and scan stitching, `signoff run --early` on the placed database, and the floorplan and scan check with its fault case |
| `make synth`, `floorplan`, `pdn`, `place`, `grt` | the flow to global route, a database per stage in `build/kenitra_bpc/` |
| `make scan cts route final eco` | scan stitching, clock tree and repair, detailed route, final files, and the scripted ECO stages (clock tree, then timing) |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make signoff` | everything from a clean checkout to GDS, then `signoff run` and the project's own checks |

A stage reruns only when the content of its inputs changes. `build/` may be
a link to a cache folder.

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
