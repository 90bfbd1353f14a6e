==================================
R5: box memories of the derivative
==================================

Run R5 modelled the two box-memory plans of the derivative Stolzite-TSU-B on
the cycle model of run R1, with the search of runs R1 to R4, a search aimed
at the weakest step of the bound, and every sequence of up to six batches.
Neither plan changes the scatter loop, the front end or the scan, so the
model's timing is that of the calibrated base design (``replay_model.py
--self-test`` still passes on every batch of the four bench runs). The RTL
was not changed.

Plans
=====

Plan A keeps one box store a batch and widens it to 64-bit words of four
boxes (``fakeregfile_64x64``, separate read and write ports). Survivor
4w + i lies in bits 16i + 15 to 16i of word w. One read a cycle is shared by
the four banks, and every bank whose next word it is takes its boxes. A word
may be read during counting once its last box is written, or at the close
for the batch's last word, and the reads never meet the counting writes.
The word is chosen by the starving-first rule: among banks with fewer than
eight pairs queued or on their way, the lowest word, and otherwise the
lowest word of any bank with room. No threshold stops a bank from asking. A
bank asks while its free entries, less four for every read in flight, are at
least four.

Plan B gives every bank a copy of the boxes of both batches
(``fakeregfile_128x64``, four boxes a word), which it reads alone, one word
a cycle, into a queue of 20 boxes.

.. table:: Model schemes

   ======  =========================================================  ======
   Name    Scheme                                                     Boxes
   ======  =========================================================  ======
   q32     plan A, four-box words, early reads, starving first        32
   q48     the same                                                   48
   q64     the same                                                   64
   ql64    four-box words, early reads, lowest word first with the    64
           24-pair ask threshold (the base rule, for comparison)
   qu64    four-box words, early reads, fewest queued pairs first      64
           (for comparison)
   p20     plan B, own copy in every bank                             20
   ======  =========================================================  ======

The model options are ``boxes=4`` (four boxes a store word, touch bits set
when a word's last box is counted) and ``write_port=True`` (the counting
writes take no read cycle). Plan B is the ``private`` option of run R3.

Orders
======

The constructed orders now also hold AR-5's starved bank and the starving
families of the design review (DB-2):

* ``late bank 3``: 64 one-pair boxes of bank 3 among the other banks'
  columns, the other 192 pairs of bank 3 in the last 12 words.
* ``late bank 3, wide first``: the other banks start with 13 full-height
  boxes over their three columns, then one-pair columns, with 51 one-pair
  boxes of bank 3 among them and its other 205 pairs in the last 12 words.
* ``full screen first``: three full-screen boxes, then 253 one-pair
  columns in random order; ``full screen first, bank words`` puts each
  bank's columns in words of their own.
* ``split pointers``: one box of every bank in each word, each bank's tall
  columns in a block at its own offset (0, 13, 26 and 39 boxes), so that
  the banks pass the same words at different times.

AR-1's order, every constructed order of runs R1 to R4 and the worst orders
of runs R1 to R3 were already in the sets. The worst orders of run R4's
hand-off schemes were never stored, and R4's searches can reproduce them.

Neither DB-2 family reproduced the review's figures on this model. Under the
base rule with four-box words (``ql64``), ``late bank 3`` idles bank 3 for
13 cycles (555 alone), and ``full screen first`` stays at 542 under the
fewest-pairs rule (``qu64``). With 16-box queues, in variants of the same
two schemes, bank 3 idled for 21 cycles at most (563 alone, wide first) and
``full screen first`` measured 571. The members are kept as regression
orders.

Worst figures
=============

Each scheme ran ``--orders`` (31 constructed orders and the stored worst
orders, each alone and twice between all-bank batches), ``--sequences``
(every sequence of up to six batches, each the order or an all-bank batch),
``--search`` (the constructed orders and 400 random orders of the families,
each alone and in sequence, then climbs by mutation from the worst) and
``--aimed``, the same search over 400 orders of the families that keep the
bank pointers on different words (split pointers, staggered thin boxes,
desynchronized banks, full screen first). The plan A schemes ran both
searches again with six climbs of 1,000 steps that also start from the
stored worst orders, and q48 and q64 climbed once more from q32's worst.

.. table:: Worst figures found, in cycles

   ======  =====  ===========  ============  ============  ===============
   Scheme  Alone  In sequence  Search,       Aimed,        Sequences of
                               climbed       climbed       up to six
   ======  =====  ===========  ============  ============  ===============
   q32     561    584          584           584           606 (XAXAXX)
   q48     542    563          563           563           564
   q64     542    563          563           563           564
   p20     542    563          563           563           564
   ql64    585    584          not run       not run       not run
   qu64    542    576          not run       not run       not run
   ======  =====  ===========  ============  ============  ===============

The 542 alone and 563 in sequence of q48, q64 and p20 are the figures of an
all-bank batch, so no order found was slower than the ideal. For q32 the
climb from the worst order of run R2's sweep-and-rescue search reached 561
alone, with bank 1 idle for 19 cycles and banks 0 and 2 for 3 and 8, and 584
in sequence. In the sequence X A X A X X, where X is that order and A an
all-bank batch, its last batch measures 606. The order is stored as
``WORST_A["four-box words, starving first, 32 boxes"]``. Plan B's worst
order is stored as ``WORST_B["own copy in every bank, 20 boxes, aimed
search"]``, which meets the ideal like every other order. The stored orders
join ``--orders``, ``--sequences`` and ``--with-worst``.

Bound for plan B
================

A bank reads only words that hold a box touching it, so every read brings
at least one box, and every box holds at least one of the bank's pairs. A
read issues when the free entries, less four for each read in flight, are at
least four, and it reaches the queue L = 4 cycles later. When a read is held
back, the queue and the reads in flight already hold at least eight boxes
(at most three reads are in flight), which covers the L + 1 cycles until a
new read lands, and from then on one box lands each cycle, which is as fast
as the bank writes. A bank therefore never idles between its first and last
pair with 4(L + 1) = 20 entries, and the queue holds both batches in order,
so the same holds across the boundary between batches. The model agrees: in
the constructed and stored orders and 120 random ones, alone, between
all-bank batches and in the sequence X X A X X X, every bank wrote its 256
pairs in exactly 256 consecutive cycles.

The figure follows from the timing alone. The first beat is counted 11
cycles after its acceptance, the other 255 boxes one a cycle, the scan takes
19 cycles, the 256 pairs 256 cycles and the write two more:

   11 + 255 + 19 + 255 + 2 = 542 cycles alone.

In sequence each evenly spread batch then has the timing of an all-bank
batch in the same place. A batch's first box waits for the parity of the
batch two before, which frees one cycle after that batch's last pair,
followed by three cycles of admission. With the front end accepting one beat
a cycle, the figures settle at 543 and 564 in turn (eight all-bank batches:
542, 542, 563, 543, 564, 543, 564, 543), and every sequence of up to six
batches stayed at or below 564. The bound for plan B is therefore 542 alone
and 564 in sequence, against 620, and the search found the same.

Bound for plan A
================

No bound was found. The argument runs as follows, and its fourth step
fails.

1. During counting a word completes at most every four cycles, and the
   port can give it four reads before the next one completes, so every
   bank should have either its queue full or all of its boxes at the scan
   end (not checked apart in the model).
2. Every box holds at least one pair of each bank that takes it, so a queue
   of n boxes covers n cycles of writes.
3. Every read that a bank takes gives it at least one box, so a bank with
   the port to itself needs at most one read a cycle and 4(L + 1) = 20
   entries, as in plan B.
4. The port gives one read a cycle to the four banks, which share a read
   only while their pointers lie on the same word. Nothing keeps them
   there. A bank whose queue holds tall boxes stays on an early word while
   the others move on, and when it reaches one-pair boxes in words that the
   others have passed, it needs a read of its own for each of them. Banks
   whose pointers lie on k different words, each taking one box a read,
   need k reads a cycle, and the port gives one.

Step 4 can only be closed by counting reads over the batch. Each bank reads
each of its words once, so after the scan end the four banks need at most
4 x (64 - D/4) reads for a queue of D boxes, 224 at 32 boxes, against 256
cycles of writes. That fits on average but not in time, since a bank cannot
read ahead of its queue, and no argument was found that limits the reads
needed within a window to the cycles of that window. The starving-first rule
decides which bank waits, not how many reads are needed. The queue depth and
arbitration therefore cannot be derived from a bound, and the q32 order
above, 41 cycles over the ideal alone, shows the step failing in the model.
At 48 and 64 boxes the searches found nothing above the ideal, but they do
not show that every evenly spread batch completes within 620 cycles.

Trial synthesis of the queues
=============================

One bank's queue of 32 entries of 20 bits (survivor number, rows, first and
last local column) takes up to four pushes and one pop a cycle, with a write
pointer, a read pointer and a count. It was synthesized alone at the slow
corner in LVT and RVT with the flow's excluded cells and a period of
677.9 ps, 150 ps of input and output delay, and met the clock by the
synthesis estimate. The module was written for the trial only and is not in
the repository.

.. table:: Trial synthesis, cells

   ==================  =====  =====  ==============
   Queue               Cells  Flops  Four banks
   ==================  =====  =====  ==============
   32 entries          2,622  656    10,488 (2,624)
   64 entries          4,557  1,299  18,228 (5,196)
   ==================  =====  =====  ==============

The 32-entry queues fit the 15,547 cells left below the ceiling of 160,000
(release 1.1 counts 144,453), with about 5,000 for the port's choice, the
touch bits and the wider read path, none of which was synthesized. The
64-entry queues do not fit.

Commands
========

::

   python3 model/replay_model.py --self-test
   python3 model/replay_model.py --orders --scheme NAME
   python3 model/replay_model.py --sequences --scheme NAME --workers 6
   python3 model/replay_model.py --search --scheme NAME --workers 6
   python3 model/replay_model.py --aimed --scheme NAME --workers 6 --climbs 6 --steps 300 --with-worst
   python3 model/replay_model.py --search --scheme NAME --workers 6 --climbs 6 --steps 1000 --with-worst
   python3 model/replay_model.py --aimed --scheme NAME --workers 6 --climbs 6 --steps 1000 --with-worst
   python3 model/replay_model.py --search --randoms 0 --scheme NAME --workers 3 --climbs 6 --steps 1000 \
       --with-worst

``--dump FILE`` writes the worst orders of a search as literals for
``replay_orders.py``.

Choice
======

Plan B is taken. It has a bound within the figure, and the searches found
no order above it, at the cost of four more macros than the requirements
name. Plan A has no bound, which alone keeps it out of the RTL under the
specification's rule for replay schemes.

Open points
===========

Plan B needs four more macros. Plan A has
no bound. Its queues fit the cells only at 32 boxes, where the search found
584 cycles in sequence and 606 over six batches, within 620 but 41 cycles
above the ideal alone. At 48 and 64 boxes the search found nothing above the
ideal, but the 48-entry queue was not synthesized (scaled by entries, about
15,700 cells for four banks) and the 64-entry one does not fit. DB-2's figures were not
reproduced, and the idle of bank 3 in the late-bank family stayed at 21
cycles or below on this model. The bench does not yet run these orders, and
the read-out's hold-back was left out of every figure here (``readout`` off,
as in runs R1 to R4).
