===========================
S5: release 1.1 sign-off
===========================

S5 is the sign-off run of release 1.1. It ran ``make release SIGNOFF_CORES=3
SIGNOFF_ARGS=--record`` on a clean checkout of commit 12cf7df, beside the
locked limits and with an empty build folder. The target synthesized the RTL,
built the layout to GDS, wrote the hand-off views, ran the sign-off command in
both modes and the project's checks, wrote the IR report again on the
workload's power, and built the hand-off package. The layout is that of run
P18: the exported DEF, the synthesized netlist and the slow timing model are
identical to those that P18 built in the working tree.

.. table:: Wall time of S5 (make release, 13:00 to 15:41)

   ========================================  ===============
   Step                                      Time
   ========================================  ===============
   synthesis, layout to GDS                  9.0 min
   hand-off views and reports                1.1 min
   sign-off command, three cores             8,876 s
   project checks, IR report, package        2.8 min
   whole target                              9,664 s
   ========================================  ===============

The machine's used memory, sampled every 10 s, peaked at 33.3 GB while the
run was alone, and at 39.8 GB while a DRC run of another draw ran beside it
(below).

The verdict is SIGNOFF OPEN: 27 checks pass, and goals is open on the two
batch figures of AR-1, which ``signoff/pending`` lists. The lock check ran,
since the checkout stood beside the locked limits, and passed. The release
bars (``signoff run signoff/tsu.toml --release``) were not run, because goals
is open and those bars fail on any open item.

The report, cut at 150 characters, with the notes that only restate a
check's scope left out:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 96 s
   PASS  design       14 of 14 items passed, 134 s
   PASS  structure    7 of 7 items passed, 177 s
           note: unread inputs that are listed: 13
   PASS  placement    4 of 4 items passed, 186 s
   PASS  grid         7 of 7 items passed, 256 s
   PASS  crossings    10 of 10 items passed, 467 s
           note: listed with a reason, and not verified: other/rst_n
   PASS  equiv        6 of 6 items passed, 526 s
   PASS  lvs          7 of 7 items passed, 835 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram7_64x256, fakeregfile_128x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  bench        16 of 16 items passed, 1532 s
   PASS  coverage     3 of 3 items passed, 3299 s
           note: 4 points in constant functions, or in code that constants switch off, are not counted
   PASS  electrical   13 of 13 items passed, 3379 s
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 3390 s
   PASS  slack        36 of 36 items passed, 3403 s
           note: paths that touch fakeram7_256x32, fakeram7_64x256, fakeregfile_128x64 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 3406 s
   PASS  macros       15 of 15 items passed, 3603 s
   PASS  power        4 of 4 items passed, 4170 s
           note: the power of fakeregfile_128x64, fakeram7_256x32, fakeram7_64x256 is only what Liberty and power.macro_mw state, if anything, so power a
   PASS  ir           2 of 2 items passed, 4760 s
           note: static, with ideal supplies: VDD over its 13 pin shapes on M9; VSS over its 13 pin shapes on M9
   PASS  routing      6 of 6 items passed, 5011 s
   PASS  gatesim      24 of 24 items passed, 6290 s
   PASS  rtl          7 of 7 items passed, 6961 s
           note: not a full proof: 243 of 97084 compare points rest on 20000 random cycles (g_bank[0].u_bank.group_sum[3][10], g_bank[1].u_bank.group_sum
   PASS  drc          3 of 3 items passed, 8743 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram7_64x256, fakeregfile_128x64
           note: the deck ran on 111 of the die's 551 windows; --seed draws others
           note: 61923 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  exceptions   3 of 3 items passed, 8836 s
   PASS  constrained  19 of 19 items passed, 8838 s
           note: timed by set_max_delay alone, with no port budget: rst_n
   PASS  clocks       16 of 16 items passed, 8838 s
   PASS  sdc          21 of 21 items passed, 8840 s
   PASS  mutants      2 of 2 items passed, 8876 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        5 of 7 items passed, 0 s
           fail bench_uneven_batch_cycles: 716 (at most 620) [open: 716 cycles against 620 (bench run uneven; the replay is that of d463d61); the box sto
           fail bench_adverse_batch_cycles: 811 (at most 620) [open: 811 cycles against 620 (bench run adverse: the worst replay orders found by the cycl
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN tsu (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
=======

.. table:: Figures of S4 (release 1.0) and S5 (release 1.1)

   ===================================  ===========================  ===============================
   Figure                               S4                           S5
   ===================================  ===========================  ===============================
   setup slack, worst                   +25.6 ps (func, slow);       +24.4 ps (func, slow);
                                        +124.9 typical, +172.5 fast  +133.0 typical, +176.9 fast
   hold slack, worst                    +7.4 ps (fast, both modes)   +15.0 ps (fast, both modes);
                                                                     +26.5 typical, +38.2 slow
   slew, worst (slow, typical, fast)    0.273, 0.182, 0.226 ns       0.209, 0.166, 0.164 ns, no pin
                                                                     over
   capacitance, worst                   12.4 fF                      14.9 fF
   clock skew, port-register skew       27.7 ps, 14.2 ps             24.2 ps, 8.1 ps
   clock insertion (clk)                252.8 ps slow, 193.5         279.0 ps slow, 212.2 typical,
                                        typical, 162.0 fast          176.6 fast
   clock slew at registers              29.0 ps                      34.8 ps
   power (workload, typical)            118.4 mW, 50.4 mW of it in   118.8 mW, 50.4 mW of it in the
                                        the memories                 memories
   static IR drop                       1.31% (9.2 mV)               1.33% (9.3 mV)
   synthesized, placed cells            144,050, 171,250             144,453, 173,803
   cell area, utilization               24,960 um2, 66.3% of the     25,175 um2, 66.8% of the core
                                        core
   router and DRC violations            0, 0 (111 of 551 windows)    0, 0 (111 of 551 windows)
   coverage, lines and branches         99.92%, 99.80%               99.92%, 99.80%
   mutants, all and control             100%, 100%                   100%, 100%
   clock gates judged by the bench      246 of 257                   254 of 257
   batch figure, standard orders        577 cycles                   577 cycles
   bench_uneven_batch_cycles            716 cycles (open)            716 cycles (open)
   bench_adverse_batch_cycles           743 cycles (open)            811 cycles (open; the run now
                                                                     ends with AR-1's slowest
                                                                     sequence)
   bench_readout_batch_cycles           not run                      642 cycles (allowed 716)
   ===================================  ===========================  ===============================

The project's checks after the command all passed: the clock report after
the tree (skew 27.0 ps, insertion 303.9 to 330.9 ps) and on routed, extracted
wires (skew 27.0 ps, port registers within 8.7 ps of the mean), the loop
timing on routed wires (loop at least +90.2 ps, write-address select at least
+57.6 ps), the scan shift test, the four-state reset of the routed netlist,
the routed gate, the floorplan check, and the IR report on the workload's
power (``VDD`` 1.37%, ``VSS`` 1.47%).

Hand-off package
================

The release built ``build/handoff/tsu-1.1.tar.gz`` (138.7 MB) with the
``RELEASE`` file naming commit 12cf7df. The commits after it change only
documents and records: the batch figure's read-out allowance in the
specification and the design review, the integration notes' figures from P18
and S5, the open items, this record and the README. The package was built
again from S5's views with ``make handoff`` on the checkout of the commit
that closes the release, so that it carries those documents; its views and
reports are byte for byte the ones that S5 built, and its ``RELEASE`` file
names that commit. The checksums of the views and reports:

.. code-block:: text

   9f33a26f322cfeb5745c5403abbd91de1e62fb224558d190713d970af34434a3  ./reports/ir.txt
   c6df8f8c4f0bd351f7d0ff24cdf237f63b9a2b9e2a0b8a54104ea67bd2ec76f6  ./reports/timing.txt
   16c93dc3f40d75ac19a3264930863b62988f49028ee0606b5a84e5e7470fc7a1  ./views/tsu.lef
   b8e1869046d55318590432c09a9e5a4abdc14efa6fb3218fd4834bd29a04e003  ./views/tsu.v
   80fb3b03d11b68ddde0c367a2770302c8ba9d17085a8250398ca70d8ce297f92  ./views/tsu_fast.lib
   a53c41e945ecf187729aa4cdfd348c0d431681f3af125aeeef698e6049b132c2  ./views/tsu_fast.spef
   10f704617612a63220a2d5f216270fbb3a4b97906b2bf08b878870885960fb3f  ./views/tsu_func.sdc
   cb8dec9b129226b35c9b23216b326758f923b2f6bc3efb17f6f3a17ddbe9f8c5  ./views/tsu_pin_order.rst
   5152cd0ab3eab4ff3c95b0da0d01de4c2dd13ede72a034c4a99a329fbe1f5192  ./views/tsu_shift.sdc
   1780985d80eba90dc86e9477cc87faedea47cd1278063f84a8964f138ba7c1d9  ./views/tsu_slow.lib
   10ffe7f47f9d30728f328b8cda597b874c0038c720a479fe7963f5fe5f3bb073  ./views/tsu_slow.spef
   e0fe87f31876df27dba9fa62dc54b1a8f3eb0c8050ae79543c65cab781214f3b  ./views/tsu.gds

DRC on further draws
====================

Beside S5, ``signoff run signoff/tsu.toml --only drc`` ran on P18's GDS in
the working tree, which is the same layout, with ``--seed 3`` (1,140 s) and
``--seed 2`` (1,303 s). Each drew another 111 of the 551 windows and passed,
with no violation in the judged rules and 59,365 and 59,093 markers in the 13
rules that stock blocks break too. How many windows the three draws share was
not worked out.

Not checked
===========

DRC ran on three draws of 111 windows of 551. The batch figures of AR-1 stay
open, and the release bars were not applied. The shift mode's timing in
OpenSTA leaves the registers behind the clock gates untimed (the integration
notes, section Endpoints without a clocked check); the sign-off command times
them.
