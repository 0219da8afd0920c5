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

The layout above is the routed database (`6_final`) of the RTL at this
commit, which carries changes made after the freeze at da22b45 for
timing and idle power, each with its report (specification, RTL freeze).
The block is not signed off. The table gives each target of the
specification against the latest measured figure and the run that made it;
the records are in [runs/](runs/), the open items in
[signoff/pending](signoff/pending).

| target (specification) | limit | measured | run |
| --- | --- | --- | --- |
| core clock, slow corner, setup | 8.333 ns, WNS >= 0 | -0.957 ns, 56 endpoints, TNS -11.6 ns in func and mbist on the released database after the ECO; -8.71 ns before it (long routes behind small drivers); placed -0.05 ns | sign-off of `7_eco` (timing, layout); full sign-off of `6_final`; `4_place` |
| hold, slow and fast | >= 0 | met in every mode and corner after the ECO; -0.258 / -0.272 ns before it | sign-off of `7_eco`; sign-off of `6_final` |
| placed setup by mode (slow, stitched) | aim -0.42 ns | func -0.15 ns, shift +2.69 ns, mbist -0.15 ns | `make place-modes` |
| loop delay | <= 80 cycles | 64 cycles (`bench_loop_delay_cycles`) | sign-off, bench |
| filter update of 16 bunches | <= 512 cycles | 512 cycles (`bench_filter_update_cycles`) | sign-off, bench |
| size | about 32,000 cells (ceiling 64,000) | 75,264 cells after synthesis without ABC's buffers, 11,323 flops, `CORDIC_STAGES` = 6; 97,213 cells after routing; sign-off's size check passes | synthesis; `6_final` |
| utilization | 53% | 52% placed, 56.2% routed (cells and macros over the core) | `4_place`; `6_final` |
| outline | 1.5:1 | die 2711.52 x 1818.18 um, core 2681.76 x 1787.94 um | floorplan |
| routing | clean | 0 router violations, 0 antenna violations; 5.49 m of wire, 696,000 vias | `6_2_route`; sign-off routing and antenna |
| bench coverage | 90% lines and branches | 98.1% / 95.6% | sign-off, coverage |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | sign-off, mutants |
| gate simulation, equivalence, crossings, structure | pass | pass (bench on both netlists, final netlist equal to the synthesized one and to the RTL) | full sign-off of `6_final` |
| electrical, clock slew | Liberty and SDC limits | 277 slew and 91 capacitance misses at slow (ramp table A_DIN 4.49 ns against 0.595 ns, A_DOUT 318 fF against 64 fF), fanout 32 at two gated clocks, clock-pin slew 423 ps at 7 registers | sign-off of `7_eco` |
| static IR at virus power | <= 1.6% per rail | VDD 2.70%, VSS 2.38%, both at the east edge ([VDD](doc/images/ir_before_VDD.png), [VSS](doc/images/ir_before_VSS.png)) | sign-off of `6_final` and `7_eco` |
| idle standard-cell power | <= 15% of virus | 27.5% on the final netlist with extracted parasitics (idle 21.5 mW, virus 78.1 mW of standard-cell power; 2,103 flops still clocked in idle) | `make idle-power` |
| scan shift, reset X | pass | 9 of 9 chains intact on the final netlist; no control output unknown after any reset | `make scan-shift`, `make reset-x` |
| DRC, LVS | clean | both clean (the kit's decks; metal density not checked, since the flow adds no metal fill) | full sign-off of `6_final` |

## Open work

- Timing is not closed. On the routed database, nets that run around the
  history row or into the ramp-table channels carried 0.3 to 0.6 pF behind
  single-strength drivers (slews up to 9.5 ns), which placement never saw.
  The ECO repaired most of them on extracted parasitics (setup from -8.71
  to -0.96 ns, hold met), but the ramp tables' A_DIN pins (slew limit
  0.595 ns) and A_DOUT pins (64 fF) still see long wires. Buffers at every
  macro pin and a tree for every gated clock are the next flow changes.
- The full sign-off run ended FAIL because the pending list still named
  checks that now pass; the list now holds only what fails. The released
  database `7_eco` had the timing and layout checks only, and
  `runs/signoff.csv` (written by `signoff run --record`) holds the figures
  of the full run on `6_final`.
- The two link FIFO word gates added for idle power got no clock tree
  (fanout 32 against 8, clock slew 445 ps against 150 ps).
- Static IR drop is 2.70% on VDD and 2.38% on VSS against 1.6%, at the
  east edge by the sine column's clock buffers, not at the west edge that
  the plan expected.
- Idle standard-cell power is above 15% of the virus run. A further change
  on the branch `rtl_idle2` (ramp gate opened only by ramp-table requests,
  BIST read registers gated) brings the estimate without a tree from
  24.3% to 17.5%; it is not in the routed database.
- The block has 75,264 cells against the planned 32,000; `CORDIC_STAGES`
  is already at its smallest accepted value.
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
| `make scan cts route final eco` | scan stitching, clock tree and repair, detailed route, final files, and the scripted ECO |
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
