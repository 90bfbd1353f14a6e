===========================
S10 and S11: release 1.3
===========================

Release 1.3 signs off Stolzite-TSU-B on its own locked limits, on the layout
of run P22, and carries the package of release 1.1 unchanged. Both runs of
the sign-off command ran on one clean checkout beside the locked limits
(``/work/rel13``, build folder under ``/var/cache``), one at a time.

.. table:: Runs of release 1.3

   ====  ========  ==================================================  ==========================================
   Run   Commit    Command                                             Outcome
   ====  ========  ==================================================  ==========================================
   S10   da64eeb   ``make release CONFIG=tsu_b SIGNOFF_ARGS=--record   SIGNOFF PASS: 28 passed, 6 not
                   BASE_PACKAGE=...``                                  applicable; 8,552 s; the package built
   S11   0a898c2   ``signoff run signoff/tsu_b.toml --release -j 3     SIGNOFF PASS with the release bars: 29
                   --out build/tsu_b/signoff-release``                 passed, the record check among them;
                                                                       8,586 s
   ====  ========  ==================================================  ==========================================

Commit 0a898c2 adds only S10's recorded figures (``runs/signoff.csv``) to
da64eeb, so S11 judged the same layout with the record in place.

S10
===

The checkout built the derivative from synthesis to GDS (about 20 minutes
at eight threads), and its final DEF, its eco stage's log lines and its
views' timing report are identical to P22's in the working tree. The
command's verdict is SIGNOFF PASS, with the lock check run and passed on
both locked files.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 124 s
   PASS  placement    4 of 4 items passed, 135 s
   PASS  design       14 of 14 items passed, 141 s
   PASS  structure    7 of 7 items passed, 179 s
   PASS  grid         7 of 7 items passed, 189 s
   PASS  lvs          7 of 7 items passed, 886 s
   PASS  equiv        6 of 6 items passed, 952 s
   PASS  crossings    10 of 10 items passed, 1414 s
   PASS  electrical   13 of 13 items passed, 3123 s
   PASS  parasitics   3 of 3 items passed, 3133 s
   PASS  slack        36 of 36 items passed, 3145 s
   PASS  corners      11 of 11 items passed, 3150 s
   PASS  power        4 of 4 items passed, 3375 s
   PASS  macros       11 of 11 items passed, 3414 s
   PASS  bench        16 of 16 items passed, 3417 s
   PASS  coverage     3 of 3 items passed, 3637 s
   PASS  rtl          7 of 7 items passed, 3750 s
           note: not a full proof: 143 of 96860 compare points rest on 20000 random cycles
   PASS  ir           2 of 2 items passed, 3765 s
   PASS  routing      6 of 6 items passed, 4718 s
   PASS  gatesim      24 of 24 items passed, 6372 s
   PASS  mutants      2 of 2 items passed, 8421 s
   PASS  exceptions   3 of 3 items passed, 8527 s
   PASS  clocks       16 of 16 items passed, 8530 s
   PASS  constrained  19 of 19 items passed, 8530 s
   PASS  sdc          21 of 21 items passed, 8532 s
   PASS  drc          3 of 3 items passed, 8552 s
           note: the deck ran on 111 of the die's 551 windows; --seed draws others
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS tsu_b: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. table:: Figures of S10

   ==========================================  ==========================================
   Figure                                      S10 (P22)
   ==========================================  ==========================================
   Setup, worst (slow corner, ``func``)        +25.7 ps; typical +129.8 ps, fast +180.3 ps
   Hold, worst (fast corner)                   +16.7 ps; typical +25.5 ps, slow +34.2 ps
   Clock skew (sign-off)                       22.6 ps
   ``clk`` insertion, slow, typical, fast      261, 199, 165 ps
   ``hclk`` insertion, slow, typical, fast     119, 87, 70 ps
   Port skew, ``clk``, slow                    10.1 ps (at most 33.9)
   Worst slew, worst load                      0.249 ns (slow), 10.65 fF (fast)
   Workload power (TT)                         133.7 mW, 65.3 mW of it in the memories
   Static drop (command)                       1.51% (10.6 mV, at bank 3's box copy)
   Synthesized cells                           144,151
   Placed cells, cell area, utilization        170,568; 24,890 um2; 67.1%
   Router and DRC violations                   0 and 0
   Batch figures                               564 (``batch``), 563 (``uneven``), 564
                                               (``adverse``), 642 (``readout``)
   Scatter, first word, gates judged           4.0 pairs a cycle, 5 cycles, 264 of 267
   Coverage, mutants                           99.92% lines, 99.80% branches; 100%, 100%
   ==========================================  ==========================================

The goals check judged the derivative's batch figures against its locked
file's goals, 620 cycles for ``bench_uneven_batch_cycles`` and
``bench_adverse_batch_cycles`` among them.

The project's checks that ``make signoff`` runs after the command passed:
the IR report on S10's workload power (VDD 1.80%, VSS 1.69%, at bank 3's box
copy), the clock reports after the tree (skew 24.8 ps) and routed (25.2 ps),
the scatter loops (worst +72.7 ps, bank 3) and selects (worst +54.0 ps,
bank 1; bank 3 +64.0 ps), scan shift through all 17 chains, four-state
reset of the routed netlist, the routed gate and the floorplan check. The
whole ``make release`` took 157 minutes; the command's memory use stayed
below 27.5 GB of the machine's (sampled every 30 s).

``make release`` then built ``tsu-1.3.tar.gz``; its ``RELEASE`` file named
da64eeb "with uncommitted changes", the change being the record that S10
had just written. The package of the release is built again on the commit
that holds this record (below).

S11
===

S11 applied the release bars to the same layout, in the same checkout, with
S10's figures committed (``runs/signoff.csv``). The report marks the run a
release (``release: true``), and its verdict is SIGNOFF PASS; the record
check compared every figure with S10's and passed (no figure unrecorded,
none recorded and not measured). It ran beside CI and the DRC draw below,
and the machine's memory use stayed below 33.2 GB. Its verdict in full:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 114 s
   PASS  design       14 of 14 items passed, 140 s
   PASS  placement    4 of 4 items passed, 141 s
   PASS  structure    7 of 7 items passed, 182 s
   PASS  grid         7 of 7 items passed, 211 s
   PASS  equiv        6 of 6 items passed, 433 s
   PASS  crossings    10 of 10 items passed, 452 s
   PASS  lvs          7 of 7 items passed, 1081 s
   PASS  coverage     3 of 3 items passed, 2717 s
   PASS  macros       11 of 11 items passed, 3418 s
   PASS  electrical   13 of 13 items passed, 3486 s
   PASS  parasitics   3 of 3 items passed, 3494 s
   PASS  slack        36 of 36 items passed, 3504 s
   PASS  corners      11 of 11 items passed, 3507 s
   PASS  power        4 of 4 items passed, 3527 s
   PASS  rtl          7 of 7 items passed, 3674 s
   PASS  bench        16 of 16 items passed, 3803 s
   PASS  ir           2 of 2 items passed, 4300 s
   PASS  routing      6 of 6 items passed, 4784 s
   PASS  gatesim      24 of 24 items passed, 6503 s
   PASS  drc          3 of 3 items passed, 8519 s
   PASS  mutants      2 of 2 items passed, 8580 s
   PASS  exceptions   3 of 3 items passed, 8582 s
   PASS  constrained  19 of 19 items passed, 8584 s
   PASS  clocks       16 of 16 items passed, 8584 s
   PASS  sdc          21 of 21 items passed, 8586 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS tsu_b: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal S10's: setup +25.7 ps, hold +16.7 ps, skew 22.6 ps,
power 133.7 mW, drop 1.51%.

DRC windows
===========

The report names no windows: it gives their number, 111 of the die's 551,
and each run's folder keeps the clips as ``window0.gds`` to
``window110.gds``. ``scripts/drc_windows.py`` takes each window as the box of
its clip's shapes on the via layers V2 to V4, which the clip cuts at the
window's edges, and matches windows of two draws by their centres (within
3 um; the windows stand about 10 um apart). It wrote
``runs/drc-windows-1.3.tsv``, the boxes of every window of each draw.

A further draw ran alone on the same layout, in the same checkout and
beside S11: ``signoff run signoff/tsu_b.toml --only drc --seed 2 -j 3 --out
build/tsu_b/signoff-drc-seed2`` (46 minutes). It passed: 0 violations on
the 258 rules it judged, the GDS against the database clean; 58,931 markers
in 15 rules that stock blocks break too were not judged (S10: 61,346 in 14).

.. table:: DRC windows drawn on P22

   ==========================================  ===============
   Draw                                        Windows
   ==========================================  ===============
   S10, default draw                           111
   S8 (P20), default draw                      111, the same as S10's
   seed 2                                      111
   S10 and seed 2 in common                    30
   S10 and seed 2 together                     192 of 551
   ==========================================  ===============

S8's draw on P20 and S10's on P22 hold the same 111 windows, and the
block's S5 draw shares 96 of them. S11 drew the same 111 windows as S10.

Package
=======

``make handoff CONFIG=tsu_b BASE_PACKAGE=...`` built
``build/tsu_b/handoff/tsu-1.3.tar.gz`` (275 MB) in S10's checkout, from
S10's views, once S11 had ended and the checkout had moved to commit
df64e46, which holds the integration notes with S10's figures. It checked
the package of release 1.1 against the checksum that release recorded
(``tsu-1.1.tar.gz: OK``) and carries it byte for byte. The package's
SHA-256 is ``79384dda5000e0e50a004de4088e7ede5a75e7c81889d4db224a2f8e8043f17c``.

.. code-block:: text

   Stolzite-TSU 1.3, commit df64e46079ac65dd650184d0dd662b7c4f6b2eac: Stolzite-TSU-B in tsu_b, and the package
   of Stolzite-TSU 1.1 unchanged
   e126e4d3981b38e409d2b212f9a0e9c42a725986ddb40bbc1764cc2d5741268c  ./tsu-1.1.tar.gz
   0afbbc2a64f1425043fb325f8d04483d44a0922ab9cb6b0ad795fcfa7e75f265  ./tsu_b/views/tsu.gds
   ddda887e8812c6262a969509642411c22899a0a26e68a8de2f4e97593d69b8f0  ./tsu_b/views/tsu.lef
   a7140489bf05b739aefca0a9d2b17cb7907d758d0760361c8704c607b87ff0a2  ./tsu_b/views/tsu.v
   eb65b88a79a6e8904b88675f66d75e6c196adf628f0a020750843bf33be7f473  ./tsu_b/views/tsu_slow.lib
   e8da88bb181915897f49db882c0055ec63278de81bc693f13a6cae2763d1f4ee  ./tsu_b/views/tsu_fast.lib

Dry runs
========

The sign-off recipe no longer names make itself, so ``make -n signoff``
prints it without running it. ``make dry-run-check`` dry-runs the sign-off,
the release and CI (and ``base-equivalence`` for the block) with the sign-off
command replaced by a marker; it passed for both configurations in the
working tree, in a fresh clone and in CI. ``make dry-run-check-fails`` runs it
on a copy of the Makefile whose sign-off recipe calls make by name, as up to
release 1.2: the marker appeared and ``signoff_full.log`` was written in the
copy's build folder, and the check failed on both, as it must.

CI
==

``.ci/run`` passed on a clean checkout of 0a898c2 with an empty HOME in 29
minutes, beside S11 and the DRC draw, with the dry-run checks of both
configurations at its end.
