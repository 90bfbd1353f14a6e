===========================
S6 to S9: release 1.2
===========================

Release 1.2 adds Stolzite-TSU-B, the block with a copy of the boxes in every
binning bank, and carries the package of release 1.1 unchanged. Its sign-off
took four runs of the sign-off command on clean checkouts beside the locked
limits, one at a time.

.. table:: Runs of release 1.2

   ====  ========  ==================================================  ==========================================
   Run   Commit    Command                                             Outcome
   ====  ========  ==================================================  ==========================================
   S6    c8ac06f   ``make release CONFIG=tsu_b SIGNOFF_ARGS="--record  refused at once: SIGNOFF ERROR, CI and
                   --release"``                                        releases compare figures with the record;
                                                                       write it in a run of your own
   S7    605bbba   ``signoff run signoff/tsu_b.toml --record --only    stopped after 52 minutes, once the power
                   bench,size,placement,routing,power,slack,...``      check had shown that the derivative cannot
                                                                       pass it (below), so no record for the
                                                                       release bars was needed
   S8    7c9a850   ``make release CONFIG=tsu_b SIGNOFF_CORES=3         SIGNOFF FAIL: 25 passed, gatesim failed,
                   SIGNOFF_ARGS=--record``                             power and ir open; 9,860 s
   S9    6031371   ``signoff run signoff/tsu_b.toml --only gatesim``   gatesim passed, 24 of 24; 1,390 s
   ====  ========  ==================================================  ==========================================

S6 ran the layout of run P19 to GDS, wrote the views and started the command,
which refused to record and apply the release bars in one run. The project's
checks that ``make signoff`` runs after the command passed on that layout.
A first start of S7 on P19 was stopped after 32 minutes when the hold
margin of run P20 changed the layout. S7 on P20 found the power check
stopping on the locked limits (below) and was stopped, since the release
bars fail on any open item.

S8
==

S8 ran on the layout of run P20, which the checkout built again from
synthesis and which matched P20's views in the working tree line for line.
The command's verdict is SIGNOFF FAIL: 25 checks pass, the goals among them
with the derivative's batch figures of 564, 563 and 564 cycles, and the lock
check ran and passed.

.. code-block:: text

   PASS  size         2 of 2 items passed, 93 s
   PASS  lvs          7 of 7 items passed, 1041 s
   PASS  equiv        6 of 6 items passed, 1103 s
   PASS  coverage     3 of 3 items passed, 2567 s
   PASS  bench        16 of 16 items passed, 2842 s
   PASS  rtl          7 of 7 items passed, 3433 s
           note: not a full proof: 140 of 96860 compare points rest on 20000 random cycles
   OPEN  power        0 of 1 items passed, 3467 s
           error run: power.macro_mw: fakeram7_256x32 must be a macro of the layout, with a power above zero
   OPEN  ir           0 of 1 items passed, 3467 s
           error run: power.macro_mw: fakeram7_256x32 must be a macro of the layout, with a power above zero
   PASS  electrical   13 of 13 items passed, 3586 s
   PASS  slack        36 of 36 items passed, 3604 s
   PASS  routing      6 of 6 items passed, 5490 s
   FAIL  gatesim      0 of 24 items passed, 6709 s
           fail synth/test=ahb: fails from seed1, seed2, seed3, ones: BENCH FAIL test=ahb seed=1 errors=1, after:
           [1482000 ps] ERROR 3 of 3 box-copy reads found a word whose four boxes were not all written since its
           last read, the first word 87 of tsu_tb.dut.u_g_bank[3].u_bank.g_copy.u_copy.u_store.u_macro
   PASS  drc          3 of 3 items passed, 9432 s
           note: the deck ran on 111 of the die's 551 windows; --seed draws others
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF FAIL tsu_b (not signed off): 25 passed; failed: gatesim; open: power, ir; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

Power and IR. The locked limits give 1.5 mW for each ``fakeram7_256x32``,
the block's box stores, and both checks stop on that entry, because the
derivative has none. The derivative departs from the requirements' memories
by design (DB-4), so the rows ``tsu_b:power`` and ``tsu_b:ir`` stand in
``signoff/pending``. The power check still wrote the workload's instance
power, and the project's IR report on it (``make ir-report``, which ``make
signoff`` runs) gives 134.1 mW, 65.3 mW of it in the memories with 1.5 mW
for each of the 16, and a drop of VDD 1.80% and VSS 2.39%. The VSS drop is
over the 2% limit on 15 nodes of the first row of cells above bank 3's box
copy, whose rail no core strap crossed. Run P21 fixes the grid there (VSS
1.69%) and has not had a whole sign-off run.

Gate-level simulation. Every run failed on the bench's own count of
box-copy reads of half-written words. From a random start a copy's read
valid holds its start value until the reset has cleared it, and the copy
reads one word before that. The RTL bench starts from zeros and never saw
it. The bench now counts reads from the release of the first core reset
(commit 06eff9d), and the gate-level bench built from S8's netlist with that
change passed the runs ``ahb``, ``deadlock``, ``batch`` and ``resets`` from
random starts. S9 ran the check again on the same layout.

DRC windows. The report names no windows: it gives their number, 111 of the
die's 551, and the run's folder holds the clips as ``window0.gds`` to
``window110.gds``. The block's release run S5 drew 111 windows in the same
way.

The release bars (``--release``) were not applied, since power and ir are
open and the bars fail on any open item. ``make release`` stopped after the
command's verdict, before the package. The project's checks that ``make
signoff`` runs after the command passed: clock reports after the tree and
routed, scatter loop (at least +97.3 ps, select +37.2 ps), scan shift,
four-state reset, routed gate and floorplan.

.. table:: Wall time of S8

   ========================================  ===============
   Step                                      Time
   ========================================  ===============
   layout, built before in the checkout      742 s
   hand-off views and reports                2 min
   sign-off command, three cores             9,658 s
   project checks and IR report              3 min
   ========================================  ===============

S9
==

S9 ran the gate-level check alone on S8's layout, in the same checkout after
the bench fix (commit 6031371): every run passed on the synthesized and the
final netlist from three random starts and from all ones.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1381 s
   SIGNOFF PARTIAL tsu_b (not signed off): 1 passed; not run: lock, design, ...

With S8 and S9 together, every check of the derivative passes but power and
ir, which are open (``signoff/pending``). No single run gives that verdict,
and the release bars were not applied.

Package
=======

``make handoff CONFIG=tsu_b BASE_PACKAGE=...`` built
``build/tsu_b/handoff/tsu-1.2.tar.gz`` (275 MB) from S8's views on commit
6031371, which adds the integration notes of the derivative to S8's commit.
It checked the package of release 1.1 against the checksum that release
recorded (``tsu-1.1.tar.gz: OK``) and carries it byte for byte.

.. code-block:: text

   Stolzite-TSU 1.2, commit 6031371d34435f2bd27de08ec6176b27a72013ff: Stolzite-TSU-B in tsu_b, and the package
   of Stolzite-TSU 1.1 unchanged
   e126e4d3981b38e409d2b212f9a0e9c42a725986ddb40bbc1764cc2d5741268c  ./tsu-1.1.tar.gz
   f7b1462ece46747997712067228faa85791df2b4ea03c5901ea35e9a27bac556  ./tsu_b/views/tsu.gds
   a833284a360eb8c954af5bbe246312016b6067d3cadbdb5692c83843bb9a101b  ./tsu_b/views/tsu.lef
   76d139113ee6af171bd244058ecb33a54337e4963f571ed3a926be6ffd0cffac  ./tsu_b/views/tsu.v
   b90d836e3e11585435bd18d5ca07b20bbf325cf6fdafebec98487aad0eb556eb  ./tsu_b/views/tsu_slow.lib
   0dc8db4cf4e5750b9ddd985ef397ff3d105a5f95d7d895127458a89cff2a9240  ./tsu_b/views/tsu_fast.lib

The block
=========

The block's present RTL was proved equal to the synthesized netlist of
release 1.1 by ``make base-equivalence``: the netlist rebuilt from commit
12cf7df hashed as S5's did, and the equivalence checker found no difference.
Synthesizing the present RTL gives 143,800 cells rather than 144,453, since
the synthesis sees a restructured source, so release 1.1 keeps S5 and its
package.

Not run: the release bars, a second DRC draw, and a whole sign-off of P21.
