============================================
P3: registered signals between binning units
============================================

P3 placed commit 7f846d0 on the outline derived from its own synthesis, a
277.4 x 185.0 um core. Every signal between the binning units now leaves a
flop, the record port has its skid slice, and the lane's box test compares
its bounds side by side. P2's six worst groups of paths are gone.

.. table:: P2 against P3

   ==================================  ==========  ==========
   Figure                              P2          P3
   ==================================  ==========  ==========
   synthesized cells                   134,397     137,545
   placed instances, taps included     180,242     185,104
   placed standard-cell area           not read    24,841 um2
   WNS at placement, slow corner       -66.1 ps    -42.1 ps
   TNS                                 -1.34 ns    -0.91 ns
   SLVT share of cells                 4.5%        4.7%
   ==================================  ==========  ==========

Scatter loop (DR-7), slow corner after placement, from ``make loop-timing``:

.. table:: Scatter loop slack in P3

   ======  ==============================  ==================================
   Bank    One-hot register to entries     Entries to write-address register
   ======  ==============================  ==================================
   0       +132.7 ps                       +87.8 ps
   1       +117.0 ps                       +69.0 ps
   2       +100.8 ps                       +75.8 ps
   3       +106.5 ps                       +38.7 ps
   ======  ==============================  ==================================

The failing endpoints, grouped by unit, worst first:

.. code-block:: text

   -42.1    22 g_bank[*].u_bank -> u_bin_out
   -23.8    62 g_bank[*].u_bank -> g_bank[*].u_bank
   -16.5     1 g_lane[*].u_lane.g_remainder[*] -> g_lane[*].u_lane.g_remainder[*]
   -12.4     2 g_lane[*].u_lane -> g_lane[*].u_lane
    -8.7     4 g_bank[*].u_bank.g_count[*] -> g_bank[*].u_bank
    -5.8     2 g_lane[*].u_lane -> g_lane[*].u_lane.g_divisor[*]
    -4.1     1 u_bin_out -> u_bin_out

The worst group runs from a bank's tile map register into the read-out's tile
walk. Bank 0's tables were placed at about (124, 81) um and the walk at about
(226, 110) um, so the map bit arrives after 270 ps, and the walk's 256-bit
search and the pick's multiplexers need 410 ps more. The map register took its
input from the end offsets with 20 ps of slack, so the placer had no room to
move it towards the walk. It cannot gain a cycle either, because the first
bin-list word is already at its limit of 5 cycles.

The second group starts at a bank's ``in_parity``. The boundary decision
``move_in`` selects the batch total, whose zero test decides ``emit``, and
``emit`` decides ``pop``, which then set the queue's write positions and its
count and free count through two adders.

The fix (commit f788b69, run P4) takes the tile map from the offset table when a batch moves
in, when the start offsets already give it, and keeps it in the bank until the
read-out copies it next to its walk. The copy is made while the bank's
read-out table is free or being released, so it holds the map from the
boundary until the walk releases it, and no cycle is added. The bank keeps
whether the batch total and the pairs left are zero in registers, and forms
the queue's counts and write selects for both values of ``pop`` before
``pop`` chooses.

The lane paths of -16.5 and -12.4 ps are inside the placement target and were
left alone.

Hold before the clock tree shows 110 misses with ideal clocks; they are not a
figure of this stage. Not checked in this run: clock tree, routing, hold after
the tree, shift mode.
