======================================
R1: replay cycle model and queue depth
======================================

Run R1 built the cycle model of replay and scatter and tried the first fix
of AR-1: deeper bank queues under the present rule, which reads the lowest
word that some bank with room needs. The RTL is that of commit d463d61.

Cycle model
===========

``model/replay_model.py`` follows the batch controller and the banks
register by register: front-end latency 11 cycles, first box of a batch
counted three cycles after its parity frees, scan 19 cycles, read latency
three cycles, the 16-box queue and the 24-pair threshold, the boundary and
the wait for the read-out two batches before. It matches every batch of the
bench runs ``batch`` and ``uneven`` in acceptance cycle, scatter start,
scatter end and figure, with no drift.

.. table:: Calibration (``replay_model.py --self-test``)

   ========  =====  ======================================  =====================
   Run       Batch  Bench: accept, scatter start, end       Model
   ========  =====  ======================================  =====================
   batch     0      71, 358, 613 (542 cycles)               the same
   batch     1-9    557 to 577 cycles                       the same, each batch
   uneven    1      327, 614, 998 (671 cycles)              the same
   uneven    2      583, 891, 1299 (716 cycles)             the same
   ========  =====  ======================================  =====================

Search
======

Each scheme was searched with ``replay_model.py --search --scheme NAME
--workers 6``: 23 constructed orders (all-bank, bank by bank, SR-2, AR-1,
opposite ends, pairs per word that differ by bank, dense quarters, tall and
wide boxes, thin first and thin last, one-pair boxes in every word for one
bank, back-loaded banks, desynchronized banks) and 400 random evenly spread
orders, each alone and twice between all-bank batches, then 150 mutation
steps from the four worst. Every order holds 256 survivors and 256 pairs in
each bank.

.. table:: Worst figures found, in cycles

   ==========================  =================  ==================  ================
   Scheme                      Alone              In sequence         After mutation
   ==========================  =================  ==================  ================
   present, 16 boxes           671 (random)       750 (random)        753
   lowest first, 32 boxes      656 (random)       705 (random)        707
   lowest first, 64 boxes      650 (back-loaded   671 (back-loaded    699
                               bank 0)            bank 0)
   ==========================  =================  ==================  ================

Deeper queues let a bank with large boxes run further ahead, but the lowest
word still wins the port. A bank whose boxes all lie late in the store waits
until every bank with room and earlier words has been served, so the
back-loaded orders become the worst at 64 boxes. The attempt misses the
figure by 79 cycles and adds about 3,840 flops at 64 boxes. The worst orders
of the present scheme went into the bench run ``adverse``, which measures
743 cycles on the RTL, the same as the model on that sequence.
