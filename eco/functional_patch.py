#!/usr/bin/env python3
# Functional patch between two netlists

import argparse
import hashlib
import json
import random
import re
import subprocess
import sys

# Liberty
CELL_RE = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)')
PIN_RE = re.compile(r'^\s*pin\s*\(\s*"?([\w$]+)"?\s*\)')


def read_liberty(path):
    """Cells with their pins' directions, output functions and kinds."""
    cells = {}
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = None
    for line in open(path):
        match = CELL_RE.match(line)
        if match and cell is None:
            cell = {"name": match.group(1), "pins": {}, "functions": {}, "kind": "comb"}
            cells[cell["name"]] = cell
            cell_depth = depth
        elif cell is not None:
            match = PIN_RE.match(line)
            if match and pin is None:
                pin = match.group(1)
                cell["pins"][pin] = "input"
                pin_depth = depth
            stripped = line.strip()
            if pin is not None:
                if stripped.startswith("direction"):
                    cell["pins"][pin] = stripped.split(":")[1].strip(' ;"')
                elif stripped.startswith("function"):
                    cell["functions"][pin] = stripped.split(":", 1)[1].strip(' ;"')
            if re.match(r'(ff|latch)\s*\(', stripped):
                cell["kind"] = "seq"
            if stripped.startswith("clock_gating_integrated_cell"):
                cell["kind"] = "gate"
            if stripped.startswith("is_macro_cell") or stripped.startswith("memory"):
                cell["kind"] = "macro"
        depth += line.count("{") - line.count("}")
        if pin is not None and depth <= pin_depth:
            pin = None
        if cell is not None and depth <= cell_depth:
            cell = None
    return cells


def python_function(text):
    """A Liberty function as a Python expression over pin names."""
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)


# Netlist
NAME = r'(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)'


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Ports and instances of a flat structural netlist."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", text):
        for name in names.split(","):
            name = clean(name)
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if re.search(r"\bassign\b", text):
        raise SystemExit(f"functional patch: {path} holds assign statements, which this reader does not take")
    instances = {}
    body = text.split(";")
    for statement in body:
        match = re.match(r"\s*([A-Za-z_]\w*)\s+(" + NAME + r")\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in ("module", "input", "output", "inout", "wire"):
            continue
        master, name, connections = match.group(1), clean(match.group(2)), match.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections):
            if net:
                pins[pin] = clean(net)
        instances[name] = {"master": master, "pins": pins}
    return ports, instances


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.ports, self.instances = read_netlist(path)
        self.cells = cells
        self.index()

    def rename(self, names):
        """Rename instances, old name to new, and index the nets again."""
        for old_name, new_name in names.items():
            self.instances[new_name] = self.instances.pop(old_name)
        self.index()

    def index(self):
        cells = self.cells
        self.driver = {}
        self.loads = {}
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
        for name, inst in self.instances.items():
            master = cells.get(inst["master"])
            for pin, net in inst["pins"].items():
                direction = master["pins"].get(pin, "input") if master else "input"
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def kind(self, inst):
        master = self.cells.get(self.instances[inst]["master"])
        if master is None:
            return "macro"
        if not master["functions"] and master["kind"] == "comb":
            return "none"
        return master["kind"]


# Simulation
def source_value(key, width):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    return random.Random(seed).getrandbits(width)


def simulate(netlist, width):
    """Signature of every net over width random patterns."""
    mask = (1 << width) - 1
    values = {}
    compiled = {}

    def net_value(net):
        if net in values:
            return values[net]
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return mask
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if driver is None:
                values[current] = source_value("floating:" + current, width)
                stack.pop()
                continue
            inst, pin = driver
            if inst == "port":
                values[current] = source_value("port:" + pin, width)
                stack.pop()
                continue
            kind = netlist.kind(inst)
            master = netlist.instances[inst]["master"]
            if kind != "comb":
                values[current] = source_value(f"state:{inst}/{pin}", width)
                stack.pop()
                continue
            function = netlist.cells[master]["functions"][pin]
            inputs = netlist.instances[inst]["pins"]
            names = re.findall(r"\b([A-Za-z_]\w*)\b", function)
            missing = [inputs[name] for name in names if inputs.get(name) not in values
                       and inputs.get(name) not in ("1'b0", "1'b1", "1'h0", "1'h1")]
            if missing:
                stack.extend(missing)
                continue
            key = (master, pin)
            if key not in compiled:
                compiled[key] = compile(python_function(function), master, "eval")
            env = {}
            for name in names:
                source = inputs[name]
                env[name] = 0 if source in ("1'b0", "1'h0") else mask if source in ("1'b1", "1'h1") else values[source]
            values[current] = eval(compiled[key], {}, {"v": env}) & mask
            stack.pop()
        return values[net]

    return net_value


# Formal confirmation
TOKEN_RE = re.compile(r"\s*([A-Za-z_]\w*|[01]|[!*+^()])")


def smt_function(text, pin_term):
    """A Liberty function as an SMT-LIB term over the terms of its pins."""
    tokens = TOKEN_RE.findall(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() == "+":
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else "(or " + " ".join(terms) + ")"

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        term = terms[0]
        for other in terms[1:]:
            term = f"(xor {term} {other})"
        return term

    def parse_and():
        terms = [parse_unary()]
        while peek() not in (None, "+", "^", ")"):
            if peek() == "*":
                take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else "(and " + " ".join(terms) + ")"

    def parse_unary():
        token = take()
        if token == "!":
            return f"(not {parse_unary()})"
        if token == "(":
            term = parse_or()
            take()
            return term
        if token == "0":
            return "false"
        if token == "1":
            return "true"
        return pin_term(token)

    term = parse_or()
    if position != len(tokens):
        raise SystemExit(f"functional patch: cannot read the function {text}")
    return term


class Prover:
    """Writes both netlists' cones as SMT-LIB terms and asks z3 about pairs."""

    def __init__(self, netlists):
        self.netlists = netlists
        self.defined = {}
        self.lines = ["(set-option :produce-models false)"]
        self.sources = set()

    def source(self, key):
        name = "s" + hashlib.sha256(key.encode()).hexdigest()[:16]
        if name not in self.sources:
            self.sources.add(name)
            self.lines.append(f"(declare-const {name} Bool)")
        return name

    def term(self, side, net):
        if net in ("1'b0", "1'h0"):
            return "false"
        if net in ("1'b1", "1'h1"):
            return "true"
        key = (side, net)
        if key in self.defined:
            return self.defined[key]
        netlist = self.netlists[side]
        stack = [net]
        while stack:
            current = stack[-1]
            if (side, current) in self.defined or current.startswith("1'"):
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if driver is None:
                self.defined[(side, current)] = self.source("floating:" + current)
                stack.pop()
                continue
            inst, pin = driver
            if inst == "port":
                self.defined[(side, current)] = self.source("port:" + pin)
                stack.pop()
                continue
            if netlist.kind(inst) != "comb":
                self.defined[(side, current)] = self.source(f"state:{inst}/{pin}")
                stack.pop()
                continue
            inputs = netlist.instances[inst]["pins"]
            function = netlist.cells[netlist.instances[inst]["master"]]["functions"][pin]
            names = re.findall(r"\b([A-Za-z_]\w*)\b", function)
            missing = [inputs[name] for name in names
                       if (side, inputs[name]) not in self.defined and not inputs[name].startswith("1'")]
            if missing:
                stack.extend(missing)
                continue
            body = smt_function(function, lambda name: self.term(side, inputs[name]))
            label = f"{side}{len(self.defined)}"
            self.lines.append(f"(define-fun {label} () Bool {body})")
            self.defined[(side, current)] = label
            stack.pop()
        return self.defined[key]

    def equal(self, questions):
        """Each question is (left term, right term, condition term); True where they agree under it."""
        if not questions:
            return []
        script = list(self.lines)
        for left, right, condition in questions:
            script.append("(push 1)")
            script.append(f"(assert (and {condition} (xor {left} {right})))")
            script.append("(check-sat)")
            script.append("(pop 1)")
        result = subprocess.run(["z3", "-in", "-smt2"], input="\n".join(script), capture_output=True, text=True,
                                timeout=1800)
        answers = result.stdout.split()
        if len(answers) != len(questions) or any(a not in ("sat", "unsat") for a in answers):
            raise SystemExit(f"functional patch: z3 gave no answer to every question: {result.stdout[:200]} {result.stderr[:200]}")
        return [answer == "unsat" for answer in answers]


def tcl_value(value):
    """A value as a Tcl word: dicts and lists in braces, names as they are."""
    if isinstance(value, dict):
        return "{" + " ".join(tcl_value(str(key)) + " " + tcl_value(item) for key, item in sorted(value.items())) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    if value is None:
        return "null"
    if isinstance(value, bool):
        return "1" if value else "0"
    text = str(value)
    if re.search(r"[\\{}\s\"]", text) or not text:
        if "{" in text or "}" in text or "\\" in text:
            raise SystemExit(f"functional patch: cannot write {text!r} for Tcl")
        return "{" + text + "}"
    return text


def main():
    parser = argparse.ArgumentParser(description="Write the functional patch of one unit between two syntheses.")
    parser.add_argument("--lib", required=True, action="append", help="Liberty of the cells and macros")
    parser.add_argument("--old", required=True, help="netlist of the start layout")
    parser.add_argument("--new", required=True, help="patched synthesized netlist")
    parser.add_argument("--unit", required=True, help="instance path of the changed unit, such as u_mq_lane.u_decoder")
    parser.add_argument("--out", required=True, help="patch file (JSON)")
    parser.add_argument("--patterns", type=int, default=8192)
    parser.add_argument("--changed", action="append", default=[],
                        help="prefix of registers whose next state the change alters, besides those simulation finds")
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    cells = {}
    for path in args.lib:
        cells.update(read_liberty(path))
    print(f"functional patch: {len(cells)} cells in the libraries", flush=True)
    old = Netlist(args.old, cells)
    new = Netlist(args.new, cells)
    print(f"functional patch: {len(old.instances)} instances before, {len(new.instances)} after", flush=True)
    width = args.patterns
    mask = (1 << width) - 1
    prefix = args.unit + "."

    # Give each patched register the layout's name where only the suffix of
    # its kind differs, so that both sides share its state
    def base(name):
        return name.split("$")[0]

    layout_names = {base(name): name for name in old.instances if old.kind(name) == "seq"}
    renames = {}
    for name in new.instances:
        if new.kind(name) == "seq" and base(name) in layout_names and layout_names[base(name)] != name:
            renames[name] = layout_names[base(name)]
    if renames:
        new.rename(renames)
        print(f"functional patch: {len(renames)} registers of the patched synthesis take the layout's names", flush=True)
    old_value = simulate(old, width)
    new_value = simulate(new, width)

    # Registers and clock gates of the unit
    def state_cells(netlist):
        return {name for name in netlist.instances
                if name.startswith(prefix) and netlist.kind(name) in ("seq", "gate")}

    old_state = state_cells(old)
    new_state = state_cells(new)
    old_registers = {name for name in old_state if old.kind(name) == "seq"}
    new_registers = {name for name in new_state if new.kind(name) == "seq"}
    gone = sorted(old_registers - new_registers)
    if gone:
        print(f"functional patch: {len(gone)} registers of the layout have no twin in the patched synthesis and stay "
              f"as they are: {', '.join(gone[:6])}", flush=True)
    old_registers -= set(gone)
    print(f"functional patch: unit {args.unit}: {len(new_registers)} registers, "
          f"{len(new_registers - old_registers)} of them new", flush=True)

    # Clock source of a register, through the buffers of a clock tree
    def clock_of(netlist, register):
        net = netlist.instances[register]["pins"].get("CLK")
        for _ in range(64):
            driver = netlist.driver.get(net)
            if not driver or driver[0] == "port":
                break
            kind = netlist.kind(driver[0])
            if kind == "gate":
                return ("gate", driver[0])
            master = cells[netlist.instances[driver[0]]["master"]]
            if kind != "comb" or master["functions"].get(driver[1]) != "A":
                break
            net = netlist.instances[driver[0]]["pins"]["A"]
        return ("clock", net)

    def signature(netlist, value, net):
        if net.startswith("1'"):
            return 0 if net.endswith("0") else mask
        return value(net)

    # Compare next states: a register's data where its clock gate opens, else
    # its output. Gates count by the function of their enable, because the
    # patched synthesis may group the registers under other gates.
    def enable(netlist, value, register):
        source = clock_of(netlist, register)
        if source[0] != "gate":
            return mask
        return signature(netlist, value, netlist.instances[source[1]]["pins"]["GATE"])

    def next_state(netlist, value, register):
        data = signature(netlist, value, netlist.instances[register]["pins"]["D"])
        held = source_value(f"state:{register}/Q", width)
        gate = enable(netlist, value, register)
        return (gate & data) | (~gate & held & mask)

    # A register's data counts only where its clock gate opens, so each net
    # of the patched netlist is compared with the frozen nets only over the
    # patterns where some register that it feeds takes it.
    care = {}
    care_gates = {}
    for name in sorted(new_registers):
        gate = enable(new, new_value, name)
        source = clock_of(new, name)
        gate_net = new.instances[source[1]]["pins"]["GATE"] if source[0] == "gate" else None
        stack = [new.instances[name]["pins"]["D"]]
        while stack:
            net = stack.pop()
            if net.startswith("1'") or (net in care and gate_net in care_gates[net]):
                continue
            care[net] = care.get(net, 0) | gate
            care_gates.setdefault(net, set()).add(gate_net)
            driver = new.driver.get(net)
            if driver and driver[0] != "port" and new.kind(driver[0]) == "comb":
                master = cells[new.instances[driver[0]]["master"]]
                stack.extend(n for pin, n in new.instances[driver[0]]["pins"].items()
                             if master["pins"].get(pin) != "output")
    by_care = {}

    def frozen_net(value, scope):
        if scope not in by_care:
            table = {}
            for net in sorted(set(old.driver) | set(old.loads)):
                if not net.startswith("1'"):
                    table.setdefault(old_value(net) & scope, net)
            by_care[scope] = table
            print(f"functional patch: frozen nets indexed over a care set of {bin(scope).count('1')} patterns", flush=True)
        ones = bin(scope).count("1")
        hits = bin(value & scope).count("1")
        if ones < width // 8 or not (ones // 64 <= hits <= ones - ones // 64):
            return None
        return by_care[scope].get(value & scope)

    # Build a patched net from frozen nets of the same function and new cells.
    # Each pair that simulation finds is proved, and the patch is built again
    # without the pairs that the proof refutes.
    prover = Prover({"o": old, "n": new})
    confirmed = set()
    refuted = set()
    pending = {}
    added = {}
    refs = {}

    def condition(net):
        gates = care_gates.get(net, {None})
        if None in gates:
            return "true"
        terms = [prover.term("n", gate) for gate in sorted(gates)]
        return terms[0] if len(terms) == 1 else "(or " + " ".join(terms) + ")"

    def resolve(net):
        if net in refs:
            return refs[net]
        if net.startswith("1'"):
            refs[net] = {"const": 0 if net.endswith("0") else 1}
            return refs[net]
        driver = new.driver.get(net)
        if driver and driver[0] == "port":
            refs[net] = {"port": driver[1]}
            return refs[net]
        if driver and driver[0] in new_registers and driver[0] not in old_registers:
            refs[net] = {"register": driver[0], "pin": driver[1]}
            return refs[net]
        value = new_value(net)
        old_net = None if net in refuted else frozen_net(value, care.get(net, mask))
        if old_net is not None:
            if net not in confirmed:
                pending[net] = old_net
            old_driver = old.driver.get(old_net)
            refs[net] = {"old": old_net, "driver": list(old_driver) if old_driver else None}
            return refs[net]
        if driver is None:
            raise SystemExit(f"functional patch: net {net} of the patched netlist has no driver")
        inst, pin = driver
        if new.kind(inst) != "comb":
            if inst in old.instances:
                refs[net] = {"old": old.instances[inst]["pins"][pin], "driver": [inst, pin]}
                return refs[net]
            raise SystemExit(f"functional patch: {net} comes from {inst}, which the frozen netlist lacks")
        refs[net] = {"new": net}
        master = new.instances[inst]["master"]
        added[inst] = {"master": master, "pins": {}}
        for cell_pin, cell_net in new.instances[inst]["pins"].items():
            if cells[master]["pins"].get(cell_pin) == "output":
                added[inst]["pins"][cell_pin] = {"new": cell_net}
            else:
                added[inst]["pins"][cell_pin] = resolve(cell_net)
        return refs[net]

    old_gates = {}
    for gate in sorted(name for name in old_state if old.kind(name) == "gate"):
        old_gates.setdefault(signature(old, old_value, old.instances[gate]["pins"]["GATE"]), gate)

    # A register of the frozen layout on each clock, for the new ones to share
    gated_register = {}
    free_register = []
    for name in sorted(name for name in old.instances if old.kind(name) == "seq"):
        source = clock_of(old, name)
        if source[0] == "gate":
            gated_register.setdefault(source[1], []).append(name)
        else:
            free_register.append(name)

    def hold_mux(name, held, data, select):
        cell = f"{name}.eco_hold"
        added[cell] = {"master": "sg13g2_mux2_1", "pins": {"A0": held, "A1": data, "S": select, "X": {"new": cell + "_x"}}}
        return {"new": cell + "_x"}

    def build():
        added.clear()
        refs.clear()
        pending.clear()
        endpoints = []
        registers = []
        changed = []
        for name in sorted(new_registers):
            pins = new.instances[name]["pins"]
            if name in old_registers:
                for pin in ("RESET_B", "SET_B"):
                    if pin in pins and signature(old, old_value, old.instances[name]["pins"][pin]) != \
                            signature(new, new_value, pins[pin]):
                        endpoints.append({"instance": name, "pin": pin, "net": resolve(pins[pin])})
                listed = any(name.startswith(prefix + pattern) for pattern in args.changed)
                if not listed and next_state(old, old_value, name) == next_state(new, new_value, name):
                    continue
                changed.append(name)
                old_enable = enable(old, old_value, name)
                new_enable = enable(new, new_value, name)
                data = resolve(pins["D"])
                if new_enable != old_enable:
                    # Where the layout's gate is shut the register holds, which
                    # the patched next state must allow; where the patched gate
                    # is shut and the layout's open, a multiplexer holds it.
                    held_value = source_value(f"state:{name}/Q", width)
                    if (next_state(new, new_value, name) ^ held_value) & ~old_enable & mask:
                        raise SystemExit(f"functional patch: the frozen clock gate of {name} stays shut where the change loads it")
                    if old_enable & ~new_enable & mask:
                        source = clock_of(new, name)
                        select = resolve(new.instances[source[1]]["pins"]["GATE"])
                        data = hold_mux(name, {"old": old.instances[name]["pins"]["Q"], "driver": [name, "Q"]}, data, select)
                endpoints.append({"instance": name, "pin": "D", "net": data})
                continue

            # A new register takes a frozen gate of the same enable, or the free
            # clock with a hold multiplexer
            entry = {"name": name, "master": new.instances[name]["master"], "pins": {}}
            new_enable = enable(new, new_value, name)
            data = resolve(pins["D"])
            if new_enable == mask:
                entry["clock"] = {"free": True, "like": free_register}
            elif new_enable in old_gates:
                gate = old_gates[new_enable]
                entry["clock"] = {"gate": gate, "like": gated_register[gate]}
            else:
                entry["clock"] = {"free": True, "like": free_register}
                select = resolve(new.instances[clock_of(new, name)[1]]["pins"]["GATE"])
                data = hold_mux(name, {"register": name, "pin": "Q"}, data, select)
            for pin, net in pins.items():
                direction = cells[entry["master"]]["pins"].get(pin)
                if direction == "output":
                    entry["pins"][pin] = {"new": net}
                elif pin == "D":
                    entry["pins"][pin] = data
                elif pin != "CLK":
                    entry["pins"][pin] = resolve(net)
            registers.append(entry)


        return endpoints, registers, changed

    # Prove the registers that simulation finds unchanged
    questions = []
    unchanged = []
    for name in sorted(new_registers & old_registers):
        if any(name.startswith(prefix + pattern) for pattern in args.changed):
            continue
        if next_state(old, old_value, name) != next_state(new, new_value, name):
            continue
        terms = []
        for side, netlist in (("o", old), ("n", new)):
            pins = netlist.instances[name]["pins"]
            source = clock_of(netlist, name)
            gate = prover.term(side, netlist.instances[source[1]]["pins"]["GATE"]) if source[0] == "gate" else "true"
            terms.append(f"(ite {gate} {prover.term(side, pins['D'])} {prover.source(f'state:{name}/Q')})")
        questions.append((terms[0], terms[1], "true"))
        unchanged.append(name)
    proved = prover.equal(questions)
    differ = [name for name, same in zip(unchanged, proved) if not same]
    print(f"functional patch: {sum(proved)} registers proved unchanged, {len(differ)} differ where simulation saw none", flush=True)
    args.changed.extend(name[len(prefix):] for name in differ)

    for attempt in range(1, 21):
        endpoints, registers, changed = build()
        open_pairs = {net: old_net for net, old_net in pending.items() if net not in confirmed}
        if not open_pairs:
            break
        nets = sorted(open_pairs)
        answers = prover.equal([(prover.term("n", net), prover.term("o", open_pairs[net]), condition(net)) for net in nets])
        for net, same in zip(nets, answers):
            (confirmed if same else refuted).add(net)
        print(f"functional patch: round {attempt}: {sum(answers)} of {len(nets)} reused nets proved, "
              f"{len(nets) - sum(answers)} refuted", flush=True)
    else:
        raise SystemExit("functional patch: the reused nets did not settle in 20 rounds")

    patch = {
        "unit": args.unit,
        "patterns": width,
        "changed_registers": changed,
        "endpoints": endpoints,
        "cells": added,
        "registers": registers,
    }
    json.dump(patch, open(args.out, "w"), indent=1, sort_keys=True)
    with open(args.out.rsplit(".", 1)[0] + ".tcl", "w") as handle:
        handle.write("# Functional patch, written by eco/functional_patch.py\n")
        handle.write("set patch " + tcl_value(patch) + "\n")
    reused = sum(1 for ref in refs.values() if "old" in ref)
    print(f"functional patch: {len(changed)} registers change their next state, {len(registers)} are new", flush=True)
    print(f"functional patch: {len(endpoints)} register inputs rebuilt with {len(added)} new cells, "
          f"{reused} frozen nets reused", flush=True)
    print(f"functional patch: written to {args.out}")


if __name__ == "__main__":
    main()
