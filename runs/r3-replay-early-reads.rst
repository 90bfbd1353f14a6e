=====================================
R3: replay reads during counting
=====================================

Run R3 let the port read a batch's words while the batch is still counting,
except in the cycle that writes a completed word, with starving banks first
and 64-box queues, on
the cycle model of run R1 with the same search. Reads that begin before the
close escape the bound of run R2, because the one-pair boxes of "thin first"
are already queued when the scan ends.

.. table:: Worst figures found, in cycles

   ==========================================  =================  ==================  ================
   Scheme                                      Alone              In sequence         After mutation
   ==========================================  =================  ==================  ================
   reads during counting, starving first,      542 (thin last)    584 (random)        617
   64 boxes
   own copy of the boxes in every bank,        542 (thin last)    563 (thin last)     563
   20 boxes
   ==========================================  =================  ==================  ================

The early reads met the figure on every order found, by three cycles at
worst. A bank reads ahead into the next batch only once it has fetched every
word of the batch before, since its queue is in order, so behind a batch that
still scatters the early reads come late, and no bound was found that covers
every order. The 64-box queues cost about 3,850 flops. The attempt is not
taken into the RTL: a figure met by three cycles on a search, without a
bound, does not show that every evenly spread batch completes within 620
cycles.

For comparison the model also ran a copy of every box in each bank, four
boxes a word in a ``fakeregfile_128x64``, which each bank reads alone. A read
takes L = 4 cycles to its first pair, and a bank reads while its free entries
less four for each read in flight stay at four or more, so a queue of
4(L + 1) = 20 boxes never runs dry. The figure is then 542 cycles alone and
563 in sequence for every order. The copies need four memories more than the
14 of the requirements and replace the two box stores that they name, so
they are outside this design.

AR-1 therefore stays open, with 716 cycles on ``uneven`` and 743 on
``adverse``.
