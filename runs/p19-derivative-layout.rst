=========================================
P19 and P20: the layout of Stolzite-TSU-B
=========================================

Commit 372a3ad with the RTL of 25ed37c, ``make CONFIG=tsu_b final`` from
synthesis to GDS inside the frozen outline with eight threads, in
``build/tsu_b``. The derivative swaps the two box stores for a box copy in
every bank (specification, section Box copies), so the floorplan has 16
memories.

Floorplan
=========

Each bank's copy stands west of its cluster in MY with its pins east, and a
16 um channel between the copy and the back of the parity 0 list memory holds
the copy's logic and the bank's replay queue, beside the scatter loop. The
span of copy and channel is rounded up to a whole period of the site and M5
track grids. Without that, bank 0's list memory found no M5 track within
reach of its pins and the floorplan stopped. The clusters move west by two
such spans, and the record FIFO, the pins and banks 1 and 3's list memories
keep the block's places.

.. table:: Box copies, lower left corners

   ====  ===========  ===========
   Bank  x (um)       y (um)
   ====  ===========  ===========
   0     132.948      1.104
   1     208.224      1.104
   2     132.948      38.880
   3     208.224      38.880
   ====  ===========  ===========

Results
=======

The first build, on the RTL before the bank's early turn to the next batch
(DB-10), met every routed figure with 12.5 ps of setup slack. The RTL
change rebuilt the layout from synthesis, which gave the figures below.

.. table:: P18 (release 1.1, the block) against P19 (the derivative)

   ======================================  =====================  =====================
   Figure                                  P18                    P19
   ======================================  =====================  =====================
   Synthesized cells                       144,467                144,167
   Memory area                             9,174 um2              9,595 um2
   Utilization at the floorplan            63.0%                  63.5%
   Setup, slow corner, routed, extracted   +19.5 ps               +21.7 ps
   Hold, fast corner, routed, extracted    +10.5 ps               +6.0 ps
   Skew, routed (``clock-report-routed``)  27.0 ps                26.3 ps
   Worst slew, slow corner                 0.209 ns               0.250 ns
   Router violations                       0                      0
   Scatter loop, routed slack (worst)      +90.2 ps               +97.3 ps
   Write-address select (worst)            +57.6 ps               +37.2 ps
   ======================================  =====================  =====================

The eco stage found 45 pins over the slew limit before its first round, all
on the scan enables of the record FIFO's clock gates, and mended them with
two buffers. The floorplan check, the placed gate, the routed gate and the
clock reports pass. Bank 3's write-address select has the least slack of the
selects, 37.2 ps; its path was not looked into further.

Hold margin, run P20
====================

P19's hand-off views read -1.9 ps of hold at the fast corner on the path
from ``scan_in[1]`` to the first flop of its chain, where the eco stage had
read +6.0 ps. The views are written without the inputs' driving cell, which
the chip's own timing supplies (integration notes, section Views), so an
input path is faster there. The eco stage's hold margin of the derivative
went from 5 to 15 ps (the block keeps 5), and P20 reran from the eco stage.

.. table:: P19 against P20

   ======================================  =====================  =====================
   Figure                                  P19                    P20
   ======================================  =====================  =====================
   Cells added by the eco stage            2                      2,452
   Setup, slow corner, routed, extracted   +21.7 ps               +21.7 ps
   Hold, fast corner, eco stage            +6.0 ps                +18.5 ps
   Hold, fast corner, views                -1.9 ps (scan_in[1])   +15.0 ps
   Scan input hold, fast, views            -1.9 ps                +18.1 ps
   Skew, routed                            26.3 ps                26.3 ps
   Write-address select (worst)            +37.2 ps               +37.2 ps
   ======================================  =====================  =====================

The routed gate and the clock reports pass on P20. The release run of the
derivative, S8, built P20 again from a clean checkout.
