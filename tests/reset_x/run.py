#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.dirname(os.path.abspath(__file__))
TOP = "reset_x_tb"
PASS_LINE = "RESET_X PASS"

# the kit ships models of the regular flavour only; the others have the same function
KIT_MODELS = "platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v"
FLAVOURS = ("L", "SL")

# cells passed through on the way back from a port to its flop
PASS_THROUGH = re.compile(r"^(BUFx\w+|HB\dx\w+|INVx\w+)_ASAP7_75t_S?[LR]$")
OUTPUT_PINS = ("Y", "QN", "Q", "GCLK", "L", "H", "CON", "SN")


class CannotRun(Exception):
    pass


def kit_models():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CannotRun("FLOW_HOME is not set, so the kit's cell models cannot be found")
    models = sorted(glob.glob(os.path.join(flow_home, KIT_MODELS)))
    if not models:
        raise CannotRun(f"no cell models match {os.path.join(flow_home, KIT_MODELS)}")
    return models


def flavour_models(models, netlist_text, folder):
    used = set(re.findall(r"_ASAP7_75t_(SL|L)\b", netlist_text))
    copies = []
    os.makedirs(folder, exist_ok=True)
    for flavour in FLAVOURS:
        if flavour not in used:
            continue
        for model in models:
            text = open(model).read()
            name = os.path.basename(model).replace("_RVT_", f"_{flavour}VT_")
            path = os.path.join(folder, name)
            with open(path, "w") as handle:
                handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            copies.append(path)
    return copies


# netlist walk

def instances(text):
    for statement in text.split(";"):
        match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
            pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3)))
            yield match.group(1), match.group(2), pins


def flop_behind(text, port):
    drivers = {}
    for cell, name, pins in instances(text):
        for pin in OUTPUT_PINS:
            if pin in pins:
                drivers[pins[pin]] = (cell, name, pins)
    net = port
    for _ in range(20):
        if net not in drivers:
            raise CannotRun(f"nothing drives {net} on the way back from {port}")
        cell, name, pins = drivers[net]
        if cell.startswith(("SDF", "DFF")):
            return name, pins
        if not PASS_THROUGH.match(cell):
            raise CannotRun(f"{port} is driven through {cell} {name}, not a buffer or inverter")
        net = pins["A"]
    raise CannotRun(f"no flop within 20 cells of {port}")


def spoil(text, port):
    """Wires the flop behind port back onto itself, so that neither reset nor next state reaches it."""
    name, pins = flop_behind(text, port)
    start = text.index(f" {name} ")
    end = text.index(";", start)
    statement = text[start:end]
    changed = re.sub(r"\.D\(\s*[^()]*?\s*\)", ".D(spoil_hold)", statement, count=1)
    if changed == statement:
        raise CannotRun(f"flop {name} has no D pin to cut")
    holder = f";\n INVx1_ASAP7_75t_R spoil_hold_inverter (.A({pins['QN']} ), .Y(spoil_hold))"
    text = text[:start] + changed + holder + text[end:]
    declaration = text.index(";", text.index("module ")) + 1
    text = text[:declaration] + "\n wire spoil_hold;" + text[declaration:]
    return name, text


# one simulation

def simulate(command, folder, netlist, models, plusargs=()):
    os.makedirs(folder, exist_ok=True)
    files = [os.path.join(HERE, "reset_x_tb.sv"), os.path.join(ROOT, "tests", "tsu_probe_pkg.sv")]
    files += sorted(glob.glob(os.path.join(ROOT, "tests", "models", "*.sv")))
    files += models + [netlist]
    file_list = os.path.join(folder, "files.f")
    with open(file_list, "w") as handle:
        handle.writelines(path + "\n" for path in files)
    argv = [word.replace("{files}", file_list).replace("{top}", TOP) for word in command] + list(plusargs)
    log = os.path.join(folder, "sim.log")
    with open(log + ".cmd", "w") as handle:
        handle.write(" ".join(argv) + "\n")
    try:
        with open(log, "w") as handle:
            outcome = subprocess.run(argv, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=3600)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CannotRun(f"the simulator did not run: {error}")
    lines = [line.rstrip() for line in open(log, errors="replace")]
    passed = outcome.returncode == 0 and PASS_LINE in lines and not any(" ERROR " in line for line in lines)
    return passed, lines, log


def prepare(arguments):
    if not arguments.command:
        raise CannotRun("no simulator command after --")
    if not os.path.isfile(arguments.netlist):
        raise CannotRun(f"netlist {arguments.netlist} not found")
    text = open(arguments.netlist).read()
    if not re.search(r"^module tsu\b", text, re.M):
        raise CannotRun(f"{arguments.netlist} holds no module tsu")
    models = kit_models()
    models += flavour_models(models, text, os.path.join(arguments.out, "cells"))
    return text, models


def good_run(arguments):
    text, models = prepare(arguments)
    passed, lines, log = simulate(arguments.command, os.path.join(arguments.out, "good"), arguments.netlist, models,
                                  (f"+seed={arguments.seed}",))
    for line in lines:
        if line.startswith(("NOTE", "RESET_X")) or " ERROR " in line:
            print(line)
    if not passed:
        print(f"reset_x: FAIL, see {log}")
        return 1
    print(f"reset_x: PASS on {arguments.netlist}")
    return 0


def failing_runs(arguments):
    text, models = prepare(arguments)
    cases = []

    # the flop behind each of two control ports loses its reset
    for port, message in (("s_vtx_tready", r"ERROR unknown control output in clk: s_vtx_tready x"),
                          ("hreadyout", r"ERROR unknown control output in hclk: hreadyout x")):
        folder = os.path.join(arguments.out, f"spoiled_{port}")
        os.makedirs(folder, exist_ok=True)
        flop, spoiled = spoil(text, port)
        netlist = os.path.join(folder, "tsu_spoiled.v")
        with open(netlist, "w") as handle:
            handle.write(spoiled)
        cases.append((f"{port} flop {flop} without reset", folder, netlist, (), message))

    # the core reset never applied
    cases.append(("core reset skipped", os.path.join(arguments.out, "no_core_reset"), arguments.netlist,
                  ("+skip_core_reset",), r"ERROR unknown control output in clk"))

    caught = 0
    for what, folder, netlist, plusargs, message in cases:
        passed, lines, log = simulate(arguments.command, folder, netlist, models, (f"+seed={arguments.seed}", *plusargs))
        seen = any(re.search(message, line) for line in lines)
        if not passed and seen:
            caught += 1
            print(f"caught: {what}")
        else:
            print(f"missed: {what} ({'passed' if passed else 'failed without the expected error'}, see {log})")

    # a missing netlist must fail, not pass
    missing = subprocess.run([sys.executable, os.path.abspath(__file__), "--netlist",
                              os.path.join(arguments.out, "no_such_netlist.v"), "--out",
                              os.path.join(arguments.out, "missing"), "--", *arguments.command],
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if missing.returncode != 0 and "cannot run" in missing.stdout:
        caught += 1
        print("caught: missing netlist")
    else:
        print(f"missed: missing netlist (exit {missing.returncode})")

    total = len(cases) + 1
    print(f"reset_x-fails: {'PASS' if caught == total else 'FAIL'}, {caught} of {total} bad inputs caught")
    return 0 if caught == total else 1


def main():
    parser = argparse.ArgumentParser(description="four-state reset check of the block's netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1, help="the bench's seed, which sets the phase of hclk")
    parser.add_argument("--fails", action="store_true", help="run the bad inputs, each of which must fail")
    parser.add_argument("command", nargs=argparse.REMAINDER,
                        help="after --: the simulator command, with {files} for the file list and {top} for the top")
    arguments = parser.parse_args()
    if arguments.command[:1] == ["--"]:
        arguments.command = arguments.command[1:]
    try:
        return failing_runs(arguments) if arguments.fails else good_run(arguments)
    except CannotRun as error:
        print(f"reset_x: FAIL, cannot run: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
