Second full pass: pin buffers, useful skew and the wider grid
=============================================================

This pass rebuilt the block with ``make signoff`` in a fresh clone, from
synthesis to the released database ``7_eco`` and a full sign-off run with
``--record``. It took the fixes that the first pass asked for
(runs/first_full_pass.rst). The run was restarted twice at a flow fix,
once in placement and once in the tree stage, and each time only the stages
whose inputs had changed ran again. The RTL is that of the first pass plus
the gating of 9e7c2ef to 0d93674 (specification, RTL freeze).

Changes
-------

- Outline from the routed area. At 53%, 1.651 mm2 of cells and 1.042 mm2
  of macros need 5.08 mm2, so the core is now 2760.5 x 1837.1 um and the
  die 2790.2 x 1867.3 um (``LOGIC_AREA_UM2``).
- A buffer at every driven SRAM pin (``flow/macro_buffers.tcl``), 1,998 in
  all, placed beside the macro edge after global placement and held FIRM.
  With dont_touch instead, the repair after the tree stopped with RSZ-3006.
- Clock nets with more than 8 loads are split after the tree builder
  (14 buffers). The link FIFO word gates had driven 32 loads and the
  hand-built root 9.
- Useful skew at the history macros' write port. After the tree its inputs
  missed setup by 1.23 and 1.34 ns while its read data kept 1.40 and
  1.74 ns. The tree stage put 8 and 11 buffers in front of the two A_CLK
  pins, which left the inputs at -0.31 and -0.08 ns and the outputs at
  +0.38 and +0.33 ns before repair.
- TopMetal1 straps of 6 um and TopMetal2 straps of 8 um, against 2.2 um.
- Detailed routing on 12 threads.

Flow figures
------------

===============================================  ==================  ==================
stage                                            first pass          this pass
===============================================  ==================  ==================
cells after synthesis, without ABC buffers       75,264              74,649
setup after the tree and repair (slow)           -1.083 ns           -0.454 ns
register clock spread after repair (slow)        1.17 ns             0.97 ns
global route overflow                            165                 53
detailed route, violations / time                0 / 85 min (8 th.)  0 / 51 min (12 th.)
antenna nets after the first route               161                 187
ECO start, setup on extracted parasitics         -7.32 ns            -2.91 ns
ECO repairs                                      84 buffers, 98      9 buffers, 16
                                                 upsized, 470 hold   resized, 51
                                                 buffers             upsized, 86 pin
                                                                     swaps, 570 hold
                                                                     buffers
ECO estimate after repair                        -0.92 ns            -0.031 ns
cells in the released database                   97,213 (6_final)    99,894 (7_eco)
utilization (cells and macros over the core)     56.2%               53.8%
===============================================  ==================  ==================

The global route's 53 overflows sit on Metal3 (14) and Metal5 (36), and the
route took 16 minutes. The ECO took 39 minutes, with one antenna round
(6 nets to none).

Sign-off of ``7_eco``
---------------------

The full run (``make signoff``) gave these figures. The lines are from its
log::

    FAIL  ir           2 of 3 items passed, 1425 s
            fail pending/*: nothing fails under the pending row kenitra_bpc:ir: remove the row
    OPEN  slack        49 of 57 items passed, 593 s
            fail setup/func/slow_1p08V_125C: -0.34726 ns (at least 0), u_detector.detector_edge$_DFF_PN0_/Q
                 to u_gate_filter.u_cell/GATE; 61 of 24105 endpoints miss, by 7.562 ns in all
            fail hold/func/fast_1p32V_m40C: -0.026788 ns (at least 0), scan_in[5] to
                 u_fir.accumulator[18]$_DFFE_PN0P_/SCD; 1 of 24068 endpoints miss

===============================  ===============================  ===============================
check                            first pass (``7_eco``)           this pass (``7_eco``)
===============================  ===============================  ===============================
setup, slow, func and mbist      -0.957 ns, 56 endpoints          -0.347 ns, 61 endpoints,
                                                                  TNS -7.56 ns
hold                             met                              -0.027 ns fast, -0.001 ns typ,
                                                                  one endpoint (scan_in[5])
slew, slow                       277 pins (A_DIN 4.49 ns          4 pins (4.89 ns against
                                 against 0.595 ns)                2.507 ns, no macro pin)
capacitance, slow                91 pins (A_DOUT 318 fF           17 pins (700 fF against
                                 against 64 fF)                   600 fF at two buffers)
fanout                           6 pins (32 at the FIFO gates)    none
clock-pin slew, typical          423 ps at 7 registers            374 ps at 14 registers
port register skew               met                              0.748 ns against 0.5 ns
                                                                  (gain_reg_rdata[7])
static IR at virus power         VDD 2.70%, VSS 2.38%             VDD 0.87% (10.4 mV at the
                                                                  east edge), VSS 0.80%
                                                                  (9.6 mV at mid-core)
===============================  ===============================  ===============================

Worst slack by mode and corner (ns):

=====  ============  ============  ============
mode   corner        setup         hold
=====  ============  ============  ============
func   slow          -0.347        +0.018
func   typical       +2.729        -0.001
func   fast          +3.145        -0.027
shift  slow          +5.878        +0.018
shift  typical       +6.873        -0.001
shift  fast          +7.408        -0.027
mbist  slow          -0.347        +0.018
mbist  typical       +2.729        -0.001
mbist  fast          +3.145        -0.027
=====  ============  ============  ============

The static drop is now within the 1.6% limit on both rails. The smallest
drop on VDD, by a tap, fell from 18.2 mV to 4.8 mV.

The other checks passed: lock, design, bench (16 runs, loop delay 64 and
filter update 512 cycles), coverage (98.1% of lines, 95.6% of branches),
mutants (28 of 30 and 20 of 20), placement, size, structure, antenna, grid,
crossings, equivalence, macros, parasitics, corners, exceptions,
constrained, sdc, gate simulation on both netlists, power (83.9 mW at
virus), routing, LVS (298,199 instances, 100,228 nets) and rtl. DRC ran the
kit's 862 rules in 7,688 s with no marker. Metal density was not checked.
The verdict was::

    SIGNOFF FAIL kenitra_bpc (not signed off): 25 passed; failed: ir, record; open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

Both failures are pending rows under which nothing failed any more. ``ir``
passed, and ``record`` wrote the new figures without comparing them. The
rows are removed.

Own checks on the final netlist
-------------------------------

``make checks check-faults`` ran beside the sign-off run, on the released
netlist with sign-off's typical parasitics. In ``make signoff`` itself the
same checks ran after the sign-off run, and the idle check stopped with a
TypeError there: the sign-off report now held power figures, and the
check's comparison with them had never run before. Once fixed (50daecb),
``make idle-power idle-power-fault`` was run again on the same database.

===============================  ===========================================
check                            result
===============================  ===========================================
scan shift                       9 of 9 chains intact
reset X                          no control output unknown after any reset
clock report, slow               clk registers 1.92 to 3.66 ns, macros 1.18
                                 to 2.88 ns, link_clk 1.72 to 2.24 ns, tck
                                 0.82 to 1.17 ns
utilization                      53.8%
idle power                       21.00% (idle 15.49 mW, virus 73.74 mW;
                                 clock network 8.91 mW in idle, 828 flops
                                 clocked), against 27.54% in the first pass
===============================  ===========================================

Each check failed on its fault case. With the outline sized for the routed
database, the placed database sits at 49.5%, so the floorplan check in CI
now only holds placement at or below 55%, and the clock report holds the
released database to 53 +/- 2%. That new limit passed on ``7_eco`` (53.8%)
and failed on the first pass's ``6_final`` (56.2%). The register clock spread grew from
0.97 ns on placement estimates to 1.74 ns on extracted parasitics.

A second ECO round on ``7_eco`` was tried in a scratch folder. It started
at -0.414 ns on the flow's own extraction and stopped in setup repair with
RSZ-0074, because the resizer found no tree in the global routes of a
rerouted net. The ECO stage therefore runs once.

Open
----

- Setup. The five worst paths of the report are the filter root gate's
  enable from ``u_detector.detector_edge`` (-0.347 ns; the gate sees an
  early clock at the root, the flop is clocked about 2 ns later), the
  register read-back from ``g_dds[0].u_dds.tbl_addr`` to
  ``fir_reg_rdata[10]`` (-0.325 ns), ``g_ramp[2].u_ramp.tbl_ack`` to
  ``u_link.tx_word[0]`` (-0.290 ns) and DDS 1's phase accumulator
  (-0.275 and -0.264 ns).
- The hold miss is at a scan input. The flow's timing of ``7_eco`` on its
  own extraction read the worst fast-corner hold as +0.011 ns, against
  -0.027 ns in sign-off.
- The register clock spread. Grouped by the root gate above them, the
  trees' mean arrivals lie within 2.88 to 3.12 ns at slow, but inside a tree
  they spread by up to 0.7 ns (history 2.94 to 3.66 ns, filter 2.71 to
  3.39 ns, ramp engines 2.76 to 3.46 ns), and the register bus tree reaches
  down to 2.18 ns.
- The remaining clock-pin slews sit on one leaf of the free tree (five flops
  behind ``clkbuf_5_4_0_clk_root_free_regs``, among them
  ``u_phase_gain.phase_loop_enable_seen``) and on leaves like it.
