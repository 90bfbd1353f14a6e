===========================
S4: release 1.0 sign-off
===========================

S4 is the sign-off run of release 1.0. It ran ``make release SIGNOFF_CORES=3
SIGNOFF_ARGS=--record`` on a clean checkout of commit e1f5157, beside the
locked limits and with an empty build folder. The target synthesized the RTL,
built the layout to GDS, wrote the hand-off views, ran the sign-off command in
both modes and the project's checks, wrote the IR report again on the
workload's power, and built the hand-off package. The layout is that of run
P17: the exported DEF, the hand-off netlist and both timing models are
identical to those of S3's checkout, and the command's recorded figures
(``runs/signoff.csv``) are unchanged.

.. table:: Wall time of S4 (make release, 05:50 to 08:18)

   ========================================  ===============
   Step                                      Time
   ========================================  ===============
   synthesis, layout to GDS                  8.5 min
   hand-off views and reports                1.2 min
   sign-off command, three cores             8,132 s
   project checks, IR report, package        3 min
   whole target                              8,883 s
   ========================================  ===============

The machine's used memory, sampled every 10 s, peaked at 32.6 GB.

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
   PASS  placement    4 of 4 items passed, 106 s
   PASS  size         2 of 2 items passed, 106 s
   PASS  design       14 of 14 items passed, 120 s
   PASS  structure    7 of 7 items passed, 155 s
   PASS  crossings    10 of 10 items passed, 480 s
           note: listed with a reason, and not verified: other/rst_n
   PASS  lvs          7 of 7 items passed, 1101 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram7_64x256, fakeregfile_128x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  grid         7 of 7 items passed, 1221 s
   PASS  coverage     3 of 3 items passed, 2200 s
           note: 4 points in constant functions, or in code that constants switch off, are not counted
   PASS  equiv        6 of 6 items passed, 2517 s
   PASS  electrical   13 of 13 items passed, 2671 s
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 2677 s
   PASS  slack        36 of 36 items passed, 2688 s
           note: paths that touch fakeram7_256x32, fakeram7_64x256, fakeregfile_128x64 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 2691 s
   PASS  bench        16 of 16 items passed, 2976 s
   PASS  macros       15 of 15 items passed, 3094 s
   PASS  power        4 of 4 items passed, 3690 s
           note: the power of fakeregfile_128x64, fakeram7_256x32, fakeram7_64x256 is only what Liberty and power.macro_mw state, if anything, so power a
   PASS  rtl          7 of 7 items passed, 4349 s
           note: not a full proof: 253 of 97084 compare points rest on 20000 random cycles (g_bank[0].u_bank.group_sum[3][10], g_bank[0].u_bank.group_sum
   PASS  ir           2 of 2 items passed, 5097 s
           note: static, with ideal supplies: VDD over its 13 pin shapes on M9; VSS over its 13 pin shapes on M9
   PASS  routing      6 of 6 items passed, 5649 s
   PASS  gatesim      24 of 24 items passed, 6198 s
   PASS  exceptions   3 of 3 items passed, 7803 s
   PASS  constrained  19 of 19 items passed, 7804 s
           note: timed by set_max_delay alone, with no port budget: rst_n
   PASS  clocks       16 of 16 items passed, 7804 s
   PASS  sdc          21 of 21 items passed, 7806 s
   PASS  drc          3 of 3 items passed, 8052 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram7_64x256, fakeregfile_128x64
           note: the deck ran on 111 of the die's 551 windows; --seed draws others
           note: 61335 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 8132 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        5 of 7 items passed, 0 s
           fail bench_uneven_batch_cycles: 716 (at most 620) [open: 716 cycles against 620 (bench run uneven, RTL of d463d61); the box store's one read p
           fail bench_adverse_batch_cycles: 743 (at most 620) [open: 743 cycles against 620 (bench run adverse: the worst replay orders found by the cycl
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN tsu (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
=======

.. table:: Figures of S4

   ===================================  ===============================================
   Figure                               S4
   ===================================  ===============================================
   setup slack, worst                   +25.6 ps (func, slow); +124.9 typical,
                                        +172.5 fast
   hold slack, worst                    +7.4 ps (fast, both modes); +16.1 typical,
                                        +28.9 slow
   slew, worst (slow, typical, fast)    0.273, 0.182, 0.226 ns, no pin over
   capacitance, worst                   12.4 fF
   clock skew, port-register skew       27.7 ps, 14.2 ps
   clock insertion, mean (clk)          252.8 ps slow, 193.5 typical, 162.0 fast
   clock slew at registers              29.0 ps
   power (workload, typical)            118.4 mW, 50.4 mW of it in the memories
   static IR drop                       1.31% (9.2 mV)
   synthesized, placed cells            144,050, 171,250
   cell area, utilization               24,960 um2, 66.3% of the core
   router and DRC violations            0, 0 (DRC on 111 of 551 windows)
   coverage, lines and branches         99.92%, 99.80%
   mutants, all and control             100%, 100%
   batch figure, standard orders        577 cycles
   bench_uneven_batch_cycles            716 cycles (open)
   bench_adverse_batch_cycles           743 cycles (open)
   ===================================  ===============================================

The project's checks after the command all passed: the clock report after
the tree (skew 25.8 ps) and on the routed, extracted database (26.3 ps), the
scatter loop's routed slack (worst loop 92.4 ps, worst write-address select
30.0 ps), the scan shift through all 17 chains, the four-state reset of the
routed netlist, the routed gate and the floorplan check. The IR report of
the views reads 1.27% on ``VDD`` and 1.32% on ``VSS`` on the workload's
power.

Hand-off package
================

``make handoff`` wrote ``build/handoff/tsu-1.0.tar.gz`` (138.9 MB). Its
``RELEASE`` file reads ``Stolzite-TSU 1.0, commit
e1f5157070115f5ef915fff5f78d4949be574a2d``, and ``SHA256SUMS`` holds:

.. code-block:: text

   f7305c8fc0d82dbc03f11135860f0b15f7046410e7ff85648a7acbb7afd49b82  ./RELEASE
   09fffd44355252f19d4a0f4c6f2e3e13cdac9748d89231c482a6eed5bca06414  ./doc/integration.rst
   74bbf9c55b35df54b614b4ad18e318799a868c5c4f9554e51a103dec5699c42d  ./doc/interface.rst
   8705f0d8c2b1a6661a4f6796925f5d6e82ccccdfb2854a5d4d3310bcf099ac5b  ./doc/pending
   915be737c62fd380622522acfacfe845edc6d1b5d63e932b5ae522be3d453927  ./doc/specification.rst
   77826c8ca8445ff6dc4dbbcfcd5814189b01ac50123c0ea44bbc4fe3ebb88bcd  ./reports/ir.txt
   4009d2acd0fa5f212aa46f9055275c8fced112e7f48d3ad750867a61c85ba552  ./reports/timing.txt
   56782ac9699255d6a114647a04945d15e30c076841b0e2cc643ff9e712262ce5  ./views/tsu.gds
   4810bc08fb452e6de9bc5d8f1d789408c86febdf6f6ad676f50c3f46836a8b18  ./views/tsu.lef
   35d84554e9ba8c43d51169fb45a4dd75d661dd577c955f96d7af7fb964065893  ./views/tsu.v
   48d07769c4bf1f9319e8e8a8e5f2af83286b01917e226cb3edb7b2078bd41d71  ./views/tsu_fast.lib
   10b85329b0c538ad553af8b8806fc84464a6c8fd0147335bbe89e4bb129d3144  ./views/tsu_fast.spef
   f123df8121bc724d9acd81bf7eaef542c6b9c3db43d855c0a48b6d8e3ff1b08f  ./views/tsu_func.sdc
   cb8dec9b129226b35c9b23216b326758f923b2f6bc3efb17f6f3a17ddbe9f8c5  ./views/tsu_pin_order.rst
   f4d9b13ef2342df06029a67fe27a6bf0dc6894d3a546980ac2099f54c3dd6f03  ./views/tsu_shift.sdc
   4e4cf6ab38ff7ef3427fffb730b37a8d6ed5fd64ae8b3839271aa315239cc673  ./views/tsu_slow.lib
   da9edddb3e0f53c9589dc98b6afe112b87a9a6c507387fd3e600e0ff4d8f06a6  ./views/tsu_slow.spef

The GDS's checksum differs from one build to the next, since the stream
records its write time. Every other file but ``RELEASE`` matched a package
built in the working tree from run P17's layout before the run.

Before the sign-off command had written the workload's power, the package
step refused the IR report that the views had written from the timer's
default activity (6.35% on ``VDD`` at 380 mW). It printed:

.. code-block:: text

   handoff: the IR report does not rest on the workload's power; run make signoff

DRC on a second draw
====================

After S4, ``signoff run signoff/tsu.toml --only drc --seed 2`` ran on the same
checkout (2,314 s). It drew another 111 of the 551 windows and passed, with
no violation in the judged rules and 59,263 markers in the 14 rules that stock
blocks break too. How many windows the two draws share was not worked out.

Not checked
===========

DRC ran on two draws of 111 windows of 551. The batch figures of AR-1 stay
open, and the release bars were not applied.
