==============================
S3: third whole sign-off
==============================

S3 ran ``make signoff SIGNOFF_CORES=3 SIGNOFF_ARGS=--record`` on a clean
checkout of commit 9a85d84, after that checkout's CI had built run P17 to GDS
(commit cb1ab82's layout; the commits between them change no layout input, so
no stage ran again). The target wrote the hand-off views, then ran the
sign-off command in both modes from 02:35 to 04:40, about 8,100 s with three
cores, and then the project's checks. The whole target took 8,312 s. The
machine's used memory peaked at 31.6 GB. The command wrote its figures to
``runs/signoff.csv``.

The verdict is SIGNOFF OPEN: 26 checks pass, and goals is open on the two
batch figures of AR-1, which ``signoff/pending`` lists. The lock check did not
apply, since the clean checkout had no locked limits beside it to compare;
the limits in ``signoff/`` are the lock's copy, and the lock check passed on
the working tree.

The report, cut at 150 characters, with the notes that only restate a
check's scope left out, and the lock line, which said that no locked limits
stood beside the checkout to compare:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 106 s
   PASS  design       14 of 14 items passed, 121 s
   PASS  structure    7 of 7 items passed, 188 s
   PASS  grid         7 of 7 items passed, 298 s
   PASS  equiv        6 of 6 items passed, 545 s
   PASS  placement    4 of 4 items passed, 566 s
   PASS  crossings    10 of 10 items passed, 915 s
           note: listed with a reason, and not verified: other/rst_n
   PASS  lvs          7 of 7 items passed, 2276 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram7_64x256, fakeregfile_128x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  bench        16 of 16 items passed, 2828 s
   PASS  parasitics   3 of 3 items passed, 2866 s
   PASS  electrical   13 of 13 items passed, 2866 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        36 of 36 items passed, 2881 s
           note: paths that touch fakeram7_256x32, fakeram7_64x256, fakeregfile_128x64 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 2892 s
   PASS  coverage     3 of 3 items passed, 2892 s
           note: 4 points in constant functions, or in code that constants switch off, are not counted
   PASS  power        4 of 4 items passed, 3138 s
           note: the power of fakeregfile_128x64, fakeram7_256x32, fakeram7_64x256 is only what Liberty and power.macro_mw state, if anything, so power a
   PASS  ir           2 of 2 items passed, 3733 s
           note: static, with ideal supplies: VDD over its 13 pin shapes on M9; VSS over its 13 pin shapes on M9
   PASS  macros       15 of 15 items passed, 3774 s
   PASS  rtl          7 of 7 items passed, 4252 s
           note: not a full proof: 253 of 97084 compare points rest on 20000 random cycles (g_bank[0].u_bank.group_sum[3][10], g_bank[0].u_bank.group_sum
   PASS  routing      6 of 6 items passed, 5145 s
   PASS  gatesim      24 of 24 items passed, 6559 s
   PASS  drc          3 of 3 items passed, 7919 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram7_64x256, fakeregfile_128x64
           note: the deck ran on 111 of the die's 551 windows; --seed draws others
           note: 61335 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  exceptions   3 of 3 items passed, 7993 s
   PASS  constrained  19 of 19 items passed, 7994 s
           note: timed by set_max_delay alone, with no port budget: rst_n
   PASS  clocks       16 of 16 items passed, 7994 s
   PASS  sdc          21 of 21 items passed, 7996 s
   PASS  mutants      2 of 2 items passed, 8096 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        5 of 7 items passed, 0 s
           fail bench_uneven_batch_cycles: 716 (at most 620) [open: 716 cycles against 620 (bench run uneven, RTL of d463d61); the box store's one read p
           fail bench_adverse_batch_cycles: 743 (at most 620) [open: 743 cycles against 620 (bench run adverse: the worst replay orders found by the cycl
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN tsu (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Misses of S2 and their fixes
============================

Electrical failed in S2 on 27 scan-enable loads at the slow corner (0.410 ns
against 0.32). Its cause was the placer's buffering of a net that the
functional constraints hold constant; run P17 builds the scan-enable tree by
design repair with the constant lifted and adds the ECO stage on the routed,
extracted database (record P17). The routed clock skew, read by hand on P16
at 33.5 ps (the sign-off command's own figure read 29.7 ps), now has a check
of its own in ``make signoff`` and reads 26.3 ps; the command's figure reads
27.7 ps.

.. table:: S2 against S3

   ===================================  ======================  ======================
   Figure                               S2 (P16)                S3 (P17)
   ===================================  ======================  ======================
   verdict                              FAIL (electrical),      OPEN (goals)
                                        goals open
   slow-corner slew, worst              0.410 ns, 27 pins over  0.273 ns, none over
   typical / fast slew, worst           0.270 / 0.245 ns        0.182 / 0.226 ns
   capacitance, worst                   12.5 fF                 12.4 fF
   setup slack, worst                   +22.5 ps                +25.6 ps
   hold slack, worst (fast, func)       +15.3 ps                +7.4 ps
   clock skew (sign-off figure)         29.7 ps                 27.7 ps
   port-register skew                   9.5 ps                  14.2 ps
   clock slew at registers              31.0 ps                 29.0 ps
   power (workload)                     119.2 mW                118.4 mW
   static IR drop                       1.26%                   1.31%
   placed cells, cell area              173,615, 25,149 um2     171,250, 24,960 um2
   router and DRC violations            0, 0                    0, 0
   mutants (all, control)               30/30, 19/20            30/30, 20/20
   bench_uneven_batch_cycles            716                     716
   bench_adverse_batch_cycles           not run                 743
   ===================================  ======================  ======================

The project's checks after the command all passed: the clock report after
the tree (25.8 ps) and on the routed, extracted database (26.3 ps), the scatter
loop's routed slack (worst loop 92.4 ps, worst write-address select 30.0 ps,
``make loop-timing-routed``), the scan shift through all 17 chains, the
four-state reset of the routed netlist, the routed gate (0 router
violations, no setup or hold miss) and the floorplan check (63.0% at the
floorplan, SLVT 6.4% of the cells).

Not checked: DRC ran on the 111 windows of 551 that the deck drew. Hold at
the fast corner fell from +15.3 to +7.4 ps with the new trees; the ECO keeps
a 5 ps hold margin. The batch figures of AR-1 stay open.
