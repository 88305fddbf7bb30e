#!/usr/bin/env python3
# ==========================================================================
# scan_chains.py
# Scan chains traced through the gate-level netlist
# ==========================================================================

import argparse
import json
import re
import sys

CHAIN_CLOCKS = ["core_clk"] * 8 + ["host_clk", "ring_clk"]

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
STORAGE = re.compile(r"sg13g2_(s?df\w+|dl[hl]\w*)$")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)\w*$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")


class NetlistError(Exception):
    pass


# --------------------------------------------------------------------------
# Netlist reader
# --------------------------------------------------------------------------

class Netlist:
    def __init__(self, path, pins):
        self.directions = {
            name: {port: data["direction"] for port, data in module["ports"].items()}
            for name, module in pins["modules"].items()
        }
        self.widths = {}
        self.ports = {}
        self.masters = {}
        self.connections = {}
        self.parent = {}

        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)

        modules = 0
        for statement in text.split(";"):
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            keyword = tokens[0]
            if keyword == "module":
                modules += 1
                if modules > 1:
                    raise NetlistError("more than one module in the netlist")
            elif keyword == "endmodule":
                if len(tokens) > 1:
                    raise NetlistError(f"text after endmodule: {' '.join(tokens[1:6])}")
            elif keyword in ("input", "output", "inout", "wire"):
                self.declare(tokens)
            elif keyword == "assign":
                self.assign(tokens)
            else:
                self.instance(tokens)

    def declare(self, tokens):
        width = 1
        position = 1
        if tokens[1] == "[":
            if tokens[3] != ":" or tokens[5] != "]":
                raise NetlistError(f"unparsed declaration: {' '.join(tokens)}")
            high = int(tokens[2])
            low = int(tokens[4])
            width = (high, low)
            position = 6
        names = [token for token in tokens[position:] if token != ","]
        for name in names:
            self.widths[name] = width
            if tokens[0] != "wire":
                self.ports[name] = tokens[0]

    def bits(self, name, selection=None):
        if selection is not None:
            return [f"{name}[{selection}]"]
        width = self.widths.get(name, 1)
        if width == 1:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    # One net reference, a constant or a concatenation, as a list of bits.
    def expression(self, tokens):
        if not tokens:
            return []
        if tokens[0] == "{":
            if tokens[-1] != "}":
                raise NetlistError(f"unparsed concatenation: {' '.join(tokens)}")
            result = []
            part = []
            for token in tokens[1:-1] + [","]:
                if token == ",":
                    result.extend(self.expression(part))
                    part = []
                else:
                    part.append(token)
            return result
        if "'" in tokens[0] and len(tokens) == 1 and tokens[0][0].isdigit():
            return [f"constant {tokens[0]}"]
        name = tokens[0]
        if len(tokens) == 1:
            return self.bits(name)
        if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
            return self.bits(name, int(tokens[2]))
        raise NetlistError(f"unparsed net reference: {' '.join(tokens)}")

    def assign(self, tokens):
        if "=" not in tokens:
            raise NetlistError(f"unparsed assign: {' '.join(tokens)}")
        split = tokens.index("=")
        left = self.expression(tokens[1:split])
        right = self.expression(tokens[split + 1:])
        if len(left) != len(right):
            raise NetlistError(f"assign of unequal widths: {' '.join(tokens)}")
        for target, source in zip(left, right):
            self.join(target, source)

    def instance(self, tokens):
        master = tokens[0]
        name = tokens[1]
        if tokens[2] != "(" or tokens[-1] != ")":
            raise NetlistError(f"unparsed statement: {' '.join(tokens[:8])}")
        if master not in self.directions:
            raise NetlistError(f"instance {name} of unknown cell {master}")
        pins = {}
        position = 3
        while position < len(tokens) - 1:
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != "." or tokens[position + 2] != "(":
                raise NetlistError(f"unparsed connection of {name}: {' '.join(tokens[position:position + 6])}")
            pin = tokens[position + 1]
            depth = 1
            end = position + 3
            while depth and end < len(tokens):
                depth += {"(": 1, ")": -1}.get(tokens[end], 0)
                end += 1
            if depth:
                raise NetlistError(f"unbalanced connection of {name}")
            pins[pin] = self.expression(tokens[position + 3:end - 1])
            position = end
        self.masters[name] = master
        self.connections[name] = pins

    # Nets joined by an assign are one net.
    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.parent[first] = second

    def build(self):
        self.loads = {}
        self.drivers = {}
        self.pin_net = {}
        for name, pins in self.connections.items():
            directions = self.directions[self.masters[name]]
            for pin, bits in pins.items():
                if pin not in directions:
                    raise NetlistError(f"{name} ({self.masters[name]}) has no pin {pin}")
                nets = [self.find(bit) for bit in bits]
                if len(nets) == 1:
                    self.pin_net[(name, pin)] = nets[0]
                for net in nets:
                    if directions[pin] == "output":
                        self.drivers.setdefault(net, []).append((name, pin))
                    else:
                        self.loads.setdefault(net, []).append((name, pin))
        for port, direction in self.ports.items():
            for bit in self.bits(port):
                net = self.find(bit)
                if direction == "input":
                    self.drivers.setdefault(net, []).append((None, bit))
                else:
                    self.loads.setdefault(net, []).append((None, bit))


# --------------------------------------------------------------------------
# Chain tracing
# --------------------------------------------------------------------------

# Scan pins reached from a net through buffers and inverters, with the
# number of inversions on the way.
def scan_successors(netlist, net):
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversion = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for name, pin in netlist.loads.get(current, []):
            if name is None:
                if pin.startswith("scan_out["):
                    found.append((None, pin, inversion))
                continue
            master = netlist.masters[name]
            if SCAN_FLOP.match(master) and pin == "SCD":
                found.append((name, pin, inversion))
            elif BUFFER.match(master) or INVERTER.match(master):
                output = next(p for p, d in netlist.directions[master].items() if d == "output")
                following = netlist.pin_net.get((name, output))
                if following is not None:
                    pending.append((following, inversion ^ bool(INVERTER.match(master))))
    return found


def trace_chain(netlist, index, on_chain):
    end = f"scan_out[{index}]"
    chain = []
    inversion = 0
    starts = [(netlist.find(f"scan_in[{index}]"), 0)]
    while True:
        successors = []
        for net, parity in starts:
            for name, pin, inverted in scan_successors(netlist, net):
                successors.append((name, pin, inverted ^ parity))
        last = chain[-1] if chain else f"scan_in[{index}]"
        if not successors:
            return chain, inversion, f"broken after {last}: its output reaches no scan input"
        if len(successors) > 1:
            targets = ", ".join(name or pin for name, pin, _ in successors[:4])
            return chain, inversion, f"forks after {last} to {targets}"

        name, pin, parity = successors[0]
        inversion ^= parity
        if name is None:
            if pin != end:
                return chain, inversion, f"ends on {pin} instead of {end}"
            return chain, inversion, None
        if name in on_chain:
            return chain, inversion, f"loops back to {name} of chain {on_chain[name]}"
        on_chain[name] = index
        chain.append(name)

        # Q_N, where a cell has it, continues a chain with one inversion more
        starts = []
        for output, direction in netlist.directions[netlist.masters[name]].items():
            if direction == "output" and (name, output) in netlist.pin_net:
                starts.append((netlist.pin_net[(name, output)], int(output.endswith("_N"))))


# The clock port behind a clock pin, through the tree's buffers and
# inverters and the clock gates, with a note if the edge is inverted.
def clock_root(netlist, net, cache):
    path = []
    visited_nets = set()
    inversion = 0
    root = None
    while root is None:
        if net is None:
            root = "an unconnected clock pin"
        elif net in cache:
            root, inversion = cache[net][0], inversion ^ cache[net][1]
        elif net in visited_nets:
            root = f"a loop through net {net}"
        else:
            path.append((net, inversion))
            visited_nets.add(net)
            drivers = netlist.drivers.get(net, [])
            name, pin = drivers[0] if len(drivers) == 1 else (None, None)
            master = netlist.masters.get(name, "")
            if len(drivers) != 1:
                root = f"net {net} of {len(drivers)} drivers"
            elif name is None:
                root = pin
            elif BUFFER.match(master) or INVERTER.match(master):
                net = netlist.pin_net.get((name, "A"))
                inversion ^= bool(INVERTER.match(master))
            elif CLOCK_GATE.match(master):
                net = netlist.pin_net.get((name, "CLK"))
            else:
                root = f"{master} {name}"
    for visited, parity in path:
        cache[visited] = (root, inversion ^ parity)
    return root + (" inverted" if inversion else "")


# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("pins")
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--order", required=True)
    arguments = parser.parse_args()

    with open(arguments.pins) as handle:
        pins = json.load(handle)
    try:
        netlist = Netlist(arguments.netlist, pins)
        netlist.build()
    except NetlistError as error:
        print(f"netlist not read: {error}")
        return 1

    failures = 0
    on_chain = {}
    clock_cache = {}
    plusargs = []
    with open(arguments.order, "w") as order:
        for index, expected in enumerate(CHAIN_CLOCKS):
            chain, inversion, problem = trace_chain(netlist, index, on_chain)
            roots = {}
            for name in chain:
                root = clock_root(netlist, netlist.pin_net.get((name, "CLK")), clock_cache)
                roots.setdefault(root, name)
            if problem is None and set(roots) != {expected}:
                listed = ", ".join(f"{root} ({name})" for root, name in roots.items())
                problem = f"clocks {listed}, expected {expected} alone"
            if problem is None and not chain:
                problem = "holds no flop"
            state = "traced" if problem is None else "FAIL"
            print(f"chain {index:<2}  length {len(chain):5}  {expected:<8}  {state}"
                  + (f"  {problem}" if problem else "") + ("  inverting" if inversion else ""))
            failures += problem is not None
            plusargs.append(f"+length{index}={len(chain)}")
            plusargs.append(f"+inverted{index}={inversion}")
            for position, name in enumerate(chain):
                order.write(f"{index} {position} {name}\n")

    storage = [name for name, master in netlist.masters.items() if STORAGE.match(master)]
    off_chain = [name for name in storage if name not in on_chain]
    print(f"{len(storage)} flops and latches, {len(on_chain)} on the chains")
    if off_chain:
        print(f"FAIL  {len(off_chain)} on no chain, first {', '.join(off_chain[:4])}")
        failures += 1

    with open(arguments.plusargs, "w") as handle:
        handle.write("\n".join(plusargs) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
