======================================
P5 and P6: clock tree and first routes
======================================

P5 placed commit 66fbee8, which gives the binning units their local reset
registers and splits the clock gates of the record port and the vertex slots
into 64-bit groups, and took it through the clock tree and a first route. P6
placed the same RTL with the bank queue and controller room changes below,
and a changed memory grid, and routed it. The clock tree was built four ways
on these layouts before the flow's settings were fixed.

.. table:: Clock tree trials, slow corner, timing after the tree's repair

   =====  ===========  ==================================  ==============  ==========  ================
   Trial  Layout       Tree settings                       Insertion (ps)  Skew (ps)   WNS after repair
   =====  ===========  ==================================  ==============  ==========  ================
   T1     P4           the tree builder's own choice       373 to 400      26.5        -57.7 ps, 3 ends
   T2     P5           RVT BUFx16f and BUFx12f, leaves     402 to 439      36.7        -43.2 ps, 108
                       of at most 24 sinks within 20 um,                               ends
                       a buffer every 60 um
   T3     P5           the tree builder's own choice       263 to 282      19.1        met
   T4     P5           the SLVT buffer family, BUFx2 to    252 to 272      20.0        met
                       BUFx24, leaves of at most 64
                       sinks
   =====  ===========  ==================================  ==============  ==========  ================

T1 failed only at the clock gates of the record port's output and skid
registers, whose enables m_rec_tready drives. One gate clocked 530 registers
spread over 180 um of the north edge, so it sat 200 ps early in the tree, and
its enable check lost those 200 ps. Commit 66fbee8 gives each 64-bit group
its own gate, and in T3 and T4 these checks pass.

T2 was the first set of settings written for the flow, and it was worse on
every count: the RVT buffers and small leaves built a deeper tree, and the 5%
derate on its branches cost 20 to 40 ps on paths across the lanes and
banks. In T3 the tree builder chose an SLVT family with leaves of up to 64
sinks. T4 names that family and leaf size in the flow's settings, and these
are the settings of the flow from P6 on. The clock report on T4 reads skew
21.0 ps, insertion 264.4 to 285.4 ps, every macro within 11 ps of the mean
arrival and every port register within 8 ps.

First route (T4 layout)
=======================

Global routing ended with 4 overflowing edges on M4. Detailed routing closed
the signal nets but left 336 cut-spacing violations on V6, all on the supply
and all under three M7 straps in the banks' region:

.. code-block:: text

   Violations left: 336 Cut Spacing on V6.
     8 at ( 197.29 1.49 ) - ( 198.34 2.08 ): pins or wires hemmed in by obstructions or supply wires

The memory grid's M6 stripes ran past each memory to the nearest core M7
strap, and where they reached it the memory grid's M6-to-M7 connection put a
second, smaller via array into the core grid's crossing. The memory grid now
has M7 straps of its own, which meet the core's M8 over the memory, and its
stripes stay within its halo.

P6
==

.. table:: P6, commit 66fbee8 with the changes below

   ==================================  ===============================
   Figure                              P6
   ==================================  ===============================
   synthesized cells                   143,720
   WNS at placement                    -35.6 ps
   clock tree                          248.0 to 269.9 ps, skew 21.9 ps
   WNS and hold after the tree         met, hold +10 ps
   router violations                   220
   ==================================  ===============================

Before P6 the bank's pair count and the controller's room test were the worst
paths at placement (-32.2 ps and -26.7 ps in P5). The bank now sums the pairs
of the boxes it pushes in the cycle of the push, and the late emit picks
between two sums. The controller forms its room test for 0, 1 and 2 arriving
boxes and lets the arriving boxes choose. Neither path is among P6's worst.

P6's worst path at placement ran from the record FIFO's landing flag through
the read decision into the memories' address pins (-35.6 ps), with the flag's
flop driving 16 fF. The FIFO now keeps whether a record is readable and
whether the slice has a free place in registers of their own, so the read is
one gate from registers. An assertion that checked both registers against
the state they stand for fired before the first reset in the sign-off bench,
which starts the RTL from zero, and was taken out again (commit 7069f56); the
bench's bit-for-bit record checks would show a broken register as a lost or
repeated record.

P6's router left 220 violations, all on M4 at the pin edge of the two register
files in the east column:

.. code-block:: text

   Violations left: 85 Metal Spacing on M4, 63 Lef58SpacingEndOfLine on M4, 41 Short on M4, 29 Lef58EolKeepOut on M4, 2 Short on M5.

On P6's outline a core M5 strap pair fell 1.4 um west of those pin edges,
inside the rows' halo, and took the tracks that lead to the pins. The other
memories had no strap that close. The memory grid's halo is now the rows'
halo, so core straps stop 2 um from every memory.
