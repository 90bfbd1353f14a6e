=============================
Stolzite-TSU specification
=============================

Stolzite-TSU is the tile-binning triangle setup unit of the overlay GPU. It
takes triangles from the geometry bridge on a 256-bit AXI4-Stream, computes a
setup record for each one, drops those that cannot cover a sample, and sorts
the survivors of each batch into per-tile bin lists. Records leave on a
512-bit AXI4-Stream and bin lists on a 64-bit AXI4-Stream. An AHB-Lite
subordinate holds the scissor, cull and batch controls. The block is one flat
ASAP7 hard macro with 14 SRAM macros, clocked at 1.475 GHz.

The reference model is the executable form of this
document. Where the two differ, this document is corrected first and the model
follows. Port-level behaviour, registers and the outcome of colliding requests
are given in the interface document, Stolzite-TSU interface.

RTL freeze
==========

The RTL is frozen at commit d463d61, the last change that the first whole
sign-off run called for (the fabric reset's way into ``clk``). At that commit
the bench covers 99.92% of the RTL's lines and 99.80% of its branches, and CI
runs the coverage check. From then on an RTL change needs a reason from a
report, a review or a failing test, and the change's commit and run record
name that reason. The open item AR-1 of the design review would be such a
reason. Its candidate fixes were judged on the cycle model of section Replay
bandwidth, none met the batch figure for every order within the design's
memories and cell ceiling, and so the replay is unchanged.

One change was made after the freeze, for release 1.1. The bench's clock-gate
check found eight gates that stayed open while their logic was idle (each
lane's two position-valid gates and the read-out's four tile-map copy gates),
and the requirements ask for clock gating throughout. Each of them now closes
when its logic is idle, with no change at the ports or in any cycle count,
and the bench judges 254 of the 257 gates.

The derivative Stolzite-TSU-B (section Box copies) added the box copies
behind a parameter after release 1.1, for AR-1, and the bench's coverage is
measured on each configuration. Up to commit e3461df the block built without
the parameter was proved equal to the synthesized netlist of release 1.1
(``make base-equivalence``, which runs at that commit).

Release 1.5 changed the RTL of both configurations once more, for a fall of
``hresetn`` at any time (section Resets): the registers and the fabric side
of the crossings reset from the fabric reset register, an edge after the AHB
logic, and ``make reset-paths`` checks that ``hresetn`` reaches through logic
alone only registers that it resets. The block therefore no longer equals
release 1.1's netlist. What holds now is that each configuration's
synthesized and routed netlists are proved equal to its present RTL (``make
equivalence`` and the sign-off command's equivalence check), and that the
bench passes on the present RTL of both.

Units and data flow
===================

.. table:: Units

   ========================  ======================  ==================================================
   Unit                      Module                  Contents
   ========================  ======================  ==================================================
   Vertex input              ``tsu_vtx_in``          input slice, configuration binding, flush marker,
                                                     lane dispatcher
   Setup lane (NUM_LANES)    ``tsu_setup_lane``      front: box, early reject, edges, area;
                                                     back: reciprocal, z plane
   Merge                     ``tsu_merge``           in-order merge, tag side buffer, number queue
   Record FIFO               ``tsu_rec_fifo``        128 entries in four ``fakeram7_64x256``,
                                                     hold register, output buffer
   Batch controller          ``tsu_bin_ctrl``        numbering, batch close, admission, two box
                                                     stores (``fakeram7_256x32``), touch maps, replay
   Binning bank (x4)         ``tsu_bin_bank``        count and read-out tables, scan, scatter
                                                     loop, two ``fakeregfile_128x64``
   Read-out                  ``tsu_bin_out``         list walk, byte realignment, bin-list slice
   Registers                 ``tsu_ahb_regs``        AHB-Lite subordinate, control and status
   Crossings                 ``tsu_cdc``             configuration and status handshakes, reset
                                                     synchronizers
   Wrappers                  ``tsu_clock_gate``,     kit clock gate, two-flop synchronizer, and one
                             ``tsu_sync``,           wrapper for each macro type
                             ``tsu_sram_64x256``,
                             ``tsu_sram_256x32``,
                             ``tsu_regfile_128x64``
   ========================  ======================  ==================================================

A triangle is accepted from the vertex stream at most once a cycle. The
vertex input binds the current scissor and cull settings to it, pushes its
tag into the merge's side buffer and hands it to the next setup lane in strict
rotation. A lane accepts a triangle every second cycle, so two lanes take the
stream's peak rate. The lane count ``NUM_LANES`` (1 to 3, default 2) is the
block's sizing parameter. All lanes have the same depth, so their outputs
appear in input order and at most one a cycle.

One lane would bring the cell count nearest the plan's estimate (about
134,000 cells against 154,000 for two lanes in the first synthesis, run P1),
but it accepts 256 primitives in no fewer than 512 cycles, and with the scan
and a scatter of at least 256 cycles behind that a batch cannot complete
within 620 cycles. Two lanes are therefore the smallest count that can meet
the batch figure, and the block is built with two. They meet it on the
standard orders (577 cycles) and miss it on orders that are uneven over the
box-store words (section Replay bandwidth). The synthesized cell count is
reported as it comes, against the estimate of 80,000; at either lane count it
lies above the 110,000 cells that the sign-off command fits in one level on
this machine, and the whole sign-off of two lanes ran with three cores in
about 31 GB (run S2).

The front of a lane computes the bounding box, the edge coefficients and the
signed area, and makes the early-reject decision. The decision leaves the
front at once, together with the survivor's tile box. The batch controller
numbers the survivors, closes batches and counts tiles. The back of the lane
computes the reciprocal of the area and the z plane. The merge joins each
survivor's setup fields with its tag and number and writes the record into the
record FIFO, which feeds the record stream.

When a batch closes, each binning bank turns its counts into start offsets,
replays the batch's boxes and scatters primitive numbers into its bin-list
memory. The read-out then walks the tiles in number order and streams each
non-empty tile's list.

Geometry
========

The screen is 1,024 by 1,024 pixels, divided into 16 by 16 tiles of 64 by 64
pixels. Tile number t = 16 x row + column. Samples lie at pixel centres, so
the sample of pixel (px, py) is at (px + 0.5, py + 0.5).

Coordinates are signed 12.4 fixed point. In the integer form used below, X
and Y are the raw 16-bit values (1/16 pixel units) and z is the raw 24-bit
unsigned depth.

Vertex beat
-----------

.. table:: Vertex beat (``s_vtx_tdata``)

   =============  ==========================================
   Bits           Field
   =============  ==========================================
   56k+15:56k     X of vertex k (signed 12.4), k = 0, 1, 2
   56k+31:56k+16  Y of vertex k (signed 12.4)
   56k+55:56k+32  z of vertex k (unsigned 24 bits)
   255:168        tag, 88 bits, copied to the record unchanged
   =============  ==========================================

Setup arithmetic
----------------

Edge i runs from vertex i to vertex j = (i + 1) mod 3. Its coefficients are

* A_i = Y_i - Y_j (17 bits, signed)
* B_i = X_j - X_i (17 bits, signed)
* C_i = X_i * Y_j - X_j * Y_i (33 bits, signed)

so that A_i X + B_i Y + C_i is zero on the edge. The signed area is
S = C_0 + C_1 + C_2 = (X_1 - X_0)(Y_2 - Y_0) - (X_2 - X_0)(Y_1 - Y_0), twice
the triangle's area in 1/256 pixel units, held in 35 bits.

Reciprocal. For a non-zero area let a = abs(S) and k = floor(log2 a), so
a < 2^34 and k <= 33. Let a' = a * 2^(34 - k), which lies in [2^34, 2^35). The
mantissa candidate q = round(2^52 / a') is rounded to nearest with ties to
even, and lies in [2^17, 2^18]. If q = 2^18 the reciprocal is M = 2^17 with
exponent E = k, otherwise M = q and E = k + 1. The value is
M * 2^-(17 + E), which is 1/a correctly rounded to an 18-bit mantissa. A power
of two gives M = 2^17 and E = k exactly.

Z plane. With dX_k = X_k - X_0, dY_k = Y_k - Y_0 and dz_k = z_k - z_0 (25
bits, signed):

* N_x = dz_1 * dY_2 - dz_2 * dY_1
* N_y = dz_2 * dX_1 - dz_1 * dX_2

Each numerator is held in 43 bits. Let N' = N when S > 0 and N' = -N when
S < 0. The gradient in z per pixel, with 8 fraction bits, is

  G = sat28(rne(N' * M / 2^(5 + E)))

where rne rounds to nearest with ties to even (towards the even integer, also
for negative values) and sat28 clamps to [-2^27, 2^27 - 1]. The shift of
5 + E follows from G = 2^12 N / S with 1/S replaced by the rounded reciprocal,
so the gradients are exact functions of the rounded reciprocal. The reference
depth is z_0, at vertex 0.

Early reject
------------

Each triangle takes the configuration that was in force in the cycle it was
accepted (`Configuration binding`_). With X_min, X_max, Y_min and Y_max the
bounding box of the three vertices:

* pixel columns with a sample inside the box run from px_lo = (X_min + 7) >> 4
  to px_hi = (X_max - 8) >> 4 (arithmetic shifts, so both are floors);
  rows alike;
* the clipped range is cx0 = max(px_lo, XMIN), cx1 = min(px_hi, XMAX), and
  cy0, cy1 alike, where XMIN to YMAX are the scissor fields (0 to 1,023).

A triangle is rejected when any of these holds:

.. table:: Reject classes

   ================  ==============================================
   Class             Condition
   ================  ==============================================
   zero area         S = 0
   back-facing       S < 0 and CULL_NEG, or S > 0 and CULL_POS
   off-scissor       the box lies outside the scissor rectangle
   sample-free       the box holds no sample centre
   ================  ==============================================

The last two are one test, cx0 > cx1 or cy0 > cy1. The reject is made from
the bounding box alone, so a thin diagonal triangle whose box holds samples
survives even where the triangle covers none.

A survivor's tile box is tx0 = cx0 >> 6, tx1 = cx1 >> 6, ty0 = cy0 >> 6 and
ty1 = cy1 >> 6, each 4 bits and inclusive. Its tile pairs are the tiles of
the box. Tile column c belongs to bank c mod 4, and the pairs of a box in
bank b are (columns of the box in bank b) x (rows of the box), at most 64.

Record
------

.. table:: Record (``m_rec_tdata``)

   =========  ======  =========================================================
   Bits       Width   Field
   =========  ======  =========================================================
   16:0       17      A_0
   33:17      17      B_0
   66:34      33      C_0
   133:67     67      edge 1 (A_1, B_1, C_1, same layout)
   200:134    67      edge 2
   235:201    35      S, signed area
   253:236    18      M, reciprocal mantissa
   259:254    6       E, reciprocal exponent
   283:260    24      z_0, reference depth
   311:284    28      G_x, dz/dx
   339:312    28      G_y, dz/dy
   343:340    4       tx0
   347:344    4       tx1
   351:348    4       ty0
   355:352    4       ty1
   363:356    8       primitive number within the batch
   364        1       batch start, set on the first record of each batch
   423:365    59      zero; no field is needed there
   511:424    88      tag from the vertex beat
   =========  ======  =========================================================

Batches and binning
===================

Numbering and closing
---------------------

The batch controller sees the lane decisions in input order and numbers the
survivors from 0 within the open batch. It keeps the open batch's survivor
count n and the pairs P_b already given to each bank b. For each decision:

1. A survivor with pairs q_b first closes the open batch if n > 0 and
   P_b + q_b > 1,024 for some bank. It then takes number n, the batch-start
   flag when n = 0, and adds q_b to P_b.
2. The batch closes after the survivor when n reaches 256, when some P_b is
   exactly 1,024, or when the triangle carried ``s_vtx_tlast``.
3. A rejected triangle with ``s_vtx_tlast``, or a flush marker, closes the
   open batch if n > 0.

Closing the open batch when n = 0 does nothing, so no empty batch exists.
Several reasons to close after one decision close the batch once. Batches
alternate between parity 0 and 1, starting at 0 after a core reset.

Counting and admission
----------------------

Numbered boxes and close marks pass through a short queue to the counting
stage. The first box of a batch of parity p is admitted only when that
parity's box store, touch maps and count tables are free, which is when the
batch two before has passed its boundary in every bank. Until then the queue fills and the controller raises its
stall, which holds the vertex input and the lane fronts.

Counting a box increments, in one cycle, the count entry of every tile of the
box in the four banks' parity-p count tables, sets the bit of the box's
box-store word in the parity-p touch map of every bank it touches, and writes
the box into the parity-p box store. The box store holds two boxes a word
(survivor 2w in bits 15:0 and 2w+1 in bits 31:16 of word w), so one read
serves two survivors, and a touch map holds one bit a word (128 bits a bank
and parity). A box's odd half that holds no survivor is written as 0x000F,
which touches no bank.

Scan
----

Each bank holds two count tables, one a parity, and a read-out table, each of
64 entries of 11 bits, since an end offset can reach 1,024. When a batch
closes, each bank turns its count table into exclusive start offsets in place, in tile order within the bank, in at most 16 cycles. The
previous batch may still be scattering meanwhile.

Replay and scatter
------------------

Each bank keeps a replay pointer that skips to the next box-store word whose
touch bit is set for it. The four pointers share the box store's one read port.
Each cycle the word holding the lowest survivor number that some bank with
queue space needs is read, and every bank waiting for a survivor in that word
takes the boxes of the word that touch it into its queue. A bank asks for a
word only while fewer than 24 pairs of work are queued, so that a bank with
large boxes cannot hold the port while the others starve. The threshold is 24
rather than 20 since the signals between the binning units were registered
(run P3), which resized credits and queues for the added cycles. The queue
holds 16 boxes, and a bank has queue space while its free entries number at
least four more than the boxes still on their way to it, counting two for
each word it has asked for or that is being read.
A bank expands its own columns of each box row by row, one pair a cycle.

A pair (tile t, primitive n) writes byte n at byte offset O = offset[t] of the
bank's bin-list memory for the batch's parity (word O[9:3], byte O[2:0]),
then offset[t] increments. The offset table of a batch is its own count
table, which after its scan holds the start offsets. The table is addressed
by a one-hot loop
register that is decoded from the tile number one cycle earlier, and every
entry increments itself when its bit is set. Read, increment and write-back
of the selected entry therefore complete in one cycle with no bypass, and a
pair for the same tile can follow on the next cycle. The 64-way select of the
offset, which needs the same one-hot register, only loads the bank's write
address register, which drives the memory in the next cycle.

When a bank writes its last pair of a batch (or at once, for a batch with no
pairs in the bank), its table, which now holds end offsets, moves to the
read-out table and is cleared for the batch two later, and the other
parity's table becomes the scatter table, in the same cycle. A bank waits at that boundary
until the read-out has finished with its read-out table, and it writes a
bin-list memory only after the read-out of the batch two before has finished
with that memory.

Scatter end of a batch is the cycle of its last bin-list write in any bank.

Read-out
--------

The read-out starts a batch once all four banks have passed its boundary. It
walks tiles 0 to 255 and skips empty ones. Tile t lies in bank t mod 4 at
local index t >> 2, and its list runs from the end offset of local index
(t >> 2) - 1 (or 0) to its own end offset. Each tile's list leaves as words
of up to eight primitive numbers in ascending order, lowest byte first. The
list's bytes are packed without alignment in the memory, so each bank keeps a
two-word window of its memory and the read-out realigns bytes from it.

When ``m_bin_tready`` is high and no earlier batch is still being read out,
the first word of a batch is valid at most 5 cycles after the batch's scatter
end.

The read-out finds the next non-empty tile from each bank's 64-bit tile map in
one cycle and sends one word a cycle within a batch. Within a batch, a word
follows a transfer in the next cycle when ``m_bin_tready`` was also high in
the two cycles before it; after ``m_bin_tready`` was low the pace is free. A batch writes a memory
only after the read-out of the batch two before has left it, so a batch's
scatter cannot start before the read-out of the batch two before has sent its
last word, which is at least that batch's bin-list words in cycles after its
scatter end. The standard workload of four primitives a tile sends 256 words
a batch and is not held back this way.

Replay bandwidth
----------------

Replay is limited by the box store's one read port, which gives two boxes a
cycle, while each bank writes one pair a cycle. Where boxes hold one pair
each, the four banks together need four boxes a cycle. A batch whose pairs are
spread evenly over the banks but unevenly over the box-store words can
therefore miss the batch figure under the present scheme, and this is an
open item of the design review (AR-1). The bench run ``uneven`` measures 716
cycles against 620.

The batch figure of a batch runs from the acceptance of its first beat to its
scatter end, with ``m_bin_tready`` high. The requirement applies to every
batch of 256 survivors with 256 pairs in each bank, alone and in a sequence of
such batches, as the bench measures it, with one allowance for the read-out
(below): a batch may take longer by the bin-list words beyond 256 of each
batch two and three before it. Both limits of the sequence are fixed by the
architecture the requirements give. A batch of
other shape ahead holds a bank for as many cycles as it has pairs there (up
to 1,024, so an evenly spread batch behind a batch of 1,024 pairs in one bank
measures about 1,500 cycles under any replay), and the bin-list stream sends
one word a cycle. The bench measures the figure on full batches of 256
survivors, each behind the batches before it in its run.

The cycle model of replay and scatter (``model/replay_model.py``) stands
beside the reference model. It reproduces the bench's acceptance cycle,
scatter start, scatter end and figure of every batch of the runs ``batch``,
``uneven``, ``adverse`` and ``readout`` exactly, and its self-test fails on
a drift of more than two cycles. Each replay scheme below was searched on it
with 23 constructed orders and 400 random evenly spread orders, each alone
and twice between all-bank batches, and then by mutation from the worst
orders (``replay_model.py --search``, run records R1 to R4). Longer
sequences are slower still. Run in every sequence of up to six batches, each
the order or an all-bank batch (``replay_model.py --sequences``), the
constructed and worst orders take the present scheme to 812 cycles. The bench
run ``adverse`` holds the worst orders of the search, and then AR-1's order
in its slowest such sequence (twice, an all-bank batch, three times), and
measures 811 cycles. The table's figures come from the shorter sequences.

.. table:: Worst batch figure found for each replay scheme

   ===============================================  ========  ===========  =========
   Scheme                                           Batch     Batches      After
                                                    alone     in sequence  mutation
   ===============================================  ========  ===========  =========
   present: lowest word first, 16 boxes, 24 pairs   671       750          753
   lowest word first, 32 boxes                      656       705          707
   lowest word first, 64 boxes                      650       671          699
   fewest queued pairs first, 16 boxes              670       816          817
   fewest queued pairs first, 64 boxes              670       719          822
   in-order sweep with rescue reads, 64 boxes       670       671          685
   starving banks first, 64 boxes                   610       634          664
   starving banks first, reads during counting,     542       584          617
   64 boxes
   own copy of the boxes in every bank, 20 boxes    542       563          563
   boxes handed over at counting, fewest pairs      598       719          823
   first, 32 boxes a batch
   the same, 48 boxes a batch                       553       575          700
   the same, 64 boxes a batch                       542       563          607
   boxes handed over at counting, lowest word       576       597          614
   first, 40 boxes a batch
   the same, 64 boxes a batch                       542       563          600
   boxes handed over at counting, 64 boxes a bank   542       697          713
   for both batches
   ===============================================  ========  ===========  =========

The one read port bounds every scheme that fills the lists forward, expands
boxes in survivor order and starts reading at the close. Take a batch whose
first 240 survivors are one-pair boxes, 60 a bank over the first 120 words,
and whose last 16 survivors are wide boxes that give each bank its other 196
pairs over the same tiles. A tile's list is in survivor order, so each bank
writes its one-pair boxes first. The port delivers the 120 words of one-pair
boxes no sooner than 120 cycles after the reads begin, whatever the
arbitration and the queue depth, and each bank's 196 wide pairs start only
then. The scatter takes at least 120 + 196 cycles and the read latency, which
is 590 cycles of batch figure for the batch alone. That meets 620 with 30
cycles to spare, so the bound alone does not rule such schemes out. Behind
another such batch the present scheme reaches 647 cycles in the model, and a
queue deep enough to take a batch's boxes from its close while the banks
still scatter the batch before would be needed to keep the margin; no such
scheme was modelled. Two routes escape the bound: reads during counting,
which with 64 boxes a bank (about 3,850 flops) gave 617 cycles on the search
but no bound, and a fill direction chosen per batch, which writes a batch
whose small boxes come first from the end of each list backwards, but needs a
second mode in every entry of the one-cycle scatter loop and was not
modelled. A scheme is taken into the RTL only with a bound that covers every
evenly spread order, and none of those searched has one within the design's
memories.

A copy of the boxes in every bank, four boxes a word in a
``fakeregfile_128x64``, lets each bank read its own boxes at one word a
cycle. With L = 4 cycles from a read to the first pair of its boxes, a queue
of 4(L + 1) = 20 boxes keeps every bank writing one pair a cycle from its
start to its last pair, which in the model gives 542 cycles for a batch alone
and 563 behind the orders searched. It takes four memories more than the 14
of the requirements and drops the two box stores that they name, so it is not
part of this design.

A third route hands each box to the queue of every bank it touches in the
cycle it is counted, so that a bank holds its first boxes of a batch before
the scan ends and reads only the rest from the store (run record R4). Each
bank then needs a queue of its own for each batch in flight, since the next
batch is counted while the bank still scatters the batch before. With 64
boxes a batch and bank the search found no order above 607 cycles, and with
fewer boxes the figure is missed (700 at 48, 823 at 32). One queue of 64
boxes a bank shared by both batches misses it too (713), because the batch
before holds the entries that the next batch's first boxes need. Eight queues
of 64 entries of 20 bits are 10,240 flops, and a trial synthesis of one such
queue gave 6,129 cells. That is beyond the 15,950 cells between the
synthesized count (144,050) and the ceiling of 160,000 cells of the sign-off
limits (twice the planned 80,000), and no argument that bounds the figure for
every order was found for the scheme either, which alone keeps it out. No
scheme searched therefore meets the batch figure with a bound inside the
design's memories and cell ceiling, and AR-1 stays open.

The read-out limits every scheme alike. A batch writes a memory only after
the read-out of the batch two before has left it (section Read-out), and the
bin-list stream sends one word a cycle. A batch of W > 256 words therefore
holds its memories about W − 256 cycles longer than its scatter takes, and
the batch two behind it waits. The batch three behind it waits as well,
since it follows that batch in every bank. This hold-back comes from the
stream width that the requirements fix, not from the replay, and it is
measured apart from the batch figure. The bench run ``readout`` places a
batch of 352 words, the most that 256 survivors with 256 pairs in each bank
can make (AR-2), behind an all-bank batch and ahead of three more. The
batches two and three behind it measure 631 and 642 cycles, against 543 and
564 in the cycle model with the read-out freed (``replay_model.py
--read-out``), so the hold-back is 88 and 78 cycles, within the allowances
of 100 and 96 (the batch ahead of the long one has 260 words). Behind a run of 352-word batches the model gives 723 cycles a batch,
so the hold-back adds up over consecutive long batches, within the allowance
of 192 that two long batches before give. The read-out also shifts figures by a few
cycles where no batch is long, either way, because it moves the cycle at
which a parity frees and so the acceptance of the batch two later. In the run
``batch`` (204 to 265 words a batch) the model gives 542 to 581 cycles with
the read-out freed against the measured 542 to 577, in ``uneven`` the same
figures either way, and in ``adverse`` up to 6 cycles more for three batches
with the read-out freed. The bench's goals judge the measured figure of
every batch of the runs ``batch``, ``uneven`` and ``adverse`` with no
allowance, which is stricter, and the run ``readout`` prints its figure
apart.

Box copies (Stolzite-TSU-B)
---------------------------

Stolzite-TSU-B is the same design built with the parameter ``BOX_COPIES``
set, which the package ``tsu_config`` holds (``rtl/tsu_config_b.sv`` in the
design file ``design_b.json``; the sign-off configuration is ``tsu_b``). It
keeps every port, clock, mode, pin, register and limit of the block and its
outline, and it changes only the box memories and the replay that reads
them. Each binning bank holds its own copy of the boxes of both batches in a
``fakeregfile_128x64`` (``tsu_box_copy``), and the two box stores and the
shared read port are gone. The derivative therefore has 16 memories (four
record FIFO SRAMs, eight bin-list memories and four box copies) where the
requirements name 14, with two 256x32 box stores among them. It is offered to
the chip team as a memory option of the one design, and the block built
without the parameter stays the requirements' design, with AR-1 open.

Counting writes every box into every bank's copy, one box a cycle under a
mask of four 16-bit lanes: survivor n of a batch of parity p lies in lane
n mod 4 of word 64p + n/4, in bits 16(n mod 4) + 15 to 16(n mod 4). The lanes
after a batch's last survivor in its last word are written with ``0x000F``,
which touches no bank, so that no lane holds a box of the batch two before.
Where the close comes with the last box, the same write pads the lanes above
it. Otherwise the close takes a cycle of its own at the counting stage, with
no box (a close before a survivor under rule 1 of section Numbering and
closing is one such, since the next batch's first box is admitted only once
the open batch has closed), and the copies write the padding in that cycle.
Each bank keeps a touch map of one bit a word and parity, set when a box of
the word touches the bank and cleared when the bank reads the word.

A box reaches the copies one cycle after the counting stage takes it, where
the write and the touch bit take effect at the end of that cycle. The close
reaches a bank's read side three cycles after the counting stage takes it,
so the last box and the padding of a batch are in the copy two cycles before
the bank can choose its first word of the batch.

A bank reads its copy only after its batch has closed, so every word that it
reads is whole (DB-1), and an assertion in ``tsu_box_copy`` holds that no
read addresses a batch that has not closed. From the cycle after the close
reaches the bank, it reads the lowest word whose touch bit is set, one word
a cycle, while its queue has room for four boxes of that word and of every
word still on its way (free entries at least 4(1 + f), with f the reads in
flight, at most three). A read chosen in cycle t addresses the memory in
t + 1, its word is registered in t + 2 and its boxes enter the queue at the
end of t + 3, so the first pair of its boxes can be written to the scatter
loop in cycle t + L with L = 4. The queue holds 20 boxes. Once no touch bit
of a batch is left, the bank turns to the other parity in the next cycle,
while the batch's last reads are still on their way, so that the next
batch's words follow without a gap (DB-10). The touch map of a parity is
then empty, and a second assertion holds that it is empty when the first box
of the batch two later is written.

The batch figure of the derivative is bounded for every evenly spread
order. A bank reads only words with a box that touches it, so each read
brings at least one box, and each box at least one pair. A read is held back
only while the queue and the reads in flight hold at least eight boxes,
which cover the L + 1 cycles until a new read lands, and the bank writes one
pair a cycle at most. With 4(L + 1) = 20 entries a bank therefore writes its
pairs in consecutive cycles from its first pair to its last, and across the
turn to the next batch as well, since the next batch's reads follow the last
read of this one. Every evenly spread batch therefore has the timing of a
batch whose boxes touch all four banks.

That timing follows from the front end. The counting queue holds 10 entries
and raises the controller's stall at six. A batch's first beat reaches the
counting stage 11 cycles after its acceptance and its other 255 survivors
follow one a cycle, the first pair is written to the scatter loop 19 cycles
after the close (the scan's 16 cycles and three of command and table moves),
the 256 pairs of a bank take the cycles from the first to 255 cycles later,
and the last bin-list write comes two cycles after the last pair, so a batch
alone measures 11 + 255 + 19 + 255 + 2 = 542 cycles. In a sequence a batch's
first box waits for the parity of the batch two before, which frees a cycle
after that batch's last pair, and for three cycles of admission, and the
figures settle at 543 and 564 in turn. The bench run ``uneven`` of the
derivative (an all-bank batch, then AR-1's order three times) measures:

.. table:: Derivative, bench run ``uneven``

   =====  ==========  ===========  ==========  ======
   Batch  First beat  First write  Last write  Figure
   =====  ==========  ===========  ==========  ======
   0      71          358          613         542
   1      327         614          869         542
   2      583         891          1146        563
   3      859         1147         1402        543
   =====  ==========  ===========  ==========  ======

The bound is therefore 542 cycles alone and 564 in a sequence, with the same
read-out allowance as the block (section Replay bandwidth). No order of the
cycle model's searches exceeds it (run record R5: the orders of runs R1 to
R4, AR-1, AR-5, the starving families of DB-2, every sequence of up to six
batches, and a search aimed at banks whose pointers lie on different words).
The starving families are the two of DB-2 in the design review: one bank's
pairs mostly in the last box words of the batch, and three full-screen boxes
followed by one-pair boxes. AR-5's order puts 192 one-pair boxes of banks 1 to 3
ahead of 64 one-row boxes that give bank 0 all of its pairs.

A single box store of four boxes a word, shared by the four banks, was
modelled first, since it keeps the requirements' count of memories. Its
port gives one word a cycle to all four banks, which share a read only while
their pointers lie on the same word, and banks on different words each need
a read of their own for every one-pair box. No argument bounds the reads
that such banks need within a window of cycles, so no queue depth or
arbitration follows from a bound, and the search found 606 cycles over six
batches with 32-box queues, the largest that fit the cell ceiling. It is not
used.

The cycle model runs the derivative as the scheme ``p20``
(``replay_model.py --scheme p20``), and its self-test compares it with the
derivative's bench runs as it does the block's. The derivative's bench run
``adverse`` holds its own worst orders of the search, DB-2's two starving
families, AR-5, AR-1 and a batch whose one-tile boxes come last, ahead of
three all-bank batches (DB-10), and the bench's goals judge ``batch``,
``uneven`` and ``adverse`` against 620 cycles with no allowance.

In the floorplan each bank's box copy stands west of its cluster, in MY with
its pins east, with a channel of 16 um between it and the back of the bank's
parity 0 list memory for the copy's logic and the replay queue, so that the
queue lies next to the scatter loop. The banks' clusters shift west by the
two copies and channels, and the record FIFO and the pins stay where they
are. The frozen outline is kept, and the memories take 9,595 um2, so the
derivative starts at 63.5% utilization against the block's 63.0%, within
the floorplan check's allowance of three points around 62%. Its memory
grid keeps a halo of 1 um rather than 2 um at the memories' top and bottom
edges, which carry no pins, so that the core straps cross the rail of the
first row of cells past a memory's end (run P21).

Flow control
============

Two registered stalls control the front end.

.. table:: Stalls

   ===============  ======================  =========================================
   Stall            Raised by               Holds
   ===============  ======================  =========================================
   ``fifo_stall``   record FIFO occupancy   vertex input, lane fronts, lane backs,
                                            merge
   ``admit_stall``  batch controller queue  vertex input, lane fronts
   ===============  ======================  =========================================

Each unit copies the stalls it uses into a register of its own, and every
stage of that unit uses the copy in its clock-gate enable. The lane backs and
the merge keep draining while only ``admit_stall`` is raised, so every record
of an admitted batch reaches the record stream whatever the bin-list stream
does. The numbering, counting queue, scan, replay, scatter, read-out and the
record FIFO's read side never see a stall.

A stall takes two cycles from the occupancy that raises it to the frozen
stages: one for the stall register and one for the unit's copy. The record
FIFO raises ``fifo_stall`` at an occupancy that leaves room for every record
that can still arrive, and the batch controller's queue has room for every
decision that can still arrive, so neither ever drops an entry.

Record FIFO
-----------

Entry k of the 128 is held in bank k mod 2. A bank is two ``fakeram7_64x256``
side by side, bits 255:0 and 511:256. A read and a write in one cycle proceed
together when they fall in different banks. When they meet in one bank the
read proceeds, and the write waits one cycle in a hold register. A three-entry
output buffer covers the read latency, the registered ready and one conflict,
so the record stream carries one record a cycle while the FIFO holds records
and ``m_rec_tready`` stays high.

Configuration binding
---------------------

Every accepted triangle carries the scissor and cull settings in force in the
cycle of its acceptance. A settings change therefore never applies to a
triangle accepted before it landed in the core.

A flush is an ordered marker. When a flush request lands in the core, the
vertex input stops accepting, sends a marker after the last triangle it has
accepted, and then accepts again. The marker travels through a lane front like
a rejected triangle and closes the open batch if it holds survivors.

Clocks, resets and modes
========================

.. table:: Clocks

   ========  =====================  ==========================================
   Clock     Period                 Domain
   ========  =====================  ==========================================
   ``clk``   677.9 ps (1.475 GHz)   datapath, all macros
   ``hclk``  2.5 ns (400 MHz)       AHB-Lite registers, asynchronous to clk
   ========  =====================  ==========================================

In the ``shift`` mode both clock ports carry a 100 MHz scan clock, and
``scan_en`` and ``test_mode`` are 1. In ``func`` both are 0. Only these
periods are supported, and the reset minimums below are derived for them.

Resets
------

ASAP7 scan flops have no asynchronous reset, so every control register
resets synchronously. Datapath registers that are read only behind a valid
bit have no reset, which saves a gate on each of several thousand flops and
keeps the reset net's fanout down.

``rst_n`` resets the core. It is asynchronous at the pin and passes a
two-flop synchronizer in ``clk``, whose output is the core reset. In
``test_mode`` the synchronizer is bypassed so that the tester controls reset.
``hresetn`` resets the fabric domain. It may fall at any time and is
released synchronously to ``hclk`` by the system, as AHB-Lite allows, so it
resets the AHB logic directly and is timed as an ``hclk`` input. The same
edge sets the fabric reset register (``fabric_reset`` in ``tsu_cdc``), which
has the rest of an ``hclk`` cycle to resolve. The registers and the fabric
side of both crossings reset from it an edge after the AHB logic, and the
configuration transfer is decided from it. ``hresetn`` therefore reaches
through logic alone only registers that it resets, never a clock-gate enable
or a register without reset, so a fall within an edge's setup window cannot
hand the core a set mixed from two (``make reset-paths`` checks this on the
RTL). Each crossing side also takes the other domain's reset through a reset
synchronizer. The fabric reset enters that synchronizer from an ``hclk``
register of its own, so that ``hresetn`` itself reaches only ``hclk``
logic.

.. table:: Reset behaviour

   ===================  =========================================================
   Event                Effect
   ===================  =========================================================
   core reset alone     clears all core state (open batch, lanes, FIFOs, tables,
                        bin lists in progress) and holds every stream's ready and
                        valid low while asserted. The registers keep their
                        values. After release the core fetches the configuration
                        again, and ``s_vtx_tready`` stays low until it lands.
   fabric reset alone   returns the registers to their defaults. The core keeps
                        working with the settings it holds until the defaults
                        arrive through the normal update path. A flush whose
                        transfer has not started is dropped.
   both                 both of the above
   ===================  =========================================================

The synchronized core reset is distributed through one register in each unit,
placed inside the unit, so that every unit leaves reset in the same cycle and
the reset net of each unit stays local. The stream ports' ready and valid
flops are cleared from the synchronized reset one cycle earlier than the rest
of their unit. A ready output is therefore low in every cycle in which the
logic behind it is in reset, so no transfer completes at an edge that resets
that logic, and no port output passes through a reset gate. With the synchronizer
resolving at the first edge that samples ``rst_n`` low, the units reset at the
fourth rising edge of ``clk`` after ``rst_n`` falls, and the stream outputs are
low from that edge until the units leave reset.

Minimum reset lengths. ``rst_n`` must stay low for at least 10 ns. The core
reset rises and falls 2 to 3 ``clk`` edges after ``rst_n``, so a 10 ns pulse
holds it for at least 14 ``clk`` cycles (9.5 ns). The fabric side of the
crossings is clear at most 3 ``hclk`` edges (7.5 ns) after the core reset
rises, and it must be clear before the core side's first sample after
release, so the core reset needs at least 3 x 2.5 - 0.68 = 6.8 ns. The 10 ns
minimum leaves 3 ``clk`` cycles of margin. ``hresetn`` must stay low for at
least two ``hclk`` cycles. The AHB logic resets at the first edge that sees
it low, and the same edge sets the fabric reset registers; the registers and
the fabric side of the crossings reset at the next edge, and the core side is
clear within 4 ``clk`` edges (2.71 ns) of the first, which is longer than one
``hclk`` period. The fabric side starts its next transfer no sooner than the
second edge that sees ``hresetn`` high, about 4.8 ns after the core side is
clear. Both clocks must run during each reset, and ``hresetn`` must have been
low for its minimum length before ``rst_n`` first rises.

Configuration crossing
----------------------

The fabric side holds the register set in a hold register and toggles a
request, which passes a two-flop synchronizer into ``clk``. The core side
copies the set and returns the request as an acknowledge through a two-flop
synchronizer into ``hclk``. A register write, a flush request or the end of
either reset starts a transfer, and the hold register changes only between
transfers. With no transfer in flight, the request toggles at the first
``hclk`` edge after the data phase of the write or flush. The core takes the
new set 2 to 3 ``clk`` cycles after the request toggles, and the acknowledge
returns 2 to 3 ``hclk`` cycles later. After a core reset the first transfer
lands 10 to 14 ``clk`` cycles after the synchronized reset falls (11 to 16
after ``rst_n`` rises), because each synchronizer that resolves late adds a
cycle of its own clock. Where ``hresetn`` rises after ``rst_n``, the first
transfer starts at the second ``hclk`` edge that sees ``hresetn`` high, when
the fabric reset register has fallen, or later while the core reset's
synchronizer into ``hclk`` is still high. It lands at the later of two times:
within the range after ``rst_n`` above, or at the sixth or seventh ``clk``
edge after the first ``hclk`` edge that sees ``hresetn`` high (3.9 to 4.5 ns
at the rated clocks). Where the second is the later, ``s_vtx_tready`` rises at
the seventh or eighth (4.5 to 5.2 ns), a ``clk`` cycle later for a
synchronizer that resolves late (``make doc-figures``, over 25 phases of
``hclk``, with ``hresetn`` released at the first ``hclk`` edge 100 ``clk``
cycles after ``rst_n`` rises). The flush travels as a toggle bit in the held
set, so a capture repeated after a reset cannot flush twice. A flush carried
by the first transfer after a core reset is dropped, since the core holds
nothing to close then.

The hold registers of both crossings have no reset. Each changes only when its
request toggles, and a reset that changed it while the other side was
capturing could hand over a half-changed set. For the same reason no path
through logic alone runs from ``hresetn`` to the configuration hold register
or its clock gate.

Status moves from ``clk`` to ``hclk`` the same way, repeating continuously.

Scan and clock gating
---------------------

Full scan uses muxed-D scan flops whose QN output inverts the chain. There
are 16 chains in ``clk`` (``scan_in[15:0]``, ``scan_out[15:0]``) and one in
``hclk`` (``scan_in[16]``, ``scan_out[16]``), balanced, and no chain ends on
a synchronizer's first stage. The scan ports are declared in the RTL, with
outputs tied low there.

The flops are swapped for their scan twins after the floorplan and stitched
by location after global placement. The ``clk`` flops are cut into 16 slabs
of equal count from west to east, chain k taking slab k, and each slab is
walked in a serpentine of stripes. The ``hclk`` flops form chain 16. Where a
synchronizer's first stage would begin or end a chain, the nearest other flop
takes that place. Every chain flop takes the rising edge of its clock, so no
chain needs a lockup latch. The stitch writes the order of every chain to a
chain file beside the placed netlist, from which the scan shift test takes
the chain lengths.

Every register group sits behind ``tsu_clock_gate``, whose test enable is
``scan_en``. Each macro's clock is gated by its own access.

The gates of the status crossing (``u_status_gate``, ``u_status_hold_gate``
and ``u_copy_gate`` in ``tsu_cdc``) open only in the cycle that loads their
registers, once every round of the status handshake (about 10 to 15 ``clk``
cycles). The core side starts the next round as soon as the acknowledge of
the last one returns, whether or not the status has changed, so these gates
open in every idle window and the bench does not judge them. Sending the
status only when it changes would need a compare of its 98 bits.

Unit interfaces
===============

These signals connect the units at the top level. All are in ``clk`` unless
stated, and every unit takes the synchronized core reset ``core_rst``
(active high).

Configuration bundle ``cfg[41:0]``: XMIN [9:0], XMAX [19:10], YMIN [29:20],
YMAX [39:30], CULL_NEG [40], CULL_POS [41].

.. table:: Vertex input to lanes and merge

   ======================  =====  ===================================================
   Signal                  Width  Meaning
   ======================  =====  ===================================================
   ``lane_valid``          L      one-hot, the lane that takes the triangle this cycle
   ``lane_vtx``            168    bits 167:0 of the beat
   ``lane_cfg``            42     configuration bound at acceptance
   ``lane_last``           1      the beat carried ``s_vtx_tlast``
   ``lane_marker``         1      a flush marker, not a triangle
   ``tag_valid``           1      a beat was accepted; push its tag
   ``tag_data``            88     bits 255:168 of the beat
   ======================  =====  ===================================================

.. table:: Lane outputs (each lane; the merge ORs them)

   ======================  =====  ===================================================
   Signal                  Width  Meaning
   ======================  =====  ===================================================
   ``dec_valid``           1      a decision leaves the front this cycle
   ``dec_survive``         1      the triangle survives
   ``dec_close``           1      close after this (``s_vtx_tlast`` or marker)
   ``dec_marker``          1      the decision belongs to a flush marker
   ``dec_box``             16     {ty1, ty0, tx1, tx0}
   ``dec_pairs``           28     pairs in bank b at [7b+6:7b]
   ``rec_valid``           1      a survivor's setup fields leave the back
   ``rec_setup``           356    record bits 355:0
   ======================  =====  ===================================================

.. table:: Merge, batch controller and record FIFO

   ======================  =====  ===================================================
   Signal                  Width  Meaning
   ======================  =====  ===================================================
   ``num_valid``           1      controller to merge: a survivor was numbered
   ``num_prim``            8      its number
   ``num_start``           1      its batch-start flag
   ``wr_valid``            1      merge to FIFO: write a record
   ``wr_data``             512    the record
   ``fifo_stall``          1      FIFO to front and back units, registered
   ``admit_stall``         1      controller to front units, registered
   ======================  =====  ===================================================

The merge forwards the ORed decision signals to the batch controller
unchanged and pops one tag for every decision that is not a marker. The
controller numbers each survivor within two cycles of its decision and never
stalls the numbering, so a number always reaches the merge before its record.

The controller, banks and read-out are connected among themselves as their
own modules describe.

Floorplan
=========

The outline is a 3:2 rectangle with its long edge north, sized at RTL freeze
from the synthesis with the chosen lane count:

  core area = (cell area after the scan swap + macro area) / 0.62

The macros take 9,174 um2: four ``fakeram7_64x256`` of 33.25 x 46.8 um, two
``fakeram7_256x32`` of 8.36 x 42.0 um and eight ``fakeregfile_128x64`` of
8.36 x 33.6 um. Every macro has its pins on one side edge on M4, so macros
stay in R0 or MY and face their logic east or west.

The plan's estimate of 12,000 um2 of cells gave a core near 226 x 151 um. The
synthesis of run P7 (commit 8a1064c, two lanes) gives 22,876 um2 of cells
after the scan swap, so the core is (22,876 + 9,174) / 0.62 = 51,694 um2,
which is 278.5 x 185.8 um at 3:2 (5,157 sites by 688 rows). The outline is
derived again by ``make outline`` until RTL freeze and then fixed.

The north edge of 278 um holds 856 stream pins in the bridge's order (vertex,
record, bin-list, west to east, each bus with bit 0 westmost) on M5, each
stream spread evenly over the stretch of the edge above its own logic, which
averages 0.32 um a pin. The south edge holds the AHB-Lite, clock, reset and scan
pins at a pitch of 0.6 um.

* North band: the record FIFO as two facing pairs, bank 0 mirrored and bank 1
  in R0 with a channel between them. The west pair holds bits 255:0 under the
  west half of the record pins and the east pair bits 511:256.
* North-west: vertex input slice and dispatcher under the vertex pins.
  North-east: bin-list slice under its pins.
* West and south-west: the setup lanes, fed from the north-west.
* South-east: the four binning banks, each with its loop, count tables and
  write-address register as one cluster between its two register files. The
  batch controller and box stores sit between the lanes and the banks.
* South edge centre: the AHB-Lite registers and the crossings.

Signals route on M1 to M7. The grid uses M1 and M2 followpins, straps on M5
to M7, and M8 and M9 for power, with its pins on the M9 straps. Each memory
has a grid of its own: M5 straps cross its supply pins on M4, and M6 and M7
straps within its halo climb to the core's M8. Core straps stop at the
memories' halos, so that no strap takes the tracks that lead to their pins.

A memory's signal pins are 24 nm squares on M4 along one edge, which the
router reaches cleanly only from an M5 track that lies at most 18 nm outside
that edge. Each memory is therefore moved by up to four sites towards its
pins until such a track exists, which narrows only the channel its pins
face.

Clock tree
==========

The ``clk`` tree starts at the clock pin near the middle of the south edge. It
is built from one family of SLVT buffers (``BUFx2`` to ``BUFx24``) with at most
64 sinks on a leaf buffer. SLVT keeps the insertion delay short, and with it
the 5% derate on the parts of two registers' clock paths below their common
point. The ``hclk`` tree serves the AHB-Lite registers and the fabric side of
the crossings, about 230 flops.

Every register group is clocked through a clock gate, and each macro's clock
pin hangs behind its wrapper's gate, so the macros are leaves of the register
tree and see the clock when the flops do. A gate's enable is checked against
the gate's own clock, which arrives earlier than its registers' clock by the
buffers below the gate. The registers loaded under ``m_rec_tready`` and
``s_vtx_tvalid`` therefore have one gate for each 64-bit group, placed beside
the group, so that only one buffer level lies below each of these gates.

.. table:: Clock tree targets at the slow corner

   =============================  ==========  =====================================================
   Figure                         Target      Reason
   =============================  ==========  =====================================================
   skew between registers of one  <= 30 ps    the stage budget in the timing section counts 30 ps
   clock                                      of skew
   insertion delay at a register  <= 350 ps   each clock path below two far registers' common point
   or macro clock pin                         carries 5% derate, so a 350 ps tree costs a cross-die
                                              path at most 35 ps
   port register arrival          within      the port budgets count from the mean clock arrival,
                                  30 ps of    and a port register that far from it loses as much
                                  the mean    of its port's budget
   =============================  ==========  =====================================================

The tree builder takes the skew target as its own limit. Without one it
allows a tenth of the period (68 ps) and spends it on timing: run P15 came
out at 30.3 ps after the tree, and run P16, with the limit, at 22.7 ps.

``make clock-report`` measures these figures on the layout after the clock
tree and fails when one is missed. ``make clock-report-routed`` measures them
again on the routed layout with the extracted wires of the slow corner, and
the whole sign-off fails with it.

Timing
======

At the slow corner a stage has 677.9 ps less 20 ps of uncertainty, about
30 ps of 5% derate, 75 ps of flop overhead and 30 ps of skew, which leaves
about 520 ps of logic. Multipliers are
split into stages to fit. After uncertainty the port budgets leave 348 ps
(record), 388 ps (vertex) and 418 ps (bin-list) inside the block, so every
stream port is registered at the boundary: inputs go straight into a flop,
outputs come from one, and each ready input loads only a slice's enables.

Scan enable and test mode reach every scan flop and clock gate. The
functional constraints hold them constant, so timing repair sees no path
through them and design repair no slew on them, and in run P16 the placer's
own buffering left 27 scan-enable loads over the slew limit at the slow
corner. Their nets are therefore kept whole through global placement, and
design repair then builds their trees with the constant lifted (874 buffers
of BUFx2 to BUFx10 on ``scan_en`` in run P17), which timing repair may not
touch afterwards.

The routed layout passes through an ECO stage with extracted wires before it
is finished. It repairs slew and load at the slow corner with no port held
constant, slows clock leaves that arrive more than 27 ps before the latest
register by a threshold-voltage swap of their buffers, repairs setup and
hold at both corners where a margin is missed, and routes the changed nets
again. The stage reports slew and load at each corner in a session of its
own, and ``make clock-report-routed`` holds the routed tree to the targets
of section Clock tree.
