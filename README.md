# Stolzite-TSU

Stolzite-TSU is the tile-binning triangle setup unit of a drone-vision SoC's
overlay GPU. It takes one triangle a cycle from a 256-bit AXI4-Stream,
computes its edge equations, signed area, reciprocal and z plane, drops
triangles that cannot cover a sample, and sorts the survivors of each batch of
up to 256 into bin lists for 256 tiles of 64 x 64 pixels. Records leave on a
512-bit stream and bin lists on a 64-bit stream, and AHB-Lite holds the
scissor, cull and batch controls. It is one flat ASAP7 hard macro with 14 SRAM
macros, clocked at 1.475 GHz.

![Routed layout, run P18](doc/layout.png)

The layout is routed and streamed to GDS. Release 1.0 (commit e1f5157) was
built from a clean checkout and put through the whole sign-off as run S4, on
the layout of run P17. **The block is not signed off.** S4's verdict is SIGNOFF OPEN: 27
checks pass, the lock check and electrical among them, and the goals check
is open on the batch figure of uneven replay orders (AR-1). `signoff/pending`
lists every open item with its figure and cause, and
`runs/s4-release-1.0.rst` holds S4's report. The RTL is frozen at commit
d463d61 (see the specification, section RTL freeze).

## Release 1.0

| Item | Value |
| --- | --- |
| Version | 1.0 |
| Commit | e1f5157 |
| Built by | `make release SIGNOFF_CORES=3 SIGNOFF_ARGS=--record` on a clean checkout, run S4: 8,883 s, at most 32.6 GB of the machine's memory |
| Verdict | SIGNOFF OPEN, 27 checks passed, goals open on AR-1 (716 and 743 cycles against 620); not signed off |
| Release bars | not run (`signoff run signoff/tsu.toml --release` fails on any open item) |
| Hand-off | `build/handoff/tsu-1.0.tar.gz`: merged GDS, abstract LEF, netlist without `assign`, Liberty and SPEF at the slow and fast corners, the SDC of the `func` and `shift` modes, the pin order, the timing and IR reports, the integration, interface and specification documents, the open items, a `RELEASE` file with the version and commit, and SHA-256 checksums (listed in the S4 record) |

The same command rebuilds the package from the committed files. Of two
packages built from P17's layout on this machine, one in the working tree and
one in S4, every file matched but the `RELEASE` file and the GDS, whose
stream records its write time.

## Targets and results

Figures come from the release run S4 on the layout of run P17
(`runs/s4-release-1.0.rst`, `runs/p17-control-trees-and-eco.rst`, the replay
model runs R1 to R3 and the run table in `runs/runs.rst`); S4 repeats every
figure of the earlier sign-off run S3 on the same layout.

| Target | Required | Measured | State |
| --- | --- | --- | --- |
| Core clock, slow corner, routed | 677.9 ps | setup met in both modes at all three corners, worst +25.6 ps (S4) | met |
| Hold, fast corner, routed | no miss | worst +7.4 ps, both modes (S4) | met |
| Router and DRC violations | none | 0 and 0 (S4; DRC on the 111 windows of 551 that the deck drew, and 0 on a second draw of 111 after S4) | met |
| Slew and capacitance | the library's 0.32 ns and 23.04 fF | no pin over; worst slew 0.273 ns (slow), 0.182 ns (typical), 0.226 ns (fast), worst load 12.4 fF, both modes (S4) | met |
| Clock tree after the tree | skew <= 30 ps, insertion <= 350 ps, port registers within 30 ps of the mean | skew 25.8 ps, 269.6 to 295.3 ps (S4, `make clock-report`) | met |
| Clock skew on routed, extracted wires | the same 30 ps | 26.3 ps, port registers within 14.7 ps (S4, `make clock-report-routed`); 27.7 ps by the sign-off command (S4) | met |
| Scatter loop in one cycle (DR-7) | one cycle, no bypass | routed, extracted slack of the loop at least +92.4 ps, of the write-address select at least +30.0 ps (S4, `make loop-timing-routed`) | met |
| Batch figure, standard orders | at most 620 cycles | 577 (S4) | met |
| Batch figure, uneven box-store words (AR-1) | at most 620 cycles | 716 (`uneven`), 743 (`adverse`, S4; the worst orders found by the replay model) | open |
| Scatter rate, sustained | at least 4.0 pairs a cycle | 4.000 (S4) | met |
| First bin-list word after scatter end | at most 5 cycles | 5 (S4) | met |
| Clock gates close when idle | every gate | 246 of 257 judged closed (S4) in the bench's idle windows; 3 on the status crossing are never idle, 8 stay open (listed) | partly met |
| Synthesized cells, two lanes | about 80,000 (estimate); at most 160,000 | 144,050 (S4) | reported |
| Outline | 280.638 x 187.920 um die, at most 52,738 um2 | 52,737.5 um2; core 278.5 x 185.8 um at 63.0% at the floorplan (S4, `make check-floorplan`) | met |
| North pin order | vertex, record, bin-list | checked by `make check-floorplan` and `make pin-order` | met |
| SLVT share | at most 32% | 6.4% of placed cells (S4, `make check-floorplan`) | met at placement |
| Scan | 16 chains in clk, one in hclk, balanced | 1,943 or 1,944 flops, and 233 (S4); shift test passes (`make scan-shift`) | met |
| Coverage | 90% of lines and branches | 99.92% of lines, 99.80% of branches (S4, and CI) | met |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 (S4) | met |
| Static IR drop | at most 2% per rail | 1.31% (S4) | met |
| Power | reported | 118.4 mW on the workload, 50.4 mW of it in the memories (S4, estimate) | reported |
| Crossings, structure, equivalence, RTL registers, LVS, grid, routing, gate-level simulation, bench, macros, constraints, corners, parasitics, clocks | sign-off checks | pass in S4 | met |

## Using the repository

The design needs the sign-off command `signoff`, OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, Verilator, and the synthesis, layout,
simulation and equivalence tools that `tools/README.rst` lists with their
versions. The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage
checks beside the layout flow to GDS, then the early sign-off checks on the
placed design, the project's own checks of the floorplan, scan chains, SLVT
share, clock tree after the tree and routed, four-state reset and routed
timing (each also shown failing on a bad input), and the equivalence check
of the routed netlist against the RTL, and last the goals, whose outline
figures come from the final layout. It took 21 minutes on 15 cores for
commit cb1ab82, whose flow built run P17.

`make signoff` rebuilds the layout to GDS and its hand-off views, runs the
whole sign-off in both modes and the project's checks
(`make signoff SIGNOFF_ARGS=--record` also writes the figures to
`runs/signoff.csv`), and `make release` adds the hand-off package. From a
clean checkout the release took 2 h 28 min with three cores and at most
32.6 GB of the machine's memory (S4), and it runs outside CI.

| Target | Result |
| --- | --- |
| `make cases` | the bench vectors in `tests/cases`, from the reference model |
| `make model` | the self-tests of the reference model and of the cycle model of replay |
| `make bench` | the twelve bench runs in the simulator |
| `make synth`, `make outline` | the netlist, and the outline derived from it |
| `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final` | the layout stages, each saved, rerun when their inputs change; `eco` repairs slew, load, clock skew and timing on the routed database with extracted wires |
| `make views` | LEF, netlist, GDS, the SDC of each mode, Liberty and SPEF at the slow and fast corners, the pin order, and the timing and IR reports (`doc/integration.rst`) |
| `make pin-order` | `doc/pin_order.rst` from the final layout, checked against the specified order (`make pin-order-fails` shows the check failing) |
| `make loop-timing`, `make loop-timing-routed`, `make clock-report`, `make clock-report-routed`, `make routed-gate` | scatter loop slack placed and routed, clock tree figures after the tree and on routed, extracted wires, routed timing and router violations |
| `make scan-shift`, `make reset-x` | scan shift through every chain, four-state reset of the routed netlist |
| `make signoff` | the whole sign-off and the project's checks, and the IR report again on the sign-off workload's power |
| `make release` | `make signoff`, then `make handoff` |
| `make handoff` | the hand-off package `build/handoff/tsu-1.1.tar.gz` from the last `make views`: views, reports, the integration, interface and specification documents, the open items, and SHA-256 checksums with the version and commit |
| `make picture` | `doc/layout.png` from the final layout |

Build results go to `build/`. Stages are rerun when the content of their
inputs changes.

## Contents

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, integration, pin order, design review |
| `rtl/` | the RTL, one module a file |
| `model/` | the reference model, the cycle model of replay, and the vector generator |
| `tests/` | the testbench, macro models and generated cases |
| `constraints/` | timing constraints by mode |
| `flow/` | flow settings and layout scripts |
| `tools/` | tool commands and versions |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and run records |

## Open items

`signoff/pending` lists every known miss with its figure and cause.

* Batch figure on uneven orders (AR-1): 716 cycles on the bench run `uneven`
  and 743 on `adverse`, against 620. The box store's one read port gives two
  boxes a cycle where four banks of one-pair boxes need four. Deeper queues,
  three arbitration rules and reads during counting were searched on the
  cycle model (runs R1 to R3); the best, reads during counting, reached
  617 cycles on the search with no bound that covers every order, and a copy
  of the boxes in every bank, which has a bound, needs four memories beyond
  the 14 of the requirements (specification, section Replay bandwidth). This
  alone keeps S4 from SIGNOFF PASS.
* Cell count: 144,050 synthesized cells at two lanes against the estimate of
  80,000, reported as it is, and above the 110,000 cells that the sign-off
  command fits in one level on this machine; S4 ran at three cores. One lane
  would come nearer the estimate (about 134,000 against 154,000 in the count
  of run P1), but it accepts a batch of 256 primitives in no fewer than 512
  cycles and so cannot meet the batch figure; two lanes stay (specification,
  section Units and data flow).
* Clock gates: 8 of 257 stay open while their logic is idle (each lane's two
  position-valid gates and the read-out's tile-map copy gates), found by the
  bench's gate check and left in the design at RTL freeze.
* Release bars: release 1.0 carries the open items above, so the release
  bars of the sign-off command were not applied to it.

Figures in this README come from commit e1f5157 (release 1.0) and its
sign-off run S4, with the layout of commit cb1ab82 (run P17), which later
commits leave unchanged.
