# Stolzite-TSU

Stolzite-TSU is the tile-binning triangle setup unit of a drone-vision SoC's
overlay GPU. It takes one triangle a cycle from a 256-bit AXI4-Stream,
computes its edge equations, signed area, reciprocal and z plane, drops
triangles that cannot cover a sample, and sorts the survivors of each batch of
up to 256 into bin lists for 256 tiles of 64 x 64 pixels. Records leave on a
512-bit stream and bin lists on a 64-bit stream, and AHB-Lite holds the
scissor, cull and batch controls. It is one flat ASAP7 hard macro with 14 SRAM
macros, clocked at 1.475 GHz.

![Routed layout, run P16](doc/layout.png)

The layout is routed and streamed to GDS, and the whole sign-off has run
twice in both modes: S1 on run P13 and S2 on run P16 (commit 0747cb1), whose
layout is what the current commit builds. The block is not signed off:
`signoff/pending` lists every open item with its figure and cause, and
`runs/s2-second-whole-signoff.rst` holds S2's report. The RTL is frozen at
commit d463d61 (see the specification, section RTL freeze).

## Targets and results

Figures come from commit 0747cb1, its run P16 and the sign-off run S2 on it
(`runs/s2-second-whole-signoff.rst`, `runs/p15-reset-register-and-skew-limit.rst`
and the run table in `runs/runs.rst`) unless a row says otherwise.

| Target | Required | Measured | State |
| --- | --- | --- | --- |
| Core clock, slow corner, routed | 677.9 ps | setup met in both modes at both corners (S2); worst setup slack +17.8 ps in the flow's final report | met |
| Hold, fast corner, routed | no miss | met in both modes (S2) | met |
| Router violations | none | 0 (P16) | met |
| Placed timing of the trial netlist | WNS no worse than -34 ps | -14.8 ps in P4 (commit f788b69) | met |
| Clock tree after the tree | skew <= 30 ps, insertion <= 350 ps, port registers within 30 ps of the mean | skew 22.7 ps, 286.6 to 309.3 ps, port registers within 8.0 ps (P16, `make clock-report`) | met |
| Clock skew on routed, extracted wires | the same 30 ps | 33.5 ps (P16, clock report run by hand on the routed database) | open |
| Slew | the library's 0.32 ns | 27 pins of setup-repair buffers and scan-enable loads up to 0.410 ns (S2, electrical) | open |
| Scatter loop in one cycle (DR-7) | one cycle, no bypass | met after routing with the rest of the design | met |
| Batch figure, standard orders | at most 620 cycles | 577 | met |
| Batch figure, uneven box-store words (AR-1) | at most 620 cycles | 716 | open |
| Scatter rate, sustained | at least 4.0 pairs a cycle | 4.000 | met |
| First bin-list word after scatter end | at most 5 cycles | 5 | met |
| Synthesized cells, two lanes | about 80,000 (estimate) | 144,050 (S2, sign-off's synthesis of d463d61) | reported |
| Outline | 3:2, long edge north, 62% | 278.5 x 185.8 um core at 63.0% (P16, `make check-floorplan`, which allows 3 points either way); `flow/outline.mk` was not derived again for the RTL of d463d61, and stays fixed from the freeze on | met at floorplan |
| North pin order | vertex, record, bin-list | checked by `make check-floorplan` | met |
| SLVT share | at most 32% | 5.8% of placed cells (P16, `make check-floorplan`) | met at placement |
| Scan | 16 chains in clk, one in hclk, balanced | 1,943 or 1,944 flops, and 233 (P16); shift test passes (`make scan-shift`) | met |
| Coverage | 90% of lines and branches | 99.92% of lines, 99.80% of branches (S2, and CI) | met |
| Static IR drop | at most 2% per rail | passes in S2 | met |
| Crossings, structure, equivalence, RTL registers, LVS, grid, routing, power, gate-level simulation, bench, macros, constraints | sign-off checks | pass in S2 | met |
| DRC | sign-off check | passes in S2 on the 111 windows that the deck drew of 551 | met on those windows |

## Using the repository

The design needs the sign-off command `signoff`, OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, Verilator, and the synthesis, layout,
simulation and equivalence tools that `tools/README.rst` lists with their
versions. The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, mutant, coverage and goal
checks beside the layout flow through detailed routing, and then the early sign-off
checks on the placed design, the project's own checks of the floorplan,
scan chains, SLVT share, clock tree, four-state reset and routed timing (each
also shown failing on a bad input), and the equivalence check of the routed
netlist against the RTL. It took 16 minutes on 15 cores for commit a91c76c
(20 for 5faa409), whose flow gave the same clock tree figures as run P16.

`make signoff` rebuilds the layout to GDS and its hand-off views, runs the
whole sign-off in both modes and the project's checks
(`make signoff SIGNOFF_ARGS=--record` also writes the figures to
`runs/signoff.csv`). The sign-off command alone took 2 h 18 min with three cores
and at most about 31 GB (S2), and it runs outside CI. The project's checks that
follow it in `make signoff` passed after S2.

| Target | Result |
| --- | --- |
| `make cases` | the bench vectors in `tests/cases`, from the reference model |
| `make model` | the reference model's self-test |
| `make bench` | the eleven bench runs in the simulator |
| `make synth`, `make outline` | the netlist, and the outline derived from it |
| `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final` | the layout stages, each saved, rerun when their inputs change; `eco` repairs slew, load, clock skew and timing on the routed database with extracted wires |
| `make views` | LEF, netlist, GDS, the SDC of each mode, Liberty and SPEF at the slow and fast corners, the pin order, and the timing and IR reports (`doc/integration.rst`) |
| `make pin-order` | `doc/pin_order.rst` from the final layout, checked against the specified order (`make pin-order-fails` shows the check failing) |
| `make loop-timing`, `make loop-timing-routed`, `make clock-report`, `make clock-report-routed`, `make routed-gate` | scatter loop slack placed and routed, clock tree figures after the tree and on routed, extracted wires, routed timing and router violations |
| `make scan-shift`, `make reset-x` | scan shift through every chain, four-state reset of the routed netlist |
| `make signoff` | the whole sign-off and the project's checks |
| `make picture` | `doc/layout.png` from the final layout |

Build results go to `build/`. Stages are rerun when the content of their
inputs changes.

## Contents

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, integration, pin order, design review |
| `rtl/` | the RTL, one module a file |
| `model/` | the reference model and the vector generator |
| `tests/` | the testbench, macro models and generated cases |
| `constraints/` | timing constraints by mode |
| `flow/` | flow settings and layout scripts |
| `tools/` | tool commands and versions |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and run records |

## Open items

`signoff/pending` lists every known miss with its figure and cause. After S2
the sign-off misses are the slew of 27 pins behind setup-repair buffers at the
slow corner (electrical) and the goal of AR-1. Beside them stand the uneven replay order (AR-1, 716 cycles
against 620), and the cell count against the estimate (144,050 synthesized
cells at two lanes against 80,000, while the sign-off machine is rated for
about 110,000; S2 fitted at three cores). One lane would come nearer the
estimate (about 134,000 against 154,000 in the count of run P1), but it
accepts a batch of 256 primitives in no fewer than 512 cycles and so cannot
meet the batch figure of 620 cycles; two lanes stay (specification, section
Units and data flow). The routed clock skew (33.5 ps
against 30) is read by hand and has no check of its own yet; a
threshold-voltage swap of eight leaf buffers, tried by hand on P16's routed
database, brought it to 27.8 ps and is the next ECO stage. The hand-off
netlist names every port's net after its port, so it holds no `assign`
statement, and `make views` fails on one.
