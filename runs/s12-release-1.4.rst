=====================
S12: release 1.4
=====================

Release 1.4 is Stolzite-TSU-B with its hold cells and power recovered (runs
P23 to P27), on the layout of run P26. The RTL and the block are unchanged.
S12 ran on a clean checkout beside the locked limits (``/work/rel14``, build
folder under ``/var/cache``). The release bars (``signoff run
signoff/tsu_b.toml --release``) were not applied in this session; they are
the next run of release 1.4.

.. table:: Runs of release 1.4

   ====  ========  ==================================================  ==========================================
   Run   Commit    Command                                             Outcome
   ====  ========  ==================================================  ==========================================
   S12   77abede   ``make release CONFIG=tsu_b SIGNOFF_ARGS=--record   SIGNOFF PASS: 28 passed, 6 not
                   BASE_PACKAGE=...``                                  applicable; 10,387 s; the package built
   ====  ========  ==================================================  ==========================================

S12
===

The checkout built the derivative from synthesis to GDS, and its routed
netlist (``export/routed.v``) is identical to P26's in the working tree. The
command's verdict is SIGNOFF PASS, with the lock check run and passed on both
locked files and the locked pending list. It ran beside trial power runs and
two starts of CI, which a memory guard stopped (below), so it took 10,387 s
against S10's 8,552.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 114 s
   PASS  size         2 of 2 items passed, 135 s
   PASS  grid         7 of 7 items passed, 222 s
   PASS  structure    7 of 7 items passed, 225 s
   PASS  crossings    10 of 10 items passed, 561 s
   PASS  lvs          7 of 7 items passed, 1190 s
   PASS  equiv        6 of 6 items passed, 1294 s
   PASS  placement    4 of 4 items passed, 1531 s
   PASS  bench        16 of 16 items passed, 2905 s
   PASS  power        4 of 4 items passed, 3589 s
   PASS  macros       11 of 11 items passed, 3631 s
   PASS  coverage     3 of 3 items passed, 3984 s
   PASS  rtl          7 of 7 items passed, 4054 s
           note: not a full proof: 116 of 96860 compare points rest on 20000 random cycles
   PASS  electrical   13 of 13 items passed, 4164 s
   PASS  parasitics   3 of 3 items passed, 4168 s
   PASS  slack        36 of 36 items passed, 4180 s
   PASS  corners      11 of 11 items passed, 4184 s
   PASS  ir           2 of 2 items passed, 4372 s
   PASS  routing      6 of 6 items passed, 7119 s
   PASS  gatesim      24 of 24 items passed, 7580 s
   PASS  drc          3 of 3 items passed, 10185 s
           note: the deck ran on 111 of the die's 551 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 10328 s
   PASS  exceptions   3 of 3 items passed, 10383 s
   PASS  constrained  19 of 19 items passed, 10385 s
   PASS  clocks       16 of 16 items passed, 10385 s
   PASS  sdc          21 of 21 items passed, 10387 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tsu_b: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Before and after
================

S10 is release 1.3's run on P22; S12 is this release's on P26. Both are
``make release CONFIG=tsu_b SIGNOFF_ARGS=--record`` on a clean checkout.

.. table:: S10 against S12

   ==========================================  ===========================  ===========================
   Figure                                      S10 (P22)                    S12 (P26)
   ==========================================  ===========================  ===========================
   Hold-repair cells (all stages)              18,070                       3,236
   Placed cells (sign-off)                     170,568                      155,670
   Placed cell area, utilization               24,890 um2, 67.1%            23,713 um2, 64.8%
   Wire length                                 1,033,290 um                 1,022,790 um
   Workload power (TT)                         133.70 mW                    131.91 mW
   (``make power-breakdown``)
   of it memories, clock tree, registers,      65.26, 14.30, 34.19,         65.26, 14.30, 34.25,
   hold cells, logic                           2.19, 17.75                  0.34, 17.77
   Setup, worst (slow corner)                  +25.7 ps                     +32.2 ps
   Setup, typical and fast                     +129.8, +180.3 ps            +131.7, +172.0 ps
   Hold, worst (fast corner)                   +16.7 ps                     +3.9 ps
   Hold, typical and slow                      +25.5, +34.2 ps              +7.9, +12.9 ps
   Clock skew (sign-off)                       22.6 ps                      22.9 ps
   Clock skew (project, routed)                25.2 ps                      24.8 ps
   ``clk`` insertion, slow, typical, fast      261, 199, 165 ps             261, 199, 165 ps
   ``hclk`` insertion, slow, typical, fast     119, 87, 70 ps               118, 86, 69 ps
   Port skew, ``clk``, slow                    10.1 ps                      9.8 ps (at most 33.9)
   Worst slew, worst load                      0.249 ns, 10.65 fF           0.248 ns, 10.44 fF
   Static drop (command), VDD and VSS          1.51%                        1.51%, 1.49% (10.5 mV, bank
                                                                            3's box copy)
   Static drop (project's report), VDD, VSS    1.80%, 1.69%                 1.80%, 1.69%
   Scatter loop, worst                         +72.7 ps (bank 3)            +94.2 ps (bank 3)
   Bank selects, worst; bank 3                 +54.0 (bank 1); +64.0 ps     +60.2 ps (bank 3)
   Router and DRC violations                   0 and 0                      0 and 0
   ==========================================  ===========================  ===========================

The worst hold is now the repair's margin and no more: the hold repairs stop
at 5 ps (run P23 record), where P22's padding had left every path above
15 ps. Sign-off reads +3.9 ps at the fast corner into a box copy's data pin
(``g_bank[0].u_bank.g_copy.u_copy.u_store.u_macro/wdata_in[32]``), a path
whose memory side is the memories' typical view with the constraints'
derate, where the eco stage read +5.1 ps on its own worst path. The figures
of the slow and typical corners fell alike. The setup figures rose.

The hand-off views' port groups, functional mode (``reports/timing.txt`` of
each run's views), in ps:

.. table:: Port groups: setup at the slow corner and hold at the fast corner

   =====  ===  ======  ================  ================  ================  ================
   Clock  Dir  Budget  Setup, S10        Setup, S12        Hold, S10         Hold, S12
   =====  ===  ======  ================  ================  ================  ================
   clk    in   270     +78.2             +81.5             +22.3             +17.5
   clk    out  270     +92.5             +96.3             +76.4             +74.6
   clk    in   310     +46.8             +53.7             +36.5             +19.3
   clk    out  310     +69.8             +78.4             +38.0             +35.5
   clk    in   240     +73.1             +64.4             +102.2            +103.4
   clk    out  240     +103.1            +115.8            +60.1             +58.8
   hclk   in   1100    +574.7            +605.0            +15.1             +16.6
   hclk   out  1100    +1,007.5          +1,024.7          +18.9             +14.1
   clk    in   203     +205.0            +209.1            +24.5             +21.1
   clk    out  203     +184.1            +176.4            +36.3             +36.6
   hclk   in   750     +1,416.6          +1,414.1          +20.0             +22.2
   hclk   out  750     +1,468.9          +1,465.8          +18.7             +20.3
   =====  ===  ======  ================  ================  ================  ================

Every input group keeps at least 16 ps of fast hold (the eco stage's 5 ps
and the 11 ps kept for the chip's flat timing), against 15.1 ps in release
1.3. Among the outputs, the AHB-Lite read data fell from +18.9 to +14.1 ps
(``hrdata[4]``): the register-to-port paths behind it lost hold cells that
P22's padding had put there; no margin on outputs was set. ``m_bin_tready``
lost 8.7 ps of setup (+64.4 ps), and ``scan_out`` 7.7 ps (+176.4 ps).

The project's checks that ``make signoff`` runs after the command passed:
the IR report on S12's workload power, the clock reports after the tree
(skew 24.8 ps) and routed (24.8 ps), the scatter loops and selects, scan
shift through all 17 chains, four-state reset of the routed netlist, the
routed gate and the floorplan check. The whole ``make release`` took 188
minutes; the machine's free memory, sampled every 30 s, fell to 12.3 GB,
with the runs beside it.

``make release`` then built ``tsu-1.4.tar.gz`` (SHA-256 6099a49d...374b);
its ``RELEASE`` file names 77abede "with uncommitted changes", the change
being the record that S12 had just written. ``make handoff CONFIG=tsu_b
BASE_PACKAGE=...`` then built the package again in S12's checkout, from
S12's views, on commit 800da6c, which holds this record, the integration
notes with S12's figures and the README: ``tsu-1.4.tar.gz``, 270 MB, SHA-256
6130d4f2f20e807e90d233771f730cd52aef60e35bb8adce76b340d66af9aff2. It checked
the package of release 1.1 against the checksum that release recorded
(``tsu-1.1.tar.gz: OK``) and carries it byte for byte. Its ``RELEASE`` file
reads "Stolzite-TSU 1.4, commit 800da6c...: Stolzite-TSU-B in tsu_b, and the
package of Stolzite-TSU 1.1 unchanged". A tar file's checksum changes from
build to build (the first build on 800da6c read 0dc30da3...), as the GDS
stream and the archive record their time of writing.

DRC windows
===========

A further draw ran on P26 with a seed not drawn before, in S12's checkout
after S12 and beside CI: ``signoff run signoff/tsu_b.toml --only drc --seed
3 -j 3 --out build/tsu_b/signoff-drc-seed3`` (62 minutes). It passed: 0
violations on the 258 rules it judged, the GDS against the database clean;
60,417 markers in 14 rules that stock blocks break too were not judged (S12:
63,026). ``scripts/drc_windows.py`` wrote ``runs/drc-windows-1.4.tsv`` from
the clips of S12, the seed 3 draw, and release 1.3's S10 and seed 2 draws
on P22.

.. table:: DRC windows drawn on P26 and P22

   ==========================================  ===============
   Draw                                        Windows
   ==========================================  ===============
   S12 on P26, default draw                    111
   seed 3 on P26                               111
   S12 and seed 3 in common                    32
   S12 and seed 3 together, on P26             190 of 551
   S12 and S10 (P22) in common                 110
   seed 3 and seed 2 (P22) in common           33
   all four draws together                     251 of 551
   ==========================================  ===============

S12 and S10 drew the default windows; one window of each was not matched
to the other within the script's 3 um tolerance, which was not looked
into. On P26, 361 of the 551 windows were not
drawn; over both layouts, 300 were never drawn.

CI beside S12
=============

Two starts of ``.ci/run`` on a clean checkout of 77abede beside S12 were
stopped by the project's memory guard, which ends CI when the machine's free
memory falls below 12 GB (at 08:29 and 08:41, in S12's power and
simulation checks). CI then ran after S12 (README).
