==========================================
P1: first synthesis and placement
==========================================

The first full-size synthesis and placement ran on the working tree before the
RTL was first committed, with ``NUM_LANES`` = 2 on the 283 x 189 um core
derived from that synthesis. It decided the lane count and the three RTL
changes that followed.

Synthesis
=========

Counted with each module kept as a group (synthesized cells, before scan
swap, tree and repair):

.. table:: Cells by unit

   =======================================  =========  =========  ========
   Unit                                     2 lanes    3 lanes    Plan
   =======================================  =========  =========  ========
   setup lane, each                         20,214     about      15,000
                                            to 20,441  20,000
   binning banks, four                      73,200     similar    32,000
   batch controller                         16,324     16,514     5,000
   read-out                                 9,084      8,599      with the
                                                                  above
   record FIFO, merge, vertex input         10,770     similar    9,000
   crossings, registers, top                2,418      similar    .
   total                                    154,021    173,213    77,000
   =======================================  =========  =========  ========

The flat netlist held 151,776 cells, 32,063 of them registers and 27,105
inverters. The kit's scan flops have only an inverted output, so nearly every
register costs an inverter. One lane would come nearest the 80,000 (about
134,000 cells in this count, the total less one lane's 20,214), and three
lanes lie furthest from it. ``NUM_LANES`` stays 2 all the same, because a
lane accepts a primitive every second cycle: one lane takes at least 512
cycles to accept a batch of 256 primitives, which with the scan and the
scatter behind it cannot meet the batch figure of 620 cycles. All three counts
are far over the estimate, and the binning side is the main overrun.

Placement
=========

.. table:: Slow-corner timing after detailed placement, ideal clocks

   ===========================================  ===========
   Path group                                   Worst slack
   ===========================================  ===========
   core reset into the banks                    -214 ps
   bank tile map into the read-out tile search  -189 ps
   ``rst_n`` into every register                -178 ps
   batch controller select into bank pairs      -169 ps
   core reset into ``m_rec_tvalid``             -167 ps
   inside a bank                                -108 ps
   inside a lane divider                        -73 ps
   ===========================================  ===========

WNS was -213.7 ps and TNS -96.6 ns over 2,529 endpoints. Repair added about
41,000 buffers, most of them on the core reset, which reached 32,000 flops in
one cycle.

Causes and fixes
================

* The core reset was one net to every register, and the stream ready and
  valid outputs were gated by it after their flops. The reset now passes one
  register inside each unit, only control state is reset, and the port flops
  take the reset a cycle earlier so that no gate follows them.
* The test-mode bypass of the reset synchronizer was mapped into a cell that
  case analysis could not see through, so ``rst_n`` was timed into every
  register. The bypass was restructured, and ``rst_n`` now reaches only the
  synchronizer and the bypass.
* The binning side was cut by resetting only control state and by using each
  batch's count table as its offset table during its scatter.
* The read-out tile search, the controller-to-bank select and the lane
  divider were given more margin at synthesis.

Not checked in this run: clock tree, routing, hold after the tree, shift mode.
