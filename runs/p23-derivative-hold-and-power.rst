================================================================
P23 to P27: the derivative's hold cells and power at their cause
================================================================

Release 1.4 recovers area and power on Stolzite-TSU-B, whose layout of record
for release 1.3 (P22, signed off by S10 and S11) held 170,584 cells, 18,070 of
them added by the hold repair. The RTL is unchanged. This record gives the
breakdown that was read before any change, the runs that followed, and what
each run gained or cost. The layout of record for release 1.4 is P26.

Every figure of a layout below comes from its own build: the flow's logs, the
eco stage's lines (``eco ...``), ``make loop-timing-routed``,
``make clock-report-routed`` and ``make hold-breakdown``. Workload power is
the sign-off command's power check (``power_mw``), run with ``--only power``
and its own ``--out`` on each layout; its instance table is split by
``make power-breakdown``.

Breakdown of P22, before any change
===================================

Hold cells
----------

``make hold-breakdown`` (``flow/scripts/hold_breakdown.tcl``, tabulated by
``scripts/hold_table.py``) lists each cell that the hold repair named
``hold<N>`` in the databases after the clock tree, after global routing and
after the eco stage, and walks from each through further hold cells to the
pins that it protects. A chain that ends on a gate ("logic input") is traced
through that gate to the worst endpoint behind it, for a sample of 300 such
chains. The tables below were made by these scripts from P22's databases and
its routed parasitics (S10's build, ``/var/cache/rel13`` on this machine).

.. table:: Hold cells of the final database by the endpoints that they protect and the stage that added them (layout P22)

   ==================================  =========  ============  =========  ======
   endpoints                           post-tree  global route  eco stage  all
   ==================================  =========  ============  =========  ======
   scan input                          10,588     1,018         64         11,670
   logic input                         1,575      446           71         2,092
   register data                       1,575      409           18         2,002
   register data and scan input        1,132      16            0          1,148
   logic input and scan input          786        8             0          794
   memory fakeram7_64x256 wd_in        98         59            0          157
   memory fakeregfile_128x64 raddr_in  85         4             10         99
   memory fakeregfile_128x64 waddr_in  32         15            2          49
   memory fakeregfile_128x64 wdata_in  9          10            3          22
   memory fakeregfile_128x64 wen_in    11         1             2          14
   memory fakeregfile_128x64 ren_in    9          3             0          12
   output port                         1          3             2          6
   memory fakeregfile_128x64 wmask_in  5          0             0          5
   all                                 15,906     1,992         172        18,070
   ==================================  =========  ============  =========  ======

Cells by master: ``BUFx2_ASAP7_75t_R`` 14,354, ``BUFx4_ASAP7_75t_R`` 3,714,
``HB1xp67_ASAP7_75t_R`` 2. No clock-gate enable and no scan enable is among
the endpoints. Mode: a scan input is reached only in shift (``scan_en`` at 1),
every other endpoint in the functional mode; the flow times both at once,
with ``scan_en`` free.

For each endpoint behind a hold cell, its fast and slow hold by the placement
estimate with every hold cell taken out (``remove_buffers`` on the hold cells
of the routed database, then ``estimate_parasitics -placement``), the same
estimate with the cells in place, the extracted hold with the cells in place,
the extracted delay of the chain (from the pin that feeds the first hold cell
to the endpoint) and the extracted hold less that delay. The last is only
an approximation of the extracted hold without the chain: it also takes away
the wire that the driver would still need to reach the endpoint, so it reads
low where that wire is long (the memories' pins).

.. table:: Endpoints behind hold cells: hold in ps, 10th / 50th / 90th percentile (layout P22)

   ===========================================  ======  ======  ======================  ======================  ========  ========  ===================  ====================  ==================  ==========================
   endpoints                                    count   cells   fast, estimate without  slow, estimate without  fast < 0  slow < 0  fast, estimate with  fast, extracted with  chain, extracted    fast, extracted less chain
   ===========================================  ======  ======  ======================  ======================  ========  ========  ===================  ====================  ==================  ==========================
   scan input                                   11,525  13,612  4.4 / 14.3 / 19.8       30.8 / 46.4 / 58.6      532       46        23.2 / 28.6 / 33.8   23.3 / 29.1 / 34.1    14.4 / 16.4 / 27.1  1.6 / 11.7 / 17.7
   register data                                2,852   3,155   11.3 / 16.4 / 20.6      40.4 / 48.5 / 60.4      38        21        22.6 / 26.7 / 34.2   22.8 / 27.2 / 34.9    14.7 / 16.0 / 26.6  4.0 / 9.8 / 16.7
   logic to memory fakeram7_64x256 wd_in        182     218     6.5 / 19.5 / 30.1       72.0 / 88.3 / 106.2     0         0         25.7 / 34.9 / 42.7   28.5 / 31.9 / 40.2    59.8 / 64.5 / 74.9  -37.1 / -32.5 / -29.4
   memory fakeram7_64x256 wd_in                 82      157     3.3 / 8.9 / 16.1        65.4 / 76.9 / 91.1      0         0         30.7 / 37.5 / 50.4   34.2 / 41.4 / 53.2    30.6 / 36.1 / 83.7  -33.4 / 1.2 / 13.8
   logic to register data                       58      122     5.7 / 17.2 / 23.6       41.5 / 63.3 / 102.6     1         0         26.9 / 35.7 / 61.8   27.8 / 35.1 / 62.2    22.3 / 33.2 / 97.7  -35.3 / 1.9 / 7.2
   memory fakeregfile_128x64 raddr_in           47      103     -7.8 / 0.4 / 18.4       55.9 / 68.3 / 98.1      22        0         31.4 / 34.0 / 46.5   25.4 / 30.6 / 37.8    37.9 / 48.0 / 56.0  -21.6 / -17.4 / -10.9
   logic to memory fakeregfile_128x64 wdata_in  36      68      -3.5 / 8.9 / 20.8       49.9 / 75.4 / 105.0     10        0         28.9 / 35.0 / 44.8   25.6 / 33.9 / 39.9    62.1 / 72.3 / 84.6  -47.0 / -40.5 / -29.4
   memory fakeregfile_128x64 waddr_in           34      55      -9.1 / 18.7 / 27.9      48.0 / 85.0 / 114.2     5         0         36.0 / 47.7 / 55.0   31.2 / 39.4 / 47.8    38.9 / 49.3 / 72.6  -27.4 / -13.1 / -0.1
   memory fakeregfile_128x64 wdata_in           21      26      -5.2 / 17.4 / 40.4      45.8 / 98.9 / 123.1     5         0         33.0 / 42.3 / 86.5   32.9 / 43.7 / 71.1    18.4 / 60.0 / 83.3  -41.2 / -0.1 / 14.8
   logic to memory fakeregfile_128x64 raddr_in  15      31      -16.2 / 6.1 / 25.2      43.9 / 69.9 / 132.5     5         0         24.4 / 29.2 / 38.4   21.9 / 30.1 / 33.3    50.7 / 58.1 / 73.4  -42.3 / -30.3 / -18.1
   memory fakeregfile_128x64 wen_in             10      14      -3.7 / 12.6 / 27.9      66.6 / 88.5 / 117.0     2         0         28.1 / 41.3 / 51.9   26.4 / 38.6 / 44.5    27.6 / 37.4 / 87.0  -33.1 / -0.7 / 12.1
   memory fakeregfile_128x64 ren_in             9       12      -9.7 / 19.2 / 28.6      58.3 / 109.2 / 129.6    3         0         27.7 / 39.1 / 42.5   26.6 / 35.2 / 39.1    18.8 / 32.4 / 69.2  -33.7 / 6.7 / 16.4
   memory fakeregfile_128x64 wmask_in           9       13      11.9 / 12.1 / 18.2      95.4 / 104.4 / 109.2    0         0         35.8 / 36.0 / 47.5   38.0 / 38.2 / 45.0    42.9 / 43.1 / 45.1  -4.9 / -4.9 / 1.0
   output port                                  6       6       13.8 / 24.2 / 35.5      87.6 / 112.6 / 136.7    0         0         32.5 / 39.9 / 52.1   18.7 / 29.4 / 35.0    20.5 / 23.9 / 26.1  -7.1 / 5.9 / 11.9
   logic to memory fakeregfile_128x64 waddr_in  5       11      -11.7 / 5.8 / 22.4      43.9 / 78.2 / 88.1      1         0         29.9 / 50.5 / 55.0   25.7 / 39.4 / 50.7    69.8 / 85.2 / 99.0  -50.6 / -44.1 / -35.0
   logic to memory fakeregfile_128x64 wen_in    3       5       -13.8 / 12.6 / 15.7     41.9 / 84.7 / 102.2     1         0         41.3 / 43.3 / 43.8   38.6 / 40.0 / 40.5    73.5 / 87.0 / 89.5  -49.5 / -48.4 / -33.1
   logic to output port                         1       1       23.7 / 23.7 / 23.7      106.1 / 106.1 / 106.1   0         0         34.1 / 34.1 / 34.1   25.1 / 25.1 / 25.1    52.1 / 52.1 / 52.1  -27.0 / -27.0 / -27.0
   ===========================================  ======  ======  ======================  ======================  ========  ========  ===================  ====================  ==================  ==========================

What the margin bought. The corner that called for the cells is the fast one:
at the slow corner, without any hold cell, 67 of the 14,895 endpoints read
under 0 and 407 under 20 ps, against 625 and 13,686 at the fast corner. Of
the scan and register inputs, which hold 16,767 of the cells, the estimate
without the cells read a median of 14.3 and 16.4 ps and a 90th percentile of
19.8 and 20.6 ps: nearly all of them met hold without a cell, and were
buffered to clear the 20 ps margin that the post-tree and global-route
repairs kept. The estimate and the extraction agreed on these endpoints, with
the cells in place, within +0.2 ps at the median, -1.5 ps at the 10th
percentile, -6.3 ps at the 1st and -25.2 ps at the worst (extracted less
estimated, over all 14,895).

The repair also keeps more than the margin. Run P23 (below) found that the
layout tool's hold repair pads ends that meet the margin narrowly: its eco
stage found 3 ends under 5 ps and added 1,872 hold buffers. The flow's
three repairs (after the tree, after global routing, in the eco stage) all
ran so.

Power
-----

S10's power check, split by ``scripts/power_breakdown.py`` from the command's
instance table (``power/instances.tsv``) and its figures; "stated" is the
memories' power that the limits give (``power.macro_mw``), which the instance
table leaves out. Clock tree: the tree builder's buffers and the clock gates;
hold cells: the cells named ``hold<N>``.

.. table:: Workload power by group (S10 on layout P22, mW)

   ==========  =======  ========  =========  =======  ======  ======  =====
   group       cells    internal  switching  leakage  stated  total   %
   ==========  =======  ========  =========  =======  ======  ======  =====
   memories    16       39.01     0.19       2.06     24.00   65.26   48.8
   clock tree  2,063    5.37      8.88       0.05     0.00    14.30   10.7
   registers   31,130   31.10     3.05       0.04     0.00    34.19   25.6
   hold cells  18,070   1.59      0.60       0.00     0.00    2.19    1.6
   logic       119,305  5.77      11.87      0.11     0.00    17.75   13.3
   total       170,584  82.84     24.59      2.26     24.00   133.70  100.0
   ==========  =======  ========  =========  =======  ======  ======  =====

.. table:: Workload power by threshold voltage (S10 on layout P22, mW, memories' stated power left out)

   =======  =======  ========  =========  =======  =====
   flavour  cells    internal  switching  leakage  total
   =======  =======  ========  =========  =======  =====
   LVT      26,968   4.97      3.34       0.025    8.33
   RVT      129,490  31.80     9.96       0.017    41.78
   SLVT     14,110   7.06      11.11      0.159    18.33
   memory   16       39.01     0.19       2.062    41.26
   =======  =======  ========  =========  =======  =====

Leakage is 2.3 mW, 2.1 of it in the memories: at the typical corner of the
power check, a move to a slower threshold voltage saves internal power only,
about 7 to 12% of a buffer's (``BUFx6f`` SLVT against LVT and RVT, from the
Liberty). The registers (30,349 ``SDFHx1``, 34.2 mW, 31.1 of it the clock
pin's internal power) and the clock tree (14.3 mW) draw 48.5 mW, as their
clocks run; the hold cells draw 2.2 mW.

Runs
====

.. table:: Runs P23 to P27 (derivative, from P22's synthesis; fast hold and slow setup as the eco stage reads them at its end)

   ===  =======================================  ==========  =========  ======  =====  ======  =========  ==========
   Run  Change                                   Hold cells  Eco cells  Setup   Hold   Inputs  Loop /     Power
                                                 (all)       added      (ps)    (ps)   hold    select     (mW)
   ===  =======================================  ==========  =========  ======  =====  ======  =========  ==========
   P22  release 1.3: margin 20 ps before         18,070      175        +20.0   +15.3  +15.3   +72.7 /    133.70
        routing, 5 ps in the eco stage, padded                                                 +64.0      (S10)
   P23  margin 11 ps before routing, padded      10,736      1,874      +20.3   +10.5  +13.8   not read   not run
   P24  margin 5 ps at every stage, no padding   3,117       72         +26.1   +5.1   +5.2    +94.2 /    131.88
                                                                                               +60.2
   P25  P24 with power recovery after global     3,132       87         +5.7    +5.1   +5.0    not read   131.55
        routing
   P26  P24 with 11 ps of hold kept on input     3,236       191        +26.2   +5.1   +16.3   +94.2 /    131.91
        paths in the eco stage                                                                 +60.2
   P27  P26 with an LVT clock tree               4,568       192        +17.2   +5.1   +16.2   not read   134.40
   ===  =======================================  ==========  =========  ======  =====  ======  =========  ==========

P23: margin from the measured gap
---------------------------------

The first fix set the margin before routing to the eco stage's 5 ps plus the
1% tail of the gap between estimate and extraction (6.3 ps), 11 ps. The
post-tree repair found 4,958 endpoints under it and added 5,737 cells, global
routing's repair 3,124 for 898 endpoints, and the eco stage 1,872 for the 3
ends under 5 ps: 10,736 in all. The count per endpoint showed the padding.

P24: no padding, one margin
---------------------------

``HOLD_REPAIR_MISSED_ONLY`` (the layout tool's option for it stands in
``tools/``) makes every hold repair bring the ends under its margin up to it
and leave the others. With that, the margin before routing is the eco stage's
5 ps: the estimate and the extraction agree at the median, and the eco stage
repairs on extracted wires what the estimate missed. The post-tree repair
found 1,991 endpoints and added 2,622 cells, global routing 423, the eco stage
72: 3,117 in all. The eco stage read -17.2 ps of fast hold before it, at
``scan_in[1]``, an input path that the hand-off views time without the
input's driver (run P22). The block's settings are unchanged.

The price was the inputs' hold: the eco stage brought the worst input path to
+5.2 ps (``s_vtx_tdata[47]``), where release 1.3 gave every input group
15.1 ps or more, and the integration notes ask the chip to keep 4 to 6 ps of
hold at the vertex inputs for flat timing (``signoff help closing``).

P26: the inputs' hold kept
--------------------------

With ``INPUT_HOLD_KEPT_PS=11`` the eco stage reads the inputs' early delays
11 ps earlier, so that its repair keeps 5 + 11 = 16 ps of hold on every input
path; its lines give the inputs' hold against the constraints as written. On
P24's routed database it added 191 cells (189 hold buffers) and read
+16.3 ps at the worst input (``s_vtx_tdata[4]``). The rest is P24's.

.. table:: Hold cells of the final database by the endpoints that they protect and the stage that added them (layout P26)

   ==================================  =========  ============  =========  =====
   endpoints                           post-tree  global route  eco stage  all
   ==================================  =========  ============  =========  =====
   scan input                          1,779      311           67         2,157
   logic input                         662        41            80         783
   register data                       75         52            34         161
   memory fakeregfile_128x64 raddr_in  36         13            6          55
   memory fakeram7_64x256 wd_in        34         0             0          34
   memory fakeregfile_128x64 waddr_in  11         6             0          17
   logic input and scan input          11         0             0          11
   memory fakeregfile_128x64 wdata_in  6          0             0          6
   register data and scan input        5          0             0          5
   memory fakeregfile_128x64 wen_in    3          0             0          3
   memory fakeregfile_128x64 ren_in    2          0             0          2
   memory fakeregfile_128x64 wmask_in  0          0             1          1
   output port                         0          0             1          1
   all                                 2,624      423           189        3,236
   ==================================  =========  ============  =========  =====

Cells by master: BUFx2_ASAP7_75t_R 2,506, BUFx4_ASAP7_75t_R 728, HB1xp67_ASAP7_75t_R 2.

.. table:: Endpoints behind hold cells: hold in ps, 10th / 50th / 90th percentile (layout P26)

   ===========================================  =====  =====  ======================  ======================  ========  ========  ===================  ====================  ==================  ==========================
   endpoints                                    count  cells  fast, estimate without  slow, estimate without  fast < 0  slow < 0  fast, estimate with  fast, extracted with  chain, extracted    fast, extracted less chain
   ===========================================  =====  =====  ======================  ======================  ========  ========  ===================  ====================  ==================  ==========================
   scan input                                   1,714  2,173  -20.4 / 2.8 / 6.6       9.9 / 31.3 / 40.7       533       45        11.2 / 16.1 / 20.4   11.2 / 16.6 / 21.6    14.5 / 15.7 / 32.8  -22.3 / 0.9 / 4.7
   register data                                141    170    -19.0 / 3.1 / 19.3      -5.4 / 36.9 / 73.3      62        23        14.9 / 20.9 / 36.7   15.1 / 24.3 / 31.9    13.0 / 30.6 / 74.4  -51.6 / -4.2 / 7.0
   logic to register data                       118    283    -25.1 / -10.8 / 1.2     -15.8 / 14.0 / 46.4     106       52        15.4 / 23.1 / 36.8   20.8 / 24.0 / 29.5    50.7 / 56.6 / 96.9  -74.1 / -32.6 / -24.9
   logic to memory fakeram7_64x256 wd_in        103    173    1.8 / 3.8 / 5.0         63.8 / 67.1 / 69.8      0         0         21.6 / 26.7 / 29.7   23.8 / 29.5 / 33.1    45.4 / 52.5 / 64.0  -37.7 / -21.9 / -19.8
   logic to memory fakeregfile_128x64 wdata_in  48     92     -3.1 / 2.0 / 6.0        49.5 / 66.0 / 73.3      15        0         21.6 / 26.3 / 31.3   19.4 / 25.0 / 30.0    51.2 / 56.2 / 68.8  -46.8 / -31.5 / -23.4
   memory fakeregfile_128x64 raddr_in           37     63     -8.5 / 3.5 / 17.3       55.6 / 69.0 / 94.0      13        0         22.2 / 31.1 / 44.1   17.3 / 26.3 / 35.1    27.9 / 39.6 / 52.9  -20.8 / -13.8 / -10.3
   memory fakeram7_64x256 wd_in                 15     34     2.1 / 4.2 / 5.2         61.9 / 65.9 / 69.7      0         0         26.0 / 29.1 / 35.2   27.7 / 32.1 / 38.0    35.4 / 36.9 / 43.8  -8.1 / -6.0 / -4.8
   logic to memory fakeregfile_128x64 raddr_in  14     34     -16.2 / -1.4 / 1.4      43.9 / 61.1 / 64.9      10        0         22.6 / 23.6 / 25.7   20.1 / 22.4 / 30.2    50.3 / 58.3 / 72.7  -43.3 / -37.3 / -28.6
   logic to memory fakeregfile_128x64 waddr_in  13     26     -9.7 / 2.8 / 5.8        42.8 / 69.7 / 85.7      5         0         19.1 / 25.8 / 29.4   17.6 / 21.8 / 28.6    47.1 / 60.7 / 70.9  -50.6 / -37.8 / -27.9
   memory fakeregfile_128x64 waddr_in           9      19     -9.5 / 2.4 / 20.0       48.0 / 73.2 / 81.3      2         0         26.9 / 33.3 / 44.8   20.6 / 28.2 / 38.2    40.2 / 48.5 / 52.8  -22.4 / -18.9 / -13.2
   logic to memory fakeregfile_128x64 ren_in    3      5      -9.7 / -7.5 / 6.4       58.3 / 59.6 / 77.7      2         0         20.6 / 23.8 / 24.1   20.0 / 21.1 / 26.0    48.7 / 53.4 / 63.7  -37.7 / -33.5 / -27.5
   memory fakeregfile_128x64 wdata_in           3      6      -3.2 / -2.3 / 1.1       49.8 / 50.1 / 54.5      2         0         23.4 / 25.2 / 51.6   24.1 / 25.6 / 50.4    34.3 / 34.6 / 92.5  -42.1 / -10.2 / -9.0
   logic to memory fakeregfile_128x64 wen_in    1      2      -3.7 / -3.7 / -3.7      66.6 / 66.6 / 66.6      1         0         19.2 / 19.2 / 19.2   18.5 / 18.5 / 18.5    52.2 / 52.2 / 52.2  -33.7 / -33.7 / -33.7
   memory fakeregfile_128x64 ren_in             1      2      -1.1 / -1.1 / -1.1      69.8 / 69.8 / 69.8      1         0         24.5 / 24.5 / 24.5   22.1 / 22.1 / 22.1    32.1 / 32.1 / 32.1  -10.0 / -10.0 / -10.0
   memory fakeregfile_128x64 wmask_in           1      1      5.8 / 5.8 / 5.8         71.6 / 71.6 / 71.6      0         0         23.5 / 23.5 / 23.5   21.8 / 21.8 / 21.8    27.8 / 27.8 / 27.8  -6.0 / -6.0 / -6.0
   memory fakeregfile_128x64 wen_in             1      3      -13.8 / -13.8 / -13.8   41.9 / 41.9 / 41.9      1         0         24.2 / 24.2 / 24.2   19.9 / 19.9 / 19.9    45.2 / 45.2 / 45.2  -25.3 / -25.3 / -25.3
   output port                                  1      1      13.7 / 13.7 / 13.7      87.4 / 87.4 / 87.4      0         0         32.5 / 32.5 / 32.5   20.3 / 20.3 / 20.3    27.0 / 27.0 / 27.0  -6.7 / -6.7 / -6.7
   ===========================================  =====  =====  ======================  ======================  ========  ========  ===================  ====================  ==================  ==========================

The scan inputs still hold 2,157 cells. Without them, the fast estimate reads
under 0 at 533 of their 1,714 endpoints and 45 at the slow corner: these
chains join registers whose clocks differ, and the cells are needed, not
margin. Stitching the chains by the tree's leaves, after the tree, would
remove most of them; that was not tried, since the target was met.

Power attempts
--------------

1. Hold cells at their cause (P24): 131.88 mW, 1.82 mW under P22's S10
   figure, as the 14,953 cells fewer carried.
2. Sizing and threshold-voltage recovery on paths with slack (P25): the
   flow's power recovery after global routing (``RECOVER_POWER``; the
   stock helper stops on its power report with two corners loaded, so a
   trial hook in ``flow/scripts/pre_route.tcl`` replaced the stock
   ``recover_power_helper`` by ``repair_timing -recover_power 100 -verbose``
   between ``report_tns`` and ``report_wns``; the trial's setting was
   ``RECOVER_POWER = 100`` for the derivative, neither committed) resized 11,442 cells, 9,899 of them
   to a slower threshold voltage. The eco stage then read +5.7 ps of slow
   setup, against P24's +26.1 ps: the recovery spends all spare slack.
   The power check read 131.55 mW, 0.33 mW under P24.
3. An LVT clock tree (P27, ``CTS_BUF_LIST`` of the same sizes in LVT for
   the derivative, a trial not committed): the tree's buffers are SLVT; LVT buffers draw
   some 7% less internal power (``BUFx6f``, Liberty), on 5.4 mW. The tree's
   insertion rose from 270-295 ps to 336-354 ps after the tree, and the eco
   stage read +17.2 ps of slow setup, 9.0 ps less than P26, from the derates
   on the longer clock paths. The power check read 134.40 mW, 2.5 mW over P24:
   the weaker buffers made a tree of 3,004 cells against 2,061, which drew
   16.36 mW against 14.3, and the longer tree took 4,568 hold cells.

Neither trial is taken: each gives setup slack away for power, which this
release does not do. The power target (130.0 mW) stays open: release run
S12 read 131.91 mW on P26 (``release_1_4_power_mw`` in ``signoff/pending``).
What limits it: the registers' clock pins and the clock tree draw 48.5
mW as their clocks run, and the memories 65.3 mW, all set by the RTL's
enables and clock gates, which stay frozen. The lever left is clock gating of
the 10,885 enable registers by synthesis (their clocks run in 65% of the
workload's cycles on average, and their outputs change in 3%, by S10's
activity table); it changes the netlist's registers and scan, and was not
tried in this release.

The block
=========

The block's settings are unchanged: the new margin, the repair without
padding and the inputs' kept hold are set for the derivative alone, and the
layout scripts call the repairs as before where they are unset. The block's
flow was built from scratch at 9b4fd11 (the last commit of release 1.3) and
at 77abede (this release's scripts), each in a checkout of its own with
eight threads, as CI builds it:

.. table:: The block's build before and after

   ==========================================  =======================  =======================
   Figure                                      9b4fd11                  77abede
   ==========================================  =======================  =======================
   Placed DEF (SHA-256)                        6eee7ef2...              the same, byte for byte
   Routed netlist (SHA-256)                    544518b2...              the same, byte for byte
   Final DEF (SHA-256)                         344b8b3e...              the same, byte for byte
   Hold cells after the tree                   16,254                   16,254
   Hold cells after global routing and final   18,528                   18,528
   After the tree: setup, hold (estimate)      -14.13 ps, +8.01 ps      -14.13 ps, +8.01 ps
   Eco stage: slow setup, fast hold, skew      +23.3, +11.6 ps, 27.3    +23.3, +11.6 ps, 27.3
   ==========================================  =======================  =======================

The block's released figures stay release 1.1's (S5); nothing of the block
was signed off again.
