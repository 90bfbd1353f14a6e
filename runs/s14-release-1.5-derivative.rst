========================================
S14 and S15: release 1.5, Stolzite-TSU-B
========================================

Release 1.5 changes the RTL of both configurations, so that an asynchronous
fall of ``hresetn`` reaches through logic alone only registers that it resets
(commit b7513bd), and raises the derivative's hold margin to 10 ps before
routing and in the eco stage (commit 8a98508), so that at least 6 ps of fast
hold stay inside the block for the chip's flat timing. S13 was the block's
release run (``runs/s13-release-1.5.rst``). S14 is the derivative's: it ran
on a clean checkout of b03fc26 beside the locked limits (``/work/rel15b``,
build folder under ``/var/cache``), with the command's record option and the
block's 1.5 package as ``BASE_PACKAGE``, and built the derivative from
synthesis to GDS. Its routed netlist (``export/routed.v``) and final DEF are
identical, byte for byte, to those of layout P29 in the working tree
(``runs/p28-release-1.5-layouts.rst``). S15 applied the release bars to the
same layout in the same checkout, with S14's record committed (79210a5).

.. table:: Runs of release 1.5, Stolzite-TSU-B

   ====  ========  ==================================================  ==========================================
   Run   Commit    Command                                             Outcome
   ====  ========  ==================================================  ==========================================
   S14   b03fc26   ``make release CONFIG=tsu_b SIGNOFF_ARGS=--record   SIGNOFF PASS: 28 passed, 6 not
                   BASE_PACKAGE=...``                                  applicable; 7,219 s in the command, 132
                                                                       minutes for the whole ``make release``,
                                                                       the package built
   S15   79210a5   ``signoff run signoff/tsu_b.toml --release -j 3``   SIGNOFF PASS with the release bars: 29
                   (its own ``--out``)                                 passed, the record check among them, 5
                                                                       not applicable; 6,943 s
   ====  ========  ==================================================  ==========================================

S14
===

The command's verdict is SIGNOFF PASS, with the lock check run and passed on
both locked files and the locked pending list. It ran alone on the machine.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 99 s
   PASS  design       14 of 14 items passed, 101 s
   PASS  placement    4 of 4 items passed, 103 s
   PASS  structure    7 of 7 items passed, 131 s
   PASS  grid         7 of 7 items passed, 193 s
   PASS  crossings    10 of 10 items passed, 510 s
   PASS  lvs          7 of 7 items passed, 893 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  equiv        6 of 6 items passed, 1178 s
   PASS  electrical   13 of 13 items passed, 2267 s
   PASS  parasitics   3 of 3 items passed, 2274 s
   PASS  slack        36 of 36 items passed, 2287 s
           note: paths that touch fakeram7_64x256, fakeregfile_128x64 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 2287 s
   PASS  power        4 of 4 items passed, 2799 s
   PASS  macros       11 of 11 items passed, 3026 s
   PASS  coverage     3 of 3 items passed, 3184 s
   PASS  bench        16 of 16 items passed, 3346 s
   PASS  ir           2 of 2 items passed, 3416 s
   PASS  rtl          7 of 7 items passed, 3854 s
           note: not a full proof: 116 of 96863 compare points rest on 20000 random cycles (g_bank[0].u_bank.group_sum[3][10], g_bank[0].u_bank.group_sum[3][7], g_bank[0].u_bank.group_sum[3][8] and 113 more)
   PASS  routing      6 of 6 items passed, 4617 s
   PASS  gatesim      24 of 24 items passed, 5468 s
   PASS  exceptions   3 of 3 items passed, 6695 s
   PASS  constrained  19 of 19 items passed, 6699 s
   PASS  clocks       16 of 16 items passed, 6699 s
   PASS  sdc          21 of 21 items passed, 6700 s
   PASS  drc          3 of 3 items passed, 7143 s
           note: the deck ran on 111 of the die's 551 windows; --seed draws others
           note: 59814 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 7219 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tsu_b: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The excerpt leaves out the notes that S13's record shows in full and that
read the same here.

Hold inside the block
=====================

The issue's bar is at least 6 ps of fast hold inside the block, in both modes
at every corner, on the layout of record. S14's slack check reads, the two
modes alike:

.. table:: Worst hold by S14's slack check, both modes

   ======  ========  =================================================================================
   Corner  Hold      Path
   ======  ========  =================================================================================
   SS      +23.5 ps  ``u_bin_out.cur_tile[1]`` to ``u_bin_out.skid_user[1]``
   TT      +15.1 ps  ``g_bank[1].u_bank.count_box[7]`` to ``g_bank[1].u_bank.count_box[3]/SI``
   FF      +8.3 ps   ``u_rec_fifo.hold_data[247]`` to the record FIFO's memory data pin ``wd_in[247]``
   ======  ========  =================================================================================

Outputs read no hold below +20.1 ps (``hrdata[8]``, fast corner). The bar is
met by the first attempt, the 10 ps margin: +8.3 ps at the worst, where
release 1.4 read +3.9 ps. The hand-off views' own timing, one corner a
session, reads +10.1 ps at the fast corner inside the block
(``g_lane[0].u_lane.g_remainder[6].sum[2]/SI``).

Before and after
================

S12 is release 1.4's run on P26; S14 is this release's on P29. Both are
``make release CONFIG=tsu_b SIGNOFF_ARGS=--record`` on a clean checkout, and
every figure below is the sign-off command's unless the row says otherwise.

.. table:: S12 against S14

   ==========================================  ===========================  ===========================
   Figure                                      S12 (P26, 1.4)               S14 (P29, 1.5)
   ==========================================  ===========================  ===========================
   Hold margin before routing, eco stage       5 ps, 5 ps                   10 ps, 10 ps
   Hold, worst (fast corner, both modes)       +3.9 ps                      +8.3 ps
   Hold, typical and slow                      +7.9, +12.9 ps               +15.1, +23.5 ps
   Setup, worst (slow corner)                  +32.2 ps                     +14.9 ps
   Setup, typical and fast                     +131.7, +172.0 ps            +107.7, +159.4 ps
   Hold-repair cells (power breakdown)         3,236                        6,164
   Placed cells                                155,670                      160,658
   Placed cell area, utilization               23,713 um2, 64.8%            24,064 um2, 65.5%
   Synthesized cells                           144,151                      143,987
   Wire length                                 1,022,790 um                 1,005,808 um
   Workload power (TT)                         131.91 mW                    132.00 mW
   of it memories, clock tree, registers,      65.26, 14.30, 34.25,         65.24, 13.79, 34.21,
   hold cells, logic                           0.34, 17.77                  0.75, 18.00
   Clock skew (sign-off)                       22.9 ps                      23.9 ps
   Clock skew (project, after the tree;        24.8, 24.8 ps                19.5, 26.9 ps
   routed)
   ``clk`` insertion, slow, typical, fast      261, 199, 165 ps             249, 193, 163 ps
   ``hclk`` insertion, slow, typical, fast     118, 86, 69 ps               159, 116, 94 ps
   Port skew, ``clk``, slow                    9.8 ps                       9.5 ps (at most 33.9)
   Clock slew at registers                     not read                     34.6 ps
   Worst slew, worst load                      0.248 ns, 10.44 fF           0.276 ns, 11.92 fF
   Static drop (command), VDD and VSS          1.51%, 1.49%                 1.50%, 1.49% (10.5 mV, bank
                                                                            3's box copy)
   Static drop (project's report), VDD, VSS    1.80%, 1.69%                 1.80%, 1.68%
   Scatter loop, worst                         +94.2 ps (bank 3)            +117.4 ps (bank 1)
   Bank selects, worst                         +60.2 ps (bank 3)            +38.6 ps (bank 3)
   Router and DRC violations                   0 and 0                      0 and 0 (111 of 551
                                                                            windows)
   Coverage, lines and branches                99.92%, 99.80%               99.92%, 99.80%
   Mutants, all and control                    100%, 100%                   100%, 100%
   Batch figure, standard, ``uneven``,         564, 563, 564, 642 cycles    564, 563, 564, 642 cycles
   ``adverse``, ``readout``
   ==========================================  ===========================  ===========================

The hold bar costs 2,928 hold-repair cells, 351 um2 of cell area and 0.09 mW
of workload power (the hold cells draw 0.41 mW more, and the clock tree of
the new placement 0.51 mW less), and 17.3 ps of slow setup, whose worst path
is the same look-ahead of bank 3's scatter loop
(``g_bank[3].u_bank.rot[27][1]`` to ``g_bank[3].u_bank.look_length[8]``).
The hold-repair cells stay under release 1.4's 9,000 and the area under its
24,890 um2; release 1.4's power target of 130.0 mW stays missed
(``release_1_4_power_mw`` in ``signoff/pending``). The sign-off command's
placed cells and cell area equal the own count of record P28 on the same
layout. The RTL change adds one register; the bench's figures are unchanged.

The hand-off views' port groups, functional mode (``reports/timing.txt`` of
each run's views), in ps:

.. table:: Port groups: setup at the slow corner and hold at the fast corner

   =====  ===  ======  ================  ================  ================  ================
   Clock  Dir  Budget  Setup, S12        Setup, S14        Hold, S12         Hold, S14
   =====  ===  ======  ================  ================  ================  ================
   clk    in   270     +81.5             +74.1             +17.5             +17.4
   clk    out  270     +96.3             +101.8            +74.6             +71.4
   clk    in   310     +53.7             +19.9             +19.3             +28.6
   clk    out  310     +78.4             +62.3             +35.5             +32.7
   clk    in   240     +64.4             +59.5             +103.4            +96.4
   clk    out  240     +115.8            +129.5            +58.8             +47.6
   hclk   in   1100    +605.0            +579.3            +16.6             +15.4
   hclk   out  1100    +1,024.7          +968.3            +14.1             +13.1
   clk    in   203     +209.1            +179.5            +21.1             +20.7
   clk    out  203     +176.4            +166.0            +36.6             +30.8
   hclk   in   750     +1,414.1          +1,403.6          +22.2             +21.5
   hclk   out  750     +1,465.8          +1,440.6          +20.3             +22.0
   =====  ===  ======  ================  ================  ================  ================

Every input group keeps at least 15.4 ps of fast hold (the eco stage's 10 ps
and the 6 ps kept beyond it on input paths). ``m_rec_tready`` has the least
setup, +19.9 ps against its 310 ps budget (S12: +53.7 ps).

The project's checks that ``make signoff`` runs after the command passed:
the IR report on S14's workload power (``VDD`` 1.80%, ``VSS`` 1.68%, at
bank 3's box copy), the clock report after the tree (skew 19.5 ps, ``clk``
insertion 271.2 to 290.7 ps) and on routed, extracted wires (skew 26.9 ps),
the loop timing on routed wires (scatter loop at least +117.4 ps, bank 1;
write-address select at least +38.6 ps, bank 3), the scan shift test through
all 17 chains, the four-state reset of the routed netlist, the routed gate
and the floorplan check. The machine's free memory was not sampled during
S14.

S15: the release bars
=====================

S15 ran the command with its release bars, under which nothing may be open,
on the same checkout and layout as S14 after S14's record was committed
(79210a5), with its own ``--out``. It ran beside CI on a clean checkout of
79210a5 for its first 26 minutes and beside the DRC draw below; the
machine's free memory, sampled every 30 s, fell to 12 GB.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6847 s
   PASS  mutants      2 of 2 items passed, 6943 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS tsu_b: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check that S14 passed passed again, and the record check compared the
run's figures with S14's committed record: 22 of 22 items. Of the 109
figures in the two runs' reports, all are equal but the bench's simulation
time.

DRC windows
===========

The deck runs on 111 of the die's 551 windows a run. A draw with ``--seed 5``
on the same layout (``signoff run signoff/tsu_b.toml --only drc --seed 5``,
its own ``--out``, in the working tree, whose P29 is the same layout, 875 s
beside S15) passed as well: 0 violations, 62,315 markers in the 14 rules that
stock blocks break too, which the command does not judge.
``scripts/drc_windows.py`` lists both draws' windows in
``runs/drc-windows-1.5-tsu_b.tsv``: 27 in common, 195 distinct windows of P29
together; 356 of the die's windows were not drawn on this layout.

Hand-off package
================

``make release`` then built ``build/tsu_b/handoff/tsu-1.5.tar.gz`` (270.0
MB), whose ``RELEASE`` file names b03fc26 "with uncommitted changes", the
change being the record that S14 had just written to ``runs/signoff.csv``.
Its handoff step checked the block's package, given as ``BASE_PACKAGE``,
against the recorded checksum of the block's 1.5 package (747c327d...1ba7):
OK. ``make handoff CONFIG=tsu_b`` then built the package again from S14's
views, in a clean checkout of e5e6060 (which holds S14's recorded figures and
the integration notes and open items with S14's figures) whose build folder
was S14's: ``tsu-1.5.tar.gz``, 270.0 MB, SHA-256
c41f0fdb428db51ab220474426a6e676d0a09dfdd205d060a77fee461124e1ed, whose
``RELEASE`` file names e5e6060. It holds the derivative's views, reports,
documents and open items in ``tsu_b/`` and the block's 1.5 package byte for
byte, with SHA-256 checksums.
