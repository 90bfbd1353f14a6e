==============================================
P15 and P16: fabric reset register, skew limit
==============================================

Both runs take the layout from synthesis to GDS with ``make final`` at eight
threads, each in a copy of the working tree with a build folder of its own.

P15: fabric reset register and port nets
========================================

Commits d463d61 and 139b2b7. Reason from a report: sign-off run S1 failed
the crossing check on ``hresetn`` (see the S1 record). ``hresetn`` now sets
the ``hclk`` register ``u_cdc.fabric_rst``, which alone feeds the ``clk``
reset synchronizer, and the SDC lost the maximum delay and hold exception that
``hresetn`` had. Output port buffers now leave the port's net its name.

- Bench: all eleven runs pass in the simulator (``make bench``).
- Sign-off crossing check alone on P15's netlist (``signoff run --only
  crossings``): 10 of 11 items passed, the one failure being the then-pending
  row under which nothing failed any more. An earlier trial on P14's netlist
  with the new SDC found ``hresetn`` an ``hclk`` input, and only its old way
  into the ``clk`` synchronizer unlisted.
- Writing the final netlist renamed no net (849 renamed in P14).
- Routing: 0 router violations; no setup or hold miss at either corner on
  extracted wires (``make routed-gate``); the stage report's worst setup slack
  was +20.3 ps.
- Clock tree (``make clock-report``): skew 30.3 ps against the 30 ps target,
  insertion 268.8 to 299.1 ps, port registers within 14.9 ps of the mean.
  Failed.

The same clock report on the routed database with the extracted wires of the
slow corner (``clock_report.tcl`` with ``SPEF`` set, run by hand) read
33.8 ps. The arrivals spread from 252.6 to 286.4 ps, with both tails a few
leaf nets wide.

P16: the skew target as the tree builder's limit
================================================

Commit 0747cb1. The tree builder allows a tenth of the shortest period as
skew (68 ps) unless told, and spends it on timing. ``CTS_ARGS`` repeats the
stock flags with ``-max_skew 30``. The builder reported 21.6 ps of skew for
its tree and kept 41 ps back for what routing may add (CTS-0911, CTS-0912).

- Clock tree (``make clock-report``): skew 22.7 ps, insertion 286.6 to
  309.3 ps, port registers within 8.0 ps of the mean; ``hclk`` 6.6 ps.
  Passed.
- Global routing ended with no overflow; detailed routing with 0 router
  violations.
- Routed timing (``make routed-gate``): no setup or hold miss at either
  corner on extracted wires; the stage report's worst setup slack was
  +17.8 ps. The stage report gives a design area of 34,511 um2, 67% of the
  core.
- The routed clock report by hand, as for P15: skew 33.5 ps (261.9 to
  295.4 ps), over the target. Of 31,089 ``clk`` registers, 31 lie below
  269.4 ps; they hang on eight small leaves straight under the root
  (``clknet_leaf_121_clk`` to ``clknet_leaf_129_clk``, 1 to 6 registers each,
  the crossings' and resets' own flops among them). Routing adds about 11 ps
  to the spread that the builder saw.

Whole sign-off run S2 judges P16.

Vt swap of the early leaves, tried on P16
=========================================

``flow/scripts/eco_clock_skew.tcl`` (``TARGET_PS=28``), run by hand on P16's
routed database with its extracted slow-corner wires, swapped the SLVT buffers of the leaves whose registers arrive more
than 28 ps before the latest register to LVT, and then once more to RVT
where still early. The cells keep their footprint and pins, so no wire
changes. Seven buffers (BUFx3 to BUFx8) took the skew from 33.5 to 29.7 ps,
and the BUFx3 of ``clknet_leaf_121_clk`` to RVT took it to 27.8 ps; worst
setup slack stayed +17.8 ps and slow-corner hold +34.3 ps. Fast-corner hold
and sign-off were not run on it. It is not a flow stage yet, and the GDS of
P16 does not have it: it is the next step for the routed skew, as a scripted
stage on the routed database.
