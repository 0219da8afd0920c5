=============================
Kenitra-BPC integration notes
=============================

Kenitra-BPC is delivered as one flat hard block, ``kenitra_bpc``, for the
chip's IHP SG13G2 top level. It is a rectangle of 2.712 x 1.818 mm
(1.5:1, fixed at RTL freeze) with signal pins on all four sides and
supply pins at five taps per rail. These notes give what the chip team
needs to place it, clock it, feed it and time it. The pin behaviour itself
is in the interface specification.

Pins
====

Signals route on Metal1 to Metal5 inside the block. Pins sit on the edge
that faces the circuit they connect to.

.. list-table::
   :header-rows: 1
   :widths: 10 80 10

   * - side
     - pins
     - count
   * - west
     - ``adc_beam[13:0]``, ``adc_gap[13:0]``, ``adc_left[13:0]``,
       ``adc_right[13:0]``
     - 56
   * - east
     - ``dac0_data[13:0]`` to ``dac3_data[13:0]``
     - 56
   * - north
     - ``link_rx_data[15:0]``, ``link_rx_last``, ``link_rx_valid``,
       ``link_rx_ready``, ``link_tx_data[15:0]``, ``link_tx_last``,
       ``link_tx_valid``, ``link_tx_ready``
     - 38
   * - south
     - ``clk``, ``rst_n``, ``link_clk``, ``link_rst_n``, ``tck``,
       ``trst_n``, ``tms``, ``tdi``, ``tdo``, ``test_mode``, ``scan_en``,
       ``scan_in[8:0]``, ``scan_out[8:0]``
     - 29

Clocks
======

All three clocks enter at the south edge and are asynchronous to each
other. The block contains no PLL, divider or clock mux.

============  ===============================  ===============================
clock         source                           period (func and mbist, shift)
============  ===============================  ===============================
``clk``       ADC sample clock pad             8.333 ns, 40 ns
``link_clk``  link clock pad                   20 ns, 40 ns
``tck``       JTAG pad                         50 ns, 50 ns
============  ===============================  ===============================

``clk`` must be the clock on which the ADCs launch their samples, because
the ADC input budget below is counted from it. The block's own tree runs
from the south pin to a root near the middle of the core, so the insertion
delay from the ``clk`` pin is that of a full trunk. The chip team should
take it from the Liberty model rather than assume a zero-latency pin.

Resets
======

Every reset is active low and may be asserted at any time without regard
to its clock.

================  =================================================================
reset             release
================  =================================================================
``rst_n``         any time. A synchronizer inside releases the ``clk`` domain.
``link_rst_n``    any time. A synchronizer inside releases the ``link_clk`` domain.
``trst_n``        with ``tms`` held high. It acts directly on the TAP, so with
                  ``tms`` high the TAP stays in Test-Logic-Reset whichever
                  ``tck`` edge follows the release.
================  =================================================================

No order between the three is required. What each reset alone does to the
link, the registers and the tables is in the interface specification,
section Resets. Note that table contents are undefined after power-up and
after a memory BIST run, so the host must load every table before starting
the ramps. In ``shift`` and ``mbist`` the synchronizers are bypassed and
``rst_n`` and ``link_rst_n`` drive the flops directly, so the tester must
hold them high while shifting.

Link
====

The host talks to the block through the 16-bit valid/ready link on
``link_clk``, with a last-word flag in each direction. The packet format,
the registers and the behaviour after a reset are specified in the
interface specification, sections Link packets, Registers and Resets.

Port timing
===========

The budgets are the external part of each period, given as input or output
delay against the clock of the port. The block meets them at the slow and
fast corners with inputs driven by sg13g2_buf_4 and outputs loaded with
50 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 14 32 24

   * - ports
     - clock
     - external budget
     - left in the block
   * - ``adc_*``
     - ``clk``
     - input 3.3 ns
     - 5.03 ns
   * - ``dac*``
     - ``clk``
     - output 3.75 ns
     - 4.58 ns
   * - ``link_rx_*``, ``link_tx_*``
     - ``link_clk``
     - 7.2 ns each way
     - 12.8 ns
   * - ``scan_*``, ``test_mode``
     - ``clk`` (chain 8 on ``link_clk``)
     - 50% of the period
     - 50% of the period
   * - ``tms``, ``tdi``
     - ``tck``
     - input 25 ns
     - 25 ns
   * - ``tdo``
     - ``tck``
     - output 25 ns, counted from the falling edge
     - 25 ns

``tdo`` is launched on the falling edge of ``tck``, as IEEE 1149.1
requires, and the tester samples it on the next rising edge. Its 25 ns
budget is therefore counted from the falling edge.

===============================================  ==========================
figure                                           value
===============================================  ==========================
clock-to-TDO, falling ``tck`` to ``tdo``, slow   2.24 ns (released database)
===============================================  ==========================

The resets carry no external budget. Inside the block their paths to the
synchronizers are bounded at one core period.

Supply
======

Each rail (VDD and VSS) has five taps on the top supply layer
(TopMetal2), and the block has no other supply pins. Two taps sit on the north edge and two on the south
edge, at one quarter and three quarters of the width (VDD at 0.68 and
2.11 mm from the west edge, VSS at 0.71 and 2.07 mm), and one on the west
edge at half the height (VDD at 0.90 mm, VSS at 0.94 mm from the south
edge). The die is 2790.24 x 1867.32 um. The exact positions are in the LEF.

The static IR limit is 2% per rail at 1.25 times the power-virus power,
and the block is signed off flat with its taps as ideal sources. The whole
2% is therefore spent inside this block, and there is no partition below
it with a share of its own. Any drop in the chip grid, pads or package up to
the taps adds to it, so the chip level must hold the taps at nominal
voltage within its own allowance.

Views
=====

``make views`` builds the hand-off views from the routed database.

=============  =============================================================
view           contents
=============  =============================================================
GDS            the layout, macros included
LEF            abstract with pins, supply taps and routing blockages
Liberty        timing model at the slow, typical and fast corners
netlist        Verilog netlist with scan, for chip STA and simulation
SPEF           extracted parasitics of the routed block
SDC            constraints for the ``func``, ``shift`` and ``mbist`` modes
=============  =============================================================

Each corner's timing model is written in a session of its own, on that
corner's parasitics (capacitance 1.12 times nominal at slow and 0.88 times
at fast), from the kit's own cell views (``libs.ref``, revision 0.1.4).
The block's sign-off timing used the flow platform's copies of those views
(revision 0.1.3), which are 2 to 6% faster per cell; a top that times the
block on the models therefore sees the slower figures.

Open items
==========

The block has not been signed off. The RTL was frozen at commit da22b45,
with later changes listed in the specification, and the outline is fixed
from the first routed pass's measured area. The released database of the
third routed pass meets hold in every mode and corner, the clock checks
(clock-pin slew and port register skew), the static IR limit (VDD 0.87%,
VSS 0.80% at virus power) and the loop delay (64 cycles). Setup misses by
0.26 ns at the slow corner at 25 endpoints inside the block, 8 pins miss
their slew or capacitance limit, and idle power is 21% of the virus figure.
No port path misses. The README keeps the current figures, and this section
is updated with each sign-off run.
