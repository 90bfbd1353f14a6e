===========================
S13: release 1.5, the block
===========================

Release 1.5 changes the RTL of both configurations, so that an asynchronous
fall of ``hresetn`` reaches through logic alone only registers that it resets
(commit b7513bd), and raises the derivative's hold margin (commit 8a98508).
S13 is the block's release run. It ran on a clean checkout of 329f50f beside
the locked limits (``/work/rel15``, build folder under ``/var/cache``), with
the command's record option, and built the block from synthesis to GDS. Its
routed netlist (``export/routed.v``) and final DEF are identical, byte for
byte, to those of layout P28 in the working tree
(``runs/p28-release-1.5-layouts.rst``). Stolzite-TSU-B of release 1.5 has
not had its release run.

.. table:: Runs of release 1.5

   ====  ========  ==================================================  ==========================================
   Run   Commit    Command                                             Outcome
   ====  ========  ==================================================  ==========================================
   S13   329f50f   ``make release SIGNOFF_ARGS=--record``              SIGNOFF OPEN: 27 passed, goals open on
                                                                       AR-1 alone, 6 not applicable; 134 minutes
                                                                       for the whole ``make release``, the
                                                                       package built
   ====  ========  ==================================================  ==========================================

S13
===

The command's verdict is SIGNOFF OPEN: every check passes but the goals,
whose two open items are the listed rows of AR-1 (``signoff/pending``). The
lock check ran and passed on both locked files and the locked pending list.
It ran beside CI on a clean checkout of 7132c51 for its first 25 minutes.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 88 s
   PASS  design       14 of 14 items passed, 94 s
   PASS  placement    4 of 4 items passed, 125 s
   PASS  structure    7 of 7 items passed, 153 s
           note: unread inputs that are listed: 13
   PASS  crossings    10 of 10 items passed, 349 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/rst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  grid         7 of 7 items passed, 895 s
   PASS  lvs          7 of 7 items passed, 896 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram7_64x256, fakeregfile_128x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  equiv        6 of 6 items passed, 1258 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 12 more
   PASS  electrical   13 of 13 items passed, 2224 s
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 2230 s
   PASS  slack        36 of 36 items passed, 2244 s
           note: paths that touch fakeram7_256x32, fakeram7_64x256, fakeregfile_128x64 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 2250 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  power        4 of 4 items passed, 3352 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeregfile_128x64, fakeram7_256x32, fakeram7_64x256 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  bench        16 of 16 items passed, 3358 s
   PASS  macros       15 of 15 items passed, 3358 s
   PASS  ir           2 of 2 items passed, 3859 s
           note: static, with ideal supplies: VDD over its 13 pin shapes on M9; VSS over its 13 pin shapes on M9
   PASS  coverage     3 of 3 items passed, 4009 s
           note: 5 points in constant functions, or in code that constants switch off, are not counted
   PASS  routing      6 of 6 items passed, 4621 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  rtl          7 of 7 items passed, 5172 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 12 more
           note: not a full proof: 223 of 97087 compare points rest on 20000 random cycles (g_bank[0].u_bank.group_sum[3][9], g_bank[1].u_bank.scan_sum[8], g_bank[2].u_bank.group_sum[3][9] and 220 more)
   PASS  gatesim      24 of 24 items passed, 5787 s
   PASS  exceptions   3 of 3 items passed, 6733 s
   PASS  clocks       16 of 16 items passed, 6735 s
   PASS  constrained  19 of 19 items passed, 6735 s
           note: timed by set_max_delay alone, with no port budget: rst_n
   PASS  sdc          21 of 21 items passed, 6736 s
   PASS  drc          3 of 3 items passed, 7354 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram7_64x256, fakeregfile_128x64
           note: the deck ran on 111 of the die's 551 windows; --seed draws others
           note: 60697 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 7366 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        5 of 7 items passed, 0 s
           fail bench_uneven_batch_cycles: 716 (at most 620) [open: 716 cycles against 620 (bench run uneven; the replay is that of d463d61); the box store's one read port gives two boxes a cycle where four banks of one-pair boxes need four, and a replay that fills lists forward and reads from the close needs at least 590 cycles on the order thin first alone, 647 back to back in the present scheme (specification, section Replay bandwidth); deeper queues, three arbitration rules and reads during counting were searched on the cycle model (runs R1 to R3, best 617 with no bound), a copy of the boxes in every bank meets it (563) but needs four memories beyond the 14 of the requirements; handing boxes to the banks at counting (run R4) found no order above 607 only with a 64-box queue a batch and bank, 10,240 flops beyond the 160,000-cell ceiling, and no bound for it]
           fail bench_adverse_batch_cycles: 811 (at most 620) [open: 811 cycles against 620 (bench run adverse: the worst replay orders found by the cycle model's search between all-bank batches, 743, and then AR-1's uneven order in its slowest sequence of up to six batches, twice, an all-bank batch and three times, 811, AR-10); the same cause and attempts as bench_uneven_batch_cycles]
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   figures: bench_clock_gates_judged=254 bench_scatter_pairs_per_cycle=4 bench_binlist_first_word_cycles=5 bench_batch_cycles=577 bench_uneven_batch_cycles=716 bench_adverse_batch_cycles=811 bench_readout_batch_cycles=642 synth_cells=1.4446e+05 die_area_um2=52737 core_area_um2=51730 cell_area_um2=25227 wire_length_um=1.0003e+06 power_mw=119.11 period_ns=0.6779 setup_slack_ns=0.023236 hold_slack_ns=0.013272 timed_endpoints=1.3143e+05 exceptions=12 excepted_endpoints=638 max_delays_ns=10.678
   SIGNOFF OPEN tsu (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Before and after
================

S5 is release 1.1's run on P18; S13 is this release's on P28. Both are
``make release SIGNOFF_ARGS=--record`` on a clean checkout.

.. table:: S5 against S13

   ==========================================  ===========================  ===========================
   Figure                                      S5 (P18)                     S13 (P28)
   ==========================================  ===========================  ===========================
   Setup, worst (slow corner)                  +24.4 ps                     +23.2 ps
   Setup, typical and fast                     +133.0, +176.9 ps            +122.8, +169.4 ps
   Hold, worst (fast corner, both modes)       +15.0 ps                     +13.3 ps (``hwdata[0]`` to
                                                                            ``u_regs.y_min[0]``)
   Hold, typical and slow                      +26.5, +38.2 ps              +25.5, +40.7 ps
   Worst slew, worst load                      0.209 ns, 14.9 fF            0.275 ns, 10.6 fF
   Clock skew (sign-off), port skew            24.2 ps, 8.1 ps              24.4 ps, 8.9 ps
   ``clk`` insertion, slow, typical, fast      279, 212, 177 ps             246, 183, 150 ps
   ``hclk`` insertion, slow, typical, fast     151, 110, 88 ps              143, 104, 84 ps
   Clock slew at registers                     34.8 ps                      30.2 ps
   Workload power (typical)                    118.8 mW, 50.4 mW of it in   119.1 mW, 50.4 mW of it in
                                               the memories                 the memories
   Static drop (command)                       1.33% (9.3 mV)               1.44% (10.1 mV)
   Static drop (project's report), VDD, VSS    1.37%, 1.47%                 1.36%, 1.66%
   Synthesized, placed cells                   144,453, 173,803             144,463, 174,301
   Cell area, utilization                      25,175 um2, 66.8%            25,227 um2, 66.9%
   Wire length                                 1.0205e6 um (record)         1,000,257 um
   Router and DRC violations                   0, 0 (111 of 551 windows)    0, 0 (111 of 551 windows)
   Coverage, lines and branches                99.92%, 99.80%               99.92%, 99.80%
   Mutants, all and control                    100%, 100%                   100%, 100%
   Clock gates judged by the bench             254 of 257                   254 of 257
   Batch figure, standard orders               577 cycles                   577 cycles
   ``uneven``, ``adverse`` (open, AR-1)        716, 811 cycles              716, 811 cycles
   ``readout``                                 642 cycles                   642 cycles
   ==========================================  ===========================  ===========================

The RTL change adds one register and moves the reset of 148 register bits,
the registers and the fabric side of the crossings, from ``hresetn`` to it,
an edge later; the bench's figures are unchanged. The layout differs from
P18 as any new placement does.

The project's checks that ``make signoff`` runs after the command all passed:
the IR report on S13's workload power (``VDD`` 1.36%, ``VSS`` 1.66%, at a
clock buffer near bank 0), the clock report after the tree (skew 22.0 ps,
``clk`` insertion 267.9 to 290.0 ps) and on routed, extracted wires (skew
26.2 ps), the loop timing on routed wires (scatter loop at least +82.5 ps,
write-address select at least +73.5 ps, bank 3), the scan shift test through
all 17 chains, the four-state reset of the routed netlist, the routed gate
and the floorplan check.

DRC windows
===========

The deck runs on 111 of the die's 551 windows a run. A draw with ``--seed 4``
on the same layout (``signoff run signoff/tsu.toml --only drc --seed 4``,
its own ``--out``, 2,092 s beside CI) passed as well: 0 violations, 58,267
markers in the 14 rules that stock blocks break too, which the command does
not judge. ``scripts/drc_windows.py`` lists both draws' windows in
``runs/drc-windows-1.5.tsv``: 30 in common, 192 distinct windows of P28
together.

Hand-off package
================

``make release`` then built ``build/handoff/tsu-1.5.tar.gz`` (137.6 MB), whose
``RELEASE`` file names 329f50f "with uncommitted changes", the change being
the record that S13 had just written to ``runs/signoff.csv``. ``make
handoff`` then built the package again in S13's checkout, from S13's views,
on commit 174a47a, which holds this record, S13's recorded figures and the
integration notes with S13's figures: ``tsu-1.5.tar.gz``, 137.6 MB, SHA-256
747c327d9a02e7e5774135cf6431a1496f612d9014baa68c1cf3c28219bc1ba7, whose
``RELEASE`` file names 174a47a. The derivative's release takes this package
and checks it against that checksum. The package's checksum differs between
builds of the same views (timestamps in the tar file and the GDS).

Hold inside the block
=====================

The sign-off reads no hold below +13.3 ps, so the block keeps the 4 to 6 ps
that the chip's flat timing may take (``signoff help closing``). The hand-off
views' own timing reads +5.1 ps at one scan input inside the block and +6.1
ps at the vertex inputs (record P28, section Noticed); the integration notes
give both readings.
