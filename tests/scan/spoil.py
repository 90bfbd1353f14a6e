#!/usr/bin/env python3
import argparse
import re
import sys

SKIP_CHAIN = 5
SKIP_POSITION = 100
MIXED_CHAIN = 15
HCLK_CHAIN = 16
FIRST_STAGE = re.compile(r"\.meta(\\\[\d+\\\])?\$")


def read_chains(path):
    chains = {}
    for line in open(path):
        line = line.strip()
        if line.startswith("#") or not line:
            continue
        header = re.match(r"chain (\d+) \S+ \d+$", line)
        if header:
            current = chains.setdefault(int(header.group(1)), [])
        else:
            current.append(line)
    return chains


def verilog_name(name):
    plain = re.sub(r"\\(.)", r"\1", name)
    return plain if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain) else "\\" + plain


# netlist: the flop after the skipped one takes its scan input from the flop before it
def spoil_netlist(text, chains):
    order = chains[SKIP_CHAIN]
    before, skipped, after = order[SKIP_POSITION - 2:SKIP_POSITION + 1]

    def instance(name):
        match = re.search(r"\s" + re.escape(verilog_name(name)) + r"\s+\((.*?)\);", text, re.S)
        if not match:
            sys.exit(f"spoil: no instance {name} in the netlist")
        return match

    source = re.search(r"\.QN\((.*?)\)", instance(before).group(1)).group(1)
    target = instance(after)
    pins = re.sub(r"\.SI\((.*?)\)", lambda match: f".SI({source})", target.group(1))
    print(f"spoil: chain {SKIP_CHAIN} skips {skipped}, so {after} takes its scan input from {before}")
    return text[:target.start(1)] + pins + text[target.end(1):]


class Nets:
    def __init__(self, text):
        match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
        self.head, self.tail = text[:match.start(1)], text[match.end(1):]
        self.entries = re.findall(r".*?;\n", match.group(1), re.S)
        self.names = [entry.split()[1] for entry in self.entries]
        self.where = {}
        for index, entry in enumerate(self.entries):
            for pin in re.findall(r"\( \S+ \S+ \)", entry.split(" + ")[0]):
                self.where[pin] = index

    def net_of(self, instance, pin):
        return self.where[f"( {instance} {pin} )"]

    def move(self, pin, index):
        old = self.where[pin]
        self.entries[old] = self.entries[old].replace(" " + pin, "", 1)
        name = self.names[index]
        self.entries[index] = self.entries[index].replace(f"- {name} ", f"- {name} {pin} ", 1)
        self.where[pin] = index

    def text(self):
        return self.head + "".join(self.entries) + self.tail


def exchange(nets, chains, first, second):
    # both flops trade places: scan inputs, and the next flop's or the port's link to each output
    (chain_a, position_a), (chain_b, position_b) = first, second
    flop_a, flop_b = chains[chain_a][position_a], chains[chain_b][position_b]

    def follower(chain, position):
        order = chains[chain]
        return f"( {order[position + 1]} SI )" if position + 1 < len(order) else f"( PIN scan_out[{chain}] )"

    inputs = nets.net_of(flop_a, "SI"), nets.net_of(flop_b, "SI")
    outputs = nets.net_of(flop_a, "QN"), nets.net_of(flop_b, "QN")
    next_a, next_b = follower(chain_a, position_a), follower(chain_b, position_b)
    nets.move(f"( {flop_a} SI )", inputs[1])
    nets.move(f"( {flop_b} SI )", inputs[0])
    nets.move(next_a, outputs[1])
    nets.move(next_b, outputs[0])
    chains[chain_a][position_a], chains[chain_b][position_b] = flop_b, flop_a
    print(f"spoil: {flop_a} (chain {chain_a}) and {flop_b} (chain {chain_b}) trade places")


# def: a shorter chain with a flop left over, an hclk chain that starts on a
# synchronizer's first stage, and two chains that mix clocks
def spoil_def(text, chains):
    nets = Nets(text)
    order = chains[SKIP_CHAIN]
    before, skipped, after = order[SKIP_POSITION - 2:SKIP_POSITION + 1]
    nets.move(f"( {after} SI )", nets.net_of(before, "QN"))
    nets.move(f"( {skipped} SI )", nets.net_of(skipped, "QN"))
    print(f"spoil: chain {SKIP_CHAIN} skips {skipped}, which feeds itself")

    stages = [position for position, flop in enumerate(chains[HCLK_CHAIN]) if FIRST_STAGE.search(flop)]
    stage = next(position for position in stages if position >= 2)
    exchange(nets, chains, (HCLK_CHAIN, 0), (HCLK_CHAIN, stage))

    exchange(nets, chains, (MIXED_CHAIN, len(chains[MIXED_CHAIN]) // 2), (HCLK_CHAIN, len(chains[HCLK_CHAIN]) // 2))
    return nets.text()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["netlist", "def"])
    parser.add_argument("source")
    parser.add_argument("spoiled")
    parser.add_argument("--chains", required=True)
    args = parser.parse_args()

    chains = read_chains(args.chains)
    text = open(args.source).read()
    text = spoil_netlist(text, chains) if args.kind == "netlist" else spoil_def(text, chains)
    with open(args.spoiled, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
