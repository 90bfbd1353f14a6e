==============================
S2: second whole sign-off
==============================

S2 ran ``make signoff SIGNOFF_CORES=3 SIGNOFF_ARGS=--record`` on run P16 at
commit 0747cb1, whose layout the current flow builds, in both modes (``func``
and ``shift``). The target first wrote the hand-off views (about a minute),
then ran ``signoff run signoff/tsu.toml -j 3 --record``, which took 8,309 s
(2 h 18 min) from 21:30; the lowest free memory read 16.6 GB of 47, so it used
at most about 31 GB. The project's checks that the target runs afterwards
(clock report, scan shift, four-state reset, routed gate, floorplan check)
all passed. The command wrote its figures to ``runs/signoff.csv``.

An earlier start of the same run on P15 (commit 139b2b7) was stopped after
27 minutes, with design, placement, structure, grid, crossings and
equivalence passed, when P15 was seen to miss the clock tree's skew target;
it is not counted.

The report, cut at 150 characters, with the notes that only restate a
check's scope left out:

.. code-block:: text

   signoff 1.6d: tsu (block, asap7); logs in build/signoff-full
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 104 s
   PASS  size         2 of 2 items passed, 106 s
   PASS  structure    7 of 7 items passed, 168 s
           note: unread inputs that are listed: 13
   PASS  grid         7 of 7 items passed, 232 s
   PASS  equiv        6 of 6 items passed, 898 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 12 more
   PASS  placement    4 of 4 items passed, 901 s
   PASS  lvs          7 of 7 items passed, 1546 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram7_64x256, fakeregfile_128x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  crossings    10 of 10 items passed, 2084 s
           note: listed with a reason, and not verified: other/rst_n
   PASS  parasitics   3 of 3 items passed, 2555 s
   FAIL  electrical   11 of 13 items passed, 2555 s
           fail slew/func/SS: 27 pins over; worst g_bank[3].u_bank.next_used[59]$_DFF_P_/SE 0.4101 ns (at most 0.32), g_bank[3].u_bank.next_used[44]$_DFF
           fail slew/shift/SS: 27 pins over; worst g_bank[3].u_bank.next_used[59]$_DFF_P_/SE 0.4101 ns (at most 0.32), g_bank[3].u_bank.next_used[44]$_DF
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        36 of 36 items passed, 2567 s
           note: paths that touch fakeram7_256x32, fakeram7_64x256, fakeregfile_128x64 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 2579 s
   PASS  coverage     3 of 3 items passed, 2919 s
           note: 4 points in constant functions, or in code that constants switch off, are not counted
   PASS  macros       15 of 15 items passed, 2923 s
   PASS  bench        15 of 15 items passed, 3016 s
   PASS  rtl          7 of 7 items passed, 3916 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 12 more
           note: not a full proof: 251 of 97084 compare points rest on 20000 random cycles (g_bank[0].u_bank.group_sum[3][10], g_bank[0].u_bank.scan_sum[
   PASS  power        4 of 4 items passed, 4152 s
   PASS  routing      6 of 6 items passed, 5298 s
   PASS  ir           2 of 2 items passed, 5343 s
   PASS  gatesim      22 of 22 items passed, 6118 s
   PASS  exceptions   3 of 3 items passed, 7772 s
   PASS  constrained  19 of 19 items passed, 7772 s
           note: timed by set_max_delay alone, with no port budget: rst_n
   PASS  clocks       16 of 16 items passed, 7773 s
   PASS  sdc          21 of 21 items passed, 7774 s
   PASS  drc          3 of 3 items passed, 7994 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram7_64x256, fakeregfile_128x64
           note: the deck ran on 111 of the die's 551 windows; --seed draws others
           note: 61678 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 8163 s
           note: survivor 107 (control): rtl/tsu_bin_ctrl.sv:557: 'take1 != '0' stuck at 1, in the logic of u_bin_ctrl.u_replay_gate.en
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        3 of 4 items passed, 0 s
           fail bench_uneven_batch_cycles: 716 (at most 620) [open: 716 cycles against 620 (commit f788b69 and later, bench run uneven); the box store's 
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_scatter_pairs_per_cycle=4 bench_binlist_first_word_cycles=5 bench_batch_cycles=577 bench_uneven_batch_cycles=716 synth_cells=1.4405e+05
   SIGNOFF FAIL tsu (not signed off): 26 passed; failed: electrical; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Verdict and figures
===================

SIGNOFF FAIL: 26 checks passed, electrical failed, goals open (its miss is
listed), six not applicable. The recorded figures: setup slack 22.5 ps and
hold slack 15.3 ps over both modes and corners, about 131,400 timed endpoints,
power 119.2 mW from the workload, 144,050 synthesized cells, 25,149 um2 of
cell area in a 51,730 um2 core, 1.03 m of wire.

Misses and their causes
=======================

Electrical. 27 pins at the slow corner, in both modes, exceed the library's
0.32 ns of slew; the worst reads 0.410 ns at a scan enable pin of
``g_bank[3].u_bank.next_used[59]``. They sit behind buffers and inverters
that setup repair strung after placement: ``rebuffer2316``, an INVx1 that
drives scan enables of the merge unit's registers and clock gates, reaches
0.406 ns. The repair of design rules after global routing found one slew
miss on its estimated wires, so the routed wires of these nets came out
slower than their estimates. The typical and fast corners pass (worst
0.270 ns and 0.245 ns). Every port now meets a buffer, which S1 had found
missing on seven.

Goals. The uneven box-store order (AR-1) takes 716 cycles against 620, as
before.

What S2 settles from S1
=======================

Hold at ``scan_in[14]`` (S1: -2.8 ps) is met, with 15.3 ps of hold slack over
the whole block. The crossings of both resets pass after commit d463d61.
Coverage runs (99.92% of lines, 99.80% of branches). DRC passed on the 111
windows that the deck ran (of 551; ``--seed`` draws others), with 61,678
markers in the 14 rules that stock blocks also break, which the command does
not judge. Gate-level simulation passed all 22 items, on the synthesized and
the final netlist. The mutants were caught 30 of 30 and 19 of 20 in control
logic; the survivor is the replay clock gate's enable (``take1 != '0'`` stuck
at 1), which changes no port, as the bench notes argue.

Not judged by S2
================

The routed clock skew, which the command does not measure against the
specification's 30 ps: read by hand on P16 it is 33.5 ps (record P15 and
P16). The hand-off views were written by the target but are not compared by
any check.
