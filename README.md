# Stolzite-TSU

Stolzite-TSU is the tile-binning triangle setup unit of a drone-vision SoC's
overlay GPU. It takes one triangle a cycle from a 256-bit AXI4-Stream,
computes its edge equations, signed area, reciprocal and z plane, drops
triangles that cannot cover a sample, and sorts the survivors of each batch of
up to 256 into bin lists for 256 tiles of 64 x 64 pixels. Records leave on a
512-bit stream and bin lists on a 64-bit stream, and AHB-Lite holds the
scissor, cull and batch controls. It is one flat ASAP7 hard macro with 14 SRAM
macros, clocked at 1.475 GHz.

![Routed layout, run P14](doc/layout.png)

The layout is routed and streamed to GDS, and one whole sign-off run (S1,
on run P13) has been made. The block is not signed off: `signoff/pending`
lists every open item with its figure and cause.

## Targets and results

Figures come from commit 9650cb1 and its run P14 (`runs/p7-route-closure.rst`
and the run table in `runs/runs.rst`) unless a row says otherwise. The bench
figures come from `signoff run --only lock,design,bench,goals`, and the
sign-off rows from S1 on run P13 (commit 4020fcf), before the fixes of P14.

| Target | Required | Measured | State |
| --- | --- | --- | --- |
| Core clock, slow corner, routed | 677.9 ps | setup met at both corners on extracted wires (P14, `make routed-gate`); S1 on P13: setup met in both modes | met, not yet signed off |
| Hold, fast corner, routed | no miss | met on extracted wires (P14); S1 on P13: one endpoint 2.8 ps short, scan_in[14] to its first flop | open until the next sign-off run |
| Router violations | none | 0 (P14) | met |
| Placed timing of the trial netlist | WNS no worse than -34 ps | -14.8 ps in P4 (commit f788b69); -19.5 ps before and met after the setup repair of P14 | met |
| Clock tree | skew <= 30 ps, insertion <= 350 ps, port registers within 30 ps of the mean | skew 20.5 ps, 277 to 298 ps, port registers within 8.3 ps (P14, `make clock-report`) | met |
| Scatter loop in one cycle (DR-7) | one cycle, no bypass | met after routing with the rest of the design (P14) | met |
| Batch figure, standard orders | at most 620 cycles | 577 | met |
| Batch figure, uneven box-store words (AR-1) | at most 620 cycles | 716 | open |
| Scatter rate, sustained | at least 4.0 pairs a cycle | 4.000 | met |
| First bin-list word after scatter end | at most 5 cycles | 5 | met |
| Synthesized cells, two lanes | about 80,000 (estimate) | 138,356 (P7 synthesis) | reported |
| Outline | 3:2, long edge north, 62% | 278.5 x 185.8 um core at 62.1% | met at floorplan |
| North pin order | vertex, record, bin-list | checked by `make check-floorplan` | met |
| SLVT share | at most 32% | 7.3% of placed cells (commit 9650cb1, placed) | met at placement |
| Scan | 16 chains in clk, one in hclk, balanced | 1,943 or 1,944 flops, and 232; shift test passes (`make scan-shift`) | met |
| Coverage | 90% of lines and branches | 99.92% of lines, 99.80% of branches (measured on a copy of commit 0967b11 without the FIFO assertion) | met, not yet in CI |
| Static IR drop | at most 2% per rail | passes in S1 | met in S1 |
| LVS, antennas, power grid, routing, clock tree, equivalence, RTL registers, constraints | sign-off checks | pass in S1 | met in S1 |
| DRC, gate-level simulation | sign-off checks | not yet reported by S1 when this was written | open |
| Crossings, structure, electrical | sign-off checks | open in S1, see `signoff/pending` | open |

## Using the repository

The design needs the sign-off command `signoff`, OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, Verilator, and the synthesis, layout,
simulation and equivalence tools that `tools/README.rst` lists with their
versions. The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, mutant and goal checks
beside the layout flow through detailed routing, and then the early sign-off
checks on the placed design, the project's own checks of the floorplan,
scan chains, SLVT share, clock tree, four-state reset and routed timing (each
also shown failing on a bad input), and the equivalence check of the routed
netlist against the RTL. It took 19 minutes on 15 cores for commit 9650cb1.

`make signoff` rebuilds the layout to GDS and its hand-off views, runs the
whole sign-off in both modes and the project's checks. The sign-off command
alone ran for more than 2 h 45 min with two cores and about 20 GB (S1), and
it runs outside CI.

| Target | Result |
| --- | --- |
| `make cases` | the bench vectors in `tests/cases`, from the reference model |
| `make model` | the reference model's self-test |
| `make bench` | the eleven bench runs in the simulator |
| `make synth`, `make outline` | the netlist, and the outline derived from it |
| `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the layout stages, each saved, rerun when their inputs change |
| `make views` | LEF, netlist, SDC, GDS, and Liberty and SPEF at the slow and fast corners |
| `make loop-timing`, `make clock-report`, `make routed-gate` | scatter loop slack, clock tree figures, routed timing and router violations |
| `make scan-shift`, `make reset-x` | scan shift through every chain, four-state reset of the routed netlist |
| `make signoff` | the whole sign-off and the project's checks |
| `make picture` | `doc/layout.png` from the final layout |

Build results go to `build/`. Stages are rerun when the content of their
inputs changes.

## Contents

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, design review |
| `rtl/` | the RTL, one module a file |
| `model/` | the reference model and the vector generator |
| `tests/` | the testbench, macro models and generated cases |
| `constraints/` | timing constraints by mode |
| `flow/` | flow settings and layout scripts |
| `tools/` | tool commands and versions |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and run records |

## Open items

`signoff/pending` lists every known miss with its figure and cause. The main
ones are the uneven replay order (AR-1), the cell count against the estimate
and the sign-off machine's size (138,356 synthesized cells, where the machine
is rated for about 110,000; S1 ran at two cores in about 20 GB, and had not
finished when this was written),
the crossings that S1 found unlisted, and the electrical and hold misses of
S1 that P14 addresses but that no sign-off run has judged yet. RTL freeze is
not declared.
