================================================
P21: the derivative's grid past the memory ends
================================================

Release run S8 left the static drop of Stolzite-TSU-B open. The project's IR
report on S8's workload power and 1.5 mW for each of the 16 memories gave
VSS 2.39% (16.7 mV) against the 2% limit, on 15 nodes of one row of cells:
the first row above the halo of bank 3's box copy, around a clock leaf
buffer (``clkbuf_leaf_128_clk``, x 213.0 um, y 74.5 um).

Cause
=====

The memory grid's halo was the rows' halo on all four sides, 2 um, and the
core's M5 straps stop at it. Above bank 3's copy the straps begin at
y = 75.04 um, and the first row's ``VSS`` rail lies at y = 74.52 um, so no
strap crosses that rail over the copy's width, and the row draws its current
along the rail from straps beyond the copy. The block's grid has the same
halo, and its drop by the same report is 1.47% on VSS (P18 with S5's power).

The memories' pins lie on their side edges only, so the grid's halo at the
top and bottom edges can be narrower than the rows' halo without bringing
straps near a pin. Drawing the grid of P20 again with a 1 um halo at the
ends (a throwaway script on P20's routed database, with S8's instance power)
gave VSS 1.69%, at the copy itself, and left VDD at 1.80%.

Fix
===

The grid now takes the memories' halo as 2 um at the side edges and
``MEMORY_GRID_END_HALO_UM`` at the ends, which ``flow/config.mk`` sets to
1 um for the derivative and to the rows' 2 um for the block, whose grid is
unchanged. P21 rebuilt the derivative from synthesis to GDS with it, and the
sign-off command's power check (``--only power``, which is open for the
derivative, tsu_b:power) wrote the workload's instance power of P21 for the
IR report.

.. table:: P20 against P21

   ======================================  =====================  =====================
   Figure                                  P20                    P21
   ======================================  =====================  =====================
   Static drop, VDD (project's report)     1.80%                  1.80%
   Static drop, VSS (project's report)     2.39%                  1.69%
   Workload power of the cells             110.1 mW               110.0 mW
   Setup, slow corner, routed, extracted   +21.7 ps               +20.1 ps
   Hold, fast corner, views                +15.0 ps               +13.2 ps
   Skew, routed                            26.3 ps                25.3 ps
   Scatter loop, routed slack (worst)      +97.3 ps               +72.7 ps
   Write-address select (worst)            +37.2 ps               +53.7 ps
   Router violations                       0                      0
   ======================================  =====================  =====================

The routed gate, the clock reports and the floorplan check pass on P21.
The whole sign-off was not run on P21, so release 1.2 stays on P20, and the
drop stays listed in ``signoff/pending`` until a sign-off run of the
derivative's present layout.
