========================
Stolzite-TSU integration
========================

Stolzite-TSU is delivered as one flat ASAP7 hard macro with 14 SRAM macros
inside. The geometry bridge abuts its north edge, and the fabric's AHB-Lite,
clocks, resets and scan reach it from the south. This manual gives what the
chip needs to place, supply, clock, time and test the block. Ports and
registers are specified in the Stolzite-TSU interface document, and every pin
with its position in the Stolzite-TSU pin order document.

Figures name the run that made them: the layout of run P18 and the release
run S5 of version 1.1, which built it from a clean checkout and signed it off
(records in ``runs/``, recorded figures in ``runs/signoff.csv``), and the
hand-off views and reports that ``make views`` writes from P18's layout.
Figures that P18 did not change come from run P17 and its sign-off run S3,
and are marked so. The block is not signed off; its open items are listed at
the end.

The memories come with typical-only timing and power models, derated by 10%
in every corner. Figures that rest on them are marked (est.).

Views
=====

``make views`` writes the views into ``build/flow/export/views`` and the
reports into ``build/flow/export/reports``. The timing views are written one
corner to a session, so that no corner's delays stand in for another's.

.. table:: Hand-off views

   ======================  ==========================================================
   File                    Contents
   ======================  ==========================================================
   ``tsu.gds``             layout merged with the kit's cells; the memories are
                           empty, as the kit ships them
   ``tsu.lef``             abstract: outline, pins, and obstructions on M1 to M9
   ``tsu.v``               final netlist without taps, fill and decaps, every port
                           on a net of its own name (no ``assign``)
   ``tsu_slow.lib``,       timing models of the ``func`` mode at the slow and fast
   ``tsu_fast.lib``        corners
   ``tsu_slow.spef``,      extracted parasitics of the netlist's nets at each corner
   ``tsu_fast.spef``
   ``tsu_func.sdc``,       constraints of each mode as the views were written from
   ``tsu_shift.sdc``       them
   ``tsu_pin_order.rst``   the pin order, checked against this manual and the
                           specification
   ======================  ==========================================================

The timing models and the written constraints leave out the input driver that
the block's own constraints assume, so that the chip's drivers are not counted
twice. Every port arc of the models begins or ends at a flop. No path runs
from an input into a memory or from a memory to an output, so no arc of the
models passes through a memory. The block is flat, so timing across a
hierarchy does not apply: its constraints name ports and leaf pins only, and
the chip can time it either from the models or flat from ``tsu.v`` and the
SPEF.

``reports/timing.txt`` holds the worst setup and hold of each mode and corner
on extracted wires, the mean clock insertion delays, and the slack of every
port group against its budget. ``reports/ir.txt`` holds the static IR drop of
each rail.

Placement
=========

.. table:: Outline of runs P17 and P18 (the frozen outline)

   ==============  =============================================
   Item            Value
   ==============  =============================================
   die             280.638 x 187.920 um (52,737.5 um2)
   core            278.478 x 185.760 um, 1.08 um inside the die
   orientation     R0 only, long edge north
   signal pins     M5, on the north and south edges
   supply pins     M9 straps across the core
   ==============  =============================================

Place the block in R0. A mirror about the vertical axis reverses the stream
order along the north edge, and any other orientation moves the streams off
the bridge's side.

The north edge carries 856 stream pins in the bridge's order (vertex, record,
bin-list), each stream over the stretch of the edge above its own logic,
each bus with bit 0 westmost and the control signals of a stream after its
data bits. The south edge carries the 126 scan, clock, reset and AHB-Lite
pins at a pitch of 0.6 um, from x = 102.8 to 177.8 um. The east and west
edges have no pins.

Halos and keep-outs
===================

The block's own cells stay 1.08 um inside its outline. Keep the chip's cells
and blocks 2 um off the outline on every side, the halo that the block keeps
around its own memories, and let the bridge's pins meet the north pins
straight on M5.

The abstract obstructs the layers in detail rather than as a whole, so a
router could find gaps over the block. Put a routing blockage over the
outline on M1 to M7, which the block fills from 49% (M7) to 94% (M2) in
P17. On M8
and M9 the block holds only its straps, 19% of each layer, and the chip may
route there between them.

Power
=====

The block has one supply, ``VDD``, and one ground, ``VSS``, both at the
kit's 0.7 V. Their pins are 13 straps each on M9, 1.6 um wide, running from
y = 1.071 to 186.849 um on a pitch of 21.6 um. ``VDD`` straps start at
x = 8.88 um and ``VSS`` straps at x = 6.28 um, so each pair stands 1 um
apart. The chip's grid must reach every strap, either through V9 from the
layer above or by M9 straps laid on them.

.. table:: Layers

   =====  =======================================  =======================
   Layer  Use in the block                         Chip over the block
   =====  =======================================  =======================
   M1     rail followpins                          blocked
   M2     signals, rail followpins                 blocked
   M3     signals                                  blocked
   M4     signals, memory supply pins              blocked
   M5     signals, pins, straps on a 5.4 um pitch  blocked
   M6     signals, straps on a 5.4 um pitch        blocked
   M7     signals, straps on a 21.6 um pitch       blocked
   M8     straps on a 21.6 um pitch                free between the straps
   M9     supply pins on a 21.6 um pitch           free between the straps
   =====  =======================================  =======================

.. table:: Power and static IR drop at the typical corner

   ===========================  ====================================  ===================
   Figure                       Value                                 Source
   ===========================  ====================================  ===================
   power (est.)                 118.8 mW                              S5
   of which memories (est.)     50.4 mW, with 1.5 mW assumed for      S5
                                each beyond its Liberty power
   internal, switching,         71.6, 24.2, 2.0 mW                    S5
   leakage
   IR drop, limit               2% of the supply on each rail, from   specification
                                the block's M9 pins
   IR drop (est.)               1.33% (9.3 mV)                        S5
   IR drop by rail (est.)       ``VDD`` 1.37% (9.6 mV) at             P18 with S5's power
                                ``_174395_`` (x 75.7, y 143.4 um),    (``make signoff``)
                                ``VSS`` 1.47% (10.3 mV) at
                                ``_176748_`` (x 75.7, y 143.6 um)
   ===========================  ====================================  ===================

The power comes from the bench's ``workload`` run on the final netlist: 3,072
triangles in 12 full batches of 256 survivors and 1,024 pairs, with no
back-pressure on the outputs, over 2,867 ns with ``clk`` at 677.9 ps and
``hclk`` at 2.5 ns. The drop is measured from the block's own M9 pins, and
the chip's drop above them comes on top of it.

Clocks
======

.. table:: Clocks

   ========  ==========  ===========  ===========  ===================================
   Port      Period      Setup        Hold         Insertion delay, mean at the
                         uncertainty  uncertainty  registers (slow, typical, fast)
   ========  ==========  ===========  ===========  ===================================
   ``clk``   677.9 ps    20 ps        8 ps         279, 212, 177 ps
   ``hclk``  2.5 ns      60 ps        60 ps        151, 110, 88 ps
   ========  ==========  ===========  ===========  ===================================

The insertion delays are those of S5. The timing models carry the delays of
the views' own extraction, which read 267 ps for ``clk`` and 122 ps for
``hclk`` at the slow corner (P18, ``make views``). ``clk`` drives the
datapath and every memory, and ``hclk`` the AHB-Lite registers and the
fabric side of the crossings. The two are asynchronous. The chip's tree
should reach the block's clock pins earlier than its own registers by the
insertion delay, so that the port budgets below hold. In scan shift both
ports carry a 10 ns clock.

Resets
======

.. table:: Resets

   ===========  ============================  =====================================
   Port         Timing at the pin             Minimum length
   ===========  ============================  =====================================
   ``rst_n``    asynchronous, active low      10 ns low
   ``hresetn``  asserted at any time,         two ``hclk`` cycles low
                released on ``hclk``,
                active low
   ===========  ============================  =====================================

``rst_n`` passes a two-flop synchronizer in ``clk``. ``hresetn`` may be
asserted asynchronously and is released on ``hclk``; it is timed as an
AHB-Lite input. Both clocks must run during each reset, and ``hresetn`` must
have been low for its minimum length before ``rst_n`` first rises. The
Stolzite-TSU specification (section Resets) derives both lengths.

Port budgets
============

Every stream input goes straight into a flop and every output comes from
one. A budget is the time the chip may take outside the block, counted from
the mean clock arrival at the block's registers, and the minimum outside is
zero. The slack is that of the group's worst port on P18's extracted wires
(``make views``, the views of the release run S5).

.. table:: Port budgets in the ``func`` mode

   =====================================  ========  ======  ========================  =======================
   Ports                                  Clock     Budget  Setup slack, slow corner  Hold slack, fast corner
   =====================================  ========  ======  ========================  =======================
   vertex stream inputs                   ``clk``   270 ps  92.2 ps                   13.9 ps
   ``s_vtx_tready``                       ``clk``   270 ps  116.7 ps                  66.4 ps
   ``m_rec_tready``                       ``clk``   310 ps  71.0 ps                   35.5 ps
   record stream outputs                  ``clk``   310 ps  41.9 ps                   35.9 ps
   ``m_bin_tready``                       ``clk``   240 ps  98.6 ps                   83.3 ps
   bin-list stream outputs                ``clk``   240 ps  119.0 ps                  56.9 ps
   AHB-Lite inputs, ``hresetn``           ``hclk``  1.1 ns  565.2 ps                  10.5 ps
   AHB-Lite outputs                       ``hclk``  1.1 ns  1,002.5 ps                37.8 ps
   ``scan_in[15:0]``, ``scan_out[15:0]``  ``clk``   203 ps  170.9 ps                  15.0 ps
   ``scan_in[16]``, ``scan_out[16]``      ``hclk``  750 ps  1,420.6 ps                18.3 ps
   =====================================  ========  ======  ========================  =======================

The scan ports keep 30% of their clock's period in ``func``, and 3 ns in the
``shift`` mode, where the other ports keep the budgets above. Every input is
assumed to be driven by a ``BUFx4_ASAP7_75t_R`` or stronger, and every output
to drive at most 4 fF. ``rst_n`` is bounded to one ``clk`` period from the
pin and has no hold check.

Over the whole block S5 read a worst setup slack of 24.4 ps and a worst hold
slack of 15.0 ps over both modes and all three corners. The views' own
extraction, with no input driver, reads 19.5 ps of setup at the slow corner
(``g_lane[1].u_lane.gr2_low[22]``) and 10.5 ps of hold at the fast corner
(``hwdata[1]``), and 13.9 ps of hold at the vertex inputs. The sign-off command's notes on this kit (``signoff
help closing``) give flat timing inside a block 4 to 6 ps worse on hold than
the block alone, so the chip should keep that much hold margin at the vertex
inputs. Paths into and out of the memories
are estimates (est.).

Endpoints without a clocked check
=================================

A timer's check for unconstrained endpoints lists the endpoints below. None
of them is untimed by mistake, and ``make views`` fails on any other.

.. table:: Endpoints listed as unconstrained

   =============================================  ============  ===============================
   Endpoints                                      Modes         Reason
   =============================================  ============  ===============================
   ``htrans[0]``, ``hwdata[15:10]``,              ``func``,     read by no register
   ``hwdata[31:26]``                              ``shift``
   ``u_cdc.u_core_reset.meta``                    ``func``,     first synchronizer stage of
                                                  ``shift``     ``rst_n``, bounded from the pin
   ``u_cdc.u_core_reset_fabric.meta``, the        ``shift``     ``rst_n`` past its
   ``rst_local`` register of each of the 12                     synchronizer, bounded from the
   units                                                        pin
   =============================================  ============  ===============================

Sequential and non-sequential transfers are served alike, so ``htrans[1]``
alone tells a transfer from idle or busy, and no register field holds
``hwdata`` bits 15:10 or 31:26. These inputs keep the AHB-Lite budget but load
nothing inside the block, so there is nothing to time.

The bound on ``rst_n`` given above times the data input of every register
that the pin reaches. Because the pin has no clock, a timer that counts only
clocked arrivals still lists these inputs. In ``shift``, ``test_mode`` passes
``rst_n`` past its synchronizer to the local reset register of every unit and
to the first stage of the core reset's synchronizer into ``hclk``.

The list above holds for a timer that propagates the clock through a clock
gate whose test enable is held at 1. OpenSTA passes no rising edge through an
ICG cell whose ENA or SE input is held at 1, and in ``shift`` the case
analysis on ``scan_en`` holds SE at 1 on every gate. On the delivered
netlist, ``shift`` SDC and slow-corner SPEF of run P18, OpenSTA 3.1.0 lists
56,915 unconstrained endpoints in ``shift``, nearly every register behind a
gate, against one in ``func`` (the first stage of the core reset's
synchronizer). The sign-off command times these registers in ``shift``. A
chip that times ``shift`` in OpenSTA needs another way to clock them, such as
a generated clock at each gate's output. That was tried on the block with 257
generated clocks and did not finish within 20 minutes, so no such recipe is
delivered.

Scan
====

.. table:: Scan chains of run P18

   =======  ========  ==============  =====================================
   Chains   Clock     Flops a chain   Ports
   =======  ========  ==============  =====================================
   0 to 15  ``clk``   1,943 or 1,944  ``scan_in[15:0]``, ``scan_out[15:0]``
   16       ``hclk``  233             ``scan_in[16]``, ``scan_out[16]``
   =======  ========  ==============  =====================================

``scan_en`` high selects shift, and opens every clock gate. ``test_mode``
high passes ``rst_n`` to the registers directly, past its synchronizer, so
that the tester controls the core reset. In shift both are high, in capture
``test_mode`` stays high with ``scan_en`` low, and in functional use both
are low. Shift runs at
100 MHz on both clocks. Every chain flop takes its clock's rising edge, so no
lockup latch is needed, and each scan flop inverts, so a chain of odd length
returns the complement of its input. The order of every chain is written
beside the placed netlist (``scan_chains.txt``).

Stolzite-TSU-B
==============

Stolzite-TSU-B is the block built with a copy of the boxes in every binning
bank (Stolzite-TSU specification, section Box copies), which meets the batch
figure on every evenly spread order. It is a memory option: the chip team
must accept its 16 memories in place of the requirements' 14, with no
256x32 box store, before it replaces the block. Its pins, outline,
abstract's outline, supplies, clocks, resets, port budgets, registers and
scan chains are those of the block, and this manual holds for it except as
below. Its figures come from its layout, run P26, and its release run S12
(release 1.4), which gave SIGNOFF PASS on the derivative's own locked limits
(``runs/``).

.. table:: What differs for the chip

   ====================  ==========================================  ==========================================
   Item                  Stolzite-TSU                                Stolzite-TSU-B
   ====================  ==========================================  ==========================================
   Memories              14: four ``fakeram7_64x256``, two           16: four ``fakeram7_64x256``, eight
                         ``fakeram7_256x32`` (box stores), eight     ``fakeregfile_128x64`` (bin lists), four
                         ``fakeregfile_128x64`` (bin lists)          ``fakeregfile_128x64`` (box copies,
                                                                     ``g_bank[b].u_bank.g_copy.u_copy.u_store``)
   Memory area           9,174 um2                                   9,595 um2
   Views                 ``tsu-1.1`` package, ``build/flow/export``  ``tsu_b`` in the ``tsu-1.4`` package,
                                                                     ``build/tsu_b/flow/export``; the same file
                                                                     names and top module ``tsu``
   Setup, slow corner    +24.4 ps (S5)                               +32.2 ps (S12)
   Hold, fast corner     +15.0 ps (S5)                               +3.9 ps (S12), at a box copy's data pin
   Clock insertion,      279, 212, 177 ps (S5)                       261, 199, 165 ps (S12)
   ``clk`` (slow,
   typical, fast)
   Clock insertion,      151, 110, 88 ps (S5)                        118, 86, 69 ps (S12)
   ``hclk``
   Power (est.)          118.8 mW, 50.4 mW in the memories (S5)      131.9 mW, 65.3 mW in the memories (S12,
                                                                     the sign-off command's power check)
   IR drop (est.)        1.33% (S5)                                  1.51% by the sign-off command (S12);
                                                                     VDD 1.80%, VSS 1.69% by the project's
                                                                     report on the same power
   Batch figure          716 (``uneven``), 811 (``adverse``)         563 (``uneven``), 564 (``adverse``)
   Sign-off              SIGNOFF OPEN on AR-1 (S5)                   SIGNOFF PASS (S12)
   ====================  ==========================================  ==========================================

The timing views of the derivative are written as the block's, one mode and
corner a session, from the same constraints. Its memory power rests on the
same 1.5 mW a memory beyond its Liberty power that its locked limits give,
for 16 memories, so the difference in memory power is an estimate as well.
The drop is highest at bank 3's box copy in both reports, and the project's
report, with the flow's layer resistances, reads more than the command's.

.. table:: Port budgets of Stolzite-TSU-B in the ``func`` mode (views of P26, as in S12)

   =====================================  ========  ======  ========================  =======================
   Ports                                  Clock     Budget  Setup slack, slow corner  Hold slack, fast corner
   =====================================  ========  ======  ========================  =======================
   vertex stream inputs                   ``clk``   270 ps  81.5 ps                   17.5 ps
   ``s_vtx_tready``                       ``clk``   270 ps  96.3 ps                   74.6 ps
   ``m_rec_tready``                       ``clk``   310 ps  53.7 ps                   19.3 ps
   record stream outputs                  ``clk``   310 ps  78.4 ps                   35.5 ps
   ``m_bin_tready``                       ``clk``   240 ps  64.4 ps                   103.4 ps
   bin-list stream outputs                ``clk``   240 ps  115.8 ps                  58.8 ps
   AHB-Lite inputs, ``hresetn``           ``hclk``  1.1 ns  605.0 ps                  16.6 ps
   AHB-Lite outputs                       ``hclk``  1.1 ns  1,024.7 ps                14.1 ps
   ``scan_in[15:0]``                      ``clk``   203 ps  209.1 ps                  21.1 ps
   ``scan_out[15:0]``                     ``clk``   203 ps  176.4 ps                  36.6 ps
   ``scan_in[16]``                        ``hclk``  750 ps  1,414.1 ps                22.2 ps
   ``scan_out[16]``                       ``hclk``  750 ps  1,465.8 ps                20.3 ps
   =====================================  ========  ======  ========================  =======================

These slacks are the views' own, without an input driver. The derivative's
layout repairs hold on input paths under that same condition (run P22) and
keeps 11 ps beyond its 5 ps margin on them (run P26), so no input group
reads less than 16.6 ps at the fast corner, more than the 4 to 6 ps of hold
margin that the block asks the chip to keep at its vertex inputs. Release
1.4 takes hold cells that only padded paths out of the layout: inside the
block the worst fast hold is +3.9 ps (S12), where release 1.3 had +16.7 ps,
and among the outputs the AHB-Lite group fell from 18.9 to 14.1 ps; the
release 1.3 figures are in its record (``runs/s10-release-1.3.rst``).

Open items
==========

``signoff/pending`` lists every open item with its figure and cause. After
S5 they are:

* Uneven box-store order (AR-1). A full batch takes 716 cycles on the bench
  run ``uneven`` and 811 on ``adverse`` against 620. This is the one check
  that keeps S5 from passing.
* Cell count. 144,453 synthesized cells at two lanes against the planned
  80,000.
* Stolzite-TSU-B's power. 131.9 mW by the sign-off command's power check
  (S12) against the 130.0 mW that release 1.4 set itself; the locked limits
  hold no power limit, and the figure passes them.

A batch two or three behind a batch of more than 256 bin-list words may take
longer than 620 cycles by those words beyond 256, since the read-out sends
one word a cycle (Stolzite-TSU specification, section Replay bandwidth).

The memories' timing and power remain estimates until characterized views
replace the typical-only models.
