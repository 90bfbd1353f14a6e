# Stolzite-TSU

Stolzite-TSU is the tile-binning triangle setup unit of a drone-vision SoC's
overlay GPU. It takes one triangle a cycle from a 256-bit AXI4-Stream,
computes its edge equations, signed area, reciprocal and z plane, drops
triangles that cannot cover a sample, and sorts the survivors of each batch of
up to 256 into bin lists for 256 tiles of 64 x 64 pixels. Records leave on a
512-bit stream and bin lists on a 64-bit stream, and AHB-Lite holds the
scissor, cull and batch controls. It is one flat ASAP7 hard macro with 14 SRAM
macros, clocked at 1.475 GHz.

The repository builds two configurations of the one design. Stolzite-TSU, the
block, is the requirements' design with its two 256x32 box stores.
Stolzite-TSU-B (`make CONFIG=tsu_b`, parameter `BOX_COPIES`) replaces them
with a copy of the boxes in each of the four binning banks, four
128x64 register files, which meets the batch figure on every evenly spread
order with a written bound (specification, section Box copies). It keeps
every port, pin, clock, mode, limit and the outline, but departs from the
requirements' two 256x32 box stores and 14 memories (it has 16), so it is
offered to the chip team as a memory option of the design (DB-4), and the
block stays the requirements' design.

| Stolzite-TSU (run P28) | Stolzite-TSU-B (run P29) |
| --- | --- |
| ![Routed layout of the block, run P28](doc/layout.png) | ![Routed layout of the derivative, run P29](doc/layout_b.png) |

Both configurations are routed and streamed to GDS. Release 1.5 changes the
RTL of both, so that an asynchronous fall of `hresetn` can reach no
register without reset (specification, section Resets), and raises the
derivative's hold-repair margin so that at least 6 ps of fast hold stay
inside it for the chip's flat timing.

* **Stolzite-TSU, release 1.5, is not signed off.** Its release run S13
  (`runs/s13-release-1.5.rst`) on the layout of run P28 gives SIGNOFF
  OPEN: 27 checks pass, and the goals check is open on the batch figure of
  uneven replay orders (AR-1), which `signoff/pending` lists with its figure
  and cause, as in release 1.1. The sign-off reads no hold below +13.3 ps.
* **Stolzite-TSU-B, release 1.5, is signed off.** Its release run S14
  (`runs/s14-release-1.5-derivative.rst`) on the layout of run P29 gives
  SIGNOFF PASS on its own locked limits, 28 checks passed, and the release
  bars (run S15) pass as well: SIGNOFF PASS, 29 checks. It keeps +8.3 ps of worst hold in both
  modes at every corner (release 1.4: +3.9 ps), for 6,164 hold-repair cells,
  24,064 um2 of cells and 132.00 mW (release 1.4: 3,236 cells, 23,713 um2,
  131.91 mW); release 1.4's own power target of 130.0 mW, which its locked
  limits do not hold, stays missed (`signoff/pending`).

The RTL was frozen at commit d463d61 and changed for release 1.1, for the
derivative and for release 1.5 (specification, section RTL freeze). The
block no longer equals release 1.1's netlist; `make base-equivalence` proves
that equality at commit e3461df and runs there alone.

## Releases

| Version | Commit | Sign-off run | Layout | Verdict |
| --- | --- | --- | --- | --- |
| 1.0 | e1f5157 | S4 (`runs/s4-release-1.0.rst`) | P17 | SIGNOFF OPEN, 27 checks passed, goals open on AR-1 (716 and 743 cycles against 620) |
| 1.1 | 12cf7df | S5 (`runs/s5-release-1.1.rst`) | P18 | SIGNOFF OPEN, 27 checks passed, goals open on AR-1 (716 and 811 cycles against 620) |
| 1.2 | 7c9a850 | S8 (`runs/s8-release-1.2.rst`) | P20 (Stolzite-TSU-B) | SIGNOFF FAIL: 25 checks pass, the gate-level check failed on a fault of the bench's own count of box-copy reads before reset (fixed; the check passed alone on the same layout in run S9), and power and IR are open; the block's 1.1 package unchanged |
| 1.3 | da64eeb | S10 (`runs/s10-release-1.3.rst`), release bars S11 | P22 (Stolzite-TSU-B) | SIGNOFF PASS, 28 checks passed; release bars (S11): SIGNOFF PASS, 29 checks passed; the block's 1.1 package unchanged |
| 1.4 | 77abede | S12 (`runs/s12-release-1.4.rst`) | P26 (Stolzite-TSU-B) | SIGNOFF PASS, 28 checks passed; release bars not run; power target of 130.0 mW open (131.91 mW); the block's 1.1 package unchanged |
| 1.5 | 329f50f (the block), b03fc26 (Stolzite-TSU-B) | S13 (`runs/s13-release-1.5.rst`); S14, release bars S15 (`runs/s14-release-1.5-derivative.rst`) | P28 (the block); P29 (Stolzite-TSU-B) | the block: SIGNOFF OPEN, 27 checks passed, goals open on AR-1 (716 and 811 cycles against 620); Stolzite-TSU-B: SIGNOFF PASS, 28 checks passed; release bars (S15): SIGNOFF PASS, 29 checks passed; power target of 130.0 mW open (132.00 mW) |

Each release rebuilds from its commit with `make release` (`make release
CONFIG=tsu_b` for 1.2 to 1.4 and for Stolzite-TSU-B of 1.5). Release 1.5 (`runs/p28-release-1.5-layouts.rst`,
`runs/s13-release-1.5.rst`, `runs/s14-release-1.5-derivative.rst`):

* `hresetn` may fall at any time. It resets the AHB logic directly; the
  registers and the fabric side of the crossings reset from an `hclk`
  register an edge later, and the configuration transfer is decided from
  it, so a fall within an edge's setup window can't hand the core a set
  mixed from two. `make reset-paths` checks on the RTL that `hresetn`
  reaches through logic alone only registers that it resets; it fails on
  the RTL before the change.
* The derivative's hold repair keeps 10 ps before routing and in the eco
  stage, and 6 ps more on input paths, so that at least 6 ps of fast hold
  stay inside it for the chip's flat timing: +8.3 ps by S14, for 6,164
  hold cells (release 1.4: +3.9 ps, 3,236 cells).
* The interface and specification answer twelve questions that they left
  open, with figures measured by `make doc-figures`.

Release 1.4 recovered area and power on the derivative, with the RTL
unchanged (`runs/p23-derivative-hold-and-power.rst`):

* The hold cells, read by the endpoints that they protect (`make
  hold-breakdown`), were mostly on scan and register inputs that met hold
  without them, added to clear a 20 ps margin before routing and padded
  further by the layout tool's repair. The derivative's repairs now keep the
  eco stage's 5 ps at every stage and pad nothing, and the eco stage keeps
  11 ps more on input paths, so that every input group keeps at least 16 ps
  of hold for the chip's flat timing.
* The workload power by group, kind and threshold voltage
  (`make power-breakdown`) puts 48.5 mW in the registers' clock pins and the
  clock tree and 65.3 mW in the memories; power recovery on paths with slack
  and an LVT clock tree were tried and not taken (they cost 20.4 and 9.0 ps of
  setup, and the tree 2.5 mW more).
* The block's settings are unchanged, and its build is identical before and
  after the change.

Release 1.3 signed off the derivative:

* Stolzite-TSU-B has its own locked limits, which give power only for its
  own memories and hold the two batch goals that it exists to meet; the
  command's power and IR checks now run on it and pass.
* The eco stage of the derivative repairs hold on input paths as the
  hand-off views time them, without the inputs' driving cell, and its hold
  margin is 5 ps again: it adds 175 cells where release 1.2's 15 ps margin
  added 2,457 (run P22).
* A dry run (`make -n`) of the sign-off, the release or CI runs nothing;
  `make dry-run-check` shows it in CI.

Release 1.2 added the derivative:

* Each binning bank holds its own copy of the boxes of both batches and reads
  it alone, one word of four boxes a cycle, into a 20-box queue, so a bank
  writes its pairs of a batch in consecutive cycles. That bounds the batch
  figure at 542 cycles alone and 564 in a sequence for every evenly spread
  order (run R5). One shared store of four-box words, which would keep the
  requirements' memory count, has no bound and was not taken.
* The bench learns the configuration from the RTL's package, opens
  `deadlock` with DB-1's batch from idle, fails a run on any read of a
  half-written box word, and runs the derivative's own adverse orders.
* The design review adds DB-1 to DB-12 (`doc/design_review.rst`).
* The hand-off package `tsu-1.2` holds the derivative's views in `tsu_b/`
  and the package of release 1.1, checked against its recorded checksum.

| Item | Release 1.2 |
| --- | --- |
| Built by | `make release CONFIG=tsu_b SIGNOFF_CORES=3 SIGNOFF_ARGS=--record` on a clean checkout of 7c9a850, run S8: 9,860 s; the verdict stopped it before the package |
| Release bars | not run: the command's power and IR checks stop on the locked limits' power entry for the block's box stores, which the derivative does not have (`tsu_b:power`, `tsu_b:ir` in `signoff/pending`), and the bars fail on any open item |
| Hand-off | `build/tsu_b/handoff/tsu-1.2.tar.gz`, built by `make handoff` on commit 6031371 from S8's views (the S8 record lists its checksums): the derivative's merged GDS, abstract LEF, netlist, Liberty and SPEF at the slow and fast corners, the SDC of both modes, pin order, timing and IR reports, documents and open items in `tsu_b/`, and `tsu-1.1.tar.gz`, the package of release 1.1, byte for byte, with a `RELEASE` file and SHA-256 checksums |

| Item | Release 1.5, Stolzite-TSU-B |
| --- | --- |
| Built by | `make release CONFIG=tsu_b SIGNOFF_ARGS=--record BASE_PACKAGE=...` on a clean checkout of b03fc26, run S14: 132 minutes, of them 7,219 s in the sign-off command at three cores |
| Release bars | run S15, `signoff run signoff/tsu_b.toml --release -j 3` on the same checkout and layout with S14's record committed (79210a5): SIGNOFF PASS, 29 passed, the record check among them; 6,943 s, beside CI and a DRC draw |
| Hand-off | `build/tsu_b/handoff/tsu-1.5.tar.gz` (SHA-256 c41f0fdb…e1ed), built by `make handoff CONFIG=tsu_b` on commit e5e6060 from S14's views: the derivative's merged GDS, abstract LEF, netlist, Liberty and SPEF at the slow and fast corners, the SDC of both modes, pin order, timing and IR reports, documents and open items in `tsu_b/`, and `tsu-1.5.tar.gz`, the block's package of release 1.5, byte for byte (checked against `BASE_PACKAGE_SHA256`: OK), with a `RELEASE` file and SHA-256 checksums; S14's own `make release` had built one that named b03fc26 with S14's record uncommitted |

| Item | Release 1.5, the block |
| --- | --- |
| Built by | `make release SIGNOFF_ARGS=--record` on a clean checkout of 329f50f, run S13: 134 minutes, of them 7,366 s in the sign-off command at three cores, beside CI for its first 25 minutes |
| Release bars | not applied: the block carries the open item AR-1, and the bars fail on any open item |
| Hand-off | `build/handoff/tsu-1.5.tar.gz` (SHA-256 747c327d…1ba7), built by `make handoff` on commit 174a47a from S13's views: the block's merged GDS, abstract LEF, netlist, Liberty and SPEF at the slow and fast corners, the SDC of both modes, pin order, timing and IR reports, documents and open items, with a `RELEASE` file and SHA-256 checksums; the derivative's release takes it as `BASE_PACKAGE` and checks it against this checksum (`BASE_PACKAGE_SHA256`). S13's own `make release` had built one that named 329f50f with S13's record uncommitted |

| Item | Release 1.4 |
| --- | --- |
| Built by | `make release CONFIG=tsu_b SIGNOFF_ARGS=--record BASE_PACKAGE=...` on a clean checkout of 77abede, run S12: 188 minutes, of them 10,387 s in the sign-off command at three cores, beside trial runs |
| Release bars | not run |
| Hand-off | `build/tsu_b/handoff/tsu-1.4.tar.gz` (SHA-256 6130d4f2…aff2), built by `make handoff` on commit 800da6c from S12's views: the derivative's views, reports and documents in `tsu_b/`, and `tsu-1.1.tar.gz`, the package of release 1.1, byte for byte (checked against its recorded checksum: OK), with a `RELEASE` file and SHA-256 checksums; S12's own `make release` had built one that named 77abede with S12's record uncommitted |

| Item | Release 1.3 |
| --- | --- |
| Built by | `make release CONFIG=tsu_b SIGNOFF_ARGS=--record BASE_PACKAGE=...` on a clean checkout of da64eeb, run S10: 157 minutes, of them 8,552 s in the sign-off command at three cores |
| Release bars | run S11, `signoff run signoff/tsu_b.toml --release -j 3` on the same checkout and layout with S10's record committed (0a898c2): SIGNOFF PASS, 29 passed, the record check among them; 8,586 s |
| Hand-off | `build/tsu_b/handoff/tsu-1.3.tar.gz` (SHA-256 79384dda…f17c), built by `make handoff` on commit df64e46 from S10's views: the derivative's merged GDS, abstract LEF, netlist, Liberty and SPEF at the slow and fast corners, the SDC of both modes, pin order, timing and IR reports, documents and open items in `tsu_b/`, and `tsu-1.1.tar.gz`, the package of release 1.1, byte for byte (checked against its recorded checksum), with a `RELEASE` file and SHA-256 checksums |

## Targets and results

Figures of the block come from its release run S13 (release 1.5) on the
layout of run P28, beside those of release 1.1 (S5, P18). Those of the
derivative come from its release run S14 (release 1.5) on the layout of
run P29, beside those of S12 (release 1.4, layout P26; `runs/`).
Stolzite-TSU-B is signed off; the block is not (AR-1).

| Target | Required | Stolzite-TSU (1.5, S13) | Stolzite-TSU (1.1, S5) | Stolzite-TSU-B (1.5, S14) | Stolzite-TSU-B (1.4, S12) |
| --- | --- | --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN on AR-1 | SIGNOFF OPEN on AR-1 | SIGNOFF PASS (S14); release bars (S15): SIGNOFF PASS, 29 checks passed; power target of 130.0 mW open (132.00 mW) | SIGNOFF PASS |
| Memories | 14, with two 256x32 box stores | 14 | 14 | 16, no 256x32 box store (DB-4) | 16 |
| Core clock, slow corner, routed | 677.9 ps | setup met in both modes at all three corners, worst +23.2 ps | worst +24.4 ps | worst +14.9 ps | worst +32.2 ps |
| Hold, routed, both modes and all corners | no miss | worst +13.3 ps | worst +15.0 ps | worst +8.3 ps | worst +3.9 ps |
| Hold inside the block for flat timing (signoff help closing) | at least 6 ps (release 1.5) | +13.3 ps by the sign-off; +5.1 ps by the views' own timing (P28) | +15.0 ps | +8.3 ps by the sign-off; +10.1 ps by the views' own timing | +3.9 ps: a miss |
| Hold at the inputs (views, fast) | no miss | at least +5.1 ps (scan), +6.1 ps (vertex) | at least +10.5 ps | at least +15.4 ps | at least +16.6 ps |
| Router and DRC violations | none | 0 and 0 (111 of 551 windows drawn, and a draw with `--seed 4`: 192 together, `runs/drc-windows-1.5.tsv`) | 0 and 0 (111 of 551 windows drawn, and two further draws) | 0 and 0 (111 of 551 windows drawn, and a draw with `--seed 5`: 195 together, `runs/drc-windows-1.5-tsu_b.tsv`) | 0 and 0 (111 of 551 windows drawn, and a draw with `--seed 3`: 190 together) |
| Slew and capacitance | 0.32 ns and 23.04 fF | no pin over; worst slew 0.275 ns, worst load 10.6 fF | no pin over; worst slew 0.209 ns | no pin over; worst slew 0.276 ns, worst load 11.92 fF | no pin over; worst slew 0.248 ns, worst load 10.44 fF |
| Clock skew, routed | at most 30 ps | 26.2 ps (project), 24.4 ps (sign-off) | 27.0 ps (project), 24.2 ps (sign-off) | 26.9 ps (project), 23.9 ps (sign-off) | 24.8 ps (project), 22.9 ps (sign-off) |
| Scatter loop in one cycle (DR-7) | one cycle, no bypass | loop at least +82.5 ps, select at least +73.5 ps | loop at least +90.2 ps, select +57.6 ps | loop at least +117.4 ps (bank 1), select at least +38.6 ps (bank 3) | loop at least +94.2 ps, select at least +60.2 ps (bank 3) |
| Batch figure, standard orders | at most 620 cycles | 577 | 577 | 564 | 564 |
| Batch figure, uneven box-store words (AR-1) | at most 620 cycles | 716 (`uneven`), 811 (`adverse`): open | 716, 811: open | 563, 564 | 563, 564 |
| Batch figure behind a long bin list (AR-2) | within the read-out allowance | 642 (`readout`) against 716 | 631 and 642 against 720 and 716 | 642 | 642 |
| Scatter rate, sustained | at least 4.0 pairs a cycle | 4.000 | 4.000 | 4.000 | 4.000 |
| First bin-list word after scatter end | at most 5 cycles | 5 | 5 | 5 | 5 |
| Clock gates close when idle | 254 or more judged | 254 of 257 | 254 of 257 | 264 of 267 | 264 of 267 |
| Synthesized cells, two lanes | about 80,000 (estimate); at most 160,000 | 144,463 (reported) | 144,453 (reported) | 143,987 (reported) | 144,151 (reported) |
| Placed cells | reported | 174,301 | 173,803 | 160,658 | 155,670 |
| Hold-repair cells | at most 9,000 (release 1.4, the derivative) | 19,885 | 18,528 (rebuild at 77abede) | 6,164 | 3,236 |
| Placed cell area | below 24,890 um2 (release 1.4, the derivative) | 25,227 um2, 66.9% | 25,175 um2, 66.8% | 24,064 um2, 65.5% | 23,713 um2, 64.8% |
| Outline | at most 52,738 um2 | 52,737.5 um2 | 52,737.5 um2, 63.0% at the floorplan | 52,737.5 um2 | 52,737.5 um2 |
| Scan | 16 chains in clk, one in hclk | 1,943 or 1,944 flops, and 234 | 1,943 or 1,944 flops, and 233 | 1,931 or 1,932 flops, and 234 | 1,931 or 1,932 flops, and 233 |
| Coverage | 90% of lines and branches | 99.92%, 99.80% | 99.92%, 99.80% | 99.92%, 99.80% | 99.92%, 99.80% |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 |
| Static IR drop | at most 2% per rail | 1.44% (sign-off); VDD 1.36%, VSS 1.66% by the project's report | 1.33% | 1.50% (sign-off); VDD 1.80%, VSS 1.68% by the project's report | 1.51% (sign-off); VDD 1.80%, VSS 1.69% by the project's report |
| Power | reported; at most 130.0 mW (release 1.4, the derivative) | 119.1 mW, 50.4 mW of it in the memories (sign-off, estimate) | 118.8 mW (estimate) | 132.00 mW, 65.2 mW of it in the memories (sign-off, estimate): **open** against 130.0 | 131.91 mW, 65.3 mW of it in the memories (sign-off, estimate): **open** against 130.0 |
| `hresetn` reaches only registers that it resets | no path through logic alone to a clock-gate enable or an unreset register (release 1.5) | passes (`make reset-paths`) | fails: the configuration hold register | passes | fails |
| Other sign-off checks | pass | pass | pass | pass | pass |

## Using the repository

The design needs the sign-off command `signoff`, OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, Verilator, and the synthesis, layout,
simulation and equivalence tools that `tools/README.rst` lists with their
versions. The test command, which CI runs, is

    make ci

It first checks both configurations' RTL for paths through logic alone
from `hresetn` to registers that it does not reset (`make reset-paths`, and
`make reset-paths-fails` on the RTL before release 1.5, which must fail).
It then runs the sign-off command's lock, design, bench, mutant and coverage
checks of both configurations beside the block's layout flow to GDS and the
derivative's flow through placement, with the cycle model's self-test
against the bench runs of both, then the early sign-off checks on the
placed designs, the project's own checks of the floorplan, scan chains, SLVT
share, clock tree after the tree and routed, four-state reset and routed
timing (each also shown failing on a bad input), and the equivalence check
of the routed netlist against the RTL, then the goals, whose outline
figures come from the final layout, and last the dry-run check of both
configurations and its failing case. It took 26 minutes (1,565 s) on 15
cores with an empty HOME for commit 79210a5, on a clean checkout and beside
the release bars S15, and its flow builds the block's layout of the
present RTL (P28's) and the derivative's through placement (P29's).

`CONFIG=tsu_b` selects Stolzite-TSU-B for every target below; it builds in
`build/tsu_b` and signs off with `signoff/tsu_b.toml`.

`make signoff` rebuilds the layout to GDS and its hand-off views, runs the
whole sign-off in both modes and the project's checks
(`make signoff SIGNOFF_ARGS=--record` also writes the figures to
`runs/signoff.csv`), and `make release` adds the hand-off package. From a
clean checkout the release took 2 h 14 min with three cores for the block
(S13; S5 took 2 h 41 min and at most 33.3 GB of the machine's memory), and
2 h 12 min for the derivative (S14; S10 took 2 h 37 min and at most 27.5
GB); it runs outside CI.

| Target | Result |
| --- | --- |
| `make cases` | the bench vectors in `tests/cases`, from the reference model |
| `make model` | the self-tests of the reference model and of the cycle model of replay |
| `make bench` | the twelve bench runs in the simulator |
| `make reset-paths` | the check that `hresetn` reaches through logic alone only registers that it resets, on the RTL flattened by Yosys (`scripts/reset_paths.py`; `make reset-paths-fails` shows it failing on the RTL before release 1.5) |
| `make doc-figures` | figures that the interface and specification state, measured on the RTL by `scripts/doc_figures_tb.sv` in the simulator: record latency, survivors taken while `m_rec_tready` is low, and the first configuration landing after `hresetn` rises; it checks nothing and runs outside CI |
| `make synth`, `make outline` | the netlist, and the outline derived from it |
| `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final` | the layout stages, each saved, rerun when their inputs change; `eco` repairs slew, load, clock skew and timing on the routed database with extracted wires |
| `make views` | LEF, netlist, GDS, the SDC of each mode, Liberty and SPEF at the slow and fast corners, the pin order, and the timing and IR reports (`doc/integration.rst`) |
| `make pin-order` | `doc/pin_order.rst` from the final layout, checked against the specified order (`make pin-order-fails` shows the check failing) |
| `make loop-timing`, `make loop-timing-routed`, `make clock-report`, `make clock-report-routed`, `make routed-gate` | scatter loop slack placed and routed, clock tree figures after the tree and on routed, extracted wires, routed timing and router violations |
| `make scan-shift`, `make reset-x` | scan shift through every chain, four-state reset of the routed netlist |
| `make signoff` | the whole sign-off and the project's checks, and the IR report again on the sign-off workload's power |
| `make release` | `make signoff`, then `make handoff` |
| `make handoff` | the hand-off package `build/handoff/tsu-1.5.tar.gz` from the last `make views`: views, reports, the integration, interface and specification documents, the open items, and SHA-256 checksums with the version and commit; with `CONFIG=tsu_b`, `build/tsu_b/handoff/tsu-1.5.tar.gz`, which also takes the block's package of the same release from `BASE_PACKAGE` after checking it against the checksum recorded for it (`BASE_PACKAGE_SHA256`) |
| `make dry-run-check` | a dry run of the sign-off, the release and CI with the sign-off command replaced by a marker: it fails if anything runs or any file under the build folder changes (`make dry-run-check-fails` shows it failing on the sign-off recipe of release 1.2) |
| `make hold-breakdown` | the hold-repair cells of the layout by the endpoints that they protect and the stage that added them, with those endpoints' hold with and without them, estimated and extracted, at both corners (`build/tsu_b/hold-breakdown/tables.rst` for the derivative) |
| `make power-breakdown` | the workload power of a sign-off run (`POWER_RUN`, by default the last whole run) by group, kind and threshold voltage |
| `make picture` | `doc/layout.png` from the final layout (`doc/layout_b.png` for the derivative) |
| `make base-equivalence` | at commit e3461df only: release 1.1's synthesized netlist rebuilt from its commit, its hash checked, and the block's RTL proved equal to it; elsewhere it stops at once, since release 1.5 changed the RTL |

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

* Batch figure on uneven orders (AR-1), the block only: 716 cycles on the bench run `uneven`
  and 811 on `adverse`, against 620. The box store's one read port gives two
  boxes a cycle where four banks of one-pair boxes need four. Deeper queues,
  three arbitration rules, reads during counting and boxes handed to the
  banks at counting were searched on the cycle model (runs R1 to R4). A copy
  of the boxes in every bank, which has a bound, needs four memories beyond
  the 14 of the requirements, and the hand-off meets 620 on every order
  searched only with a 64-box queue a batch and bank, beyond the cell ceiling
  and without a bound (specification, section Replay bandwidth). This alone
  keeps S13, as S5 before it, from SIGNOFF PASS. Stolzite-TSU-B is the memory
  option that meets it.
* Cell count: 144,463 synthesized cells at two lanes against the estimate of
  80,000, reported as it is, and above the 110,000 cells that the sign-off
  command fits in one level on this machine; S13 ran at three cores. One lane
  would come nearer the estimate (about 134,000 against 154,000 in the count
  of run P1), but it accepts a batch of 256 primitives in no fewer than 512
  cycles and so cannot meet the batch figure; two lanes stay (specification,
  section Units and data flow).
* Timing the `shift` mode in OpenSTA leaves the registers behind the clock
  gates untimed, since OpenSTA passes no rising edge through a gate whose SE
  is held at 1; the sign-off command times them (`doc/integration.rst`).
* Release bars: the block's releases carry the open items above, so the
  release bars of the sign-off command were not applied to them.
* Hold inside the block by the hand-off views' own timing: P28 reads +5.1 ps
  at one scan input of the block (`g_bank[1].u_bank.queue[13][15]`), where
  the sign-off reads no hold below +13.3 ps and the eco stage, timing both
  corners in one session, read +12.4 ps. Timed flat on the views'
  parasitics, the chip could read a miss there (integration notes, section
  Port budgets). The block's eco stage was not changed for it.
* Stolzite-TSU-B departs from the requirements' memories (16 instead of 14,
  no 256x32 box store) and is offered as a memory option that the chip team
  must accept (DB-4, DB-5). Its own locked limits give power for its own
  memories, and release runs S10, S12 and S14 passed every check on them.
  DRC has been judged on P29 in 195 of the die's 551 windows (S14 and a
  draw with `--seed 5`, `runs/drc-windows-1.5-tsu_b.tsv`); 356 were never
  drawn on it.
* Power of Stolzite-TSU-B against release 1.4's target: 132.00 mW (S14;
  S12: 131.91) against 130.0 mW, after three attempts in release 1.4 (`release_1_4_power_mw` in
  `signoff/pending`, `runs/p23-derivative-hold-and-power.rst`). The
  registers' clock pins, the clock tree and the memories, which draw 113.8
  mW, are set by the frozen RTL's enables and clock gates; clock gating of
  the enable registers by synthesis was not tried.
* Release 1.4's release bars (`signoff run signoff/tsu_b.toml --release` on
  P26) were never run; release 1.5's ran as S15.

Figures in this README come from the release runs S5 on commit 12cf7df
(release 1.1), S12 on commit 77abede (release 1.4), S13 on commit 329f50f
(release 1.5, the block) and S14 on commit b03fc26 (release 1.5,
Stolzite-TSU-B), from the release bars S15 on commit 79210a5, and from the
layout runs P18, P26, P28 and P29 (`runs/p28-release-1.5-layouts.rst`).
The commits after 329f50f add the recorded figures of S13 and S14, the
records of release 1.5, the documents' figures of S13 and S14, and this
README.
