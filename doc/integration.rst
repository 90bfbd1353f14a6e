===================
Integration notes
===================

Stolzite-TSU is delivered as one flat ASAP7 hard macro. The geometry bridge
abuts its north edge, and the fabric's AHB-Lite, clocks, resets and scan
reach it from the south. This page gives what the chip needs to place, supply,
clock and time the macro. Ports and registers are specified in the
Stolzite-TSU interface document.

State of the views
==================

The layout is placed but not yet routed, so the hand-off views (GDS, LEF,
Liberty at the slow and fast corners, netlist, SPEF and the SDC) are not yet
built. The outline and pin order below are those of run P4 and are fixed at
RTL freeze.

Outline and pins
================

.. table:: Outline of run P4

   ===============  ======================================
   Item             Value
   ===============  ======================================
   core             279.02 x 186.03 um, 3:2, long edge north
   die              281.18 x 188.19 um
   core offset      1.08 um on every side
   routing layers   M1 to M7 for signals
   power layers     M8 and M9, pins on the M9 straps
   ===============  ======================================

The north edge carries the three streams in the bridge's order, west to east:
vertex, record, bin-list. Each bus has bit 0 at its west end, and the control
signals of a stream follow its data bits. The pins are on M5, spread evenly
over the stretch of the edge above the stream's own logic (the record pins
over the record FIFO's two macro pairs). The south edge carries AHB-Lite,
``clk``, ``hclk``, ``rst_n``, ``hresetn``, ``scan_en``, ``test_mode``, ``scan_in`` and
``scan_out`` at a 0.6 um pitch.

Clocks and resets
=================

.. table:: Clocks

   ========  ==========  ==========================================
   Port      Period      Notes
   ========  ==========  ==========================================
   ``clk``   677.9 ps    datapath and every macro
   ``hclk``  2.5 ns      AHB-Lite, asynchronous to ``clk``
   ========  ==========  ==========================================

In scan shift both ports carry a 10 ns clock. ``rst_n`` is asynchronous and
must stay low for at least 10 ns. ``hresetn`` must be released on ``hclk``,
as AHB requires, and stay low for at least two ``hclk`` cycles.

Port timing
===========

The budgets are counted from the mean clock arrival at the macro's registers.
Every stream input goes straight into a flop and every output comes from one.

.. table:: Port budgets outside the macro

   ================  ===========  =================
   Interface         Clock        Input and output
   ================  ===========  =================
   vertex stream     ``clk``      270 ps
   record stream     ``clk``      310 ps
   bin-list stream   ``clk``      240 ps
   AHB-Lite          ``hclk``     1.1 ns
   ================  ===========  =================

Every input is specified with a ``BUFx4_ASAP7_75t_R`` driver and every output
with a load of 4 fF.

Power
=====

Static IR drop inside the macro is limited to 2% of each rail, measured from
its M9 pins. The SoC's own drop above the pins adds to it and is the SoC's
budget. Each SRAM macro is assumed to draw 1.5 mW beyond its Liberty power.
