#!/usr/bin/env python3
# Scan chain tracer

import argparse
import json
import re
import sys

FLOP = re.compile(r"^sg13g2_sdf")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv_")
INSTANCE = re.compile(r"(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((\s*\..*?)\)\s*;", re.S)
PIN = re.compile(r"\.(\w+)\s*\(")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", re.M)


def split_top(text):
    """Split text at commas that are outside braces."""
    parts = []
    depth = 0
    start = 0
    for index, char in enumerate(text):
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


class Netlist:
    def __init__(self, path, top):
        text = open(path).read()
        body = self.module_body(text, top)
        self.widths = {}
        self.ports = {}
        for match in DECLARATION.finditer(body):
            kind, msb, lsb, names = match.groups()
            for name in split_top(names):
                self.widths[name] = (int(msb), int(lsb)) if msb is not None else None
                if kind in ("input", "output"):
                    self.ports[name] = kind

        # Collect instances and their pin connections, bit by bit
        self.cells = {}
        for match in INSTANCE.finditer(body):
            master, name, pins = match.groups()
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            self.cells[name] = (master, self.parse_pins(pins))

        # Fold plain assigns into one net name
        self.alias = {}
        for match in ASSIGN.finditer(body):
            left = self.bits(match.group(1))
            right = self.bits(match.group(2))
            for target, source in zip(left, right):
                self.alias[target] = source

        # Index the loads of every net, and the driver of every cell output
        self.loads = {}
        self.drivers = {}
        for name, (master, pins) in self.cells.items():
            for pin, nets in pins.items():
                for bit, net in enumerate(nets):
                    self.loads.setdefault(self.resolve(net), []).append((name, pin, len(nets) - 1 - bit))
            for output in ("X", "Y", "GCLK"):
                if pins.get(output):
                    self.drivers[self.resolve(pins[output][-1])] = name

        # Map the nets of the scan outputs to their port bits
        self.scan_outputs = {}
        if self.ports.get("scan_out") == "output":
            for port_bit in self.bits("scan_out"):
                self.scan_outputs[self.resolve(port_bit)] = port_bit

    @staticmethod
    def module_body(text, top):
        match = re.search(r"^module\s+%s\b.*?^endmodule" % re.escape(top), text, re.S | re.M)
        if not match:
            sys.exit("trace: module %s not found" % top)
        return match.group(0)

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 64:
            net = self.alias[net]
            seen += 1
        return net

    def bits(self, expression):
        """Net names of an expression, most significant first."""
        expression = expression.strip()
        if expression.startswith("{"):
            result = []
            for part in split_top(expression[1:-1]):
                result.extend(self.bits(part))
            return result
        if expression.startswith("\\"):
            return [expression.split()[0] + " "]
        if re.match(r"^\d+'[bh]", expression):
            width, value = expression.split("'")
            number = int(value[1:], 2 if value[0] == "b" else 16)
            return ["1'b%d" % ((number >> i) & 1) for i in reversed(range(int(width)))]
        match = re.match(r"^([\w$]+)\s*\[(\d+):(\d+)\]$", expression)
        if match:
            name, msb, lsb = match.group(1), int(match.group(2)), int(match.group(3))
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, i) for i in range(msb, lsb + step, step)]
        if self.widths.get(expression):
            msb, lsb = self.widths[expression]
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (expression, i) for i in range(msb, lsb + step, step)]
        return [expression.replace(" ", "")]

    def parse_pins(self, text):
        pins = {}
        position = 0
        while True:
            match = PIN.search(text, position)
            if not match:
                break
            depth = 1
            index = match.end()
            while depth:
                if text[index] == "(":
                    depth += 1
                elif text[index] == ")":
                    depth -= 1
                index += 1
            pins[match.group(1)] = self.bits(text[match.end():index - 1]) if text[match.end():index - 1].strip() else []
            position = index
        return pins

    def net(self, cell, pin, bit=0):
        nets = self.cells[cell][1].get(pin, [])
        if not nets:
            return None
        return self.resolve(nets[len(nets) - 1 - bit])


def next_stops(netlist, net, blocks):
    """Scan inputs and scan outputs reached from a net through buffers and inverters."""
    stops = []
    pending = [(net, 0)]
    visited = set()
    while pending:
        current, inversion = pending.pop()
        if current in visited:
            continue
        visited.add(current)
        if current in netlist.scan_outputs:
            stops.append(("port", netlist.scan_outputs[current], inversion))
        for cell, pin, bit in netlist.loads.get(current, []):
            master = netlist.cells[cell][0]
            if FLOP.match(master) and pin == "SCD":
                stops.append(("flop", cell, inversion))
            elif master in blocks and pin == "scan_in":
                stops.append(("block", (cell, bit), inversion))
            elif BUFFER.match(master) and pin == "A":
                pending.append((netlist.net(cell, "X"), inversion))
            elif INVERTER.match(master) and pin == "A":
                pending.append((netlist.net(cell, "Y"), inversion ^ 1))
    return stops


def clock_port(netlist, cell):
    """Input port that drives a flop's clock through buffers, inverters and clock gates."""
    net = netlist.net(cell, "CLK")
    for _ in range(64):
        if netlist.ports.get(net) == "input":
            return net
        driver = netlist.drivers.get(net)
        if driver is None:
            return None
        pins = netlist.cells[driver][1]
        net = netlist.resolve((pins.get("CLK") or pins.get("A"))[-1])
    return None


def trace(netlist, blocks):
    chains = []
    flop_count = sum(1 for master, _ in netlist.cells.values() if FLOP.match(master))
    on_chain = set()
    for port_bit in [bit for name in sorted(netlist.ports) if name == "scan_in" for bit in netlist.bits(name)]:
        index = int(re.search(r"\[(\d+)\]", port_bit).group(1))
        net = netlist.resolve(port_bit)
        length = 0
        inversion = 0
        segments = []
        order = []
        while True:
            stops = next_stops(netlist, net, blocks)
            if len(stops) != 1:
                names = ", ".join("%s %s" % (kind, where) for kind, where, _ in stops) or "nothing"
                raise SystemExit("trace: chain %d breaks after %d elements: its net %s reaches %s"
                                 % (index, length, net, names))
            kind, where, step_inversion = stops[0]
            inversion ^= step_inversion
            if kind == "port":
                if where != "scan_out[%d]" % index:
                    raise SystemExit("trace: chain %d ends at %s" % (index, where))
                break
            if kind == "flop":
                if where in on_chain:
                    raise SystemExit("trace: chain %d meets %s a second time" % (index, where))
                on_chain.add(where)
                order.append(where)
                length += 1
                net = netlist.net(where, "Q")
            else:
                cell, bit = where
                block = blocks[netlist.cells[cell][0]][bit]
                length += block["length"]
                inversion ^= block["inversion"]
                segments.append({"instance": cell, "chain": bit, "length": block["length"]})
                net = netlist.net(cell, "scan_out", bit)

        # Hold every chain to one clock
        clocks = {clock_port(netlist, flop) for flop in order}
        clocks |= {blocks[netlist.cells[s["instance"]][0]][s["chain"]]["clock"] for s in segments}
        if len(clocks) != 1 or None in clocks:
            raise SystemExit("trace: chain %d runs on clocks %s" % (index, ", ".join(sorted(map(str, clocks)))))
        clock = clocks.pop()
        chains.append({"chain": index, "length": length, "inversion": inversion,
                       "clock": clock, "flops": length - sum(s["length"] for s in segments),
                       "blocks": segments, "order": order})
    chains.sort(key=lambda chain: chain["chain"])
    return chains, flop_count, len(on_chain)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[],
                        help="MODULE=CHAINS.json of a block instantiated in the netlist")
    parser.add_argument("--json", required=True)
    parser.add_argument("--header", required=True)
    arguments = parser.parse_args()

    blocks = {}
    for entry in arguments.block:
        module, path = entry.split("=", 1)
        blocks[module] = {c["chain"]: c for c in json.load(open(path))["chains"]}

    # Trace every chain from its scan_in bit to its scan_out bit
    print("trace: reading %s" % arguments.netlist, flush=True)
    netlist = Netlist(arguments.netlist, arguments.top)
    chains, flop_count, stitched = trace(netlist, blocks)
    for chain in chains:
        through = ", ".join("%s chain %d" % (s["instance"], s["chain"]) for s in chain["blocks"])
        print("trace: chain %d on %s: %d flops%s%s" % (
            chain["chain"], chain["clock"], chain["length"],
            " (%d own, through %s)" % (chain["flops"], through) if through else "",
            ", inverted" if chain["inversion"] else ""))
    print("trace: %d of %d scan flops on a chain" % (stitched, flop_count))
    if stitched != flop_count:
        raise SystemExit("trace: %d scan flops are on no chain" % (flop_count - stitched))

    # Write the lengths for the testbench
    json.dump({"top": arguments.top, "chains": chains}, open(arguments.json, "w"), indent=1)
    with open(arguments.header, "w") as header:
        header.write("localparam int CHAINS = %d;\n" % len(chains))
        for name, key in (("CHAIN_LENGTH", "length"), ("CHAIN_INVERSION", "inversion")):
            values = ", ".join(str(chain[key]) for chain in chains)
            header.write("localparam int %s [CHAINS] = '{%s};\n" % (name, values))
        clocks = ", ".join("%d" % (chain["clock"] == "hclk") for chain in chains)
        header.write("localparam bit CHAIN_ON_HCLK [CHAINS] = '{%s};\n" % clocks)


if __name__ == "__main__":
    main()
