========================
Stolzite-TSU integration
========================

Stolzite-TSU is delivered as one flat ASAP7 hard macro with 14 SRAM macros
inside. The geometry bridge abuts its north edge, and the fabric's AHB-Lite,
clocks, resets and scan reach it from the south. This manual gives what the
chip needs to place, supply, clock, time and test the block. Ports and
registers are specified in the Stolzite-TSU interface document, and every pin
with its position in the Stolzite-TSU pin order document.

Figures name the run that made them: the layout of run P28 and the release
run S13 of version 1.5, which built it from a clean checkout and signed it
off (records in ``runs/``, recorded figures in ``runs/signoff.csv``), and
the hand-off views and reports that ``make views`` writes from P28's layout.
Figures that no later layout measured again come from runs P17 and P18 and
are marked so. The block is not signed off; its open items are listed at the
end.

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
   power (est.)                 119.1 mW                              S13
   of which memories (est.)     50.4 mW, with 1.5 mW assumed for      S13
                                each beyond its Liberty power
   internal, switching,         72.0, 24.1, 2.0 mW                    S13
   leakage
   IR drop, limit               2% of the supply on each rail, from   specification
                                the block's M9 pins
   IR drop (est.)               1.44% (10.1 mV)                       S13
   IR drop by rail (est.)       ``VDD`` 1.36% (9.5 mV) and ``VSS``    P28 with S13's power
                                1.66% (11.6 mV), both at a clock      (``make signoff``)
                                buffer near x 75.1, y 141.8 um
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
   ``clk``   677.9 ps    20 ps        8 ps         246, 183, 150 ps
   ``hclk``  2.5 ns      60 ps        60 ps        143, 104, 84 ps
   ========  ==========  ===========  ===========  ===================================

The insertion delays are those of S13. The timing models carry the delays of
the views' own extraction, which read 219 ps for ``clk`` and 113 ps for
``hclk`` at the slow corner (P28, ``make views``). ``clk`` drives the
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
zero. The slack is that of the group's worst port on P28's extracted wires
(``make views``, the views of the release run S13).

.. table:: Port budgets in the ``func`` mode

   =====================================  ========  ======  ========================  =======================
   Ports                                  Clock     Budget  Setup slack, slow corner  Hold slack, fast corner
   =====================================  ========  ======  ========================  =======================
   vertex stream inputs                   ``clk``   270 ps  108.8 ps                  6.1 ps
   ``s_vtx_tready``                       ``clk``   270 ps  119.0 ps                  64.2 ps
   ``m_rec_tready``                       ``clk``   310 ps  69.9 ps                   36.0 ps
   record stream outputs                  ``clk``   310 ps  69.5 ps                   37.9 ps
   ``m_bin_tready``                       ``clk``   240 ps  107.3 ps                  78.1 ps
   bin-list stream outputs                ``clk``   240 ps  105.5 ps                  65.6 ps
   AHB-Lite inputs, ``hresetn``           ``hclk``  1.1 ns  600.4 ps                  6.8 ps
   AHB-Lite outputs                       ``hclk``  1.1 ns  974.6 ps                  16.6 ps
   ``scan_in[15:0]``, ``scan_out[15:0]``  ``clk``   203 ps  183.2 ps                  5.1 ps
   ``scan_in[16]``, ``scan_out[16]``      ``hclk``  750 ps  1,383.8 ps                11.9 ps
   =====================================  ========  ======  ========================  =======================

The scan ports keep 30% of their clock's period in ``func``, and 3 ns in the
``shift`` mode, where the other ports keep the budgets above. Every input is
assumed to be driven by a ``BUFx4_ASAP7_75t_R`` or stronger, and every output
to drive at most 4 fF. ``rst_n`` is bounded to one ``clk`` period from the
pin and has no hold check.

Over the whole block S13 read a worst setup slack of 23.2 ps and a worst hold
slack of 13.3 ps over both modes and all three corners. The views' own
extraction and timing, one corner a session and with no input driver, read
24.9 ps of setup at the slow corner (``g_bank[1].u_bank.look_length[8]``),
5.1 ps of hold at the fast corner inside the block (the scan input of
``g_bank[1].u_bank.queue[13][15]``) and 6.1 ps at the vertex inputs. The
sign-off command's notes on this kit (``signoff help closing``) read hold
inside a block 4 to 6 ps worse when the chip is timed flat than when the block
is timed alone, and ask the block to keep that margin inside itself. By the
sign-off's timing the block keeps 13.3 ps. By the views' own timing it keeps
5.1 ps at that scan input, which the chip's flat timing on these parasitics
could read as a hold miss of up to 0.9 ps inside the block. The port groups'
hold slacks above are the block's side of paths that cross its edge, with
nothing outside; flat timing may read that side worse by the same 4 to 6 ps,
so where a group reads less than 6 ps the chip's side of the path should make
up the difference. Paths into and out of the memories are estimates (est.).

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
netlist, ``shift`` SDC and slow-corner SPEF of run P18, OpenSTA 3.1.0 listed
56,915 unconstrained endpoints in ``shift`` (not counted again on P28), nearly every register behind a
gate, against one in ``func`` (the first stage of the core reset's
synchronizer). The sign-off command times these registers in ``shift``. A
chip that times ``shift`` in OpenSTA needs another way to clock them, such as
a generated clock at each gate's output. That was tried on the block with 257
generated clocks and did not finish within 20 minutes, so no such recipe is
delivered.

Scan
====

.. table:: Scan chains of run P28

   =======  ========  ==============  =====================================
   Chains   Clock     Flops a chain   Ports
   =======  ========  ==============  =====================================
   0 to 15  ``clk``   1,943 or 1,944  ``scan_in[15:0]``, ``scan_out[15:0]``
   16       ``hclk``  234             ``scan_in[16]``, ``scan_out[16]``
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
below. Release 1.5 of the derivative has the same RTL change as the block
and keeps 10 ps of hold margin in its layout, run P29, which its release run
S14 signs off (SIGNOFF PASS on its own locked limits; ``runs/``). Release 1.4
(layout P26, release run S12) is on the RTL before release 1.5's change.

.. table:: What differs for the chip

   ====================  ============================  ============================  ============================
   Item                  Stolzite-TSU 1.5              Stolzite-TSU-B 1.5            Stolzite-TSU-B 1.4
   ====================  ============================  ============================  ============================
   Memories              14: four                      16: four                      as 1.5
                         ``fakeram7_64x256``, two      ``fakeram7_64x256``, eight
                         ``fakeram7_256x32`` (box      ``fakeregfile_128x64`` (bin
                         stores), eight                lists), four
                         ``fakeregfile_128x64`` (bin   ``fakeregfile_128x64`` (box
                         lists)                        copies, ``u_store`` in each
                                                       bank's ``g_copy.u_copy``)
   Memory area           9,174 um2                     9,595 um2                     9,595 um2
   Views                 ``tsu-1.5`` package,          ``tsu_b`` in the              ``tsu_b`` in the ``tsu-1.4``
                         ``build/flow/export``         derivative's ``tsu-1.5``      package
                                                       package,
                                                       ``build/tsu_b/flow/export``;
                                                       the same file names and top
                                                       module ``tsu``
   Setup, slow corner    +23.2 ps (S13)                +14.9 ps (S14)                +32.2 ps (S12)
   Hold, worst, both     +13.3 ps (S13)                +8.3 ps (S14),                +3.9 ps (S12), at a box
   modes and corners                                   at a memory data pin of the   copy's data pin
                                                       record FIFO
   Hold, fast, views'    +5.1 ps inside, +6.1 ps at    +10.1 ps inside, +15.4 ps at  not read
   own timing            the vertex inputs (P28)       the AHB-Lite inputs (P29)
   Hold-repair cells     19,885                        6,164                         3,236
   Clock insertion,      246, 183, 150 ps (S13)        249, 193, 163 ps (S14)        261, 199, 165 ps (S12)
   ``clk`` (slow,
   typical, fast)
   Clock insertion,      143, 104, 84 ps (S13)         159, 116, 94 ps (S14)         118, 86, 69 ps (S12)
   ``hclk``
   Power (est.)          119.1 mW, 50.4 mW in the      132.0 mW, 65.2 mW in the      131.9 mW, 65.3 mW in the
                         memories (S13)                memories (S14)                memories (S12)
   IR drop (est.)        1.44% (S13)                   1.50% by the sign-off         1.51% by the sign-off
                                                       command (S14)                 command (S12)
   Batch figure          716 (``uneven``), 811         563 (``uneven``), 564         563, 564
                         (``adverse``)                 (``adverse``)
   Sign-off              SIGNOFF OPEN on AR-1 (S13)    SIGNOFF PASS (S14)            SIGNOFF PASS (S12)
   ====================  ============================  ============================  ============================

The timing views of the derivative are written as the block's, one mode and
corner a session, from the same constraints. Its memory power rests on the
same 1.5 mW a memory beyond its Liberty power that its locked limits give,
for 16 memories, so the difference in memory power is an estimate as well.

.. table:: Port budgets of Stolzite-TSU-B 1.5 in the ``func`` mode (views of S14, layout P29)

   =====================================  ========  ======  ========================  =======================
   Ports                                  Clock     Budget  Setup slack, slow corner  Hold slack, fast corner
   =====================================  ========  ======  ========================  =======================
   vertex stream inputs                   ``clk``   270 ps  74.1 ps                   17.4 ps
   ``s_vtx_tready``                       ``clk``   270 ps  101.8 ps                  71.4 ps
   ``m_rec_tready``                       ``clk``   310 ps  19.9 ps                   28.6 ps
   record stream outputs                  ``clk``   310 ps  62.3 ps                   32.7 ps
   ``m_bin_tready``                       ``clk``   240 ps  59.5 ps                   96.4 ps
   bin-list stream outputs                ``clk``   240 ps  129.5 ps                  47.6 ps
   AHB-Lite inputs, ``hresetn``           ``hclk``  1.1 ns  579.3 ps                  15.4 ps
   AHB-Lite outputs                       ``hclk``  1.1 ns  968.3 ps                  13.1 ps
   ``scan_in[15:0]``                      ``clk``   203 ps  179.5 ps                  20.7 ps
   ``scan_out[15:0]``                     ``clk``   203 ps  166.0 ps                  30.8 ps
   ``scan_in[16]``                        ``hclk``  750 ps  1,403.6 ps                21.5 ps
   ``scan_out[16]``                       ``hclk``  750 ps  1,440.6 ps                22.0 ps
   =====================================  ========  ======  ========================  =======================

These slacks are the views' own, without an input driver. The derivative's
layout repairs hold on input paths under that same condition (run P22) and
keeps 6 ps beyond its 10 ps margin on them, so no input group reads less
than 15.4 ps at the fast corner. Inside the block it keeps at least 6 ps of
fast hold by the sign-off's timing (+8.3 ps) and by the views' own (+10.1
ps), the margin that the chip's flat timing may take (section Port budgets).
Release 1.4 kept only +3.9 ps inside the block (S12), which flat timing
could read as a hold miss.

Open items
==========

``signoff/pending`` lists every open item with its figure and cause. After
S13 and S14 they are:

* Uneven box-store order (AR-1). A full batch takes 716 cycles on the bench
  run ``uneven`` and 811 on ``adverse`` against 620. This is the one check
  that keeps S13 from passing.
* Cell count. 144,463 synthesized cells at two lanes against the planned
  80,000.
* Stolzite-TSU-B's power. 132.0 mW by the sign-off command's power check
  (S14) against the 130.0 mW that release 1.4 set itself; the locked limits
  hold no power limit, and the figure passes them.
* Hold inside the block by the views' own timing: +5.1 ps at one scan input
  of the block (P28), where the sign-off reads +13.3 ps (section Port
  budgets).

A batch two or three behind a batch of more than 256 bin-list words may take
longer than 620 cycles by those words beyond 256, since the read-out sends
one word a cycle (Stolzite-TSU specification, section Replay bandwidth).

The memories' timing and power remain estimates until characterized views
replace the typical-only models.
