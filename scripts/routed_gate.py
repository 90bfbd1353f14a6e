#!/usr/bin/env python3
import os
import re
import sys

TIMING = re.compile(r"^timing (\S+) (setup|hold): worst (-?[\d.]+) ps, total (-?[\d.]+) ps, (\d+) endpoints$")
PATH = re.compile(r"^\s+-?[\d.]+ \S+ -> \S+$")
CORNERS = {"slow", "fast"}


def pending_keys(path):
    keys = set()
    with open(path) as pending:
        for line in pending:
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def router_violations(path):
    count = 0
    with open(path) as report:
        for line in report:
            if line.startswith("violation type:"):
                count += 1
            elif line.strip() and not re.match(r"^\s+(srcs:|bbox =|comment:)", line):
                raise ValueError(f"{path}: unparsed line: {line.rstrip()}")
    return count


def timing_figures(path):
    figures = {}
    with open(path) as log:
        for line in log:
            match = TIMING.match(line)
            if match:
                corner, kind, worst, total, count = match.groups()
                figures[(corner, kind)] = (float(worst), float(total), int(count))
    return figures


def main():
    failures = []
    keys = pending_keys(os.environ["PENDING"])

    violations = router_violations(os.environ["DRC_REPORT"])
    print(f"router violations: {violations}")
    if violations and "router_drc" not in keys:
        failures.append(f"{violations} router DRC violations, and signoff/pending lists no router_drc")

    figures = {}
    for path in os.environ["TIMING_LOGS"].split():
        figures.update(timing_figures(path))
    for corner in sorted(CORNERS):
        for kind in ("setup", "hold"):
            if (corner, kind) not in figures:
                failures.append(f"no {kind} figure at the {corner} corner")
                continue
            worst, total, count = figures[(corner, kind)]
            print(f"{corner} {kind}: worst {worst:.1f} ps, total {total:.1f} ps, {count} endpoints")
            if worst < 0 and "routed_slack" not in keys:
                failures.append(f"{kind} misses at the {corner} corner ({worst:.1f} ps), "
                                "and signoff/pending lists no routed_slack")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print("routed_gate: FAIL")
        return 1
    print("routed_gate: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL {error}")
        print("routed_gate: FAIL")
        sys.exit(1)
