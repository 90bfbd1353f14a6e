=====================================
P4: tile map copied next to the walk
=====================================

P4 placed commit f788b69 on the outline derived from its own synthesis, a
279.0 x 186.0 um core. It holds the two fixes that P3 called for: each bank
takes its tile map from the start offsets when a batch moves in and the
read-out copies it next to its tile walk, and the bank's emit, pop and queue
updates no longer wait on a count.

.. table:: P3 against P4

   ==================================  ==========  ==========
   Figure                              P3          P4
   ==================================  ==========  ==========
   synthesized cells                   137,545     140,779
   cell area after the scan swap       22,627 um2  23,006 um2
   placed instances, taps included     185,104     187,156
   placed standard-cell area           24,841 um2  25,098 um2
   WNS at placement, slow corner       -42.1 ps    -14.8 ps
   TNS                                 -0.91 ns    -0.03 ns
   failing endpoints                   94          4
   SLVT share of cells                 4.7%        3.8%
   ==================================  ==========  ==========

The placement target of the trial netlist (worst slack no worse than -34 ps,
5% of the period) is met. These are every failing endpoint:

.. code-block:: text

   -14.8 u_bin_ctrl.g_store[0].word[0] -> u_bin_ctrl.room[2]
   -11.6 u_bin_ctrl.take1[3] -> u_bin_ctrl.room[3]
    -5.3 g_bank[0].u_bank.run_parity -> g_bank[0].u_bank.g_count[0].entry[17][6]
    -1.2 g_bank[1].u_bank.pushed_high_pairs[2] -> g_bank[1].u_bank.queue_work[9]

The first two are the controller's room count for each bank, which adds the
pairs of the box-store word just read. They are left for the timing repair
after the clock tree, as is the count-table path.

Scatter loop (DR-7), slow corner after placement, from ``make loop-timing``:

.. table:: Scatter loop slack in P4

   ======  ==============================  ==================================
   Bank    One-hot register to entries     Entries to write-address register
   ======  ==============================  ==================================
   0       +77.6 ps                        +87.2 ps
   1       +43.5 ps                        +69.1 ps
   2       +97.0 ps                        +59.6 ps
   3       +103.6 ps                       +68.9 ps
   ======  ==============================  ==================================

The loop keeps at least 43 ps in every bank, less than the 100 ps of P3. The
cause was not traced; bank 1's loop is the one to watch after the clock tree.

Synthesis grew by 3,234 cells, of which 512 are the new map registers. The
rest was not broken down by unit. Hold shows 18
misses with ideal clocks, which is not a figure of this stage. Not checked in
this run: clock tree, routing, hold after the tree, shift mode.
