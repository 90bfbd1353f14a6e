# Stolzite-TSU

Stolzite-TSU is the tile-binning triangle setup unit of a drone-vision SoC's
overlay GPU. It takes one triangle a cycle from a 256-bit AXI4-Stream,
computes its edge equations, signed area, reciprocal and z plane, drops
triangles that cannot cover a sample, and sorts the survivors of each batch of
up to 256 into bin lists for 256 tiles of 64 x 64 pixels. Records leave on a
512-bit stream and bin lists on a 64-bit stream, and AHB-Lite holds the
scissor, cull and batch controls. It is one flat ASAP7 hard macro with 14 SRAM
macros, clocked at 1.475 GHz.

![Placed layout, run P4](doc/layout.png)

The layout is not routed or signed off yet. The flow ends at detailed
placement.

## Targets and results

Figures come from commit f788b69: the bench figures from
`signoff run --only lock,design,bench,goals`, synthesis and timing from run P4
(`runs/p4-tile-map-copy.rst`).

| Target | Required | Measured | State |
| --- | --- | --- | --- |
| Core clock, slow corner | 677.9 ps | WNS -14.8 ps after placement, ideal clocks | open |
| Placed timing of the trial netlist | WNS no worse than -34 ps | -14.8 ps | met at placement |
| Scatter loop in one cycle (DR-7) | one cycle, no bypass | +43.5 to +103.6 ps slack after placement | met at placement |
| Batch figure, standard orders | at most 620 cycles | 577 | met |
| Batch figure, uneven box-store words (AR-1) | at most 620 cycles | 716 | open |
| Scatter rate, sustained | at least 4.0 pairs a cycle | 4.000 | met |
| First bin-list word after scatter end | at most 5 cycles | 5 | met |
| Synthesized cells, two lanes | about 80,000 (estimate) | 140,779 | reported |
| Outline | 3:2, long edge north, 62% | 279.0 x 186.0 um core at 62.0% | met at floorplan |
| North pin order | vertex, record, bin-list | checked by `make check-floorplan` | met |
| SLVT share | at most 32% | 3.8% of placed cells | met at placement |
| Fabric clock, modes, IR drop, hold, routing | see the specification | not run yet | open |

## Using the repository

The design needs the sign-off command `signoff`, OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, Verilator, and the synthesis, layout,
simulation and equivalence tools that `tools/README.rst` lists with their
versions. The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench and goal checks, the flow
through placement, the early sign-off checks on the placed design, the
equivalence check of the placed netlist against the RTL, and the project's
own gates on the placed design, each shown failing on a bad input.

| Target | Result |
| --- | --- |
| `make cases` | the bench vectors in `tests/cases`, from the reference model |
| `make model` | the reference model's self-test |
| `make bench` | the eleven bench runs in the simulator |
| `make synth`, `make outline` | the netlist, and the outline derived from it |
| `make floorplan`, `make place` | the layout stages, each saved, rerun when their inputs change |
| `make loop-timing` | the scatter loop's slack in each bank |
| `make picture` | `doc/layout.png` |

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

`signoff/pending` lists every known miss with its figure. The main ones are
the uneven replay order (AR-1), the cell count against the estimate, and
everything after placement: scan stitching, clock tree, routing, GDS and the
whole sign-off run.
