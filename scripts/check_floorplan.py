#!/usr/bin/env python3
import glob
import os
import re
import sys

UTILIZATION = 0.62
UTILIZATION_TOLERANCE = 0.03
SLVT_SHARE = 0.32
ASPECT = 1.5
VERTICAL_LAYERS = {"M1", "M3", "M5", "M7", "M9"}
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
POWER_ONLY_LAYERS = {"M8", "M9"}
# memories of each configuration: Stolzite-TSU-B has a copy of the boxes in every bank for the two box stores
CONFIG_MEMORIES = {
    "tsu": {"fakeram7_64x256": 4, "fakeram7_256x32": 2, "fakeregfile_128x64": 8},
    "tsu_b": {"fakeram7_64x256": 4, "fakeram7_256x32": 0, "fakeregfile_128x64": 12},
}
ALLOWED_ORIENTATIONS = {"N": "R0", "FN": "MY"}
NOT_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
SCAN_FLOP = re.compile(r"^SDF[HL]x[0-9]_")
BUFFER = re.compile(r"^(BUF|HB[0-9]|INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
FIRST_STAGE = re.compile(r"\.meta(\\\[\d+\\\])?\$")
CHAIN_CLOCKS = ["clk"] * 16 + ["hclk"]

NORTH = [
    ("s_vtx_tdata", 256), ("s_vtx_tvalid", 0), ("s_vtx_tready", 0), ("s_vtx_tlast", 0),
    ("m_rec_tdata", 512), ("m_rec_tvalid", 0), ("m_rec_tready", 0),
    ("m_bin_tdata", 64), ("m_bin_tkeep", 8), ("m_bin_tuser", 8), ("m_bin_tlast", 0),
    ("m_bin_tvalid", 0), ("m_bin_tready", 0),
]
SOUTH_PORTS = {"clk", "rst_n", "hclk", "hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata",
               "hready", "hrdata", "hreadyout", "hresp", "scan_en", "test_mode", "scan_in", "scan_out"}


class Layout:
    def __init__(self, path):
        text = open(path).read()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        self.die = [v / self.dbu for v in die]
        self.components = []
        for entry in section(text, "COMPONENTS"):
            words = entry.split()
            place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry)
            if not place:
                self.components.append((words[1], words[2], None, None))
                continue
            x, y = int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu
            self.components.append((words[1], words[2], (x, y), place.group(4)))
        self.pins = {}
        self.directions = {}
        for entry in section(text, "PINS"):
            name = entry.split()[1]
            layer = re.search(r"\+ LAYER (\S+)", entry)
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", entry)
            special = "+ SPECIAL" in entry
            self.pins[name] = (layer.group(1) if layer else None,
                               (int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu) if place else None,
                               special)
            direction = re.search(r"\+ DIRECTION (\S+)", entry)
            self.directions[name] = direction.group(1) if direction else None
        self.special_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+) \d+", "\n".join(section(text, "SPECIALNETS"))))
        nets = section(text, "NETS")
        self.signal_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+) ", "\n".join(nets)))

        # connections: each net's pins, and the net of each pin ("PIN" stands for a port)
        self.net_pins = {}
        self.pin_net = {}
        for entry in nets:
            name = entry.split()[1]
            pins = re.findall(r"\( (\S+) (\S+) \)", entry.split(" + ")[0])
            self.net_pins[name] = pins
            for pin in pins:
                self.pin_net[pin] = name


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise SystemExit(f"check_floorplan: no {name} section")
    return [entry.strip() for entry in match.group(1).split(";") if entry.strip().startswith("-")]


def settings(path, found=None):
    found = {} if found is None else found
    folder = os.path.dirname(path)
    for line in open(path):
        line = line.split("#")[0].strip()
        include = re.match(r"-?include \$\(FLOW_DIR\)/(\S+)", line)
        if include:
            settings(os.path.join(folder, include.group(1)), found)
            continue
        assignment = re.match(r"(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*)", line)
        if assignment:
            found[assignment.group(1)] = assignment.group(2).strip()
    return found


def read_library(flow_home):
    sizes = {}
    directions = {}
    for lef in glob.glob(os.path.join(flow_home, "platforms/asap7/lef/*.lef")):
        text = open(lef).read()
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1\s*$", text, re.S | re.M):
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", body, re.M)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            directions[name] = {pin: re.search(r"DIRECTION (\w+)", pin_body).group(1)
                                for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", body, re.S | re.M)
                                if "DIRECTION" in pin_body}
    return sizes, directions


def clock_of(layout, masters, directions, flop, traced):
    net = layout.pin_net.get((flop, "CLK"))
    path = []
    clock = None
    while net is not None:
        if net in traced:
            clock = traced[net]
            break
        path.append(net)
        ports = [pin for instance, pin in layout.net_pins[net]
                 if instance == "PIN" and layout.directions.get(pin) == "INPUT"]
        if ports:
            clock = ports[0] if ports[0] in ("clk", "hclk") else None
            break
        drivers = [(instance, pin) for instance, pin in layout.net_pins[net]
                   if instance != "PIN" and directions.get(masters.get(instance), {}).get(pin) == "OUTPUT"]
        if len(drivers) != 1:
            break
        instance, pin = drivers[0]
        master = masters[instance]
        if CLOCK_GATE.match(master) and pin == "GCLK":
            net = layout.pin_net.get((instance, "CLK"))
        elif BUFFER.match(master):
            inputs = [name for name, direction in directions.get(master, {}).items() if direction == "INPUT"]
            net = layout.pin_net.get((instance, inputs[0])) if len(inputs) == 1 else None
        else:
            break
    for name in path:
        traced[name] = clock
    return clock


def scan_fanout(layout, masters, directions, net):
    # repair may put buffers between a flop and the next scan input or the port
    loads = []
    ports = []
    pending = [net]
    visited = set()
    while pending:
        net = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        for instance, pin in layout.net_pins[net]:
            master = masters.get(instance, "")
            if instance == "PIN":
                ports += [pin] if pin.startswith("scan_out[") else []
            elif pin == "SI" and SCAN_FLOP.match(master):
                loads.append(instance)
            elif BUFFER.match(master) and directions.get(master, {}).get(pin) == "INPUT":
                pending += [layout.pin_net[(instance, name)] for name, direction in directions[master].items()
                            if direction == "OUTPUT" and (instance, name) in layout.pin_net]
    return loads, ports


def trace_chains(layout, masters, directions):
    chains = {}
    problems = []
    seen = set()
    for index in range(len(CHAIN_CLOCKS)):
        port = f"scan_in[{index}]"
        net = layout.pin_net.get(("PIN", port))
        flops = []
        while True:
            where = f"after {flops[-1]}" if flops else f"at {port}"
            if net is None:
                problems.append(f"chain {index} stops {where}, which is not connected")
                break
            loads, outputs = scan_fanout(layout, masters, directions, net)
            if outputs == [f"scan_out[{index}]"] and not loads:
                break
            if outputs:
                problems.append(f"chain {index} reaches {', '.join(outputs)} {where}")
                break
            if len(loads) != 1:
                problems.append(f"chain {index} forks {where} into {loads[:2]}" if loads else
                                f"chain {index} stops {where}: no scan input follows")
                break
            if loads[0] in seen:
                problems.append(f"chain {index} meets {loads[0]} a second time")
                break
            seen.add(loads[0])
            flops.append(loads[0])
            net = layout.pin_net.get((loads[0], "QN"))
        chains[index] = flops
    return chains, problems


def expected_north():
    bits = []
    for name, width in NORTH:
        bits += [f"{name}[{index}]" for index in range(width)] if width else [name]
    return bits


def main():
    failures = []

    def expect(condition, message):
        if not condition:
            failures.append(message)
        return condition

    config = os.environ.get("TSU_CONFIG")
    if config not in CONFIG_MEMORIES:
        raise SystemExit(f"check_floorplan: TSU_CONFIG is {config}, not one of {', '.join(CONFIG_MEMORIES)}")
    memories = CONFIG_MEMORIES[config]
    flow = settings(os.environ.get("FLOW_CONFIG", "flow/config.mk"))
    sizes, directions = read_library(os.environ["FLOW_HOME"])
    floorplan = Layout(os.environ["FLOORPLAN_DEF"])
    placed = Layout(os.environ["PLACED_DEF"])
    halo = float(flow["MACRO_HALO_UM"])

    # outline
    core = [float(v) for v in flow["CORE_AREA"].split()]
    die = [float(v) for v in flow["DIE_AREA"].split()]
    width, height = core[2] - core[0], core[3] - core[1]
    expect(abs(width / height - ASPECT) < 0.01, f"outline: core {width:.3f} x {height:.3f} um is not 3:2")
    expect(width > height, "outline: the long edge is not north")
    expect(all(abs(a - b) < 1e-3 for a, b in zip(placed.die, die)),
           f"outline: die {placed.die} differs from the settings' {die}")
    core_area = width * height

    # utilization at the floorplan
    cells = macros = 0.0
    for name, master, place, orientation in floorplan.components:
        if master not in sizes:
            failures.append(f"utilization: no LEF size for {master}")
            continue
        area = sizes[master][0] * sizes[master][1]
        if master in memories:
            macros += area
        elif not NOT_LOGIC.match(master):
            cells += area
    utilization = (cells + macros) / core_area
    expect(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
           f"utilization: {utilization:.1%} at the floorplan, target {UTILIZATION:.0%}")

    # memories: count, orientation, inside the core, apart by their halos, facing in pairs
    boxes = []
    for name, master, place, orientation in placed.components:
        if master not in memories:
            continue
        if not expect(place is not None, f"macros: {name} is not placed"):
            continue
        w, h = sizes[master]
        boxes.append((name, master, place[0], place[1], place[0] + w, place[1] + h, orientation))
        expect(orientation in ALLOWED_ORIENTATIONS, f"macros: {name} is in {orientation}, not R0 or MY")
        expect(place[0] >= core[0] - 1e-3 and place[1] >= core[1] - 1e-3 and place[0] + w <= core[2] + 1e-3
               and place[1] + h <= core[3] + 1e-3, f"macros: {name} leaves the core")
    for master, count in memories.items():
        found = sum(1 for box in boxes if box[1] == master)
        expect(found == count, f"macros: {found} of {master}, {count} expected")
    for first in range(len(boxes)):
        for second in range(first + 1, len(boxes)):
            a, b = boxes[first], boxes[second]
            gap_x = max(a[2] - b[4], b[2] - a[4])
            gap_y = max(a[3] - b[5], b[3] - a[5])
            expect(max(gap_x, gap_y) >= 2 * halo - 1e-3,
                   f"macros: {a[0]} and {b[0]} are closer than two halos ({max(gap_x, gap_y):.2f} um)")
    for box in boxes:
        if box[6] != "FN":
            continue
        partner = [other for other in boxes if other[1] == box[1] and other[6] == "N"
                   and abs(other[3] - box[3]) < 1e-3 and other[2] > box[4]]
        if expect(partner, f"macros: {box[0]} (pins east) faces no R0 memory to its east"):
            nearest = min(partner, key=lambda other: other[2])
            expect(nearest[2] - box[4] > 2 * halo + 1.0, f"macros: {box[0]} leaves no channel for its logic")

    # keep-outs: no logic cell within a halo of a memory
    intruders = []
    for name, master, place, orientation in placed.components:
        if master in memories or NOT_LOGIC.match(master) or place is None or master not in sizes:
            continue
        w, h = sizes[master]
        for box in boxes:
            if (place[0] < box[4] + halo - 1e-3 and place[0] + w > box[2] - halo + 1e-3
                    and place[1] < box[5] + halo - 1e-3 and place[1] + h > box[3] - halo + 1e-3):
                intruders.append(name)
                break
    expect(not intruders, f"keep-outs: {len(intruders)} cells within a macro halo, such as {intruders[:3]}")

    # pins: sides, order and layers
    signal_pins = {name: pin for name, pin in placed.pins.items() if not pin[2]}
    north = sorted((pin[1][0], name) for name, pin in signal_pins.items()
                   if pin[1] and abs(pin[1][1] - placed.die[3]) < 1.0)
    south = [name for name, pin in signal_pins.items() if pin[1] and abs(pin[1][1] - placed.die[1]) < 1.0]
    expect([name for x, name in north] == expected_north(),
           "pins: the north edge does not hold the vertex, record and bin-list streams west to east, bit 0 westmost")
    stray = sorted(name for name in signal_pins if name not in south and name not in dict((n, x) for x, n in north))
    expect(not stray, f"pins: {len(stray)} ports on neither the north nor the south edge, such as {stray[:3]}")
    wrong_south = sorted(name for name in south if re.sub(r"\[\d+\]$", "", name) not in SOUTH_PORTS)
    expect(not wrong_south, f"pins: {wrong_south[:3]} do not belong on the south edge")
    expect(len(south) + len(north) == len(signal_pins), "pins: some ports have no placed pin")
    wrong_layer = sorted(name for name, pin in signal_pins.items() if pin[0] not in VERTICAL_LAYERS or pin[0] in POWER_ONLY_LAYERS)
    expect(not wrong_layer, f"pins: {wrong_layer[:3]} are not on a vertical signal layer")

    # routing layers and the grid
    expect(flow.get("MAX_ROUTING_LAYER") == SIGNAL_LAYERS[-1],
           f"layers: MAX_ROUTING_LAYER is {flow.get('MAX_ROUTING_LAYER')}, not {SIGNAL_LAYERS[-1]}")
    expect(not (placed.signal_layers & POWER_ONLY_LAYERS), "layers: signal wires on M8 or M9")
    expect(POWER_ONLY_LAYERS <= placed.special_layers, "layers: the grid has no straps on M8 and M9")
    supply_pins = {name: pin for name, pin in placed.pins.items() if pin[2]}
    expect(supply_pins and all(pin[0] == "M9" for pin in supply_pins.values()), "layers: the supply pins are not on M9")

    # threshold voltages: SLVT cells among the logic cells
    logic = [master for name, master, place, orientation in placed.components
             if master not in memories and not NOT_LOGIC.match(master)]
    slvt = [master for master in logic if master.endswith("_SL")]
    slvt_share = len(slvt) / len(logic) if logic else 1.0
    expect(logic and slvt_share <= SLVT_SHARE, f"slvt: {slvt_share:.1%} of {len(logic)} cells, at most {SLVT_SHARE:.0%}")

    # scan: every flop is a muxed-d scan flop
    flops = [master for name, master, place, orientation in placed.components if FLOP.match(master)]
    plain = [master for master in flops if not SCAN_FLOP.match(master)]
    expect(flops and not plain, f"scan: {len(plain)} of {len(flops)} flops have no scan input")

    # scan: 16 balanced clk chains and one hclk chain, each on its own ports and one clock
    masters = {name: master for name, master, place, orientation in placed.components}
    scan_flops = {name for name, master in masters.items() if SCAN_FLOP.match(master)}
    chains, problems = trace_chains(placed, masters, directions)
    for problem in problems:
        failures.append(f"scan: {problem}")
    traced = {}
    for index, chain in chains.items():
        if not chain:
            continue
        clocks = {clock_of(placed, masters, directions, flop, traced) for flop in chain}
        expect(clocks == {CHAIN_CLOCKS[index]}, f"scan: chain {index} is clocked by {sorted(map(str, clocks))}, "
                                                 f"not {CHAIN_CLOCKS[index]} alone")
        for end, flop in (("starts", chain[0]), ("ends", chain[-1])):
            expect(not FIRST_STAGE.search(flop), f"scan: chain {index} {end} on {flop}, a synchronizer's first stage")
    clk_lengths = [len(chains[index]) for index, clock in enumerate(CHAIN_CLOCKS) if clock == "clk"]
    expect(max(clk_lengths) - min(clk_lengths) <= 1, f"scan: clk chains of {min(clk_lengths)} to {max(clk_lengths)} flops")
    chained = [flop for chain in chains.values() for flop in chain]
    expect(len(chained) == len(set(chained)) == len(scan_flops),
           f"scan: {len(scan_flops - set(chained))} of {len(scan_flops)} scan flops on no chain")
    stages = [name for name in scan_flops if FIRST_STAGE.search(name)]
    expect(stages, "scan: no synchronizer first stage found, so chain ends cannot be judged")

    print(f"outline {width:.3f} x {height:.3f} um, utilization at the floorplan {utilization:.1%} "
          f"(cells {cells:.0f} um2, macros {macros:.0f} um2), {len(boxes)} macros, "
          f"{len(north)} north and {len(south)} south pins, {len(flops)} flops, SLVT {slvt_share:.1%} of the cells")
    print(f"scan chains of {', '.join(str(len(chain)) for chain in chains.values())} flops, "
          f"{len(stages)} synchronizer first stages")
    for failure in failures:
        print(f"FAIL {failure}")
    print("check_floorplan: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
