====================================================================
P28 and P29: release 1.5, the fabric reset and the derivative's hold
====================================================================

Release 1.5 changes the RTL of both configurations, so that an asynchronous
fall of ``hresetn`` reaches through logic alone only registers that it resets
(commit b7513bd; specification, section Resets), and raises the derivative's
hold-repair margin from 5 to 10 ps (commit 8a98508), so that at least 6 ps of
fast hold stay inside Stolzite-TSU-B for the chip's flat timing. P28 is the
block's layout and P29 the derivative's, each laid out once, from synthesis to
GDS and the hand-off views, in the working tree with the RTL and flow settings
of 8a98508 and eight threads.

The figures below come from each build's own logs (the eco stage's ``eco ...``
lines, ``make views``' ``reports/timing.txt``), the hold cells named by
``flow/scripts/hold_breakdown.tcl`` with ``NAMES_ONLY=1`` on the databases
after the tree, after global routing and after the eco stage, and a sign-off
command run with ``--only slack,corners`` and its own ``--out`` on each
layout (``build/signoff-quick``, ``build/tsu_b/signoff-quick``). Those two
runs are not whole sign-offs. The derivative's workload power comes from the
command's power check alone on P29 (``--only power``, its own ``--out``,
``build/tsu_b/signoff-power``), split by ``make power-breakdown``; the
block's from its release run S13.

The mend and its check
======================

``make reset-paths`` (``scripts/reset_paths.py`` on the RTL flattened at word
level by Yosys) fails on the RTL of e3461df: ``hold_cfg[41:0]`` and
``hold_flush`` are reached from ``hresetn`` through the enable of
``u_cdc.u_hold_gate`` (43 registers). On the present RTL it passes: 41
register bits are reached from ``hresetn`` through logic alone and all 41 are
reset by it (the AHB logic's phase and read-data registers and the two
``hclk`` registers that sample it). The bench passes all twelve runs on both
configurations. The first mend tried, a two-register copy that let the
registers reset only once both registers had seen ``hresetn`` low, failed the
bench run ``resets``: TRIANGLES and SURVIVORS read nonzero in the two cycles
after a minimum fabric reset, because the status copy then reset too late. The
registers and the crossing's fabric side now reset from one register, an edge
after the AHB logic, and the bench passes.

Synthesis gives 144,477 cells for the block (release 1.1: 144,453) and 144,003
for the derivative (release 1.4: 144,151).

Layouts
=======

.. table:: P28 and P29 against the layouts before them

   =================================  ==================  ==================  ==================  ==================
   Figure                             Block, 1.4          P28 (block, 1.5)    P26 (TSU-B, 1.4)    P29 (TSU-B, 1.5)
   =================================  ==================  ==================  ==================  ==================
   Hold margin before routing, eco    20 ps, 5 ps         20 ps, 5 ps         5 ps, 5 ps, no      10 ps, 10 ps, no
                                                                              padding             padding
   Hold-repair cells                  18,528              19,885              3,236               6,164
   Eco stage, slow setup              +23.3 ps            +24.9 ps            +26.2 ps            +14.0 ps
   Eco stage, fast hold, inputs       +11.6 ps, not read  +12.4 ps, +12.4 ps  +5.1 ps, +16.3 ps   +10.1 ps, +16.1 ps
   Views, worst fast hold             +10.5 ps (P18)      +5.1 ps             not read            +10.1 ps
   Sign-off, slow setup               +24.4 ps (S5, P18)  +23.2 ps            +32.2 ps (S12)      +14.9 ps
   Sign-off, worst hold, all modes    +15.0 ps (S5, P18)  +13.3 ps            +3.9 ps (S12)       +8.3 ps
   and corners
   Cells and area, own count          not read            174,301; 25,227     not read            160,658; 24,064
                                                          um2                                     um2
   =================================  ==================  ==================  ==================  ==================

"Block, 1.4" is the block's build at 77abede, identical to its build at
9b4fd11 (record P23); the block's released layout P18 and its sign-off S5
give the rows marked so.

The own count is every standard cell of the final database but fill, decap
and tap cells, and their area. The derivative's release run S14 read the same
figures for P29 (160,658 cells, 24,064 um2; S12 on P26: 155,670 cells,
23,713 um2; ``runs/s14-release-1.5-derivative.rst``).

Sign-off readings of hold
-------------------------

.. table:: Worst hold by the sign-off command's slack check, both modes alike

   ======  ====================================================  ====================================================
   Corner  P28 (block)                                           P29 (Stolzite-TSU-B)
   ======  ====================================================  ====================================================
   SS      +40.7 ps, ``g_lane[0].u_lane.g_slot[0].record[101]``  +23.5 ps, ``u_bin_out.skid_user[1]``
   TT      +25.5 ps, ``u_bin_ctrl.even_box[3]`` (scan input)     +15.1 ps, ``g_bank[1].u_bank.count_box[3]`` (scan
                                                                 input)
   FF      +13.3 ps, ``hwdata[0]`` to ``u_regs.y_min[0]``        +8.3 ps, ``u_rec_fifo`` memory data pin
                                                                 ``wd_in[247]``
   ======  ====================================================  ====================================================

The derivative's first attempt at the issue's bar therefore meets it: at
least 6 ps of fast hold inside the block in both modes at every corner, +8.3
ps at the worst, where release 1.4 read +3.9 ps. It cost 2,928 hold cells and
17.3 ps of slow setup by the sign-off's reading (+32.2 to +14.9 ps); the
setup path is the same scatter loop's look-ahead in bank 3. The input groups
keep their hold in the views (vertex inputs +17.4 ps, AHB-Lite inputs +15.4
ps, scan inputs +20.7 ps at the fast corner), since the eco stage keeps 6 ps
beyond the 10 ps margin on input paths. The sign-off's area is that of S14.

.. table:: Workload power of the derivative by group (mW; P26 from record P23, S12)

   ==========  ===========  ===========
   Group       P26 (1.4)    P29 (1.5)
   ==========  ===========  ===========
   memories    65.26        65.24
   clock tree  14.30        13.79
   registers   34.25        34.21
   hold cells  0.34         0.75
   logic       17.77        18.00
   total       131.91       132.00
   ==========  ===========  ===========

The 2,928 more hold cells draw 0.41 mW more, and the total rises by 0.09 mW;
release 1.4's target of 130.0 mW stays missed (``release_1_4_power_mw``).

Noticed
=======

The eco stage times both corners in one session. On P28 it read the fast
corner's worst hold at +12.4 ps, while the views, one corner a session, read
+5.1 ps at a scan input inside the block
(``g_bank[1].u_bank.queue[13][15]``). The same path reads +5.1 ps on the
views' parasitics and +8.0 ps on the sign-off command's, in one session of
the layout tool with the fast corner alone, and the sign-off command's own
timing reads no path of the block below +13.3 ps. The block's settings are
those of release 1.1; the difference was not looked into further, and the
integration notes give both readings.
