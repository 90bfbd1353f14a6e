=========================================
P17: control-net trees and the ECO stage
=========================================

Commit cb1ab82, RTL of d463d61, built from synthesis to GDS by CI on a clean
checkout (1,289 s for the whole of ``make ci``). Reasons from a report:
sign-off run S2 failed the electrical check on 27 scan-enable loads at the
slow corner, up to 0.410 ns of slew against 0.32, and P16's routed clock
skew read 33.5 ps against 30.

Cause
=====

The functional constraints hold ``scan_en`` and ``test_mode`` at 0, so the
timer propagates no slew on them. The timing-driven global placer buffered
the scan-enable net for its load alone (1,648 inverters and buffers, 76 of
them INVx1, already in the global placement's database), and no later repair
saw the slew. Sign-off checks slew with no case analysis, in both modes.

P16's early clock leaves came from extraction: extracted wires make every
clock pin faster than the placement estimate, by 16 ps on average, but the
small leaves under the root by 20 to 25 ps and the deep leaves by about
11 ps. The estimates after the tree put those leaves less than 0.4 ps from
the early edge, so the tree stage has no figure to correct them by.

Fix
===

* ``pre_place.tcl`` keeps the ``scan_en`` and ``test_mode`` nets whole
  through global placement. ``control_trees.tcl``, ahead of the design repair
  after placement, lifts the constant, runs design repair, marks the new
  buffers and their nets dont_touch, and sets the constant again.
* ``CAP_MARGIN`` of 20% beside the slew margin of 20%.
* The ECO stage (``eco_route.tcl``, ``make eco``) takes the router's database
  with fill, extracts the wires, repairs slew and load with the constant
  lifted, swaps the buffers of early clock leaves to a slower threshold
  voltage until every register lies within 27 ps of the latest, repairs
  setup and hold where a margin is missed, legalizes only changed cells,
  routes the changed nets again and repeats, up to three rounds, while a
  limit is missed. It writes ``5_route.odb``.
* ``pre_route.tcl`` gives global routing a layer adjustment of 0.23 in place
  of the platform's 0.25: with the new trees one M6 edge ended a track over
  its derated capacity, with free tracks under it.

Results
=======

.. table:: P16 against P17

   ======================================  =====================  =====================
   Figure                                  P16                    P17
   ======================================  =====================  =====================
   scan-enable tree                        placer's buffers,      874 buffers, BUFx2
                                           76 INVx1               to BUFx10
   slow-corner slew over 0.32 ns           27 pins (S2), worst    none, worst 278.5 ps
                                           0.410 ns               (ECO report)
   typical / fast worst slew               269.8 / 245.1 ps (S2)  185.2 / 229.2 ps
   capacitance over the limit              none                   none, worst 12.6 fF
   clk skew after the tree                 22.7 ps                25.8 ps
   clk skew routed, extracted              33.5 ps (by hand)      26.3 ps
                                                                  (``make clock-report-routed``)
   clock buffers swapped by the ECO        none                   5, none added
   router violations                       0                      0
   setup / hold, extracted, both corners   met                    met (``make routed-gate``)
   design area in the final report         34,511 um2, 67%        34,322 um2, 66%
   ======================================  =====================  =====================

The ECO's own session, with both corners loaded, read setup +20.1 ps at the
slow corner and hold +5.0 ps at the fast one before and after its one round.
A second run from the floorplan, in a copy of the working tree, gave the
same figures. The ECO's timing repair, its legalization of added cells and
its second and third rounds were not needed here; they were exercised on a
copy of P16 with the hold margin raised to 16 ps, where the first round added
2,612 hold buffers, one of which came out at 332 ps of slew, and the second
round mended it with no router violation.

Whole sign-off run S3 judges P17.
