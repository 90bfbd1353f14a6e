=============
Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan. They worked concrete cases through it and report
only faults shown by a failing case. A second reading of the plan added
SR-1 to SR-3. The change that made each count table its batch's offset table,
kept one touch-map bit a box-store word and let a bank ask for boxes only
below 20 queued pairs was reviewed the same way, which gave AR-1 to AR-4.
After the cycle model of replay, the specification's treatment of the batch
figure was read by one reader with only the requirements and the
specification, which gave AR-5 to AR-9. After run R4 the batch figure's
definition, the replay schemes and the reasons for the gates that the bench
does not judge were read the same way, which gave AR-10 to AR-15. The plan
for the derivative Stolzite-TSU-B was reviewed by one reader, which gave DB-1
to DB-4, and the specification's section on its box copies was then read by
one reader with only the requirements and the specification, who tried to
break its replay, bound and write side with concrete orders and cycles,
which gave DB-5 to DB-12. Every fix below is part of the specification, and
AR-1, AR-5 and AR-10 are still open for the block.

.. table:: Review findings

   =====  ========  ==========================================  ==========================================  ==================================
   Id     Severity  Failing case                                Fix                                         Covered by
   =====  ========  ==========================================  ==========================================  ==================================
   DR-1   high      Replay read boxes in one shared order into  A touch map per bank and parity, and a      bench run ``batch``: all-bank,
                    short bank queues. Boxes 0-127 in banks 0   replay pointer per bank that skips to the   bank-by-bank, clustered and random
                    and 1 and 128-255 in banks 2 and 3 took     next survivor touching the bank. The        orders; ``batch_cycles`` is the
                    about 506 cycles of scatter, so the batch   pointers share the box store port, lowest   largest
                    took about 793.                             survivor first.
   DR-2   high      With one offset table a batch's scan        The scan runs in place in the batch's       bench run ``batch``: at least
                    waited for the previous scatter, adding 21  count table during the previous scatter.    eight full batches back to back
                    cycles a batch, and the fifth batch back    At a bank's boundary the end offsets move
                    to back passed 620.                         to the read-out table and the next start
                                                                offsets into the offset table in one
                                                                cycle.
   DR-3   high      The stall reached every unit. A waiting     The stalls reach only the vertex input,     bench run ``backpressure``: record
                    batch stalled its predecessor's replay,     lanes and merge. Scan, replay, scatter,     ready held low across two batch
                    and a full record FIFO froze the scatter    read-out and the FIFO read side never see   boundaries while bin lists drain,
                    and read-out, so the block deadlocked.      them.                                       and the reverse
   DR-4   high      ``hresetn`` through a synchronizer held     ``hresetn`` resets the AHB logic directly   bench run ``ahb``: write in the
                    the AHB logic in reset two cycles after     as an ``hclk`` input. Only the crossings    first cycle after ``hresetn``
                    release, and a transfer in the first cycle  take a synchronized copy.                   rises, then read back
                    was lost with an OKAY response.
   DR-5   high      A two-entry record output slice with a      Three-entry output buffer, counted in the   bench run ``backpressure``: one
                    one-cycle read and a registered ready       stall level.                                record a cycle while records are
                    gives two records in three cycles, and a                                                queued and ready is high
                    batch took about 657 cycles.
   DR-6   medium    With writes winning bank conflicts and      Reads win. A colliding write waits one      bench run ``backpressure``: a
                    survivors every other cycle, a backlog      cycle in a hold register.                   backlog, then a survivor every
                    never drained.                                                                          other cycle
   DR-7   medium    Select, increment and 64-way write-back in  One-hot loop register and self-             placed timing of the loop at the
                    series took about 717 ps derated at SS.     incrementing entries. The 64-way select     slow corner, in the run records
                                                                only loads the write-address register.
   DR-8   medium    ``s_vtx_tready`` came from a flop, so a     Every ready output is low while the         bench run ``resets``: core reset
                    beat could complete at the edge that        synchronized reset is asserted.             asserted with a beat offered
                    resets the input slice.
   DR-9   medium    After a core reset the configuration lands  ``s_vtx_tready`` stays low until the first  bench run ``resets``: core reset
                    13 to 18 cycles later, so a first-cycle     transfer after the reset has landed.        alone with a non-default scissor,
                    beat was judged with cleared settings.                                                  then a beat at the first ready
   DR-10  medium    "Nearest 80,000" could pick one lane,       The 80,000 is a synthesized count.          first synthesis at two and three
                    which misses the batch figure, and it       ``NUM_LANES`` is 2 or 3, and 1 only if the  lanes, in the run records
                    compared counts from different stages.      design would not fit the sign-off machine.
   DR-11  medium    Sign-off adds 1.5 mW a macro to the         Grid sized for Liberty power plus 1.5 mW a  first power and IR analysis on the
                    macro's Liberty power, so the macros draw   macro. Each macro's clock gated by its own  routed layout, in the run records
                    near 75 mW, not 21.                         access, and straps to every macro.
   SR-1   high      Five one-triangle batches of 4x4 tiles.     The batch controller's stall holds only     bench run ``deadlock``
                    The consumer takes a bin list only after    the vertex input and lane fronts. Lane
                    the records it names. Batch 4 waits for     backs and merge stop only for the record
                    admission, the stall froze a lane back      FIFO. Numbering never stalls, so every
                    holding record 0, and the read-out waited   admitted survivor's record drains.
                    for that record.
   SR-2   high      Survivors 0-31 tall in one bank-0 column,   Two boxes a box-store word, so one read     bench run ``batch``: this order is
                    32-159 one row across all banks, 160-255    serves two survivors, with queues sized     one of its batches
                    tall in banks 1-3. Bank 0 held the lowest   for the worst order.
                    number and starved the others for about
                    96 cycles: about 670 cycles a batch.
   SR-3   high      A flush crossed to the core while ten       The flush is an ordered marker inserted     bench run ``config``: flush after
                    accepted triangles sat in stalled lane      after the last accepted beat, and every     ten stalled beats, and settings
                    fronts, found an empty batch and closed     beat carries the settings in force at its   changed mid-batch
                    nothing, so their bin lists never left. A   acceptance.
                    new scissor applied to stalled triangles
                    of the previous draw.
   AR-1   high      256 pairs in every bank, but bank 3 needs   Open. Deeper queues, three arbitration      bench runs ``uneven`` (716
                    one pair from almost every box-store word   rules, reads during counting and boxes      cycles) and ``adverse`` (811
                    while bank 2's boxes lie only in the        handed to the banks at counting were        cycles, the worst orders found),
                    second half. The banks drift apart on the   searched on the cycle model (runs R1 to     goals against 620, listed as
                    shared read port and the scatter takes      R4); none met 620 with a bound that         open
                    about 390 cycles.                           covers every order within the memories
                                                                and the cell ceiling (specification,
                                                                section Replay bandwidth). The figure is
                                                                listed as a miss.
   AR-2   medium    A batch with 352 bin-list words ahead of    None in the design; the hold-back comes     bench run ``readout``: 631 and
                    two standard batches. Batch two later       from the stream width. The specification    642 cycles two and three
                    cannot write its memories until the first   states the figure wherever the read-out     batches behind, 88 and 78 cycles
                    batch's read-out ends, and takes about 623  keeps pace and measures the hold-back       above the model with the
                    cycles.                                     apart.                                      read-out freed
   AR-3   low       An end offset of 1,024 in a 10-bit entry    Table entries are 11 bits.                  bench run ``limits``: a bank at
                    wraps to 0 and loses the last tile's list.                                              exactly 1,024 pairs
   AR-4   low       A one-survivor batch whose only tile is     The read-out finds the next non-empty       bench run ``deadlock``: one-
                    255 waits for a tile-by-tile walk.          tile from a tile map in one cycle and       triangle batches
                                                                sends one word a cycle.
   AR-5   medium    192 one-pair boxes in banks 1 to 3, each    None in the design; part of AR-1.           cycle model
                    word touching two of them, then 64 one-row                                                  (``replay_orders.starved_bank``,
                    boxes over columns 0 to 12. Banks 1 to 3                                                    seed 5): 629 cycles alone, 657
                    always hold a lower word and have room, so                                                  in sequence; ``adverse`` holds
                    bank 0 gets no word before word 96.                                                         worse orders (811)
   AR-6   high      The bound of section Replay bandwidth was   The bound is stated with its assumptions    specification, section Replay
                    said to rule out every scheme that reads    (lists filled forward, boxes in survivor    bandwidth
                    from the close, but it gives 590 cycles     order, reads from the close), as 590
                    for the batch alone, which meets 620.       cycles alone, and the escapes are named.
   AR-7   medium    The batch figure had no stated start, end   Defined: from the acceptance of the         specification, section Replay
                    or context, and the findings turn on it.    batch's first beat to its scatter end,      bandwidth; the bench measures it
                                                                ``m_bin_tready`` high, alone or in          so
                                                                sequence.
   AR-8   medium    Two lanes were said to meet the batch       Two lanes are the smallest count that can   specification, section Units and
                    figure while AR-1 misses it; reads during   meet it. A scheme enters the RTL only with  data flow and section Replay
                    counting (617 found) were set aside with    a bound that covers every order.            bandwidth
                    no stated rule.
   AR-9   low       Queue space had no stated rule, and one-    The room rule is stated: free entries at    specification, section Replay
                    pair boxes fill the 16-box queue before     least four above the boxes on their way,    and scatter
                    the 24-pair threshold.                      two for each word asked or being read.
   AR-10  medium    The search put each order only alone and    Open, part of AR-1. The model runs every    bench run ``adverse``, which
                    twice between all-bank batches. AR-1's      order in every sequence of up to six        now ends with that sequence
                    order twice, an all-bank batch and three    batches (``replay_model.py                  (811 cycles, open);
                    times measures 811, and the constructed     --sequences``), and the specification       ``replay_model.py --sequences``
                    orders reach 812, against 753 in the        states that the table comes from the
                    table.                                      shorter sequences.
   AR-11  medium    "Wherever the read-out keeps pace" could    The figure is judged as measured, with an   specification, section Replay
                    not be checked: with at most 256 words a    allowance of the words beyond 256 of each   bandwidth; bench run ``readout``
                    batch, one sequence measured 625 against    batch two and three before; the goals       (631 and 642, allowed 720 and 716)
                    620 with the read-out freed, another 614    judge their runs with no allowance.
                    against 622.
   AR-12  low       Section Read-out bounded a batch's figure   Stated as a bound on the start of the       specification, section Read-out
                    by the figure two before plus its words     batch's scatter.
                    less 256, but ``readout`` measures 631
                    where that gives 638.
   AR-13  low       The status crossing's gates were called     The reason is stated: they open only in     specification, section Scan and
                    never idle, yet they open only in a load    the load cycle of every handshake round,    clock gating; the bench's gate
                    cycle, once in 10 to 15 cycles.             which runs whether or not the status        check
                                                                changes, so they open in every idle
                                                                window.
   AR-14  low       The 160,000-cell ceiling that rules out     The ceiling is named as the sign-off        specification, section Replay
                    the hand-off scheme had no source in the    limits' (twice the planned 80,000), and     bandwidth
                    specification.                              the missing bound is named as enough to
                                                                keep the scheme out.
   AR-15  low       An evenly spread batch behind a batch of    The restriction to sequences of evenly      specification, section Replay
                    1,024 pairs in bank 0 measures 1,502        spread batches is stated with its reason.   bandwidth
                    cycles under any scheme, and the
                    restriction was not stated.
   DB-1   high      A shared four-box store read a word while   A bank reads its copy only after its batch  bench run deadlock, which opens
                    it was still filling: from idle, survivor   has closed, when every lane of every word   from idle with survivors 0 and 2
                    0 (one pair, bank 2) set bank 2's bit for   is written or padded; an assertion holds    in bank 2 and rejects between
                    word 0, bank 2 read word 0 while survivor   that no read addresses a batch that has     them; the bench's count of
                    2 (bank 2) was still to be written to lane  not closed.                                 box-copy reads of half-written
                    2, took the stale lane of the batch two                                                 words; the assertion, seen to fire
                    before and passed the word, so survivor 2                                               when the read waits for no close
                    was never replayed.
   DB-2   medium    Four boxes a read feed four banks only      Plan A (one shared four-box store) has no   run record R5: both families,
                    while their pointers share a word. The      bound, so the derivative takes a copy of    alone and in six-batch sequences,
                    review reckoned that under lowest word      the boxes in every bank, which each bank    on every scheme; the derivative's
                    first with the 24-pair threshold, bank 3    reads alone (plan B).                       bench run adverse holds both
                    with its pairs mostly in the last words
                    idled from cycle 50 to 121, and that under
                    fewest pairs first three full-screen boxes
                    then one-pair boxes gave about 623 cycles;
                    run R5 measured 555 and 542 for these
                    families on the cycle model.
   DB-3   medium    The uneven and adverse runs held orders     The derivative's search was run on its own  the derivative's bench run adverse
                    found against the block's two-box port, so  scheme, and its adverse run holds that      (564 cycles)
                    the derivative's goals could pass without   search's worst orders, DB-2's families,
                    its own worst orders being run.             AR-5 and AR-1.
   DB-4   medium    Both memory plans drop the requirements'    The derivative is a build-time memory       README; integration notes, section
                    two 256x32 box stores, and the              option of the one design; the block built   on the derivative
                    requirements ask for one design.            without it stays the requirements' design
                                                                with AR-1 open, and the README and
                                                                integration notes say which configuration
                                                                is signed off.
   DB-5   high      The derivative has 16 memories and no       The departure is stated as a memory option  specification, sections RTL freeze
                    256x32 box store where the requirements     that the chip team must accept, the RTL     and Box copies; the sign-off
                    name 14 and two box stores, and the RTL     freeze section records the change and its   command's coverage on each
                    freeze section recorded no change for it;   reason, and coverage is measured on each    configuration (99.92% and 99.80%
                    its coverage could not come from the        configuration.                              both)
                    block's build, which never elaborates its
                    code.
   DB-6   medium    The specification said when touch bits are  A read clears its word's bit, a bank turns  specification, section Box copies;
                    set but not when they clear; a bit left     to the other parity only with no bit left,  the assertion in every bench run
                    from batch A of parity 0 would make a bank  and an assertion holds that a parity's map  of the derivative
                    read a stale word in batch C two later and  is empty when the first box of the batch
                    write pairs for tiles with no count.        two later is written.
   DB-7   medium    A close before a survivor (rule 1) seemed   The close before a survivor takes a cycle   specification, section Box copies;
                    to need the padding of the closing batch's  of its own at the counting stage, since     bench runs backpressure, limits,
                    last word in the same cycle as the next     the next batch's first box is admitted      config, resets, deadlock and
                    batch's first box, two writes on one port.  only after the close, and the padding is    random, each of which fails with
                                                                written in that cycle; the mask is four     the padding removed
                                                                16-bit lanes.
   DB-8   medium    The order in which a box write, its touch   The write and the touch bit take effect     specification, section Box copies;
                    bit and the close reach a bank was not      one cycle after the counting stage, and     the bench's count of box-copy
                    stated; a close that overtook the write     the close reaches the read side three       reads of half-written words
                    would let a bank read an old lane.          cycles after it, so the batch's words are
                                                                whole two cycles before the first choice.
   DB-9   medium    The frozen outline at 62% does not hold     The outline stays frozen and the            floorplan check on the
                    the derivative's 9,595 um2 of memories and  derivative starts at 63.5%, within the      derivative's placed design (CI)
                    the block's cells, and the copies had no    floorplan check's three points; the
                    place in the floorplan.                     copies' placement is stated.
   DB-10  low       A bank that waited for its last reads to    A bank turns to the other parity in the     the derivative's bench run
                    land before turning to the next batch       cycle after its last touch bit of a batch   adverse, which holds that order
                    could leave one idle cycle between batches  is read, so the next batch's reads follow   ahead of three all-bank batches
                    (one-tile boxes last, then all-bank         without a gap.
                    batches), which the bound's argument did
                    not cover.
   DB-11  low       The bound's terms added up to 543, the      The terms, the 19 cycles from close to      specification, section Box copies;
                    scan's 19 cycles disagreed with the scan's  first pair, one definition of L, the queue  the cycle model's self-test on the
                    16, L had two meanings, and the counting    of 10 entries with the stall at six, and a  derivative's bench runs
                    queue's depth and stall level were not      table of bench cycles are given.
                    given.
   DB-12  low       The starving families and AR-5's order      Each is given as a rule in the              specification, section Box copies
                    that the derivative's adverse run must      specification.
                    hold were cited but not defined.
   =====  ========  ==========================================  ==========================================  ==================================

Checked and found sound in the first reading: the macro area of 9,174 um2 and
the 226 x 151 um outline estimate, macro pins on M4 on one side edge, 856 north
pins on the 226 um edge, the port budgets of 348, 388 and 418 ps after
uncertainty, the table widths against the 1,024-pair limit, the record fields
within 512 bits, the in-order merge for one to three lanes, and the five-cycle
first word.
