=============================
Kenitra-BPC integration notes
=============================

Kenitra-BPC is delivered as one flat hard block, ``kenitra_bpc``, for the
chip's IHP SG13G2 top level. The die is 2790.24 x 1867.32 um (core
2760.48 x 1837.08 um), a 1.5:1 rectangle fixed at RTL freeze. Its signal
pins sit on the edge that faces the circuit they connect to, and each supply
rail enters at five taps on TopMetal2. These notes give what the chip team
needs to place the block, feed it, clock it, test it and time it. The
behaviour at the pins is specified in the interface specification.

Figures marked "fourth pass" come from the release run, the fourth routed
pass: from the sign-off run on its released database (``7_eco``), recorded
in the run record Fourth full pass and in the sign-off report of that run,
and from the project's own checks on the same database. Figures marked
"views readback" come from the readback that ``make views`` runs on the
hand-off views of that same database.

Outline and pins
================

Signals route on Metal1 to Metal5 inside the block. Every signal pin is a
0.24 x 1.0 um rectangle at the die edge, on Metal3 on the west and east
edges and on Metal4 on the north and south edges. Positions are measured
from the south-west corner of the die and are exact in the LEF.

.. list-table::
   :header-rows: 1
   :widths: 8 10 50 8 24

   * - side
     - layer
     - pins
     - count
     - span along the edge (um)
   * - west
     - Metal3
     - ``adc_beam[13:0]``, ``adc_gap[13:0]``, ``adc_left[13:0]``,
       ``adc_right[13:0]``, from south to north
     - 56
     - y 814.8 to 1052.5
   * - east
     - Metal3
     - ``dac3_data[13:0]``, ``dac2_data[13:0]``, ``dac1_data[13:0]``,
       ``dac0_data[13:0]``, from south to north, each bus beside its sine
       macro
     - 56
     - y 374.2 to 1153.3
   * - north
     - Metal4
     - ``link_rx_data[15:0]``, ``link_rx_last``, ``link_rx_ready``,
       ``link_rx_valid``, ``link_tx_data[15:0]``, ``link_tx_last``,
       ``link_tx_ready``, ``link_tx_valid``, from west to east
     - 38
     - x 1306.1 to 1483.7
   * - south
     - Metal4
     - ``scan_in[8:0]``, ``scan_en``, ``test_mode``, ``link_rst_n``,
       ``link_clk``, ``clk``, ``rst_n``, ``tck``, ``trst_n``, ``tms``,
       ``tdi``, ``tdo``, ``scan_out[8:0]``, from west to east
     - 29
     - x 1322.9 to 1476.5

Supply
======

Each rail has five taps on TopMetal2 and no other supply pin. Two taps sit
on the north edge and two on the south edge, at one quarter and three
quarters of the width, and one on the west edge at half the height. The
north and south taps are 6 x 6 um and the west taps 6 x 8 um.

The currents are those of the sign-off IR analysis at the power-virus
workload (fourth pass), where the block drew 67.7 mW at 1.2 V, 11.5 mW of
it in the macros. Each tap's current is the sum of the currents leaving its
node in that analysis. Idle currents per tap were not analysed. In the idle
run of the same pass the standard cells drew 10.8 mW (9.0 mA per rail), and
the macros' idle power was not measured.

========  =======================  ===============  ===============
rail      tap (centre, um)         edge             virus (mA)
========  =======================  ===============  ===============
VDD       676.38, 1864.32          north            9.76
VDD       2112.78, 1864.32         north            10.88
VDD       676.38, 3.00             south            8.76
VDD       2112.78, 3.00            south            9.20
VDD       3.00, 903.42             west             17.82
VDD       all five                                  56.42
VSS       714.18, 1864.32          north            9.22
VSS       2074.98, 1864.32         north            10.47
VSS       714.18, 3.00             south            8.97
VSS       2074.98, 3.00            south            9.43
VSS       3.00, 941.22             west             18.34
VSS       all five                                  56.43
========  =======================  ===============  ===============

The grid uses Metal1 rails along the rows, TopMetal1 straps of 6 um running
north to south and TopMetal2 straps of 8 um running west to east, each rail
on a 75.6 um pitch, and Metal5 straps of 1.8 um on a 24 um pitch over the
macros. The TopMetal1 and TopMetal2 straps run to the die edge. The chip's
straps must land on the taps and nowhere else, because sign-off took the
taps as the only sources.

The static IR limit is 2% per rail at 1.25 times the power-virus power,
which is 1.6% at the virus power itself. The block is signed off flat with
its taps as ideal sources, and it drops 0.68% on VDD and 1.20% on VSS
(fourth pass). The whole 2% is spent inside this block, so the chip grid,
pads and package must hold the taps at nominal voltage within their own
allowance, because any drop up to the taps adds to the block's.

Keep-outs
=========

The abstract obstructs Metal1 to Metal5 over the whole block, so no chip
wire or cell may enter the outline on those layers. On TopMetal1 and
TopMetal2 it obstructs only the grid straps, and the chip may route over
the block between them. The block's straps end at the die edge, so chip
shapes on TopMetal1 and TopMetal2 keep the kit's spacing from the edge
wherever a strap ends there. Each signal pin is reached from outside the
edge on its own layer, so the chip must leave routing room along the four
pin spans above.

Clocks
======

All three clocks enter at the south edge and are asynchronous to each
other. The block contains no PLL, divider or clock mux.

============  =========================  ================  ==========
clock         source                     func and mbist    shift
============  =========================  ================  ==========
``clk``       ADC sample clock pad       8.333 ns          40 ns
``link_clk``  link clock pad             20 ns             40 ns
``tck``       JTAG pad                   50 ns             50 ns
============  =========================  ================  ==========

``clk`` must be the clock on which the ADCs launch their samples and the
DACs capture theirs, because the budgets below are counted from it. The
block's own tree runs from the south pin to a root near the middle of the
core. The mean register arrival from each clock pin was as follows (fourth
pass). The hand-off models give each tree as a range from its earliest to
its latest sink, for ``clk`` 1.20 to 3.29 ns at slow and 0.55 to 1.35 ns at
fast, the earliest being the macros' branch.

============  ===========  ===========  ===========
clock         slow (ns)    typical      fast
============  ===========  ===========  ===========
``clk``       2.86         1.78         1.17
``link_clk``  1.93         1.24         0.85
``tck``       0.99         0.62         0.42
============  ===========  ===========  ===========

Resets
======

Every reset is active low and may be asserted at any time without regard to
its clock. ``rst_n`` and ``link_rst_n`` are released through a synchronizer
in their own domain. ``trst_n`` acts directly on the TAP, so ``tms`` must be
high while it rises. No order between the three is required at power-up,
and each may also be used alone.

================  ==============================================================
reset alone       effect
================  ==============================================================
``rst_n``         every ``clk`` register to its reset value, DAC outputs to
                  mid-scale (8192), ramp engines stopped, a memory BIST run
                  aborted, the link FIFOs, decoder and encoder cleared. Table
                  contents are kept.
``link_rst_n``    the link FIFOs, decoder, encoder and packet state cleared.
                  Registers, tables and the signal path are untouched.
``trst_n``        the TAP to Test-Logic-Reset with IDCODE selected, and a
                  memory BIST run aborted. The rest of the core is untouched.
================  ==============================================================

Inside the link each reset reaches the other clock's half on that clock's
own edges, two edges after it is asserted. A core reset therefore leaves
the link ports working for two more ``link_clk`` edges, and a link reset
stops the packet decoder two ``clk`` edges after it is asserted.
``link_rx_ready`` is low from then until both halves are out of reset, so
no word is accepted while the link's own logic is in reset. The exact
rules, including a request cut by a reset, are in the interface
specification, section Resets. Table contents are undefined after power-up
and after a memory BIST run, so the host must load every table before it
starts the ramps.

Test
====

``test_mode`` is a static pin. It is 0 in normal operation and 1 in scan and
memory BIST. It bypasses the reset synchronizers, so in both test modes
``rst_n`` and ``link_rst_n`` drive the flops directly and must be held high
while the clocks run. The tester changes ``test_mode`` only with the clocks
stopped.

========  ===============  =============
mode      ``test_mode``    ``scan_en``
========  ===============  =============
func      0                0
shift     1                1
mbist     1                0
========  ===============  =============

Scan
----

Every flop except the TAP's is on one of nine chains, stitched by location
in the released database. A chain never mixes clock domains. Shift runs at
25 MHz on both ``clk`` and ``link_clk``, with the clock gates held open by
``scan_en``.

=======  ============  ==========================  ======  ================
chain    clock         ports                       flops   load at 25 MHz
=======  ============  ==========================  ======  ================
0 to 7   ``clk``       ``scan_in[i]``,             1,379   55.2 us
                       ``scan_out[i]``             or
                                                   1,380
8        ``link_clk``  ``scan_in[8]``,             199     8.0 us
                       ``scan_out[8]``
=======  ============  ==========================  ======  ================

Every chain passes a shift simulation on the released netlist (fourth pass).

Memory BIST
-----------

Memory BIST runs March C- at 120 MHz on all 12 macros, started and read
through the TAP. The codes and register bits are in the interface
specification, section Test access port. A run goes as follows:

#. Set ``test_mode`` to 1 and ``scan_en`` to 0, hold ``rst_n`` and
   ``link_rst_n`` high, and run ``clk`` at 8.333 ns.
#. Pulse ``trst_n`` low with ``tms`` high, which selects IDCODE.
#. Load the instruction MBIST_CTRL (0x8) and shift 0b01 into its data
   register. The rise of the run bit in Update-DR starts the run.
#. Wait at least 10,500 ``clk`` cycles (87 us).
#. Load MBIST_STATUS (0x9) and shift out its 14 bits. ``done`` (bit 0) must
   be 1 and the fail bits 13:2 must be 0.

For a second run with the diagnostic bit set, load MBIST_CTRL again and
shift 0b00 and then 0b11, because the run bit is still 1 from step 3. That
run must set every fail bit, which proves the comparators. A TAP reset or a
fall of ``test_mode`` aborts a run. BIST overwrites every table.

Port timing
===========

The budgets are the external part of each period, given as input or output
delay against the clock of the port and counted from the mean register
arrival of that clock. The block is timed with inputs driven by
sg13g2_buf_4 and outputs loaded with 50 fF. Every budget has a minimum of
0 ns for hold.

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - ports
     - clock
     - func and mbist
     - shift
   * - ``adc_*``
     - ``clk``
     - input 3.3 ns
     - input 3.3 ns
   * - ``dac*``
     - ``clk``
     - output 3.75 ns
     - output 3.75 ns
   * - ``link_rx_*``, ``link_tx_*``
     - ``link_clk``
     - 7.2 ns each way
     - 7.2 ns each way
   * - ``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en``, ``test_mode``
     - ``clk``
     - 4.17 ns
     - 20 ns
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``link_clk``
     - 10 ns
     - 20 ns
   * - ``tms``, ``tdi``
     - ``tck``
     - input 25 ns
     - input 25 ns
   * - ``tdo``
     - ``tck``
     - output 25 ns from the falling edge
     - output 25 ns from the falling edge

``tdo`` is launched on the falling edge of ``tck``, as IEEE 1149.1
requires, and the tester samples it on the next rising edge, so its budget
counts from the falling edge. The resets carry no external budget. Inside
the block their paths to the synchronizers are bounded at one core period.

Models against the block
------------------------

The readback in ``make views`` times a few representative ports twice on
each corner's parasitics: once on the Liberty model in a wrapper, and once
on the flat netlist with the kit's cell and SRAM Liberty and the corner's
SPEF. Both read the same port constraints, with each port's delay at 0 ns
against its clock at the pin and no uncertainty or derate, so the slack
gives the port's own setup and hold times and its clock-to-output times.
The readback fails when an input's setup or hold time differs by more than
0.05 ns between the two, or when an output's clock-to-output on the model
falls more than 0.05 ns short of the block's latest.

.. list-table:: Port times in ns, model against block (views readback)
   :header-rows: 1
   :widths: 18 22 10 10 10 10 10 10

   * - port
     - time
     - slow model
     - slow block
     - typical model
     - typical block
     - fast model
     - fast block
   * - ``adc_beam[0]``
     - setup
     - -1.617
     - -1.617
     - -1.005
     - -1.005
     - -0.668
     - -0.668
   * -
     - hold
     - 1.774
     - 1.774
     - 1.106
     - 1.106
     - 0.742
     - 0.742
   * - ``dac0_data[0]``
     - clock-to-output, latest
     - 3.382
     - 3.317
     - 2.110
     - 2.068
     - 1.408
     - 1.381
   * -
     - clock-to-output, earliest
     - 3.327
     - 3.218
     - 2.074
     - 2.000
     - 1.386
     - 1.329
   * - ``link_rx_data[0]``
     - setup
     - -0.894
     - -0.894
     - -0.607
     - -0.607
     - -0.446
     - -0.446
   * -
     - hold
     - 1.120
     - 1.120
     - 0.747
     - 0.747
     - 0.548
     - 0.548
   * - ``link_rx_ready``
     - clock-to-output, latest
     - 4.017
     - 3.958
     - 2.511
     - 2.466
     - 1.678
     - 1.653
   * -
     - clock-to-output, earliest
     - 4.003
     - 2.549
     - 2.496
     - 1.593
     - 1.659
     - 1.065
   * - ``link_tx_data[0]``
     - clock-to-output, latest
     - 2.399
     - 2.334
     - 1.539
     - 1.498
     - 1.056
     - 1.028
   * -
     - clock-to-output, earliest
     - 2.346
     - 2.245
     - 1.504
     - 1.434
     - 1.033
     - 0.981
   * - ``tdo``
     - clock-to-output, latest
     - 2.114
     - 2.082
     - 1.319
     - 1.298
     - 0.862
     - 0.848
   * -
     - clock-to-output, earliest
     - 2.055
     - 1.987
     - 1.277
     - 1.231
     - 0.843
     - 0.807

Setup and hold times of the inputs are the same on the model and the block
at every corner. At the outputs the model's latest clock-to-output is 0.01
to 0.07 ns later than the block's, which errs on the safe side for setup at
the receiver. A model holds one clock-to-output for each edge of an output,
so its earliest is close to its latest, while the block's earliest path can
be much shorter. On ``link_rx_ready`` the model's earliest is 1.45 ns late
at slow and 0.59 ns at fast, and on the DAC, link data and ``tdo`` outputs
0.04 to 0.12 ns. A chip that checks hold at the receivers of these outputs on the
models is optimistic by that much, so it should time those receivers on the
flat netlist, or take the block's earliest times from this table.

What was compared is the worst path through each listed port at each
corner, and also through ``adc_right[13]`` and ``dac3_data[13]``, which
agree in the same way. What was not compared is every other port, the
dependence on input slew and on output loads other than 50 fF, and the port
budgets with their reference registers, which a model cannot carry.

The same ports on the flat netlist under each mode's SDC at slow, with the
port budgets, uncertainty and 5% derate, have the following setup and hold
slack (views readback). In the same sessions the worst setup slack of the
whole block is -0.978 ns in func and mbist and +2.210 ns in shift, the same
as sign-off's on the released database (fourth pass).

======================  ================  ================  ================
port                    func (ns)         shift (ns)        mbist (ns)
======================  ================  ================  ================
``adc_beam[0]``         3.274 / 0.585     34.941 / 0.585    3.274 / 0.585
``dac0_data[0]``        3.767 / 0.426     35.434 / 0.426    3.767 / 0.426
``link_rx_data[0]``     11.095 / 0.434    31.095 / 0.434    11.095 / 0.434
``link_rx_ready``       10.073 / 0.649    30.073 / 0.649    10.073 / 0.649
``link_tx_data[0]``     11.778 / 0.361    31.778 / 0.361    11.778 / 0.361
``tdo``                 23.135 / 1.110    23.135 / 1.110    23.135 / 1.110
======================  ================  ================  ================

Idle
====

Idle is the state between beam cycles, with the beam off and the ramps
stopped. The host enters it over the link:

#. Clear ``CONTROL`` (detector, phase loop and radial loop enables).
#. Send the event ``RAMP_STOP`` with all six engine bits set.
#. Leave the DDS channels running at their held frequencies.

The ADC inputs may keep toggling. Every root clock gate then stays shut
except for single cycles around register accesses. Leaving idle is the
reverse: start the ramps with ``RAMP_START`` and set the enables.

The limit is a standard-cell power of at most 15% of that at the power
virus. On the released netlist with extracted parasitics at typical, the
idle run drew 10.80 mW against 56.53 mW at the virus, or 19.10%, so the
limit is not met (fourth pass). The clock network takes 4.85 mW of the idle
figure, and 622 flops are clocked in idle.

Views
=====

``make views`` builds the hand-off views from the released database and
then reads each one back with the tool that will consume it. A view that
is missing, empty or unreadable fails the build.

=============================  ================================================
view                           contents
=============================  ================================================
``kenitra_bpc.gds``            the layout, macros included
``kenitra_bpc.lef``            size, pins with their layers, supply taps,
                               obstructions by layer
``kenitra_bpc_slow.lib``,      timing model at each corner, written in a
``_typ.lib``, ``_fast.lib``    session of its own on that corner's parasitics
``kenitra_bpc.v``              netlist with scan, for chip STA and simulation
``kenitra_bpc_slow.spef``,     extracted parasitics, capacitance 1.12 times
``_typ.spef``, ``_fast.spef``  nominal at slow and 0.88 times at fast
``kenitra_bpc_func.sdc``,      constraints of each mode, with the reference
``_shift.sdc``,                register of each port budget resolved on the
``_mbist.sdc``                 slow corner's parasitics
=============================  ================================================

The readback checks the following.

- OpenSTA reads each model alone, finds the cell and its 179 signal pins,
  and matches them to the netlist's ports.
- OpenSTA links the netlist with the kit's cell and SRAM Liberty at each
  corner. It reads that corner's SPEF and fails on any driver with loads
  that the SPEF leaves unannotated.
- OpenSTA reads each mode's SDC on the netlist with the slow corner's SPEF,
  one mode a session, without a warning. It checks the three clock periods
  and the ``test_mode`` setting, and times the listed ports in that mode.
- OpenROAD reads the LEF as the chip's placer would, and compares its size,
  pins, pin layers and shapes with the database. It also checks that
  Metal1 to Metal5 are obstructed whole and that the TopMetal1 and
  TopMetal2 obstructions are exactly the grid straps.
- KLayout reads the GDS, and checks that ``kenitra_bpc`` is its only top
  cell, that its bounding box is the die, that it holds the 12 macros, and
  that every pin has a label on its own shape.

The models use the kit's own cell views (``libs.ref``, revision 0.1.4), as
the flow and sign-off do, so the block's timing, the models and sign-off's
figures rest on the same cells.

Open items
==========

These notes describe release 1.0 (commit 17d35ec). The RTL after it adds
a third register stage to the frequency sum, so a correction reaches the
DDS frequency registers one cycle later, and puts the ramp tables and the
history macros behind root clock gates of their own. It also registers the
history's write at its input and port A's access at the history macros,
which brings the loop delay to 67 cycles, and makes a history read over the
link two core cycles longer. No routed database of that RTL exists yet, so none of its figures
appear here.

The block has not been signed off. The RTL was frozen at commit da22b45,
with later changes listed in the specification, and the outline is fixed
from the first routed pass's measured area. The released database of the
fourth routed pass meets hold in every mode and corner, the slew,
capacitance and fanout limits, the clock checks, the static IR limit and
the loop delay (64 cycles). Setup misses by 0.978 ns at the slow corner in
func and mbist, at 258 register inputs inside the block with a total
negative slack of 55.44 ns, and idle power is 19.10% of the virus figure
(fourth pass). No port path misses. DRC is clean on the kit's decks with
the macros as black boxes and without a metal density check, since the
block carries no metal fill, and LVS is clean (fourth pass). The chip's
fill must therefore bring the block's area within the density rules.
