#!/usr/bin/env python3
# Workload power by clock group

import argparse
import csv
import json
import math
import os
import re
import sys

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
COMPONENTS = ["internal", "switching", "leakage", "total"]
TOLERANCE = 0.001

GROUPS = [
    ("always_buffers", "clock tree buffers clocked in every cycle"),
    ("gated_buffers", "buffers behind clock gates"),
    ("clock_gates", "clock gates"),
    ("always_flops", "flops clocked in every cycle"),
    ("gated_flops", "other flops"),
    ("srams", "SRAMs"),
    ("other_logic", "other logic"),
    ("hardened", "hardened blocks"),
]

BUFFER = re.compile(r"^sg13g2_buf_\d+$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
FLOP = re.compile(r"^sg13g2_s?df")
SRAM = re.compile(r"^RM_IHPSG13_")
KIT = re.compile(r"^sg13g2_")
FLOP_CLOCK_PINS = {"CLK"}
SRAM_CLOCK_PINS = {"A_CLK", "B_CLK"}
ANTENNA = "sg13g2_antennanp"
PHYSICAL = [("fill", re.compile(r"^sg13g2_(fill|decap)_")), ("antenna", re.compile(r"^sg13g2_antenna")),
            ("tie", re.compile(r"^sg13g2_tie"))]


class InputError(Exception):
    pass


def say(text):
    print(f"power groups: {text}", file=sys.stderr, flush=True)


def fail(text):
    print(f"power groups: error: {text}", file=sys.stderr, flush=True)
    print("power groups: FAIL", file=sys.stderr, flush=True)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def is_hardened(cell):
    return not KIT.match(cell) and not SRAM.match(cell)


# Read the instance power table
def read_table(path):
    if not os.path.isfile(path):
        raise InputError(f"no power table {path}")
    rows = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != COLUMNS:
            raise InputError(f"{path} does not start with the header {' '.join(COLUMNS)}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(COLUMNS):
                raise InputError(f"{path} line {number} has {len(row)} fields, not {len(COLUMNS)}")
            name = plain(row[0])
            if name in rows:
                raise InputError(f"{path} line {number} repeats instance {name}")
            try:
                power = [float(value) * 1e3 for value in row[2:]]
            except ValueError:
                raise InputError(f"{path} line {number} has a power that is not a number")
            if not all(math.isfinite(value) for value in power):
                raise InputError(f"{path} line {number} has a power that is not finite")
            rows[name] = (row[1], power)
    if not rows:
        raise InputError(f"{path} has no instance")
    return rows


# Read cells, pins and ports from a DEF
def read_def(path):
    cells = {}
    connections = {}
    ports = {}
    section = None
    net = None
    listing = False
    design = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN" and section is None and len(words) > 1:
                design = words[1]
            if words[0] in ("COMPONENTS", "NETS", "PINS", "SPECIALNETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                cells[plain(words[1])] = words[2]
            elif section == "NETS":
                if words[0] == "-":
                    net = plain(words[1])
                    connections.setdefault(net, [])
                    words = words[2:]
                    listing = True
                if not listing:
                    continue
                index = 0
                while index < len(words):
                    word = words[index]
                    if word in ("+", ";"):
                        listing = False
                        break
                    if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                        owner, pin = plain(words[index + 1]), plain(words[index + 2])
                        if owner == "PIN":
                            ports[pin] = net
                        else:
                            connections[net].append((owner, pin))
                        index += 4
                        continue
                    index += 1
    if not cells:
        raise InputError(f"{path} has no COMPONENTS section")
    return design, cells, connections, ports


VERILOG_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


# Read cells, pins and ports from a flat Verilog netlist
def read_verilog(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"(?m)//.*$", "", text)
    cells = {}
    connections = {}
    ports = {}
    aliases = []
    statement = []
    modules = []
    for match in VERILOG_TOKEN.finditer(text):
        escaped, word, number, mark = match.groups()
        token = escaped or word or number or mark
        kind = "name" if escaped or word else ("number" if number else "mark")
        if token == ";" and kind == "mark":
            parse_statement(statement, cells, connections, ports, aliases, modules)
            statement = []
            continue
        if token == "endmodule" and kind == "name":
            statement = []
            continue
        statement.append((kind, token))
    if len(modules) != 1:
        raise InputError(f"{path} holds {len(modules)} modules; a flat netlist of one module is expected")
    if aliases:
        raise InputError(f"{path} has {len(aliases)} assign statements, which this script does not follow")
    return modules[0], cells, connections, ports


def parse_statement(tokens, cells, connections, ports, aliases, modules):
    if not tokens:
        return
    first = tokens[0][1]
    if first == "module":
        modules.append(tokens[1][1] if len(tokens) > 1 else "")
        return
    if first in ("input", "output", "inout"):
        parse_ports(tokens[1:], ports)
        return
    if first in ("wire", "supply0", "supply1", "tri"):
        return
    if first == "assign":
        aliases.append(tokens)
        return
    if len(tokens) < 3 or tokens[1][0] != "name" or tokens[2][1] != "(":
        return
    cell, name = first, tokens[1][1]
    cells[name] = cell
    index = 3
    while index < len(tokens):
        if tokens[index][1] == "." and index + 2 < len(tokens):
            pin = tokens[index + 1][1]
            index += 3
            depth = 1
            expression = []
            while index < len(tokens) and depth:
                token = tokens[index][1]
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                if depth:
                    expression.append(tokens[index])
                index += 1
            net = net_of(expression)
            if net is not None:
                connections.setdefault(net, []).append((name, pin))
            continue
        index += 1


def net_of(expression):
    if not expression or expression[0][0] != "name":
        return None
    if len(expression) == 4 and expression[1][1] == "[" and expression[3][1] == "]":
        return f"{expression[0][1]}[{expression[2][1]}]"
    if len(expression) == 1:
        return expression[0][1]
    return None


def parse_ports(tokens, ports):
    width = None
    index = 0
    while index < len(tokens):
        kind, token = tokens[index]
        if token == "[" and index + 4 < len(tokens):
            high, low = int(tokens[index + 1][1]), int(tokens[index + 3][1])
            width = range(min(high, low), max(high, low) + 1)
            index += 5
            continue
        if kind == "name" and token not in ("wire", "reg"):
            if width is None:
                ports[token] = token
            else:
                for bit in width:
                    ports[f"{token}[{bit}]"] = f"{token}[{bit}]"
        index += 1


def read_layout(path):
    if not os.path.isfile(path):
        raise InputError(f"no layout {path}")
    if path.endswith(".def"):
        return read_def(path)
    if path.endswith(".v"):
        return read_verilog(path)
    raise InputError(f"{path} is neither a DEF (.def) nor a Verilog netlist (.v)")


# Trace every clock from its port through buffers, inverters and gates
def trace_clocks(clocks, cells, connections, ports):
    pins_of = {}
    for net, pins in connections.items():
        for instance, pin in pins:
            pins_of.setdefault(instance, {})[pin] = net
    state = {}
    stray = []
    for clock in clocks:
        if clock not in ports:
            raise InputError(f"no clock port {clock} in the layout")
        root = ports[clock]
        if not connections.get(root):
            raise InputError(f"clock port {clock} drives nothing in the layout")
        state[root] = (clock, 0)
        queue = [root]
        while queue:
            net = queue.pop()
            clock_name, depth = state[net]
            for instance, pin in connections.get(net, []):
                cell = cells.get(instance, "")
                if (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                    output = "X" if BUFFER.match(cell) else "Y"
                    following = pins_of[instance].get(output)
                    next_depth = depth
                elif GATE.match(cell) and pin == "CLK":
                    following = pins_of[instance].get("GCLK")
                    next_depth = depth + 1
                else:
                    continue
                if following is None or following in state:
                    continue
                state[following] = (clock_name, next_depth)
                queue.append(following)
    sinks = {}
    for net, (clock_name, depth) in state.items():
        for instance, pin in connections.get(net, []):
            sinks.setdefault(instance, []).append((pin, clock_name, depth))
    for instance, entries in sinks.items():
        cell = cells.get(instance, "")
        for pin, clock_name, depth in entries:
            expected = (
                (BUFFER.match(cell) and pin in ("A", "X"))
                or (INVERTER.match(cell) and pin in ("A", "Y"))
                or (GATE.match(cell) and pin in ("CLK", "GCLK"))
                or (FLOP.match(cell) and pin in FLOP_CLOCK_PINS)
                or (SRAM.match(cell) and pin in SRAM_CLOCK_PINS)
                or is_hardened(cell)
                or cell == ANTENNA
            )
            if not expected:
                stray.append((instance, cell, pin, clock_name))
    return pins_of, state, sinks, stray


def empty_power():
    return {"count": 0, **{component: 0.0 for component in COMPONENTS}}


def add_power(total, power, count=1):
    total["count"] += count
    for component, value in zip(COMPONENTS, power):
        total[component] += value


def register_of(instance):
    name = instance.split("$", 1)[0]
    while True:
        trimmed = re.sub(r"\[\d+\]$", "", name)
        if trimmed == name:
            return name
        name = trimmed


# Follow a gate enable back through buffers to its source net
def enable_source(net, connections, cells, pins_of):
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = None
        for instance, pin in connections.get(net, []):
            if BUFFER.match(cells.get(instance, "")) and pin == "X":
                driver = instance
        if driver is None:
            return net
        upstream = pins_of[driver].get("A")
        if upstream is None:
            return net
        net = upstream
    return net


# Sort every instance of the table into its group
def classify(table, cells, connections, ports, clocks):
    missing = [name for name in table if name not in cells]
    if missing:
        raise InputError(f"{len(missing)} instances of the table are missing from the layout, "
                         f"first {missing[0]}")
    extra = [name for name in cells if name not in table]
    if extra:
        raise InputError(f"{len(extra)} instances of the layout are missing from the table, "
                         f"first {extra[0]}")
    mismatched = [name for name, (cell, _) in table.items() if cells[name] != cell]
    if mismatched:
        name = mismatched[0]
        raise InputError(f"{len(mismatched)} instances have another cell in the layout than in the table, "
                         f"first {name} ({table[name][0]} against {cells[name]})")

    say(f"tracing clocks {', '.join(clocks)}")
    pins_of, state, sinks, stray = trace_clocks(clocks, cells, connections, ports)
    groups = {key: empty_power() for key, _ in GROUPS}
    membership = {}
    always_buffer_cells = {}
    gated_buffer_cells = {}
    flop_kinds = {}
    registers = {}
    gate_levels = {}
    enable_nets = set()
    enable_sources = set()
    always_sinks = {"gates": 0, "flops": 0, "srams": 0, "hardened": 0}
    by_clock = {}
    unclocked_flops = []
    unclocked_gates = []
    busy_candidates = []
    other_kinds = {}

    for name, (cell, power) in table.items():
        pins = pins_of.get(name, {})
        clock_entry = None
        if BUFFER.match(cell) or INVERTER.match(cell):
            clock_entry = state.get(pins.get("A"))
        elif GATE.match(cell):
            clock_entry = state.get(pins.get("CLK"))
        elif FLOP.match(cell):
            clock_entry = next((state[pins[pin]] for pin in FLOP_CLOCK_PINS if pins.get(pin) in state), None)

        if SRAM.match(cell):
            group = "srams"
            if any(state.get(pins.get(pin), (None, 1))[1] == 0 for pin in SRAM_CLOCK_PINS):
                always_sinks["srams"] += 1
        elif is_hardened(cell):
            group = "hardened"
            if any(depth == 0 for _, _, depth in sinks.get(name, [])):
                always_sinks["hardened"] += 1
        elif GATE.match(cell):
            group = "clock_gates"
            depth = clock_entry[1] if clock_entry else None
            if depth is None:
                level = "none of the traced clocks"
                unclocked_gates.append(name)
            elif depth == 0:
                level = "the always-on tree"
                always_sinks["gates"] += 1
            else:
                level = f"the tree behind {depth} gate{'s' if depth > 1 else ''}"
            gate_levels[level] = gate_levels.get(level, 0) + 1
            enable = pins.get("GATE")
            if enable is not None:
                enable_nets.add(enable)
                enable_sources.add(enable_source(enable, connections, cells, pins_of))
        elif (BUFFER.match(cell) or INVERTER.match(cell)) and clock_entry is not None:
            if clock_entry[1] == 0:
                group = "always_buffers"
                always_buffer_cells[cell] = always_buffer_cells.get(cell, 0) + 1
            else:
                group = "gated_buffers"
                gated_buffer_cells[cell] = gated_buffer_cells.get(cell, 0) + 1
        elif FLOP.match(cell):
            if clock_entry is None:
                unclocked_flops.append(name)
                group = "gated_flops"
                kind = "off the traced clocks"
            elif clock_entry[1] == 0:
                group = "always_flops"
                kind = "clocked in every cycle"
                always_sinks["flops"] += 1
                entry = registers.setdefault(register_of(name), empty_power())
                add_power(entry, power)
            else:
                group = "gated_flops"
                kind = "behind a gate"
                busy_candidates.append((name, power[3]))
            flop_kinds.setdefault(cell, {}).setdefault(kind, 0)
            flop_kinds[cell][kind] += 1
        else:
            group = "other_logic"
            kind = next((label for label, pattern in PHYSICAL if pattern.match(cell)), "logic")
            add_power(other_kinds.setdefault(kind, empty_power()), power)

        if clock_entry is not None and group != "other_logic":
            clock_groups = by_clock.setdefault(clock_entry[0], {})
            clock_groups[group] = clock_groups.get(group, 0) + 1
        membership[name] = group
        add_power(groups[group], power)

    # Count gated flops that draw nearly an always-clocked flop's power
    always_powers = sorted(power[3] for name, (cell, power) in table.items() if membership[name] == "always_flops")
    threshold = always_powers[len(always_powers) // 2] / 2 if always_powers else math.inf
    busy = [total for _, total in busy_candidates if total >= threshold]

    counts = {
        "clock_gates": groups["clock_gates"]["count"],
        "gates_by_level": gate_levels,
        "enable_nets": len(enable_nets),
        "enable_sources_through_buffers": len(enable_sources),
        "gated_buffers": groups["gated_buffers"]["count"],
        "gated_buffers_by_cell": dict(sorted(gated_buffer_cells.items(), key=lambda item: -item[1])),
        "always_buffers": groups["always_buffers"]["count"],
        "always_buffers_by_cell": dict(sorted(always_buffer_cells.items(), key=lambda item: -item[1])),
        "always_tree_sinks": always_sinks,
        "flops_by_cell": flop_kinds,
        "flops_off_clocks": len(unclocked_flops),
        "gates_off_clocks": len(unclocked_gates),
        "other_logic_by_kind": other_kinds,
        "busy_gated_flops": {"count": len(busy), "total": sum(busy),
                             "threshold_uw": threshold * 1e3 if always_powers else None},
        "clock_nets": len(state),
        "instances_by_clock": by_clock,
        "stray_clock_loads": [
            {"instance": instance, "cell": cell, "pin": pin, "clock": clock}
            for instance, cell, pin, clock in sorted(stray)
        ],
    }
    ranked = sorted(registers.items(), key=lambda item: -item[1]["total"])
    register_list = [{"register": register, **figures} for register, figures in ranked]
    return groups, counts, register_list, membership, unclocked_flops


def total_of(groups):
    return {component: sum(group[component] for group in groups.values()) for component in COMPONENTS}


def table_total(table):
    total = {component: 0.0 for component in COMPONENTS}
    for _, power in table.values():
        for component, value in zip(COMPONENTS, power):
            total[component] += value
    return total


def differs(first, second):
    scale = max(abs(first), abs(second))
    return scale > 0 and abs(first - second) > TOLERANCE * scale


# Add the hardened blocks' own groups to the level's
def whole_block(groups, table, blocks):
    whole = {key: dict(value) for key, value in groups.items() if key != "hardened"}
    placed = {}
    for name, (cell, _) in table.items():
        if is_hardened(cell):
            placed[cell] = placed.get(cell, 0) + 1
    missing = sorted(set(placed) - set(blocks))
    if missing:
        raise InputError(f"no group report given for hardened cell {missing[0]} (use --block CELL=JSON)")
    for cell, count in placed.items():
        for key, figures in blocks[cell]["groups"].items():
            if key == "hardened":
                continue
            entry = whole.setdefault(key, empty_power())
            entry["count"] += count * figures["count"]
            for component in COMPONENTS:
                entry[component] += count * figures[component]
    return whole, placed


def read_block(text):
    cell, path = text.split("=", 1) if "=" in text else (None, text)
    if not os.path.isfile(path):
        raise InputError(f"no group report {path} for a hardened block")
    with open(path) as handle:
        try:
            data = json.load(handle)
        except json.JSONDecodeError as error:
            raise InputError(f"{path} is not JSON: {error}")
    if "groups" not in data:
        raise InputError(f"{path} has no groups")
    cell = cell or data.get("design")
    if not cell:
        raise InputError(f"{path} names no design; give the cell as CELL=JSON")
    return cell, data


def read_report(path):
    if not os.path.isfile(path):
        raise InputError(f"no sign-off report {path}")
    with open(path) as handle:
        try:
            figures = json.load(handle).get("figures", {})
        except json.JSONDecodeError as error:
            raise InputError(f"{path} is not JSON: {error}")
    needed = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"]
    absent = [name for name in needed if name not in figures]
    if absent:
        raise InputError(f"{path} lacks {', '.join(absent)}")
    return figures


def group_line(label, figures):
    return (f"  {label:<44} {figures['count']:>8} {figures['internal']:>9.3f} {figures['switching']:>9.3f}"
            f" {figures['leakage']:>9.4f} {figures['total']:>9.3f}")


def group_table(title, groups):
    lines = [title,
             f"  {'group':<44} {'count':>8} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9}"]
    for key, label in GROUPS:
        if key in groups and (key != "hardened" or groups[key]["count"]):
            lines.append(group_line(label, groups[key]))
    total = empty_power()
    for figures in groups.values():
        add_power(total, [figures[component] for component in COMPONENTS], figures["count"])
    lines.append(group_line("sum of groups", total))
    return lines


def text_report(result, top_registers):
    lines = [f"Workload power by group of {result['level']} (mW)", ""]
    lines += group_table("Groups of the level's own instances", result["groups"])
    lines.append(f"  table total {result['table_total']['total']:.4f} mW, sum of groups "
                 f"{result['group_total']['total']:.4f} mW")
    if "report_own_mw" in result:
        lines.append(f"  sign-off report {result['report_own_mw']:.4f} mW (internal, switching and leakage)")
    if "whole" in result:
        lines.append("")
        placed = ", ".join(f"{count} x {cell}" for cell, count in result["blocks_placed"].items())
        lines += group_table(f"Whole block: own instances plus {placed}", result["whole"])
        if "report_whole_mw" in result:
            lines.append(f"  sign-off report {result['report_whole_mw']:.4f} mW")
    counts = result["counts"]
    busy = counts["busy_gated_flops"]
    rows = [
        ("clock gates", counts["clock_gates"]),
        ("enable nets on GATE pins", counts["enable_nets"]),
        ("enable sources before buffers", counts["enable_sources_through_buffers"]),
        ("buffers behind gates", counts["gated_buffers"]),
        ("always-on buffers", counts["always_buffers"]),
        ("clock nets traced", counts["clock_nets"]),
        ("flops off the traced clocks", counts["flops_off_clocks"]),
    ]
    rows += [(f"gates on {level}", count) for level, count in counts["gates_by_level"].items()]
    rows += [(f"always-on clock pins of {kind}", count) for kind, count in counts["always_tree_sinks"].items()]
    if busy["threshold_uw"] is not None:
        rows.append(("gated flops above half a clocked one's power",
                     f"{busy['count']} ({busy['total']:.3f} mW, {busy['threshold_uw']:.2f} uW or more each)"))
    lines += ["", "Counts"] + [f"  {label:<40} {value}" for label, value in rows]
    lines += ["", "Always-on buffers by cell"]
    lines += [f"  {cell:<30} {count}" for cell, count in counts["always_buffers_by_cell"].items()]
    lines += ["", "Buffers behind gates by cell"]
    lines += [f"  {cell:<30} {count}" for cell, count in counts["gated_buffers_by_cell"].items()]
    lines += ["", "Other logic by kind"]
    lines += [f"  {kind:<30} {figures['count']:>8} {figures['total']:>9.3f} mW"
              for kind, figures in counts["other_logic_by_kind"].items()]
    lines += ["", "Flops by cell"]
    for cell, kinds in counts["flops_by_cell"].items():
        for kind, count in kinds.items():
            lines.append(f"  {cell:<30} {kind:<24} {count}")
    lines += ["", "Instances on the clock network by clock"]
    for clock, groups in counts["instances_by_clock"].items():
        listed = ", ".join(f"{key} {count}" for key, count in groups.items())
        lines.append(f"  {clock}: {listed}")
    if counts["stray_clock_loads"]:
        lines += ["", f"Other loads on clock nets ({len(counts['stray_clock_loads'])})"]
        lines += [f"  {entry['instance']} {entry['cell']} {entry['pin']} ({entry['clock']})"
                  for entry in counts["stray_clock_loads"][:20]]
    registers = result["always_registers"]
    lines += ["", f"Registers clocked in every cycle, largest {min(top_registers, len(registers))} "
              f"of {len(registers)}",
              f"  {'register':<52} {'flops':>6} {'total mW':>9}"]
    for entry in registers[:top_registers]:
        lines.append(f"  {entry['register']:<52} {entry['count']:>6} {entry['total']:>9.4f}")
    return "\n".join(lines) + "\n"


def write_tsv(path, result):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
        writer.writerow(["scope", "group", "count", "internal_mw", "switching_mw", "leakage_mw", "total_mw"])
        scopes = [("own", result["groups"])]
        if "whole" in result:
            scopes.append(("whole", result["whole"]))
        for scope, groups in scopes:
            for key, _ in GROUPS:
                if key in groups:
                    figures = groups[key]
                    writer.writerow([scope, key, figures["count"]]
                                    + [f"{figures[component]:.6f}" for component in COMPONENTS])


def main():
    parser = argparse.ArgumentParser(description="Workload power by clock group")
    parser.add_argument("--table", required=True, help="instance power table (tsv)")
    parser.add_argument("--layout", required=True, help="layout connectivity, DEF (.def) or flat netlist (.v)")
    parser.add_argument("--clock", action="append", help="clock port, repeatable (core_clk if none)")
    parser.add_argument("--level", help="name in the report (the table's folder if none)")
    parser.add_argument("--report", help="sign-off report.json to compare totals against")
    parser.add_argument("--block", action="append", default=[],
                        help="[CELL=]JSON: group report of a hardened block, for the whole-block table")
    parser.add_argument("--out", help="prefix of the .txt, .json and .tsv outputs")
    parser.add_argument("--instances", help="tsv of every instance with its group")
    parser.add_argument("--top-registers", type=int, default=20)
    args = parser.parse_args()
    clocks = args.clock or ["core_clk"]
    level = args.level or os.path.basename(os.path.dirname(os.path.dirname(os.path.abspath(args.table))))

    try:
        say(f"reading table {args.table}")
        table = read_table(args.table)
        say(f"{len(table)} instances in the table")
        say(f"reading layout {args.layout}")
        design, cells, connections, ports = read_layout(args.layout)
        say(f"{len(cells)} instances, {len(connections)} nets and {len(ports)} ports in the layout")
        groups, counts, registers, membership, unclocked = classify(table, cells, connections, ports, clocks)
        blocks = dict(read_block(text) for text in args.block)
        figures = read_report(args.report) if args.report else None
    except InputError as error:
        fail(str(error))

    result = {
        "level": level,
        "design": design,
        "table": os.path.abspath(args.table),
        "layout": os.path.abspath(args.layout),
        "clocks": clocks,
        "groups": groups,
        "group_total": total_of(groups),
        "table_total": table_total(table),
        "counts": counts,
        "always_registers": registers,
    }
    misses = []

    # Compare the groups with the table
    for component in COMPONENTS:
        if differs(result["group_total"][component], result["table_total"][component]):
            misses.append(f"{component} power of the groups {result['group_total'][component]:.4f} mW "
                          f"against {result['table_total'][component]:.4f} mW in the table")
    if differs(result["table_total"]["total"],
               sum(result["table_total"][component] for component in COMPONENTS[:3])):
        misses.append("the table's total column is not the sum of its internal, switching and leakage columns")
    say(f"table total {result['table_total']['total']:.4f} mW, sum of groups {result['group_total']['total']:.4f} mW")

    # Compare with the sign-off report
    if figures is not None:
        own = figures["internal_power_mw"] + figures["switching_power_mw"] + figures["leakage_power_mw"]
        result["report_own_mw"] = own
        say(f"sign-off report {own:.4f} mW in the level's own instances")
        if differs(own, result["group_total"]["total"]):
            misses.append(f"sum of groups {result['group_total']['total']:.4f} mW against {own:.4f} mW "
                          f"in the sign-off report")

    # Build the whole block
    if blocks or groups["hardened"]["count"]:
        try:
            whole, placed = whole_block(groups, table, blocks)
        except InputError as error:
            fail(str(error))
        result["whole"] = whole
        result["blocks_placed"] = placed
        whole_total = sum(entry["total"] for entry in whole.values())
        expected = result["table_total"]["total"] + sum(
            count * sum(entry["total"] for entry in blocks[cell]["groups"].values()) for cell, count in placed.items())
        say(f"whole block {whole_total:.4f} mW")
        if differs(whole_total, expected):
            misses.append(f"whole block {whole_total:.4f} mW against {expected:.4f} mW")
        if figures is not None:
            result["report_whole_mw"] = figures["power_mw"]
            say(f"sign-off report {figures['power_mw']:.4f} mW for the whole block")
            if differs(whole_total, figures["power_mw"]):
                misses.append(f"whole block {whole_total:.4f} mW against {figures['power_mw']:.4f} mW "
                              f"in the sign-off report")

    # Write the outputs
    report = text_report(result, args.top_registers)
    sys.stdout.write(report)
    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out + ".txt", "w") as handle:
            handle.write(report)
        with open(args.out + ".json", "w") as handle:
            json.dump(result, handle, indent=1)
        write_tsv(args.out + ".tsv", result)
        say(f"wrote {args.out}.txt, .json and .tsv")
    if args.instances:
        with open(args.instances, "w") as handle:
            handle.write("instance\tcell\tgroup\n")
            for name, group in sorted(membership.items()):
                handle.write(f"{name}\t{table[name][0]}\t{group}\n")

    # Give the verdict
    if unclocked:
        say(f"warning: {len(unclocked)} flops are on none of the traced clocks, first {unclocked[0]}")
    if counts["gates_off_clocks"]:
        say(f"warning: {counts['gates_off_clocks']} clock gates are on none of the traced clocks")
    if counts["stray_clock_loads"]:
        say(f"warning: {len(counts['stray_clock_loads'])} other loads on clock nets")
    for miss in misses:
        say(f"miss: {miss}")
    if misses:
        say("FAIL")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
