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

The layout is routed and streamed. ``make views`` writes the hand-off views
of the final layout into ``build/flow/export/views``: the abstract LEF, the
netlist, the GDS merged with the kit's cells, the constraints as the layout
read them, and Liberty timing models and SPEF at the slow and fast corners,
each corner in a session of its own. The timing models are written without
the input driver of the block's constraints, so that the chip's own drivers
are not counted twice. The outline and pin order below are those of run P16
and are fixed at RTL freeze. The block is not signed off, and
``signoff/pending`` lists its open items.

Outline and pins
================

.. table:: Outline of run P16

   ===============  ======================================
   Item             Value
   ===============  ======================================
   core             278.48 x 185.76 um, 3:2, long edge north
   die              280.64 x 187.92 um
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

Clock tree
==========

The ``clk`` tree inside the macro has an insertion delay of 287 to 309 ps at
the slow corner (mean 300 ps) and ``hclk`` one of 151 to 157 ps, from run
P16 after the tree, with estimated wires. On the routed database with
extracted wires the ``clk`` registers see 262 to 295 ps (mean 284 ps) and
the ``hclk`` registers 146 to 152 ps. The chip's clock tree should reach
the macro's clock pins that much earlier than its own registers, and the
timing models in the hand-off views carry the routed figures. The port
registers lie within 12 ps of the mean arrival, routed.

Scan
====

The macro has 16 scan chains in ``clk`` of 1,943 or 1,944 flops and one in
``hclk`` of 233 flops (run P16). Each flop inverts, so a chain of odd length
returns the complement of its input. ``scan_en`` selects shift, and
``test_mode`` passes ``rst_n`` to the registers directly. Shift runs at
100 MHz on both clocks.

Power
=====

Static IR drop inside the macro is limited to 2% of each rail, measured from
its M9 pins. The SoC's own drop above the pins adds to it and is the SoC's
budget. Each SRAM macro is assumed to draw 1.5 mW beyond its Liberty power.
