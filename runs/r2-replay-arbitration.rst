=====================================
R2: replay arbitration
=====================================

Run R2 kept the box store and its one read port and changed the rule that
picks the word, on the cycle model of run R1 with the same search.

* Fewest queued pairs first: the port reads the next word of the bank with
  the least work queued, and every bank whose next word it is takes its
  boxes.
* In-order sweep with rescue reads: the port reads the lowest word that any
  bank needs, which sweeps the store in survivor order, but a bank with
  fewer than 16 pairs queued first gets its own next word, the one with the
  least work first.
* Starving banks first: a bank with fewer than eight pairs queued goes
  first, the lowest word among them, and otherwise the lowest word.

.. table:: Worst figures found, in cycles

   ==================================  =================  ==================  ================
   Scheme                              Alone              In sequence         After mutation
   ==================================  =================  ==================  ================
   fewest queued first, 16 boxes       670 (random)       816 (random)        817
   fewest queued first, 64 boxes       670 (random)       719 (random)        822
   sweep and rescue, 64 boxes          670 (random)       671 (random)        685
   starving banks first, 64 boxes      610 (random)       634 (random)        664
   ==================================  =================  ==================  ================

Serving the bank with the least work breaks the sharing of one read among
banks: the banks spread over the store and each word is read several times,
so the port runs out first. The sweep shares every read but starves a bank
whose next word is far ahead while the sweep waits on a full queue. Serving
the starving banks first came nearest and still missed by 44 cycles.

Every scheme here fills the lists forward, expands boxes in survivor order
and starts reading when the batch closes. For these the order "thin first"
sets a floor: its first 240 survivors are one-pair boxes, 60 a bank, and 16
wide boxes give each bank its other 196 pairs over the same tiles. A tile's
list is in survivor order, so each bank must write its one-pair boxes first,
and the port needs 120 reads for them at two boxes a read. The wide pairs
start no sooner than 120 cycles after the reads begin, so the scatter takes
at least 120 + 196 cycles and the read latency, 590 cycles of figure for the
batch alone, whatever the arbitration and the queue depth. That floor meets
620; the misses above come from the schemes, and behind another such batch
the present scheme reaches 647 (design review, AR-6).
