=========================================
R4: boxes handed to the banks at counting
=========================================

Run R4 tried the routes that run R3 left for AR-1, on the cycle model of run
R1 with its search, and ran AR-2 on the bench. The RTL of the replay is that
of commit d463d61.

Hand-off at counting
====================

In the hand-off schemes the counting stage gives each box to every bank it
touches in the cycle it is counted, straight into a queue of that batch's
own parity, until the queue is full. A bank takes the rest of its boxes from
the box store after the close, from the first box the queue could not take.
The batch behind therefore never waits behind the batch before (the cause
that left R3 without a bound), and each bank's first boxes need no read of
the store. The model option is ``handoff`` (``shared`` puts both parities in
one queue of the bank, ``sync`` starts every bank's batch in one cycle), and
the read rules are those of runs R1 and R2.

Each scheme ran ``replay_model.py --search --scheme NAME --workers 4`` (23
constructed orders, 400 random orders, four climbs of 150 mutation steps).
The 64-box scheme ran again with 800 random orders and climbs of 400 steps
(``--randoms 800 --steps 400``), which gave its worst order.

.. table:: Worst figures found, in cycles

   =================================================  ======  ===========  ========
   Scheme (model name)                                Alone   In sequence  Mutation
   =================================================  ======  ===========  ========
   hand-off, fewest pairs first, 32 boxes (h32)       598     719          823
   hand-off, fewest pairs first, 48 boxes (h48)       553     575          700
   hand-off, fewest pairs first, 64 boxes (h64)       542     563          563
   the same, longer search                            542     563          607
   the same, every bank starting a batch in one       542     563          563
   cycle (hs64)
   hand-off, lowest word first, 40 boxes (hl40)       576     597          614
   hand-off, lowest word first, 64 boxes (hl64)       542     563          600
   hand-off, 64 boxes a bank for both batches (hr64)  542     697          713
   =================================================  ======  ===========  ========

A queue of 64 boxes a batch and bank met 620 on every order found, and so
did 40 boxes under the lowest-word rule (614). With 48 or 32 boxes under the
fewest-pairs rule the search found misses. One queue a bank shared by both batches
misses in sequence, since the batch before holds the entries that the next
batch's first boxes need, and the hand-off must stop at the first box that
finds no room to keep the queue in survivor order. The shared queue keeps 16
entries from the hand-off for the reads of the batch before, without which
the model stalls with the queue full of the next batch.

The queues do not fit the cell ceiling. Eight queues of 64 entries of 20 bits
(survivor number, rows, first and last local column) are 10,240 flops. A
trial synthesis of one such queue with Yosys and the kit's cells (write
pointer, read multiplexer, flops with enable) gave 6,129 cells, 1,299 of them
flops. The present count is 144,050 cells and the ceiling 160,000, which
leaves 15,950. Scaled by entries, the 40-box queues would take about 30,000
cells. No argument was found either that bounds the figure of the
64-box scheme for every order: the search only failed to break it, which
does not show that every evenly spread batch completes within 620 cycles,
and the same holds for the 40-box scheme.

Longer sequences separate the schemes further. ``replay_model.py
--sequences`` runs each constructed order and each worst order of runs R1 to
R3 in every sequence of up to six batches, each the order or an all-bank
batch. The 64-box hand-off stays at 564 cycles on all of them, while the
present scheme reaches 812 (the desynchronized order, twice, an all-bank
batch and three times) and 811 on AR-1's order in the same shape, which the
bench run ``adverse`` now ends with and measures exactly (AR-10).

The fill direction chosen per batch was not modelled. Thin boxes at both ends
of a batch leave no direction free of a thin start, so it has no bound of its
own, and it needs a second mode in every entry of the one-cycle scatter loop.

AR-1 stays open with 716 cycles on ``uneven`` and 811 on ``adverse``.

Read-out hold-back (AR-2)
=========================

The bench run ``readout`` puts a batch of 352 bin-list words (96 tiles of
nine pairs and 160 of one, 256 pairs in each bank) behind an all-bank batch
and ahead of three more. The model reproduces every batch exactly
(``replay_model.py --self-test``), and ``--read-out`` gives each run with the
read-out freed.

.. table:: Batch figures, run ``readout``, in cycles

   =====  =====  ============  =========  ==================
   Batch  Words  Bench         Model,     Hold-back
                               read-out
                               freed
   =====  =====  ============  =========  ==================
   0      260    542           542        0
   1      352    542           542        0
   2      253    563           563        0
   3      250    631           543        88
   4      244    642           564        78
   =====  =====  ============  =========  ==================

The hold-back falls on the two batches behind the long one, not on the batch
two behind alone, and behind a run of 352-word batches the model gives 723
cycles a batch against 543 to 564 with the read-out freed. The specification
now says that the batch figure holds wherever the read-out keeps pace and
states the hold-back apart (section Replay bandwidth). No goal judges
``readout_batch_cycles``.
