#!/usr/bin/env python3
import argparse
import re
import sys
import textwrap

STREAMS = {"vertex": "s_vtx_", "record": "m_rec_", "bin-list": "m_bin_"}
SUPPLIES = {"VDD", "VSS"}
TOLERANCE = 0.001


def words(path):
    return " ".join(open(path).read().split())


def interface_ports(path):
    ports = []
    for line in open(path):
        match = re.match(r"\s*``(\w+)``\s+(in|out)\s+(\d+)\s", line)
        if match:
            ports.append((match.group(1), match.group(2), int(match.group(3))))
    return ports


def bits(name, width):
    return [name] if width == 1 else [f"{name}[{index}]" for index in range(width)]


def stream_order(path):
    match = re.search(r"bridge's order \(([^)]*)\)", words(path))
    if not match:
        return None
    return [item.strip() for item in match.group(1).split(",") if item.strip() in STREAMS]


def read_pins(path):
    die = None
    pins = []
    for line in open(path):
        name, direction, layer, *box = line.rstrip("\n").split("\t")
        box = [float(value) for value in box]
        if name == "die":
            die = box
        else:
            pins.append({"name": name, "direction": direction, "layer": layer, "box": box,
                         "x": (box[0] + box[2]) / 2, "y": (box[1] + box[3]) / 2})
    return die, pins


def edge(box, die):
    sides = [("north", box[3], die[3]), ("south", box[1], die[1]), ("west", box[0], die[0]), ("east", box[2], die[2])]
    touching = [side for side, at, limit in sides if abs(at - limit) < TOLERANCE]
    return touching[0] if len(touching) == 1 else None


def base(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def check(args):
    failures = []

    def expect(condition, message):
        if not condition:
            failures.append(message)
        return condition

    # the specified order
    ports = interface_ports(args.interface)
    expect(ports, f"interface: no port table in {args.interface}")
    orders = {path: stream_order(path) for path in args.order_from}
    for path, order in orders.items():
        expect(order, f"order: {path} names no bridge's order of the streams")
    stated = [order for order in orders.values() if order]
    order = stated[0] if stated else []
    expect(all(other == order for other in stated), f"order: the documents give different stream orders {stated}")
    expect(sorted(order) == sorted(STREAMS), f"order: {order} is not the three streams {sorted(STREAMS)}")
    specification = words(args.specification)
    layer = re.search(r"bridge's order \([^)]*\) on (M\d+)", specification)
    pitch = re.search(r"south edge holds [^.]*? pitch of ([0-9.]+) um", specification)
    count = re.search(r"north edge of [0-9]+ um holds ([0-9,]+) stream pins", specification)
    expect(layer and pitch and count, "specification: the pin layer, south pitch or stream pin count is not stated")
    if failures:
        return failures, None

    expected_north = []
    for stream in order:
        for name, direction, width in ports:
            if name.startswith(STREAMS[stream]):
                expected_north += bits(name, width)
    expected_south = [bit for name, direction, width in ports if not name.startswith(tuple(STREAMS.values()))
                      for bit in bits(name, width)]
    expect(len(expected_north) == int(count.group(1).replace(",", "")),
           f"interface: {len(expected_north)} stream pins against the specification's {count.group(1)}")

    # the layout's pins
    die, pins = read_pins(args.pins)
    if not expect(die, f"pins: no die outline in {args.pins}"):
        return failures, None
    signal = [pin for pin in pins if pin["name"] not in SUPPLIES]
    supply = [pin for pin in pins if pin["name"] in SUPPLIES]
    names = [pin["name"] for pin in signal]
    doubled = sorted({name for name in names if names.count(name) > 1})
    expect(not doubled, f"pins: {len(doubled)} ports with more than one pin, such as {doubled[:3]}")
    missing = sorted(set(expected_north + expected_south) - set(names))
    expect(not missing, f"pins: {len(missing)} ports without a pin, such as {missing[:3]}")
    unknown = sorted(set(names) - set(expected_north + expected_south))
    expect(not unknown, f"pins: {len(unknown)} pins of no port in the interface, such as {unknown[:3]}")
    expect(supply and all(pin["layer"] == "M9" for pin in supply), "supplies: VDD and VSS pins are not M9 straps")

    for pin in signal:
        pin["edge"] = edge(pin["box"], die)
    north = sorted((pin for pin in signal if pin["edge"] == "north"), key=lambda pin: pin["x"])
    south = sorted((pin for pin in signal if pin["edge"] == "south"), key=lambda pin: pin["x"])
    elsewhere = sorted(pin["name"] for pin in signal if pin["edge"] not in ("north", "south"))
    expect(not elsewhere, f"edges: {len(elsewhere)} pins on neither the north nor the south edge, such as {elsewhere[:3]}")

    north_names = [pin["name"] for pin in north]
    first = next((index for index, (found, wanted) in enumerate(zip(north_names, expected_north)) if found != wanted),
                 None if len(north_names) == len(expected_north) else min(len(north_names), len(expected_north)))
    expect(first is None, "north: the edge does not hold the " + ", ".join(order)
           + " streams west to east, bit 0 westmost" + ("" if first is None else
           f"; pin {first + 1} from the west is {north_names[first] if first < len(north_names) else 'missing'},"
           f" not {expected_north[first] if first < len(expected_north) else 'none'}"))
    expect(sorted(pin["name"] for pin in south) == sorted(expected_south),
           "south: the edge does not hold exactly the AHB-Lite, clock, reset and scan pins")
    # pins snap to the layer's tracks, so single steps may differ from the pitch by up to a tenth
    steps = [right["x"] - left["x"] for left, right in zip(south, south[1:])]
    nominal = float(pitch.group(1))
    mean = sum(steps) / len(steps) if steps else 0.0
    expect(abs(mean - nominal) < 0.01 * nominal and all(abs(step - nominal) < 0.1 * nominal for step in steps),
           f"south: steps of {min(steps, default=0):.3f} to {max(steps, default=0):.3f} um, mean {mean:.3f}, "
           f"against a pitch of {pitch.group(1)} um")
    runs = {}
    for position, pin in enumerate(south):
        name, index = base(pin["name"])
        runs.setdefault(name, []).append((position, index))
    scattered = sorted(name for name, entries in runs.items()
                       if [index for position, index in entries] != (list(range(len(entries))) if entries[0][1] is not None else [None])
                       or entries[-1][0] - entries[0][0] != len(entries) - 1)
    expect(not scattered, f"south: buses not in one run with bit 0 westmost: {scattered}")
    off_layer = sorted(pin["name"] for pin in signal if pin["layer"] != layer.group(1))
    expect(not off_layer, f"layers: {len(off_layer)} pins off {layer.group(1)}, such as {off_layer[:3]}")
    return failures, (die, north, south, supply)


def rows(table):
    widths = [max(len(str(row[column])) for row in table) for column in range(len(table[0]))]
    rule = "   " + "  ".join("=" * width for width in widths)
    lines = [rule, "   " + "  ".join(str(cell).ljust(width) for cell, width in zip(table[0], widths)).rstrip(), rule]
    lines += ["   " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in table[1:]]
    return lines + [rule]


def buses(pins, edge_name):
    found = {}
    for pin in pins:
        name, index = base(pin["name"])
        found.setdefault(name, []).append(pin)
    table = []
    for name, members in found.items():
        span = f"{members[0]['x']:.3f}" if len(members) == 1 else f"{members[0]['x']:.3f} to {members[-1]['x']:.3f}"
        pitch = "" if len(members) == 1 else f"{(members[-1]['x'] - members[0]['x']) / (len(members) - 1):.3f}"
        table.append([edge_name, f"``{name}``", len(members), members[0]["layer"], span, pitch])
    return table


def document(die, north, south, supply, source):
    introduction = (f"This document is generated by ``scripts/pin_order.py`` from the pins of {source}, and is "
                    "written again by ``make pin-order``. The script fails, and writes nothing, where the layout's "
                    "order differs from the Stolzite-TSU specification (section Floorplan) or from the ports of "
                    "the Stolzite-TSU interface.")
    frame = (f"The die spans {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um with its origin at the south-west "
             "corner. Positions are the centres of the pin shapes in um. The north edge is read west to east "
             "in the bridge's order, then the south edge west to east.")
    lines = ["======================", "Stolzite-TSU pin order", "======================", "",
             textwrap.fill(introduction, 78), "", textwrap.fill(frame, 78), "",
             "Ports", "=====", "", ".. table:: Ports by edge, west to east", ""]
    lines += rows([["Edge", "Port", "Pins", "Layer", "x (um)", "Pitch (um)"]] + buses(north, "north") + buses(south, "south"))
    lines += ["", "Supplies", "========", "", "Each supply pin is an M9 strap that crosses the core from south to north.", "",
              ".. table:: Supply straps, west to east", ""]
    straps = sorted(supply, key=lambda pin: pin["box"][0])
    lines += rows([["Net", "Layer", "x (um)", "y (um)"]] + [[pin["name"], pin["layer"], f"{pin['box'][0]:.3f} to {pin['box'][2]:.3f}",
                                                             f"{pin['box'][1]:.3f} to {pin['box'][3]:.3f}"] for pin in straps])
    lines += ["", "Pins", "====", "", ".. table:: Every signal pin, north edge then south edge", ""]
    table = [["Order", "Pin", "Direction", "Edge", "Layer", "x (um)", "y (um)"]]
    for position, pin in enumerate(north + south, 1):
        table.append([position, f"``{pin['name']}``", pin["direction"], pin["edge"], pin["layer"], f"{pin['x']:.3f}", f"{pin['y']:.3f}"])
    return "\n".join(lines + rows(table)) + "\n"


def main():
    parser = argparse.ArgumentParser(description="pin order of the final layout, checked against the documents")
    parser.add_argument("--pins", required=True, help="pin shapes of the layout, as flow/scripts/pins.tcl writes them")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--specification", default="doc/specification.rst")
    parser.add_argument("--order-from", nargs="+", default=["doc/specification.rst", "doc/integration.rst"])
    parser.add_argument("--source", default="the final layout's database")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    failures, layout = check(args)
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print("pin_order: FAIL")
        return 1
    die, north, south, supply = layout
    with open(args.out, "w") as out:
        out.write(document(die, north, south, supply, args.source))
    print(f"pin_order: PASS, {len(north)} north and {len(south)} south pins, {len(supply)} supply straps; wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
