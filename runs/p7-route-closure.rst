=========================================
P7 to P12: a clean route with scan chains
=========================================

These runs took commit 8a1064c (the bank, controller and record FIFO
changes of P6) from placement to a routed layout without router violations,
then added the scan chains, the fast corner's memory views and a setup
repair after placement.

.. table:: Runs P7 to P12

   =====  =====================================  ==========  ===========  ===========  ==========
   Run    Change                                 WNS placed  After tree   Router       Routed, extracted
                                                                          violations
   =====  =====================================  ==========  ===========  ===========  ==========
   P7     memory grid halo at the rows' halo     -18.8 ps    met          226          not read
   P8     memories moved onto M5 tracks          -4.8 ps     met          0            setup met, hold
                                                                                       not read
   P9     scan chains stitched after global      -10.9 ps    met          not routed   not routed
          placement
   P11    memory views renamed for the fast      -76.8 ps    met          0            not read
          corner, memories moved towards their
          pins only
   P12    setup repair after detailed placement  -76.8 ps    met          0            slow setup -1.2 ps,
                                                 before,                               hold met
                                                 met after
   =====  =====================================  ==========  ===========  ===========  ==========

Pin access of the register files
================================

P7 kept core straps 2 um from the memories and still left 226 violations at
the pin edge of the east column of register files:

.. code-block:: text

   Lef58EolKeepOut | net:VDD net:net12986 | (271.2360, 60.8640) - (271.2720, 60.8640) on Layer M4

The memories' pins are 24 nm squares on M4 at one edge. At the east column
the nearest M5 tracks lay 24 nm either side of the pin edge, so the router
dropped its via on the track inside the memory and ran M4 from there into the
memory's own supply shapes. At the other columns a track lay within 6 to
18 nm outside the edge. The macro placement now moves each memory by up to
four sites towards its pins until an M5 track lies at most 18 nm outside the
pin edge, and P8 routed without violations. A first version moved memories
either way and brought the east register file of bank 0 within 3.95 um of a
box store, which the floorplan check failed; they now move only towards their
pins, into the channel that the pins face.

Scan chains
===========

P9 stitched 16 ``clk`` chains of 1,943 or 1,944 flops and one ``hclk`` chain
of 232 after global placement. The placed slack moved from -4.8 ps to
-10.9 ps.

Memories at the fast corner
===========================

The flow reads both corners in one session, and the timer keeps one library
of a name, so the fast corner's copy of each memory view was dropped with a
warning:

.. code-block:: text

   [WARNING STA-1140] .../fakeram7_64x256.lib: a library named fakeram7_64x256 was read before.

Hold into the memories was therefore never repaired at the fast corner. The
Makefile now writes renamed copies of the three views for the fast corner
into the build folder.

Placement slack and its repair
==============================

From P11 on the placed slack before repair read -76.8 ps, against -10.9 ps
in P9, with the RTL unchanged. The worst paths started at scan flops of
drive 1 carrying 12 fF (150 ps from clock to output), which the placement
stage sizes only for slew and load. P12 adds a setup repair with ideal clocks
after detailed placement, which meets the clock, and the stage then reports
its slack after that repair.

Timing of the routed layout
===========================

The first script for routed timing extracted the wires but timed without
them, because the timer reads extracted wires only from written parasitics.
It reported hold misses of -20 to -32 ps into the memories at the fast corner
(P8, P11) that the extracted wires do not show. The script now writes and
reads the parasitics. On P12 it reads:

.. code-block:: text

   timing slow setup: worst -1.2 ps, total -1.2 ps, 1 endpoints
        -1.2 g_lane[1].u_lane.nq_digits[22]$_DFF_P_/QN -> g_lane[1].u_lane.gr1_high_sum[46]$_DFF_P_/D
   timing slow hold: worst 0.0 ps, total 0.0 ps, 0 endpoints
   timing fast setup: worst 0.0 ps, total 0.0 ps, 0 endpoints
   timing fast hold: worst 0.0 ps, total 0.0 ps, 0 endpoints

The repairs now keep 10 ps of setup in hand for the routed wires. P11 had
raised the hold margin to 40 ps on the false reading; it is back at 10 ps.
