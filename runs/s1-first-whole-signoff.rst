==========================
S1: first whole sign-off
==========================

S1 ran ``signoff run signoff/tsu.toml -j 2`` on run P13 in both modes. It
started at 16:48 from the working tree that became commit 4020fcf, with the
RTL of commit 8a1064c. It used at most about 20 GB (the lowest free memory
read 26 GB of 47) and had run for 3 h without finishing when this record was written (at 19:55,
with DRC and gate-level simulation still to report). Lines from its report so far, cut at 150 characters:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   FAIL  antenna      0 of 1 items passed, 66 s
           fail pending/*: nothing fails under the pending row tsu:antenna: remove the row
   PASS  size         2 of 2 items passed, 112 s
   PASS  design       14 of 14 items passed, 117 s
   FAIL  placement    4 of 5 items passed, 127 s
           fail pending/*: nothing fails under the pending row tsu:placement: remove the row
   OPEN  structure    5 of 6 items passed, 150 s
           fail unread_input: 13 unread inputs not listed under [[allow]] what = "unread_input": htrans[0], hwdata[10], hwdata[11], hwdata[12], hwdata[13
   FAIL  grid         7 of 8 items passed, 281 s
           fail pending/*: nothing fails under the pending row tsu:grid: remove the row
   FAIL  equiv        6 of 7 items passed, 860 s
           fail pending/*: nothing fails under the pending row tsu:equiv: remove the row
   FAIL  lvs          7 of 8 items passed, 1037 s
           fail pending/*: nothing fails under the pending row tsu:lvs: remove the row
   OPEN  crossings    7 of 10 items passed, 1557 s
           fail unlisted/func: 1 crossings with no [[crossing]] entry: u_cdc.u_core_reset.q (clk) to u_cdc.u_core_reset_fabric.meta (hclk). Mend the desi
           fail synchroniser/hresetn: hresetn reaches u_cdc.u_config_gate.u_icg.ENA, which is no flip-flop, hresetn reaches u_cdc.u_copy_gate.u_icg.ENA, 
           fail synchroniser/*.core_rst_sync: *.core_rst_sync: matches no crossing that an earlier entry has not taken; see crossings/crossings.tsv (an i
   FAIL  power        4 of 5 items passed, 4417 s
           fail pending/*: nothing fails under the pending row tsu:power: remove the row
   OPEN  electrical   10 of 13 items passed, 5088 s
           fail slew/func/SS: 110 pins over; worst rebuffer2322/A 0.3722 ns (at most 0.32), rebuffer2323/A 0.3722 ns (at most 0.32) [open: no routed data
           fail slew/shift/SS: 110 pins over; worst rebuffer2322/A 0.3722 ns (at most 0.32), rebuffer2323/A 0.3722 ns (at most 0.32) [open: no routed dat
           fail port_buffers: 7 ports meet logic with no buffer or pad between: m_rec_tready, scan_out[10], scan_out[4], scan_out[5], scan_out[6] and 2 m
   FAIL  parasitics   3 of 4 items passed, 5097 s
           fail pending/*: nothing fails under the pending row tsu:parasitics: remove the row
   OPEN  slack        34 of 36 items passed, 5108 s
           fail hold/func/FF: -0.002781 ns (at least 0), scan_in[14] to g_bank[1].u_bank.words[4][50]$_DFFE_PP_/SI; 1 of 65059 endpoints miss, by 0.00278
           fail hold/shift/FF: -0.002781 ns (at least 0), scan_in[14] to g_bank[1].u_bank.words[4][50]$_DFFE_PP_/SI; 1 of 65047 endpoints miss, by 0.0027
   FAIL  corners      11 of 12 items passed, 5110 s
           fail pending/*: nothing fails under the pending row tsu:corners: remove the row
   FAIL  ir           2 of 3 items passed, 5311 s
           fail pending/*: nothing fails under the pending row tsu:ir: remove the row
   ERROR coverage     1 of 2 items passed, 6037 s
   FAIL  macros       15 of 16 items passed, 6626 s
           fail pending/*: nothing fails under the pending row tsu:macros: remove the row
   PASS  bench        15 of 15 items passed, 8091 s
   FAIL  routing      6 of 7 items passed, 9604 s
           fail pending/*: nothing fails under the pending row tsu:routing: remove the row
   FAIL  rtl          7 of 8 items passed, 9933 s
           fail pending/*: nothing fails under the pending row tsu:rtl: remove the row
   PASS  exceptions   3 of 3 items passed, 10710 s
   PASS  constrained  19 of 19 items passed, 10712 s
   FAIL  clocks       16 of 17 items passed, 10712 s
           fail pending/*: nothing fails under the pending row tsu:clocks: remove the row
   PASS  sdc          21 of 21 items passed, 10713 s

A FAIL whose only line asks for a pending row's removal is a check that
passed while its row still stood; those rows are gone from
``signoff/pending``. The bench check passed.

Misses and their causes
=======================

Slack. Setup is met in both modes at both corners. One endpoint misses hold
by 2.8 ps at the fast corner in both modes, from ``scan_in[14]`` to the scan
input of its chain's first flop. The flow repaired hold on estimated wires
with 10 ps in hand, and this input's extracted path came out faster.

Electrical. 110 pins of the scan enable's buffer tree reach 0.372 ns of
slew against the library's 0.32 ns, and seven ports meet logic with no
buffer between: ``m_rec_tready``, whose port buffer timing repair had folded
into the slice's logic, and six chain ends that the stitch joined straight
to ``scan_out``.

Structure. Thirteen inputs are never read: ``htrans[0]`` and the
``hwdata`` bits that no register uses (15:10 and 31:26). They are listed
under ``[[allow]]`` now with that reason.

Crossings. The core reset enters the ``hclk`` reset synchronizer from the
``clk`` synchronizer's output, ``u_cdc.u_core_reset.q``, which the
configuration had named by a net that the netlist does not keep; it is now
listed as a reset crossing. ``hresetn`` is listed as a synchronized input,
but it also resets the ``hclk`` registers directly and reaches their clock
gates' enables, which is the design's intent because AHB releases it on
``hclk``. The configuration has yet to say that; it is open.

Coverage could not run, because the record FIFO's invariant assertion of
commit 8a1064c fired before the first reset in the bench's two-state start.
Commit 7069f56 removes it.

What followed
=============

Run P14 (commit 9650cb1) buffers every signal port after the clock tree's
repair and keeps the buffers from later repairs, keeps 20% of slew and 20 ps
of hold in hand, and meets setup and hold at both corners on its own
extracted wires with no router violations. No sign-off run has judged P14
yet.
