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

The layout is routed and streamed to GDS. Release 1.1 (commit 12cf7df) was
built from a clean checkout and put through the whole sign-off as run S5, on
the layout of run P18. **The block is not signed off.** S5's verdict is
SIGNOFF OPEN: 27 checks pass, the lock check and electrical among
them, and the goals check is open on the batch figure of uneven replay orders
(AR-1). `signoff/pending` lists every open item with its figure and cause,
and `runs/s5-release-1.1.rst` holds S5's report. The RTL was frozen at commit
d463d61 and changed once since, for release 1.1 (see the specification,
section RTL freeze).

## Releases

| Version | Commit | Sign-off run | Layout | Verdict |
| --- | --- | --- | --- | --- |
| 1.0 | e1f5157 | S4 (`runs/s4-release-1.0.rst`) | P17 | SIGNOFF OPEN, 27 checks passed, goals open on AR-1 (716 and 743 cycles against 620) |
| 1.1 | 12cf7df | S5 (`runs/s5-release-1.1.rst`) | P18 | SIGNOFF OPEN, 27 checks passed, goals open on AR-1 (716 and 811 cycles against 620) |

Each release rebuilds from its commit with `make release`. Release 1.1
changes from 1.0:

* The eight clock gates that stayed open while their logic was idle now
  close; the bench judges 254 of 257 gates.
* The hand-off SDC names every endpoint that a timer lists as unconstrained,
  with its reason, and `make views` stops on any other (`doc/integration.rst`,
  section Endpoints without a clocked check).
* The batch figure is defined as measured, with an allowance for the
  read-out: a batch may take longer by the bin-list words beyond 256 of the
  batches two and three before it (AR-2, bench run `readout`: 631 and 642
  cycles two and three batches behind a 352-word batch, against 720 and
  716).
* The replay is unchanged. Run R4 tried boxes handed to the banks at
  counting: it meets 620 on every order searched only with a 64-box queue a
  batch and bank, beyond the cell ceiling and without a bound, so AR-1 stays
  open. The bench run `adverse` now also holds AR-1's order in its slowest
  sequence of six batches (811 cycles).

| Item | Release 1.1 |
| --- | --- |
| Built by | `make release SIGNOFF_CORES=3 SIGNOFF_ARGS=--record` on a clean checkout, run S5: 9,664 s, at most 33.3 GB of the machine's memory |
| Release bars | not run (`signoff run signoff/tsu.toml --release` fails on any open item) |
| Hand-off | `build/handoff/tsu-1.1.tar.gz`, built by S5 and again from S5's views by `make handoff` on the commit that records S5, so that it carries the corrected documents (the S5 record lists both): merged GDS, abstract LEF, netlist without `assign`, Liberty and SPEF at the slow and fast corners, the SDC of the `func` and `shift` modes, the pin order, the timing and IR reports, the integration, interface and specification documents, the open items, a `RELEASE` file with the version and commit, and SHA-256 checksums (listed in the S5 record) |

## Targets and results

Figures come from the release run S5 on the layout of run P18
(`runs/s5-release-1.1.rst`, `runs/p18-release-1.1-layout.rst`, the replay
model runs R1 to R4 and the run table in `runs/runs.rst`).

| Target | Required | Measured | State |
| --- | --- | --- | --- |
| Core clock, slow corner, routed | 677.9 ps | setup met in both modes at all three corners, worst +24.4 ps (S5) | met |
| Hold, fast corner, routed | no miss | worst +15.0 ps, both modes (S5) | met |
| Router and DRC violations | none | 0 and 0 (S5; DRC on the 111 windows of 551 that the deck drew, and 0 on two further draws of 111 each beside S5) | met |
| Slew and capacitance | the library's 0.32 ns and 23.04 fF | no pin over; worst slew 0.209 ns (slow), 0.166 ns (typical), 0.164 ns (fast), worst load 14.9 fF, both modes (S5) | met |
| Clock tree after the tree | skew <= 30 ps, insertion <= 350 ps, port registers within 30 ps of the mean | skew 27.0 ps, 303.9 to 330.9 ps (S5, `make clock-report`) | met |
| Clock skew on routed, extracted wires | the same 30 ps | 27.0 ps, port registers within 8.7 ps (S5, `make clock-report-routed`); 24.2 ps by the sign-off command (S5) | met |
| Scatter loop in one cycle (DR-7) | one cycle, no bypass | routed, extracted slack of the loop at least +90.2 ps, of the write-address select at least +57.6 ps (S5, `make loop-timing-routed`) | met |
| Batch figure, standard orders | at most 620 cycles | 577 (S5) | met |
| Batch figure, uneven box-store words (AR-1) | at most 620 cycles | 716 (`uneven`), 811 (`adverse`, S5; the worst orders found by the replay model, and AR-1's order in its slowest sequence of six batches) | open |
| Batch figure behind a long bin list (AR-2) | 620 cycles and the words beyond 256 of the batches two and three before | 631 and 642 against 720 and 716 (`readout`, S5) | met |
| Scatter rate, sustained | at least 4.0 pairs a cycle | 4.000 (S5) | met |
| First bin-list word after scatter end | at most 5 cycles | 5 (S5) | met |
| Clock gates close when idle | every gate | 254 of 257 judged closed (S5) in the bench's idle windows; the status crossing's 3 open once every handshake round, which runs continuously, and are not judged | met |
| Synthesized cells, two lanes | about 80,000 (estimate); at most 160,000 | 144,453 (S5) | reported |
| Outline | 280.638 x 187.920 um die, at most 52,738 um2 | 52,737.5 um2; core 278.5 x 185.8 um at 63.0% at the floorplan (S5, `make check-floorplan`) | met |
| North pin order | vertex, record, bin-list | checked by `make check-floorplan` and `make pin-order` | met |
| SLVT share | at most 32% | 6.7% of placed cells (S5, `make check-floorplan`) | met at placement |
| Scan | 16 chains in clk, one in hclk, balanced | 1,943 or 1,944 flops, and 233 (S5); shift test passes (`make scan-shift`) | met |
| Coverage | 90% of lines and branches | 99.92% of lines, 99.80% of branches (S5, and CI) | met |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 (S5) | met |
| Static IR drop | at most 2% per rail | 1.33% (S5) | met |
| Power | reported | 118.8 mW on the workload, 50.4 mW of it in the memories (S5, estimate) | reported |
| Hand-off SDC | no endpoint untimed without a reason | 14 listed in `func` and 27 in `shift`, each named with its reason; `make views` stops on any other | met |
| Crossings, structure, equivalence, RTL registers, LVS, grid, routing, gate-level simulation, bench, macros, constraints, corners, parasitics, clocks | sign-off checks | pass in S5 | met |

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
figures come from the final layout. It took 20 minutes on 15 cores for
commit c67ca03, whose flow builds run P18.

`make signoff` rebuilds the layout to GDS and its hand-off views, runs the
whole sign-off in both modes and the project's checks
(`make signoff SIGNOFF_ARGS=--record` also writes the figures to
`runs/signoff.csv`), and `make release` adds the hand-off package. From a
clean checkout the release took 2 h 41 min with three cores and at most
33.3 GB of the machine's memory (S5), and it runs outside CI.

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
  and 811 on `adverse`, against 620. The box store's one read port gives two
  boxes a cycle where four banks of one-pair boxes need four. Deeper queues,
  three arbitration rules, reads during counting and boxes handed to the
  banks at counting were searched on the cycle model (runs R1 to R4). A copy
  of the boxes in every bank, which has a bound, needs four memories beyond
  the 14 of the requirements, and the hand-off meets 620 on every order
  searched only with a 64-box queue a batch and bank, beyond the cell ceiling
  and without a bound (specification, section Replay bandwidth). This alone
  keeps S5 from SIGNOFF PASS.
* Cell count: 144,453 synthesized cells at two lanes against the estimate of
  80,000, reported as it is, and above the 110,000 cells that the sign-off
  command fits in one level on this machine; S5 ran at three cores. One lane
  would come nearer the estimate (about 134,000 against 154,000 in the count
  of run P1), but it accepts a batch of 256 primitives in no fewer than 512
  cycles and so cannot meet the batch figure; two lanes stay (specification,
  section Units and data flow).
* Timing the `shift` mode in OpenSTA leaves the registers behind the clock
  gates untimed, since OpenSTA passes no rising edge through a gate whose SE
  is held at 1; the sign-off command times them (`doc/integration.rst`).
* Release bars: release 1.1 carries the open items above, so the release
  bars of the sign-off command were not applied to it.

Figures in this README come from the release run S5 on commit 12cf7df
(release 1.1). The commits after it change only documents and records.
