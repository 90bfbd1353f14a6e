================================
Stolzite-TSU interface
================================

This document gives what is seen at the block's ports and registers. It is
meant to be complete enough to verify the block from. Formats and the setup
arithmetic are defined in the Stolzite-TSU specification, sections Geometry
and Batches and binning.

Ports
=====

.. table:: Ports

   ======================  ===  =====  ======  ==============================================
   Port                    Dir  Width  Clock   Description
   ======================  ===  =====  ======  ==============================================
   ``clk``                 in   1      .       core clock, 1.475 GHz
   ``rst_n``               in   1      async   core reset, active low
   ``hclk``                in   1      .       fabric clock, 400 MHz
   ``hresetn``             in   1      hclk    fabric reset, active low, asserted at any
                                                  time, released on hclk
   ``s_vtx_tdata``         in   256    clk     vertex beat
   ``s_vtx_tvalid``        in   1      clk
   ``s_vtx_tready``        out  1      clk
   ``s_vtx_tlast``         in   1      clk     closes the batch after this beat
   ``m_rec_tdata``         out  512    clk     setup record
   ``m_rec_tvalid``        out  1      clk
   ``m_rec_tready``        in   1      clk
   ``m_bin_tdata``         out  64     clk     up to eight primitive numbers
   ``m_bin_tkeep``         out  8      clk     valid bytes, contiguous from byte 0
   ``m_bin_tuser``         out  8      clk     tile number
   ``m_bin_tlast``         out  1      clk     last word of the batch
   ``m_bin_tvalid``        out  1      clk
   ``m_bin_tready``        in   1      clk
   ``hsel``                in   1      hclk    AHB-Lite subordinate
   ``haddr``               in   12     hclk
   ``htrans``              in   2      hclk
   ``hwrite``              in   1      hclk
   ``hsize``               in   3      hclk
   ``hwdata``              in   32     hclk
   ``hready``              in   1      hclk
   ``hrdata``              out  32     hclk
   ``hreadyout``           out  1      hclk
   ``hresp``               out  1      hclk
   ``scan_en``             in   1      .       0 in func, 1 in shift
   ``test_mode``           in   1      .       0 in func, 1 in shift and capture
   ``scan_in``             in   17     .       chains 0 to 15 in clk, 16 in hclk
   ``scan_out``            out  17     .       low until the chains are stitched
   ======================  ===  =====  ======  ==============================================

All three streams follow AXI4-Stream: a transfer completes at a rising edge of
``clk`` where valid and ready are both high. Valid outputs never wait for
ready, and an output's data holds while valid is high and ready low.

Vertex stream
=============

Each beat carries one triangle. ``s_vtx_tready`` is low while the core is in
reset, until the first configuration transfer after a core reset has landed,
while a flush marker is being inserted, and while the front end is stalled. A
beat accepted in cycle c is judged with the settings in force in the core in
cycle c.

Record stream
=============

One record leaves for each surviving triangle, in input order, with the
layout of the specification's record table. Bits 423:365 are zero.
``m_rec_tvalid`` is low while the core is in reset. While the record FIFO
holds records and ``m_rec_tready`` is high, one record leaves every cycle.
With the record FIFO empty and ``s_vtx_tready`` high from the beat's
acceptance until its record is valid, a survivor's record is valid 27 ``clk``
cycles after its beat is accepted: ``m_rec_tvalid`` rises at the 26th rising
edge after the edge that accepts the beat (``make doc-figures``). A survivor
that the batch controller's stall holds in a lane front comes later
(specification, section Flow control).

The consumer must take records without waiting for bin-list words: record
back-pressure stops the front end once the record FIFO and the stages behind
it are full, after 129 to 154 survivors from an empty block (154 with a beat
every cycle, 129 with beats 31 cycles apart, ``make doc-figures``), so a
larger batch never closes.

Bin-list stream
===============

For each batch in closing order, the non-empty tiles follow in ascending tile
number. Each tile's list is sent as ceil(n / 8) words for n primitives.
Primitive numbers are in ascending order, byte 0 first. Every word but a
tile's last is full. In a tile's last word ``m_bin_tkeep`` has the low
n mod 8 bits set (all eight when n mod 8 = 0), and the bytes it does not keep
are zero. ``m_bin_tuser`` holds the tile number on every word, and
``m_bin_tlast`` marks the last word of the batch. An empty batch never
exists, so every batch sends at least one word. ``m_bin_tvalid`` is low while
the core is in reset.

Batches
=======

A batch closes after its 256th survivor, after a survivor that brings some
bank to exactly 1,024 pairs, after a beat with ``s_vtx_tlast`` (survivor or
not), and at a flush. A survivor that would take some bank past 1,024 pairs
closes the open batch before it and starts the next one. Primitive numbers
count from 0 in each batch, and the first record of each batch has its
batch-start bit set. Tile column c belongs to bank c mod 4.

Registers
=========

Only 32-bit accesses (``hsize`` = 2) to word-aligned addresses are
supported. Any other size, or an address with ``haddr[1:0]`` not zero, gets a
two-cycle ERROR response (``hresp`` high with ``hreadyout`` low, then both
high) and changes nothing. Addresses that no register decodes read as zero and
ignore writes, with an OKAY response. Writes to read-only registers are
ignored. Every OKAY transfer has no wait state.

.. table:: Register map

   ======  ============  ======  ========================================================
   Offset  Name          Access  Fields
   ======  ============  ======  ========================================================
   0x000   CTRL          W       [0] FLUSH: writing 1 requests a flush. Reads as 0.
   0x004   CULL          RW      [0] CULL_NEG (reset 1): reject S < 0.
                                 [1] CULL_POS (reset 0): reject S > 0.
   0x008   SCISSOR_X     RW      [9:0] XMIN (reset 0), [25:16] XMAX (reset 1023)
   0x00C   SCISSOR_Y     RW      [9:0] YMIN (reset 0), [25:16] YMAX (reset 1023)
   0x010   STATUS        RO      [0] CONFIG_PENDING: a write or flush has not yet
                                 landed in the core.
                                 [1] CORE_READY: the core is out of reset and holds
                                 a configuration.
                                 [2] BUSY: the core holds a triangle, record or bin
                                 list that has not left, including survivors of
                                 the open batch, whose bin lists leave only after
                                 it closes.
   0x014   TRIANGLES     RO      beats accepted since the last core reset
   0x018   SURVIVORS     RO      survivors since the last core reset
   0x01C   BATCHES       RO      batches closed since the last core reset
   0x020   ID            RO      0x5453_5501
   ======  ============  ======  ========================================================

Unused bits read as zero. STATUS bits 1 and 2 and the three counters are
copies taken in the core and refreshed continuously across the crossing. A
read returns values that the core held at most 6 ``hclk`` and 3 ``clk``
cycles before the end of the read's address phase, and a cycle of a clock
more for each synchronizer of the status handshake that resolves late (two in
``hclk``, one in ``clk``), so at most 8 ``hclk`` and 4 ``clk`` cycles (22.7 ns
at the rated clocks). The bound follows from the handshake's structure: a
copy taken in the core reaches the fabric side within 3 ``hclk`` cycles, the
acknowledge starts the next copy within 3 ``clk`` cycles, and that copy
replaces it within 3 more ``hclk`` cycles. After either
reset they read zero until the first status transfer lands. CONFIG_PENDING
reads 1 during a core reset and after a fabric reset until the default
settings have landed in the core.

Write ordering. Register writes land in the core in the order written. A
write made while a transfer is in flight lands with the next transfer, and
several writes between two transfers land together. A flush written while
another flush is still pending is merged with it. A flush covers every beat
accepted up to and including the cycle in which it lands, and no beat
accepted later.

Colliding requests
==================

.. table:: Outcomes where requests meet

   ==========================================  =================================================
   Case                                        Outcome
   ==========================================  =================================================
   Pairs for the same tile in successive       Both written, at successive byte offsets, with
   cycles                                      no bubble.
   Record FIFO read and write in the same      Both proceed in one cycle. The records keep
   bank                                        their order. The write waits one cycle in the
                                               hold register.
   Several banks need boxes from the box       The word with the lowest survivor number among
   store in one cycle                          the banks with queue space is read, and every
                                               bank that needs a box of that word takes it.
                                               Bin-list contents do not depend on this order.
   Settings written while triangles are in     Triangles accepted before the write landed
   flight or mid-batch                         keep the old settings. A batch may hold
                                               triangles judged with both.
   Settings written during a core reset        The write is kept in the registers and reaches
                                               the core with the transfer that follows the
                                               reset.
   Flush while the open batch is empty and     The flush closes the batch that those
   triangles sit in the lane fronts            triangles' survivors open, since they were
                                               accepted before it.
   Flush with no survivor before it            Nothing closes. No empty batch is sent.
   ``s_vtx_tlast``, a full bank and a 256th    The batch closes once, after that survivor.
   survivor on one survivor
   Flush landing in the cycle of a beat with   The beat closes the batch. The flush then finds
   ``s_vtx_tlast``                             an empty batch and does nothing.
   Survivor that would take a bank past        The open batch closes before it, and the
   1,024 pairs                                 survivor is number 0 of the next batch.
   AHB transfer in the first cycle after       Accepted and completed normally.
   ``hresetn`` rises
   Beat offered at the edge at which the       Not accepted: ``s_vtx_tready`` is low. A beat
   units reset, or later                       accepted at an earlier edge is cleared by the
                                               reset.
   ==========================================  =================================================

Performance
===========

.. table:: Performance figures

   ==================================  ======================================================  =====
   Figure                              Definition                                              Goal
   ==================================  ======================================================  =====
   ``batch_cycles``                    largest count of cycles over full batches (256           <= 620
                                       survivors, 1,024 pairs, 256 in each bank, no output
                                       back-pressure), from the acceptance of a batch's first
                                       beat to its last bin-list write
   ``scatter_pairs_per_cycle``         pairs written, divided by the cycles from each           >= 4.0
                                       scatter's first write to its last, summed over the
                                       workload's batches
   ``binlist_first_word_cycles``       largest count of cycles from a batch's scatter end to   <= 5
                                       its first valid bin-list word, with no contention
   ==================================  ======================================================  =====

The goals apply at two and three lanes; one lane cannot meet ``batch_cycles``
(specification, section Units and data flow).
