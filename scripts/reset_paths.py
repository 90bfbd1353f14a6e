#!/usr/bin/env python3
"""Paths through logic alone from an asynchronously asserted reset pin.

Reads a flat JSON netlist of the RTL at word level (Yosys: read_slang, proc,
write_json) and fails where a path through combinational cells alone runs
from the pin to

  * a data-side input (data, enable, synchronous reset) of a register bit
    that the pin does not reset,
  * the enable of a clock gate in front of such a register bit, or
  * an input of a memory (an RTL array or a memory macro), which no reset
    clears.

A register bit counts as reset by the pin when, with the pin at its active
level and every other input and register unknown, its next state is a
constant and the clock gates in front of it are open. Arithmetic and
comparison cells are taken as passing every input bit to every output bit
and as giving an unknown value, so the check can fail where the design is
sound but cannot pass where it is not. A cell type that it does not know, a
clock that it cannot trace to a port through clock gates, or a missing pin
ends the check with a failure.

usage: reset_paths.py NETLIST.json PIN ACTIVE_LEVEL CLOCK_GATE_CELL
"""

import collections
import json
import re
import sys

X = None  # unknown


def fail(message):
    print(f"reset_paths: FAIL {message}")
    sys.exit(1)


def param(cell, name, default=0):
    value = cell.get("parameters", {}).get(name, default)
    if isinstance(value, str):
        return int(value, 2) if value and set(value) <= {"0", "1"} else default
    return int(value)


def v_not(a):
    return X if a is X else 1 - a


def v_and(a, b):
    if a == 0 or b == 0:
        return 0
    return 1 if a == 1 and b == 1 else X


def v_or(a, b):
    if a == 1 or b == 1:
        return 1
    return 0 if a == 0 and b == 0 else X


def v_xor(a, b):
    return X if a is X or b is X else a ^ b


def v_mux(a, b, s):  # s ? b : a
    if s == 0:
        return a
    if s == 1:
        return b
    return a if a == b else X


def v_any(bits):
    result = 0
    for b in bits:
        result = v_or(result, b)
    return result


def v_all(bits):
    result = 1
    for b in bits:
        result = v_and(result, b)
    return result


def extend(bits, width, signed):
    bits = list(bits[:width])
    fill = bits[-1] if signed and bits else "0"
    return bits + [fill] * (width - len(bits))


BITWISE = {"$and": v_and, "$or": v_or, "$xor": v_xor,
           "$xnor": lambda a, b: v_not(v_xor(a, b))}
UNARY = {"$not": v_not, "$pos": lambda a: a}
REDUCE = {"$reduce_and": lambda a, b: v_all(a), "$reduce_or": lambda a, b: v_any(a),
          "$reduce_bool": lambda a, b: v_any(a), "$logic_not": lambda a, b: v_not(v_any(a)),
          "$logic_and": lambda a, b: v_and(v_any(a), v_any(b)),
          "$logic_or": lambda a, b: v_or(v_any(a), v_any(b))}
COMPARE = {"$eq", "$ne"}
OPAQUE = {"$add", "$sub", "$mul", "$neg", "$lt", "$le", "$gt", "$ge", "$shl", "$shr", "$sshl", "$sshr",
          "$shift", "$shiftx", "$bmux", "$demux", "$reduce_xor", "$reduce_xnor", "$div", "$mod"}
FLOPS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce"}
KIT_COMB = re.compile(r"^(INV|BUF|AO|OA|AND|OR|NAND|NOR)[0-9x]*_ASAP7_75t_[RLS]+$")


def main():
    if len(sys.argv) != 5:
        fail("usage: reset_paths.py NETLIST.json PIN ACTIVE_LEVEL CLOCK_GATE_CELL")
    netlist, pin, active, gate_cell = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]
    design = json.load(open(netlist))
    tops = [m for m in design["modules"].values() if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        fail(f"{len(tops)} top modules in {netlist}")
    top = tops[0]
    if pin not in top["ports"] or top["ports"][pin]["direction"] != "input":
        fail(f"no input port {pin}")
    pin_bits = set(top["ports"][pin]["bits"])
    input_bits = {b for p in top["ports"].values() if p["direction"] == "input" for b in p["bits"]}

    names = {}
    for name, net in sorted(top["netnames"].items(), key=lambda kv: kv[1].get("hide_name", 0), reverse=True):
        for i, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names[bit] = name if len(net["bits"]) == 1 else f"{name}[{i}]"

    def label(bit):
        return names.get(bit, f"net {bit}")

    cells = top["cells"]
    driver = {}                          # bit -> (cell, output port, index)
    readers = collections.defaultdict(list)  # bit -> [(cell, input port, index)]
    for cname, cell in cells.items():
        ctype = cell["type"]
        dirs = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            direction = dirs.get(port)
            if direction is None:
                fail(f"cell {cname} ({ctype}) gives no direction for port {port}")
            for i, bit in enumerate(bits):
                if not isinstance(bit, int):
                    continue
                if direction == "output":
                    driver[bit] = (cname, port, i)
                else:
                    readers[bit].append((cname, port, i))

    def kind(cname):
        ctype = cells[cname]["type"]
        if ctype in FLOPS:
            return "flop"
        if ctype == gate_cell:
            return "gate"
        if ctype in ("$memwr_v2", "$memrd_v2", "$meminit_v2", "$meminit"):
            return "array"
        if KIT_COMB.match(ctype):
            return "kitcomb"
        if ctype in BITWISE or ctype in UNARY or ctype in REDUCE or ctype in COMPARE or ctype in OPAQUE \
                or ctype in ("$mux", "$pmux", "$bwmux"):
            return "comb"
        if not ctype.startswith("$") and cells[cname].get("port_directions"):
            return "macro"
        fail(f"cell {cname} of unknown type {ctype}")

    kinds = {c: kind(c) for c in cells}

    # forward: the bits that the pin reaches through combinational cells alone, and the cell inputs it reaches
    def comb_outputs(cname, port, index):
        cell = cells[cname]
        ctype = cell["type"]
        conns = cell["connections"]
        y = conns.get("Y", [])
        if kinds[cname] == "kitcomb":
            return [b for p, d in cell["port_directions"].items() if d == "output" for b in conns[p]]
        if ctype in BITWISE or ctype in UNARY or ctype == "$bwmux":
            return [y[index]] if index < len(y) else []
        if ctype == "$mux":
            return list(y) if port == "S" else [y[index]]
        if ctype == "$pmux":
            width = len(y)
            if port == "A":
                return [y[index]]
            if port == "B":
                return [y[index % width]]
            return list(y)
        if ctype == "$memrd_v2":
            return list(conns["DATA"]) if not param(cell, "CLK_ENABLE") else []
        return list(y)

    reached = set()
    sinks = collections.defaultdict(set)  # cell -> input ports reached
    frontier = list(pin_bits)
    while frontier:
        bit = frontier.pop()
        if bit in reached:
            continue
        reached.add(bit)
        for cname, port, index in readers.get(bit, []):
            k = kinds[cname]
            if k in ("comb", "kitcomb") or (cells[cname]["type"] == "$memrd_v2"
                                              and not param(cells[cname], "CLK_ENABLE")):
                frontier.extend(b for b in comb_outputs(cname, port, index) if isinstance(b, int))
            if k in ("flop", "gate", "array", "macro"):
                sinks[cname].add((port, index))

    # evaluation with the pin active and everything else unknown
    memo = {}
    sys.setrecursionlimit(200000)

    def value(bit):
        if bit in ("0", "1"):
            return int(bit)
        if not isinstance(bit, int):
            return X
        if bit in pin_bits:
            return active
        if bit in memo:
            return memo[bit]
        memo[bit] = X
        if bit in driver:
            cname, port, index = driver[bit]
            if kinds[cname] == "comb":
                memo[bit] = evaluate(cname, index)
        return memo[bit]

    def evaluate(cname, index):
        cell = cells[cname]
        ctype = cell["type"]
        conns = cell["connections"]
        width = len(conns["Y"])
        signed = param(cell, "A_SIGNED") and param(cell, "B_SIGNED", 1)
        if ctype in BITWISE:
            a = extend(conns["A"], width, signed)
            b = extend(conns["B"], width, signed)
            return BITWISE[ctype](value(a[index]), value(b[index]))
        if ctype in UNARY:
            return UNARY[ctype](value(extend(conns["A"], width, signed)[index]))
        if ctype in REDUCE:
            if index > 0:
                return 0
            return REDUCE[ctype]([value(b) for b in conns["A"]], [value(b) for b in conns.get("B", [])])
        if ctype in COMPARE:
            if index > 0:
                return 0
            n = max(len(conns["A"]), len(conns["B"]))
            equal = v_all(v_not(v_xor(value(a), value(b)))
                          for a, b in zip(extend(conns["A"], n, signed), extend(conns["B"], n, signed)))
            return equal if ctype == "$eq" else v_not(equal)
        if ctype == "$mux":
            return v_mux(value(conns["A"][index]), value(conns["B"][index]), value(conns["S"][0]))
        if ctype == "$bwmux":
            return v_mux(value(conns["A"][index]), value(conns["B"][index]), value(conns["S"][index]))
        if ctype == "$pmux":
            selects = [value(s) for s in conns["S"]]
            if any(s is X for s in selects) or sum(selects) > 1:
                return X
            if sum(selects) == 0:
                return value(conns["A"][index])
            return value(conns["B"][selects.index(1) * width + index])
        return X

    def clock_gates(bit, owner):
        chain = []
        while True:
            if bit in input_bits:
                return chain
            if bit not in driver or kinds[driver[bit][0]] != "gate":
                fail(f"the clock of {owner} does not come from a port through clock gates")
            gate = driver[bit][0]
            chain.append(gate)
            bit = cells[gate]["connections"]["CLK"][0]

    def next_state(cell, index):
        conns = cell["connections"]
        ctype = cell["type"]
        d = value(conns["D"][index])
        if ctype in ("$sdff", "$sdffe", "$sdffce"):
            r = value(conns["SRST"][0])
            on = r if param(cell, "SRST_POLARITY", 1) else v_not(r)
            reset_value = (param(cell, "SRST_VALUE") >> index) & 1
        else:
            on, reset_value = 0, 0
        if ctype in ("$dffe", "$sdffe", "$sdffce"):
            e = value(conns["EN"][0])
            enabled = e if param(cell, "EN_POLARITY", 1) else v_not(e)
        else:
            enabled = 1
        if ctype == "$sdffce":
            return v_mux(X, v_mux(d, reset_value, on), enabled)
        return v_mux(v_mux(X, d, enabled), reset_value, on)

    flop_bits = 0
    reset_bits = 0
    reached_bits = 0
    gates = [c for c in cells if kinds[c] == "gate"]
    violations = []
    for cname, cell in cells.items():
        if kinds[cname] != "flop":
            continue
        conns = cell["connections"]
        if not param(cell, "CLK_POLARITY", 1):
            fail(f"{cname} takes the falling edge; the check takes rising edges only")
        chain = clock_gates(conns["CLK"][0], label(conns["Q"][0]))
        gates_open = all(v_or(value(cells[g]["connections"]["ENA"][0]),
                              value(cells[g]["connections"]["SE"][0])) == 1 for g in chain)
        gate_hit = [g for g in chain if ("ENA", 0) in sinks.get(g, ())]
        hit_ports = sinks.get(cname, set())
        for index in range(len(conns["Q"])):
            flop_bits += 1
            is_reset = gates_open and next_state(cell, index) in (0, 1)
            reset_bits += is_reset
            data_hit = sorted(p for p, i in hit_ports if i == index or p in ("EN", "SRST"))
            if data_hit or gate_hit:
                reached_bits += 1
                if not is_reset:
                    where = [f"its {p} input" for p in data_hit] + [f"the enable of clock gate {g}" for g in gate_hit]
                    violations.append(f"register {label(conns['Q'][index])}: {', '.join(where)}")
    memories = 0
    for cname in sorted(cells):
        if kinds[cname] not in ("array", "macro"):
            continue
        memories += 1
        if cname in sinks:
            ports = sorted({p for p, _ in sinks[cname]})
            violations.append(f"memory {cname} ({cells[cname]['type']}): {', '.join(ports)}")
        if kinds[cname] == "macro" or cells[cname]["type"] == "$memwr_v2":
            conns = cells[cname]["connections"]
            for port, direction in cells[cname].get("port_directions", {}).items():
                if direction == "input" and conns[port] and conns[port][0] in driver \
                        and kinds[driver[conns[port][0]][0]] == "gate":
                    for g in clock_gates(conns[port][0], cname):
                        if ("ENA", 0) in sinks.get(g, ()):
                            violations.append(f"memory {cname}: the enable of clock gate {g}")

    if not flop_bits or not gates:
        fail(f"{flop_bits} register bits and {len(gates)} clock gates in the netlist; nothing to check")
    if not reached_bits:
        fail(f"no register is reached from {pin}; the pin is not connected as expected")
    print(f"reset_paths: {flop_bits} register bits, {len(gates)} clock gates and {memories} memory ports; "
          f"{reset_bits} register bits reset by {pin}, {reached_bits} reached from it through logic alone")
    for line in violations:
        print(f"  not reset by {pin}: {line}")
    if violations:
        fail(f"{len(violations)} registers or memories that {pin} does not reset are reached from it "
             "through logic alone")
    print(f"reset_paths: PASS {pin} reaches through logic alone only registers that it resets")


if __name__ == "__main__":
    main()
