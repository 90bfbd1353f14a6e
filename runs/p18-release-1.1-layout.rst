==============================
P18: the layout of release 1.1
==============================

Commit a34adc7, RTL of bc26dd3 (the clock-gate enables of release 1.1), built
from synthesis to GDS inside the frozen outline with eight threads. The RTL
change added the enables of the lanes' position-valid gates and a 64-bit
compare for each of the read-out's four tile-map copy gates.

Clock tree
==========

The first build met every routed figure but failed the project's clock report
after the tree: 31.8 ps of estimated skew against 30. The latest registers
were the 22 back-valid flops of lane 0 behind their gate (331 ps), and the
earliest the lanes' decision and record valids on two leaves under the root
(299 ps). The tree builder's own skew target is its estimate, and until now
only the eco stage slowed early leaves, on extracted wires after routing.

The procedure that does this (a leaf buffer whose registers all lie more than
27 ps before the latest goes from SLVT to LVT, or LVT to RVT, with no pin
moved) now stands in ``clock_skew.tcl`` and runs after the tree as well
(``post_cts.tcl``, ``CTS_SKEW_TARGET_PS`` of 27), before timing repair. It
swapped 21 leaf buffers there.

Results
=======

.. table:: P17 (release 1.0) against P18

   ======================================  =====================  =====================
   Figure                                  P17                    P18
   ======================================  =====================  =====================
   Synthesized cells                       144,050                144,467
   Utilization at the floorplan            63.0%                  63.0%
   SLVT share of placed cells              6.4%                   6.7%
   Skew after the tree (estimate)          25.8 ps                27.0 ps (31.8 before
                                                                  the new repair)
   Setup, slow corner, routed, extracted   +25.6 ps               +19.5 ps
   Hold, fast corner, routed, extracted    +7.4 ps                +10.5 ps
   Clock skew, routed, extracted           26.3 ps                27.0 ps
   Port registers from the mean, routed    14.7 ps                8.7 ps
   Scatter loop, routed slack              +92.4 ps               +90.2 ps
   Write-address select, routed slack      +30.0 ps               +57.6 ps
   Router violations                       0                      0
   ======================================  =====================  =====================

P17's routed figures are those of sign-off run S4, P18's those of ``make
views``, ``make clock-report-routed`` and ``make loop-timing-routed`` on the
working tree. The eco stage needed one round: before it, ten pins missed the
slew limit (the worst 355.9 ps, the record FIFO's output gate SE pin), hold
missed by 5.3 ps at the fast corner and the skew read 33.0 ps on extracted
wires. After it every limit was met.

The hand-off views list 14 unconstrained endpoints in ``func`` and 27 in
``shift``, each an unread AHB-Lite input or a register input that the bound
on ``rst_n`` times, and the views' new check passed.

Not checked in this run: the sign-off command (run S5 judges the layout),
DRC beyond the router, and the equivalence of the routed netlist, which CI
runs.
