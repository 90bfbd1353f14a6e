=====================================================
P22: the derivative's hold repair at its cause
=====================================================

P22 is the layout of record of Stolzite-TSU-B for release 1.3: P21's grid
(memory grid ends at 1 um) with the eco stage's hold repair changed. It was
built from the stage that changed: the eco stage ran on P21's routed database
with fill (``5_3_fillcell.odb``), and the final stage and the views after it.
Every earlier stage kept its stamp.

Cause
=====

Run P20 raised the derivative's eco hold margin from 5 to 15 ps on every path
to mend one input path: P19's views read -1.9 ps of fast hold from
``scan_in[1]`` where the eco stage had read +6.0 ps. The views are written
without the inputs' driving cell, which the chip's own timing supplies
(integration notes, section Views); the eco stage timed the inputs with the
constraints' driving cell, so an input path arrived later there, and hold
read better. The 15 ps margin made the eco stage add 2,457 cells on P21, all
but three of them hold buffers, on register paths that never needed them.

Fix
===

With ``INPUT_HOLD=views``, which the derivative's eco settings carry, the
eco stage reads the constraints with the driving cell on the data inputs for
the late paths alone, and on no clock port:

* setup and the slew and capacitance limits keep the driver on every data
  input, as in the sign-off command's timing;
* hold is timed with no driver on any input, as in the views. A first try
  kept the driver on the clock ports' late side; the eco stage then read
  the fast hold at ``hwdata[8]`` 9 ps worse than the views did, since the
  capture clock took the driver's delay and the launch, counted from the
  reference register's early arrival, did not. With no driver on the clock
  ports the two agree within 0.2 ps (below).

The general hold margin is 5 ps again, as for the block. Each state of the
eco stage now also prints the worst hold from an input port.

The block's eco settings are unchanged (no ``INPUT_HOLD``, margin 5 ps), so
the block's stage would only rerun because its script changed, with the same
repair. With ``INPUT_HOLD=views`` the block's eco stage would time input hold
as its views do; release 1.1's views (S5) read at least +10.5 ps of fast hold
on every input group (``hwdata[1]``), above the 5 ps margin, so it would find
no input path to mend. That was read from S5's timing report, not run.

Before and after
================

P21 is the run before: the same database up to the eco stage, margin 15 ps
with the driver. Hold buffers are counted by the names that the hold repair
gives them, against the 17,898 that the database held before the eco stage
(170,409 cells without fill and taps).

.. table:: P21 against P22: the eco stage

   ==========================================  =====================  =====================
   Figure                                      P21                    P22
   ==========================================  =====================  =====================
   Eco hold margin                             15 ps, with driver     5 ps, inputs as in
                                                                      the views
   Cells added by the eco stage                2,457                  175
   of them hold buffers                        2,454                  172
   Cells after the eco stage                   172,866                170,584
   Fast hold before the eco stage (inputs)     not printed            +0.6 ps (scan_in[1])
   Fast hold after the eco stage               +19.0 ps               +15.3 ps (hwdata[8])
   Slow setup after the eco stage              +20.1 ps               +20.0 ps
   Routed skew after the eco stage             25.3 ps                25.2 ps
   ==========================================  =====================  =====================

Views' timing, fast corner, functional mode: the worst hold of each port
group of the integration notes' table (``build/tsu_b/flow/export/reports/
timing.txt``), in ps.

.. table:: P21 against P22: views' fast hold by port group

   =====  ===  ======  ==========================  ==========================
   Clock  Dir  Budget  P21                         P22
   =====  ===  ======  ==========================  ==========================
   clk    in   270     +15.4 (s_vtx_tdata[53])     +22.3 (s_vtx_tdata[211])
   clk    out  270     +76.4 (s_vtx_tready)        +76.4 (s_vtx_tready)
   clk    in   310     +36.4 (m_rec_tready)        +36.5 (m_rec_tready)
   clk    out  310     +38.0 (m_rec_tdata[183])    +38.0 (m_rec_tdata[183])
   clk    in   240     +102.2 (m_bin_tready)       +102.2 (m_bin_tready)
   clk    out  240     +60.1 (m_bin_tuser[6])      +60.1 (m_bin_tuser[6])
   hclk   in   1100    +15.1 (hwdata[8])           +15.1 (hwdata[8])
   hclk   out  1100    +25.2 (hrdata[27])          +18.9 (hrdata[9])
   clk    in   203     +13.2 (scan_in[1])          +24.5 (scan_in[1])
   clk    out  203     +36.3 (scan_out[8])         +36.3 (scan_out[8])
   hclk   in   750     +20.0 (scan_in[16])         +20.0 (scan_in[16])
   hclk   out  750     +30.8 (scan_out[16])        +18.7 (scan_out[16])
   =====  ===  ======  ==========================  ==========================

.. table:: P21 against P22: views, whole design

   ======================================  =====================  =====================
   Figure                                  P21                    P22
   ======================================  =====================  =====================
   Setup, slow corner                      +20.1 ps               +20.0 ps
   Hold, fast corner                       +13.2 ps (scan_in[1])  +15.1 ps
                                                                  (u_regs.y_min[8])
   Hold, slow corner                       not read               +34.0 ps
   ======================================  =====================  =====================

The outputs' hold at the fast corner fell on two hclk groups (``hrdata``
+25.2 to +18.9 ps, ``scan_out[16]`` +30.8 to +18.7 ps): P21's 15 ps margin
had buffered those register paths, and every figure stays above the 5 ps
margin.

Scatter loop and write-address select
=====================================

``make loop-timing-routed`` now prints the stages of the worst scatter loop
and of bank 3's write-address select. The same script on P20's routed
database (release run S8's build) gave the figures of the P20 column.

.. table:: Loop and select slack, slow corner, routed, extracted (ps)

   ================  ======  ======  ======
   Path              P20     P21     P22
   ================  ======  ======  ======
   Bank 0 loop       +125.1  +92.4   +92.4
   Bank 1 loop       +97.3   +87.7   +87.7
   Bank 2 loop       +123.9  +134.4  +134.4
   Bank 3 loop       +98.5   +72.7   +72.7
   Bank 0 select     +60.4   +60.9   +61.8
   Bank 1 select     +71.6   +53.7   +54.0
   Bank 2 select     +59.4   +71.7   +71.7
   Bank 3 select     +37.2   +64.0   +64.0
   ================  ======  ======  ======

Worst loop, P22: bank 3, ``loop_hot[21]`` to ``g_count[1].entry[21][6]``,
+72.7 ps. Launch clock 288.7 ps at the one-hot register (through the bank's
pipeline clock gate), capture 242.9 ps after the edge at the count entry
(through the count gate of table 1), with 13.9 ps of common-path pessimism
given back. Data stages: clock to output 150.3 ps (an ``SDFHx2`` driving 16
loads, 11.8 fF), inverter 40.7, ``AND2x2`` 71.0 (10 loads), inverter 32.1,
``OA331x1`` 118.8 (12 loads), inverter 52.7, ``AO32x1`` 49.6; 521.4 ps from
clock to D, setup 31.8 ps, uncertainty 20 ps.

Worst loop, P20: bank 1, ``loop_hot[18]`` to ``g_count[1].entry[18][1]``,
+97.3 ps: clock to output 135.7 ps (6 loads), a repair buffer taking 18
loads, 501.5 ps from clock to D, setup 22.8 ps; its launch clock was 2.4 ps later
and its capture 1.9 ps earlier than P22's.

So the loop lost its 24.6 ps in the data path (+19.9 ps) and the setup time
(+9.0 ps, a rising D instead of a falling one), not in the clock: in P21's
placement the one-hot register of bank 3 drives its 16 loads unbuffered and
the ``OA331`` has 12. The path has 52 ps more than the design's worst setup
path (+20.0 ps), so it was read and left.

Bank 3's select, P22: ``loop_hot[50]`` to ``write_offset[8]``, +64.0 ps:
clock to output 128.5 ps (4 loads), inverter 31.7, repair inverter 58.4 (11
loads), ``OA332x1`` 77.6, ``AND4x1`` 53.4, ``AND5x1`` 103.5, ``AND4x1``
62.5, ``AOI21xp33`` 15.6, ``AO21x1`` 28.9; 567.7 ps from clock to D. The
select is the deeper path (nine stages against seven) but starts from a
lighter register. In P20 the same path read +37.2 ps.

Checks on P22
=============

``make routed-gate`` (no router violation, no setup or hold miss at either
corner on extracted wires), ``clock-report`` after the tree (skew 24.8 ps,
insertion 283.2 to 308.0 ps) and ``clock-report-routed`` (skew 25.2 ps,
267.2 to 292.4 ps), and ``check-floorplan`` pass. The picture
``doc/layout_b.png`` is P22's.

Power and drop
==============

The sign-off command's power and IR checks ran alone on P22, in a folder of
their own (``signoff run signoff/tsu_b.toml --only power,ir``, 30 min), now
that the derivative's locked limits give power only for its own memories.
Every item passed except one in each check: the pending rows tsu_b:power and tsu_b:ir,
under which nothing failed any more, and which the command asks to remove.
They are removed from ``signoff/pending``.

.. table:: Power and drop on P22

   ==========================================  =====================
   Figure                                      P22
   ==========================================  =====================
   Workload power (command, TT)                133.7 mW, of it 65.3 mW
                                               in the memories
   Drop, command                               VDD 1.51%, VSS 1.49%,
                                               at bank 3's box copy
   Drop, project's report on that power        VDD 1.80%, VSS 1.69%
   ==========================================  =====================
