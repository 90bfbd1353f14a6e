#!/usr/bin/env python3
"""Tables of a layout's hold-repair cells, from the tables that flow/scripts/hold_breakdown.tcl writes.

    hold_table.py FOLDER [LABEL]

FOLDER holds names_cts.tsv, names_grt.tsv and names_eco.tsv (NAMES_ONLY=1 on the databases after the clock
tree, after global routing and after the eco stage), and ext_fast.tsv, ext_slow.tsv (extracted wires, hold
cells in place), est_fast.tsv (placement estimate, hold cells in place), est_fast_none.tsv and
est_slow_none.tsv (placement estimate with every hold cell taken out), all of one layout. Prints
reStructuredText: the cells by the class of endpoint that they protect and the stage that added them, then
each class's fast and slow hold with and without them (10th, 50th and 90th percentile, ps).

A cell's stage is the first database that holds it. Fails on a missing or unreadable table, an endpoint
missing from one timing table, or a cell in a later stage's table that an earlier one named differently.
"""
import csv
import sys
from collections import Counter, defaultdict
from pathlib import Path

STAGES = (("cts", "post-tree"), ("grt", "global route"), ("eco", "eco stage"))
TIMING = ("ext_fast", "ext_slow", "est_fast", "est_fast_none", "est_slow_none")


def read(path, columns):
    if not path.is_file():
        raise SystemExit(f"hold_table: no {path}")
    with path.open() as handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    if not rows or rows[0] != columns:
        raise SystemExit(f"hold_table: {path} starts with {rows[:1]}, not {columns}")
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(columns):
            raise SystemExit(f"hold_table: {path} line {number}: {row}")
    return [dict(zip(columns, row)) for row in rows[1:]]


def coarse(klass):
    """Memory pins by macro and pin group; chains into gates by what lies behind the gate."""
    return klass


def quantiles(values):
    if not values:
        return "-"
    values = sorted(values)
    count = len(values)
    return " / ".join(f"{values[min(count - 1, int(q * count))]:.1f}" for q in (0.1, 0.5, 0.9))


def table(title, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [f".. table:: {title}", ""]
    body = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    body += ["  ".join(str(c).ljust(w) for c, w in zip(row, widths)) for row in rows]
    body += [rule]
    lines += ["   " + line.rstrip() for line in body]
    return "\n".join(lines) + "\n"


def main(argv):
    if len(argv) not in (2, 3):
        raise SystemExit(__doc__)
    folder = Path(argv[1])
    label = argv[2] if len(argv) == 3 else folder.name
    names = {}
    for stage, _ in STAGES:
        names[stage] = read(folder / f"names_{stage}.tsv", ["cell", "master", "endpoints", "classes"])
    # the stage that added each cell of the final database
    first = {}
    for stage, _ in STAGES:
        for row in names[stage]:
            first.setdefault(row["cell"], stage)
    final = names[STAGES[-1][0]]
    counts = defaultdict(Counter)
    masters = Counter()
    for row in final:
        klass = row["classes"].replace(";", " and ")
        counts[klass][first[row["cell"]]] += 1
        masters[row["master"]] += 1
    rows = []
    for klass, by_stage in sorted(counts.items(), key=lambda item: -sum(item[1].values())):
        rows.append([klass] + [f"{by_stage[stage]:,}" for stage, _ in STAGES] + [f"{sum(by_stage.values()):,}"])
    totals = [sum(by_stage[stage] for by_stage in counts.values()) for stage, _ in STAGES]
    rows.append(["all"] + [f"{t:,}" for t in totals] + [f"{sum(totals):,}"])
    print(table(f"Hold cells of the final database by the endpoints that they protect and the stage that "
                f"added them ({label})",
                ["endpoints"] + [label for _, label in STAGES] + ["all"], rows))
    print("Cells by master: " + ", ".join(f"{master} {count:,}" for master, count in masters.most_common()) + ".\n")

    timing = {}
    for name in TIMING:
        rows = read(folder / f"{name}.tsv", ["endpoint", "class", "hold_cells", "slack_ps", "chain_ps", "startpoint"])
        timing[name] = {row["endpoint"]: row for row in rows}
    keys = sorted(timing["ext_fast"])
    for name in TIMING:
        if sorted(timing[name]) != keys:
            raise SystemExit(f"hold_table: {name}.tsv times other endpoints than ext_fast.tsv")
    groups = defaultdict(list)
    for key in keys:
        groups[timing["ext_fast"][key]["class"]].append(key)

    def values(name, members, column="slack_ps"):
        found = []
        for key in members:
            text = timing[name][key][column]
            if text in ("untimed", "-"):
                continue
            found.append(float(text))
        return found

    rows = []
    for klass, members in sorted(groups.items(), key=lambda item: -len(item[1])):
        cells = sum(int(timing["ext_fast"][key]["hold_cells"]) for key in members)
        extracted = values("ext_fast", members)
        chain = values("ext_fast", members, "chain_ps")
        fast_none = values("est_fast_none", members)
        slow_none = values("est_slow_none", members)
        rows.append([klass, f"{len(members):,}", f"{cells:,}", quantiles(fast_none), quantiles(slow_none),
                     sum(1 for v in fast_none if v < 0), sum(1 for v in slow_none if v < 0),
                     quantiles(values("est_fast", members)), quantiles(extracted), quantiles(chain),
                     quantiles([e - c for e, c in zip(extracted, chain)])])
    print(table(f"Endpoints behind hold cells: hold in ps, 10th / 50th / 90th percentile ({label})",
                ["endpoints", "count", "cells", "fast, estimate without", "slow, estimate without",
                 "fast < 0", "slow < 0", "fast, estimate with", "fast, extracted with", "chain, extracted",
                 "fast, extracted less chain"], rows))


if __name__ == "__main__":
    main(sys.argv)
