#!/usr/bin/env python3
"""Workload power of a sign-off run, split by group, by kind and by threshold voltage.

Reads the instance table that the sign-off command's power check writes (power/instances.tsv: instance,
cell, internal, switching and leakage power in watts) and the run's report.json, whose figures give the
memories' stated power (power.macro_mw of the limits), which the table leaves out. Groups:

  memories        the memory macros, with their stated power as a kind of its own
  clock tree      the tree builder's buffers and loads (clkbuf*, clkload*) and the clock gates
  registers       flip-flops and latches
  hold cells      the hold repair's buffers (hold<N>)
  logic           every other cell with power

Prints reStructuredText tables in mW. Fails on a missing file, a row it cannot read, a cell of no known
threshold voltage, or a report without the power check's figures.

    power_breakdown.py SIGNOFF_RUN_FOLDER [LABEL]
"""
import csv
import json
import re
import sys
from pathlib import Path

KINDS = ("internal", "switching", "leakage")
GROUPS = ("memories", "clock tree", "registers", "hold cells", "logic")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def group_of(instance, cell):
    if cell.startswith(("fakeram", "fakeregfile")):
        return "memories"
    if instance.startswith(("clkbuf", "clkload")) or cell.startswith("ICG"):
        return "clock tree"
    if cell.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC")):
        return "registers"
    if re.fullmatch(r"hold[0-9]+", instance):
        return "hold cells"
    return "logic"


def flavour_of(cell):
    if cell.startswith(("fakeram", "fakeregfile")):
        return "memory"
    match = re.search(r"_ASAP7_75t_(L|R|SL)$", cell)
    if not match:
        raise SystemExit(f"power_breakdown: no threshold voltage in cell {cell}")
    return FLAVOURS[match.group(1)]


def table(title, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    body = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    body += ["  ".join(str(c).ljust(w) for c, w in zip(row, widths)) for row in rows]
    body += [rule]
    return "\n".join([f".. table:: {title}", ""] + ["   " + line.rstrip() for line in body] + [""])


def main(argv):
    if len(argv) not in (2, 3):
        raise SystemExit(__doc__)
    run = Path(argv[1])
    label = argv[2] if len(argv) == 3 else str(run)
    instances = run / "power" / "instances.tsv"
    report = run / "report.json"
    for path in (instances, report):
        if not path.is_file():
            raise SystemExit(f"power_breakdown: no {path}")
    checks = json.loads(report.read_text())["checks"]
    if "power" not in checks or "figures" not in checks["power"]:
        raise SystemExit(f"power_breakdown: {report} holds no power check")
    figures = {name: value["value"] for name, value in checks["power"]["figures"].items()}
    for name in ("power_mw", "macro_power_mw"):
        if name not in figures:
            raise SystemExit(f"power_breakdown: {report} holds no figure {name}")

    by_group = {group: [0, 0.0, 0.0, 0.0] for group in GROUPS}
    by_flavour = {}
    with instances.open() as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise SystemExit(f"power_breakdown: {instances} starts with {header}")
        count = 0
        for number, row in enumerate(reader, start=2):
            if len(row) != 6:
                raise SystemExit(f"power_breakdown: {instances} line {number}: {row}")
            instance, cell = row[0], row[1]
            try:
                watts = [float(value) for value in row[2:5]]
            except ValueError:
                raise SystemExit(f"power_breakdown: {instances} line {number}: {row}")
            if sum(watts) == 0.0 and cell.startswith(("TAP", "FILLER", "DECAP")):
                continue
            count += 1
            group = by_group[group_of(instance, cell)]
            flavour = by_flavour.setdefault(flavour_of(cell), [0, 0.0, 0.0, 0.0])
            for totals in (group, flavour):
                totals[0] += 1
                for index, value in enumerate(watts):
                    totals[index + 1] += value * 1e3
    if count == 0:
        raise SystemExit(f"power_breakdown: {instances} holds no instance")

    liberty_mw = sum(sum(values[1:]) for values in by_group.values())
    stated_mw = figures["power_mw"] - liberty_mw
    rows = []
    for group in GROUPS:
        cells, internal, switching, leakage = by_group[group]
        stated = stated_mw if group == "memories" else 0.0
        total = internal + switching + leakage + stated
        rows.append([group, f"{cells:,}", f"{internal:.2f}", f"{switching:.2f}", f"{leakage:.2f}",
                     f"{stated:.2f}", f"{total:.2f}", f"{100 * total / figures['power_mw']:.1f}"])
    sums = [sum(values[i] for values in by_group.values()) for i in range(4)]
    rows.append(["total", f"{sums[0]:,}", f"{sums[1]:.2f}", f"{sums[2]:.2f}", f"{sums[3]:.2f}",
                 f"{stated_mw:.2f}", f"{figures['power_mw']:.2f}", "100.0"])
    print(table(f"Workload power by group ({label}, mW)",
                ["group", "cells", "internal", "switching", "leakage", "stated", "total", "%"], rows))
    rows = []
    for flavour in ("LVT", "RVT", "SLVT", "memory"):
        if flavour not in by_flavour:
            continue
        cells, internal, switching, leakage = by_flavour[flavour]
        rows.append([flavour, f"{cells:,}", f"{internal:.2f}", f"{switching:.2f}", f"{leakage:.3f}",
                     f"{internal + switching + leakage:.2f}"])
    print(table(f"Workload power by threshold voltage ({label}, mW, memories' stated power left out)",
                ["flavour", "cells", "internal", "switching", "leakage", "total"], rows))


if __name__ == "__main__":
    main(sys.argv)
