"""Proofs of the low-power derivative"""
import argparse
import concurrent.futures
import json
import re
import shutil
import subprocess
import sys
import threading
import time
import tomllib
from pathlib import Path

TOOLS = ["yosys", "sby", "yosys-smtbmc", "z3"]
HERE = Path(__file__).resolve().parent
MACRO = "RM_IHPSG13_1P_256x64_c2_bm_bist"
MACRO_MODEL = "sram_macro.sv"
GATE = "t1_clock_gate"
GATE_MODEL = "clock_gate.v"
FAULT_ENGINE = "abc bmc3"
MAX_JOBS = 6
REFERENCES = {"release": "release 1.1.1", "derivative": "the derivative's own copy"}
FLOP_TYPES = ("$dff", "$adff", "$aldff", "$dffe", "$adffe", "$aldffe", "$sdff", "$sdffe", "$sdffce", "$dlatch")
print_lock = threading.Lock()


class ProofError(Exception):
    pass


def say(message):
    with print_lock:
        print(message, flush=True)


def run(command, log, timeout, cwd=None):
    with open(log, "w") as handle:
        try:
            return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return None


# Read which sources a proof takes its reference copy from
def reference(proof, name):
    side = proof.get("original", "release")
    if side not in REFERENCES:
        raise ProofError("%s: original is %s, and only %s are known" % (name, side, " or ".join(sorted(REFERENCES))))
    return side


# Replace a run of lines, found by their text, which must stand exactly once
def replace_lines(text, old, new, what):
    lines = text.split("\n")
    stripped = [body.strip() for body in lines]
    found = [n for n in range(len(lines)) if stripped[n:n + len(old)] == old]
    if len(found) != 1:
        raise ProofError("%s: the lines '%s' are expected once and stand at lines %s" % (
            what, " / ".join(old), [n + 1 for n in found]))
    line = found[0]
    indent = lines[line][:len(lines[line]) - len(lines[line].lstrip())]
    lines[line:line + len(old)] = [indent + body for body in new]
    return "\n".join(lines), line + 1


# Blank the simulator checks, which the formal frontend does not read, and keep the line numbers
def blank_checks(text, name):
    lines = text.split("\n")
    n = 0
    while n < len(lines):
        if lines[n].strip().startswith("assert property"):
            end = n
            while not (lines[end].strip().startswith("else $error(") and lines[end].rstrip().endswith(");")):
                end += 1
                if end >= len(lines) or end > n + 4:
                    raise ProofError("%s: the check at line %d has no else $error ending" % (name, n + 1))
            for k in range(n, end + 1):
                lines[k] = ""
            n = end
        n += 1
    return "\n".join(lines)


# Give every module of the derivative's copy a suffix, so that both versions elaborate side by side
def rename_modules(text, names):
    if not names:
        return text
    pattern = re.compile(r"\b(%s)\b" % "|".join(re.escape(name) for name in sorted(names)))
    return pattern.sub(lambda match: match.group(1) + "_lp", text)


def module_names(text):
    return re.findall(r"^\s*module\s+(\w+)", text, flags=re.M)


def label(prefix, name):
    return prefix + "_" + re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")


def width(bits):
    return "[%d:0] " % (bits - 1) if bits > 1 else ""


# Copy one version's sources into the run folder
def copy_sources(proof, name, side, rtl, folder, fault):
    files = []
    renamed = set()
    texts = {}
    sources = proof["sources"] if side == "original" else proof.get("derivative_sources", proof["sources"])
    for source in sources:
        path = rtl / source
        if not path.is_file():
            raise ProofError("%s: no %s" % (name, path))
        texts[source] = blank_checks(path.read_text(), "%s %s" % (side, source))
        if side == "derivative":
            renamed.update(module_names(texts[source]))
    changed_line = None
    if fault is not None:
        if fault["file"] not in texts:
            raise ProofError("%s: the fault's file %s is not among the sources" % (name, fault["file"]))
        texts[fault["file"]], changed_line = replace_lines(texts[fault["file"]], fault["text"], fault["change"],
                                                           "%s, fault in %s" % (name, fault["file"]))
    for source, text in texts.items():
        target = "%s_%s" % (side, source)
        (folder / target).write_text(rename_modules(text, renamed))
        files.append(target)
    return files, changed_line


# List one version's registers and ports, and its undriven nets
def read_unit(proof, name, side, files, folder):
    top = proof["unit"] + ("_lp" if side == "derivative" else "")
    parameters = " ".join("-G %s=%s" % item for item in proof.get("parameters", {}).items())
    models = [MACRO_MODEL]
    script = "; ".join([
        "read_verilog -sv %s" % GATE_MODEL,
        "read_slang -D SYNTHESIS --compat vcs --ignore-assertions --top %s %s %s" % (top, parameters, " ".join(files + models)),
        "hierarchy -top %s" % top,
        "proc",
        "flatten",
        "check",
        "write_json %s_state.json" % side,
    ])
    log = folder / ("%s_state.log" % side)
    if run(["yosys", "-p", script], log, 600, cwd=folder) != 0:
        raise ProofError("%s: yosys could not read the %s %s, see %s" % (name, side, proof["unit"], log))
    module = json.load(open(folder / ("%s_state.json" % side)))["modules"][top]
    registers = {}
    written = set()
    for cell_name, cell in module["cells"].items():
        if cell["type"] in FLOP_TYPES:
            if "$driver$" not in cell_name:
                raise ProofError("%s: register cell %s of the %s %s has no variable name" % (name, cell_name, side, proof["unit"]))
            prefix, variable = cell_name.split("$driver$")
            registers[prefix + variable] = registers.get(prefix + variable, 0) + int(cell["parameters"]["WIDTH"], 2)
        elif cell["type"] == "$memwr_v2":
            written.add(cell["parameters"]["MEMID"].lstrip("\\"))
    for memory_name, memory in module.get("memories", {}).items():
        memory_name = memory_name.lstrip("\\")
        if memory_name in written:
            offset = int(memory.get("start_offset", 0))
            for i in range(int(memory["size"])):
                registers["%s[%d]" % (memory_name, offset + i)] = int(memory["width"])
    ports = {port: (data["direction"], len(data["bits"])) for port, data in module["ports"].items()}
    undriven = re.findall(r"Wire \S+?\\(\S+) is used but has no driver", log.read_text())
    gates = [cell_name for cell_name, cell in module["cells"].items() if cell["type"] in (GATE, "\\" + GATE)]
    return registers, ports, undriven, gates


# Write the miter of the reference unit and the derivative's
def write_miter(proof, name, original, derivative, path):
    unit = proof["unit"]
    against = REFERENCES[reference(proof, name)]
    clock = proof.get("clock", "clk")
    reset = proof.get("reset", "rst_n")
    parameters = proof.get("parameters", {})
    overrides = " #(%s)" % ", ".join(".%s(%s)" % item for item in parameters.items()) if parameters else ""
    valid = proof.get("valid", {})
    constants = proof.get("constants", {})
    differ = proof.get("differ", [])
    macros = proof.get("macros", [])
    original_registers, original_ports = original[0], original[1]
    derivative_registers, derivative_ports = derivative[0], derivative[1]

    # Check the ports and the lists of the configuration
    tied = proof.get("tie", {})
    added = {port: data for port, data in derivative_ports.items() if port not in original_ports}
    if sorted(added) != sorted(tied) or any(direction != "input" for direction, bits in added.values()):
        raise ProofError("%s: the derivative's %s adds the ports %s and the proof ties %s" % (name, unit, sorted(added), sorted(tied)))
    if original_ports != {port: data for port, data in derivative_ports.items() if port not in added}:
        raise ProofError("%s: the ports of the two versions of %s differ" % (name, unit))
    ports = original_ports
    if ports.get(clock, ("", 0))[0] != "input" or ports.get(reset, ("", 0))[0] != "input":
        raise ProofError("%s: %s has no input %s or %s" % (name, unit, clock, reset))
    for port, qualifier in valid.items():
        if port not in ports or qualifier not in ports:
            raise ProofError("%s: %s or its qualifier %s is not a port of %s" % (name, port, qualifier, unit))
        if ports[port][1] % ports[qualifier][1] != 0:
            raise ProofError("%s: %s has no whole element for each bit of %s" % (name, port, qualifier))
        if qualifier in valid:
            raise ProofError("%s: the qualifier %s has a qualifier of its own" % (name, qualifier))
    for port in constants:
        if ports.get(port, ("", 0))[0] != "input":
            raise ProofError("%s: %s is not an input of %s" % (name, port, unit))
    common = sorted(set(original_registers) & set(derivative_registers))
    for pattern in differ:
        if not any(re.fullmatch(pattern, register) for register in common):
            raise ProofError("%s: the pattern %s of differ matches no register of both versions" % (name, pattern))
    compared = [register for register in common if not any(re.fullmatch(pattern, register) for pattern in differ)]

    inputs = [(port, bits) for port, (direction, bits) in ports.items() if direction == "input"]
    outputs = [(port, bits) for port, (direction, bits) in ports.items() if direction == "output"]
    if len(inputs) + len(outputs) != len(ports):
        raise ProofError("%s: %s has a port that is neither input nor output" % (name, unit))
    free = [(port, bits) for port, bits in inputs if port in valid]

    def element(port, qualifier, copy):
        bits = ports[port][1] // ports[qualifier][1]
        source = qualifier if ports[qualifier][0] == "input" else "%s_%s" % (copy, qualifier)
        return bits, source

    text = ["// Miter of %s in the derivative and in %s" % (unit, against), "module miter ("]
    text.append(",\n".join(["  input logic %s%s" % (width(bits), port) for port, bits in inputs]
                           + ["  input logic %s%s_invalid" % (width(bits), port) for port, bits in free]
                           + ["  input logic [63:0] read_data_%d" % number for number in range(len(macros))]))
    text.append(");")
    text.append("")
    text.append("  logic first = 1'b1;")
    for port, bits in outputs:
        text.append("  logic %soriginal_%s;" % (width(bits), port))
        text.append("  logic %sderivative_%s;" % (width(bits), port))
    for port, bits in free:
        text.append("  logic %sderivative_%s;" % (width(bits), port))
    text.append("")

    # Feed the derivative the shared value of an input where it is valid, and a free one elsewhere
    if free:
        text.append("  // Give the derivative its own values of the inputs outside their valid cycles")
        text.append("  always_comb begin")
        for port, bits in free:
            qualifier = valid[port]
            size, source = element(port, qualifier, "original")
            for i in range(ports[qualifier][1]):
                part = "[%d:%d]" % (size * i + size - 1, size * i) if ports[qualifier][1] > 1 else ""
                select = "[%d]" % i if ports[qualifier][1] > 1 else ""
                text.append("    derivative_%s%s = %s%s ? %s%s : %s_invalid%s;" % (
                    port, part, source, select, port, part, port, part))
        text.append("  end")
        text.append("")

    for copy, module in (("original", unit), ("derivative", unit + "_lp")):
        connections = []
        for port, bits in inputs:
            value = "derivative_%s" % port if copy == "derivative" and port in valid else port
            connections.append("    .%s(%s)" % (port, value))
        if copy == "derivative":
            connections += ["    .%s(%s)" % item for item in tied.items()]
        connections += ["    .%s(%s_%s)" % (port, copy, port) for port, bits in outputs]
        text.append("  %s%s %s (" % (module, overrides, copy))
        text.append(",\n".join(connections))
        text.append("  );")
        text.append("")
    text.append("  always_ff @(posedge %s) begin" % clock)
    text.append("    first <= 1'b0;")
    text.append("  end")
    text.append("")
    text.append("  // Start both copies in reset from one power-up state")
    text.append("  always_comb begin")
    text.append("    if (first) begin")
    text.append("      assume (!%s);" % reset)
    for register in common:
        text.append("      assume (original.%s == derivative.%s);" % (register, register))
    text.append("    end")
    text.append("  end")
    text.append("")
    if constants:
        text.append("  // Hold the test inputs in function mode")
        text.append("  always_comb begin")
        for port, value in constants.items():
            text.append("    %s: assume (%s == %s);" % (label("constant", port), port, value))
        text.append("  end")
        text.append("")

    # Cut out the SRAM macros
    for number, macro in enumerate(macros):
        original_pin = "original.%s." % macro
        derivative_pin = "derivative.%s." % macro
        text.append("  // Drive the read data of %s in both copies, changed only after a read" % macro)
        text.append("  logic [63:0] read_data_before_%d;" % number)
        text.append("  logic        read_before_%d;" % number)
        text.append("")
        text.append("  assign %sread_data = read_data_%d;" % (original_pin, number))
        text.append("  assign %sread_data = read_data_%d;" % (derivative_pin, number))
        text.append("")
        text.append("  always_ff @(posedge %s) begin" % clock)
        text.append("    read_data_before_%d <= read_data_%d;" % (number, number))
        text.append("    read_before_%d <= %sA_MEN && %sA_REN;" % (number, original_pin, original_pin))
        text.append("  end")
        text.append("")
        text.append("  always_comb begin")
        text.append("    if (!first && !read_before_%d) begin" % number)
        text.append("      %s: assume (read_data_%d == read_data_before_%d);" % (label("held", macro), number, number))
        text.append("    end")
        text.append("  end")
        text.append("")
        text.append("  // Compare the pins of %s" % macro)
        text.append("  always_comb begin")
        for pin in ("A_MEN", "A_DLY", "A_BIST_EN", "A_BIST_MEN"):
            text.append("    %s: assert (%s%s == %s%s);" % (label("macro", macro + "_" + pin), original_pin, pin, derivative_pin, pin))
        text.append("    if (%sA_MEN) begin" % original_pin)
        for pin in ("A_WEN", "A_REN", "A_ADDR"):
            text.append("      %s: assert (%s%s == %s%s);" % (label("macro", macro + "_" + pin), original_pin, pin, derivative_pin, pin))
        text.append("    end")
        text.append("    if (%sA_MEN && %sA_WEN) begin" % (original_pin, original_pin))
        text.append("      %s: assert (%sA_BM == %sA_BM);" % (label("macro", macro + "_A_BM"), original_pin, derivative_pin))
        text.append("      %s: assert ((%sA_DIN & %sA_BM) == (%sA_DIN & %sA_BM));" % (
            label("macro", macro + "_A_DIN"), original_pin, original_pin, derivative_pin, derivative_pin))
        text.append("    end")
        text.append("  end")
        text.append("")

    text.append("  // Compare every output in its valid cycles")
    text.append("  always_comb begin")
    for port, bits in outputs:
        if port in valid:
            qualifier = valid[port]
            size, source = element(port, qualifier, "original")
            for i in range(ports[qualifier][1]):
                part = "[%d:%d]" % (size * i + size - 1, size * i) if ports[qualifier][1] > 1 else ""
                select = "[%d]" % i if ports[qualifier][1] > 1 else ""
                suffix = "_%d" % i if ports[qualifier][1] > 1 else ""
                text.append("    if (%s%s) begin" % (source, select))
                text.append("      %s: assert (original_%s%s == derivative_%s%s);" % (
                    label("output", port + suffix), port, part, port, part))
                text.append("    end")
        else:
            text.append("    %s: assert (original_%s == derivative_%s);" % (label("output", port), port, port))
    text.append("  end")
    text.append("")
    text.append("  // Compare the registers that both versions load alike")
    text.append("  always_comb begin")
    text.append("    if (!first) begin")
    for register in compared:
        text.append("      %s: assert (original.%s == derivative.%s);" % (label("register", register), register, register))
    text.append("    end")
    text.append("  end")
    text.append("")
    if proof.get("checks"):
        text.append("`include \"%s\"" % proof["checks"])
        text.append("")
    text.append("endmodule")
    path.write_text("\n".join(text) + "\n")
    return len(common), len(compared)


# Read a signal of an RTLIL module as a list of bits, lowest first
def signal_bits(text, widths):
    tokens = text.replace("{", " { ").replace("}", " } ").split()
    position = 0

    def parse():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "{":
            parts = []
            while tokens[position] != "}":
                parts.append(parse())
            position += 1
            bits = []
            for part in reversed(parts):
                bits += part
            return bits
        if re.fullmatch(r"\d+'[01xzm-]*", token):
            size, value = token.split("'")
            return [("constant", bit) for bit in reversed(value)] if int(size) else []
        if re.fullmatch(r"-?\d+", token):
            return [("constant", bit) for bit in reversed(format(int(token) & 0xFFFFFFFF, "032b"))]
        if token not in widths:
            raise ProofError("the model names an unknown wire %s" % token)
        low, high = 0, widths[token] - 1
        if position < len(tokens) and tokens[position].startswith("["):
            select = tokens[position].strip("[]").split(":")
            position += 1
            high = int(select[0])
            low = int(select[-1])
        return [(token, index) for index in range(low, high + 1)]

    bits = []
    while position < len(tokens):
        bits += parse()
    return bits


# Split a module connection into its two signals
def split_connection(body):
    tokens = body.replace("{", " { ").replace("}", " } ").split()
    depth = 0
    for n, token in enumerate(tokens):
        depth += (token == "{") - (token == "}")
        if depth == 0 and n + 1 < len(tokens) and not tokens[n + 1].startswith("["):
            return " ".join(tokens[:n + 1]), " ".join(tokens[n + 1:])
    raise ProofError("cannot split the connection %s" % body)


def logic_cell(kind, name, ports, widths=1):
    lines = ["  cell %s %s" % (kind, name)]
    for pin in sorted(ports):
        if pin in ("A", "B"):
            lines += ["    parameter \\%s_SIGNED 0" % pin, "    parameter \\%s_WIDTH %d" % (pin, widths)]
    lines.append("    parameter \\Y_WIDTH %d" % widths)
    lines += ["    connect \\%s %s" % (pin, ports[pin]) for pin in sorted(ports)]
    lines.append("  end")
    return lines


# Turn the registers behind each branch gate into registers that load when the gate's enable is high.
# This is the latch-based gate's behaviour: a flop behind it sees an edge exactly when the
# enable or scan_en stood high ahead of that edge.
def open_gates(model, top, notes):
    lines = model.split("\n")
    begin = lines.index("module \\%s" % top)
    finish = begin + lines[begin:].index("end")
    widths = {}
    for line in lines[begin:finish]:
        words = line.split()
        if words[:1] == ["wire"]:
            if "offset" in words or "upto" in words:
                raise ProofError("the model has a wire with an offset or a reversed range: %s" % line.strip())
            widths[words[-1]] = int(words[words.index("width") + 1]) if "width" in words else 1

    # Join the bits that the module connects directly
    parent = {}

    def find(bit):
        while parent.get(bit, bit) != bit:
            bit = parent[bit]
        return bit

    cells = []
    cell = None
    for number in range(begin, finish):
        line = lines[number]
        words = line.split()
        if line.startswith("  cell "):
            cell = {"type": words[1], "name": words[2], "start": number, "ports": {}, "parameters": {}}
        elif cell is not None and line.startswith("    connect "):
            cell["ports"][words[1]] = (number, " ".join(words[2:]))
        elif cell is not None and line.startswith("    parameter "):
            cell["parameters"][words[1]] = number
        elif cell is not None and line == "  end":
            cell["end"] = number
            cells.append(cell)
            cell = None
        elif cell is None and line.startswith("  connect "):
            left, right = split_connection(line[len("  connect "):])
            for a, b in zip(signal_bits(left, widths), signal_bits(right, widths)):
                a, b = find(a), find(b)
                if a != b:
                    if a[0] == "constant":
                        a, b = b, a
                    parent[a] = b

    def one_bit(signal):
        bits = signal_bits(signal, widths)
        if len(bits) != 1:
            raise ProofError("a clock pin carries %d bits: %s" % (len(bits), signal))
        return find(bits[0])

    gates = [cell for cell in cells if cell["type"] == "\\" + GATE]
    added = []
    replace = {}
    insert = {}
    remove = set()
    count = 0
    for number, gate in enumerate(gates):
        ports = {pin: signal for pin, (line, signal) in gate["ports"].items()}
        gated = one_bit(ports["\\gated_clk"])
        enable = "$gate_enable_%d" % number
        added += ["  wire %s" % enable]
        added += logic_cell("$or", "$gate_or_%d" % number, {"A": ports["\\enable"], "B": ports["\\scan_en"], "Y": enable})
        added += ["  connect %s %s" % (ports["\\gated_clk"], ports["\\clk"])]
        remove.update(range(gate["start"], gate["end"] + 1))
        loaded = 0
        for cell in cells:
            if cell is gate:
                continue
            touched = [pin for pin, (line, signal) in cell["ports"].items()
                       if any(find(bit) == gated for bit in signal_bits(signal, widths))]
            if not touched:
                continue
            kind = cell["type"]
            if touched != ["\\CLK"]:
                raise ProofError("the %s cell %s takes the gated clock of %s on %s" % (kind, cell["name"], gate["name"], touched))
            if kind in ("$dff", "$adff", "$aldff", "$dffsr"):
                replace[cell["start"]] = "  cell %se %s" % (kind, cell["name"])
                insert[cell["parameters"]["\\CLK_POLARITY"]] = "    parameter \\EN_POLARITY 1'1"
                insert[cell["ports"]["\\CLK"][0]] = "    connect \\EN %s" % enable
            elif kind in ("$dffe", "$adffe", "$aldffe", "$dffsre"):
                line, own = cell["ports"]["\\EN"]
                both = "$gate_and_%d_%d" % (number, loaded)
                if lines[cell["parameters"]["\\EN_POLARITY"]].split()[-1] != "1'1":
                    inverted = "$gate_not_%d_%d" % (number, loaded)
                    added += ["  wire %s" % inverted] + logic_cell("$not", inverted + "_cell", {"A": own, "Y": inverted})
                    own = inverted
                added += ["  wire %s" % both] + logic_cell("$and", both + "_cell", {"A": own, "B": enable, "Y": both})
                replace[line] = "    connect \\EN %s" % both
                replace[cell["parameters"]["\\EN_POLARITY"]] = "    parameter \\EN_POLARITY 1'1"
            else:
                raise ProofError("a %s cell %s sits behind the clock gate %s" % (kind, cell["name"], gate["name"]))
            loaded += 1
        if loaded == 0:
            raise ProofError("the clock gate %s drives no register" % gate["name"])
        notes.append("%s: %d register cells load only while %s is high" % (gate["name"], loaded, ports["\\enable"]))
        count += loaded

    # Rewrite the module, with the new wires declared ahead of their first use
    wires = [line for line in added if line.startswith("  wire ")]
    others = [line for line in added if not line.startswith("  wire ")]
    result = []
    for number, line in enumerate(lines):
        if number in remove:
            continue
        if number == finish:
            result += others
        result.append(replace.get(number, line))
        if number == begin:
            result += wires
        if number in insert:
            result.append(insert[number])
    return "\n".join(result), count


# Build the miter, its model and the task of one run
def prepare(proof, name, original_rtl, derivative_rtl, folder, mode, fault):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    for model in (MACRO_MODEL, GATE_MODEL):
        shutil.copy(HERE / model, folder / model)
    if proof.get("checks"):
        if not (HERE / proof["checks"]).is_file():
            raise ProofError("%s: no %s" % (name, HERE / proof["checks"]))
        shutil.copy(HERE / proof["checks"], folder / proof["checks"])
    reference_rtl = derivative_rtl if reference(proof, name) == "derivative" else original_rtl
    original_files, _ = copy_sources(proof, name, "original", reference_rtl, folder, None)
    derivative_files, changed_line = copy_sources(proof, name, "derivative", derivative_rtl, folder, fault)
    original = read_unit(proof, name, "original", original_files, folder)
    derivative = read_unit(proof, name, "derivative", derivative_files, folder)
    if original[3]:
        raise ProofError("%s: the reference %s from %s has clock gates %s, which the proof does not model" % (
            name, proof["unit"], REFERENCES[reference(proof, name)], original[3]))
    common, compared = write_miter(proof, name, original, derivative, folder / "miter.sv")

    # Flatten the miter and check that every net has a driver
    script = "; ".join([
        "read_verilog -sv %s" % GATE_MODEL,
        "read_slang -D SYNTHESIS --compat vcs --top miter %s" % " ".join(original_files + derivative_files + [MACRO_MODEL, "miter.sv"]),
        "hierarchy -top miter",
        "proc",
        "flatten",
        "memory -nomap",
        "memory_map",
        "opt_clean",
        "check",
        "write_rtlil flat.il",
    ])
    log = folder / "flat.log"
    if run(["yosys", "-p", script], log, 900, cwd=folder) != 0:
        raise ProofError("%s: yosys could not build the miter, see %s" % (name, log))
    undriven = re.findall(r"Wire \\?miter\.\\?(\S+) is used but has no driver", log.read_text())
    if undriven:
        raise ProofError("%s: nets without a driver: %s" % (name, ", ".join(undriven[:8])))
    notes = []
    model = (folder / "flat.il").read_text()
    gated = 0
    if derivative[3]:
        model, gated = open_gates(model, "miter", notes)
    (folder / "model.il").write_text(model)

    # Write the task. z3 gets the whole unrolled problem at each step, as in the survivor
    # proofs. A fault run keeps only the comparisons of outputs and macro pins, so that its
    # counterexample is a changed output, and runs on the bit-level BMC. A fault marked
    # compare = "all" keeps every comparison of the proof, for a change whose first changed
    # output lies deeper than the BMC reaches.
    engine = "smtbmc --unroll --seed=1 z3 -- --noincr" if mode == "prove" else FAULT_ENGINE
    task = [
        "[options]",
        "mode %s" % mode,
        "depth %d" % (proof["depth"] if mode == "prove" else proof["fault_depth"]),
        "timeout %d" % proof["timeout"],
        "",
        "[engines]",
        engine,
        "",
        "[script]",
        "read_rtlil model.il",
        "prep -top miter",
    ] + ([] if mode == "prove" or fault.get("compare") == "all" else [
        "chformal -assert -remove miter/c:* miter/c:output_* miter/c:macro_* %u %d",
    ]) + [
        "",
        "[files]",
        "model.il",
    ]
    (folder / "task.sby").write_text("\n".join(task) + "\n")
    return {"common": common, "compared": compared, "gated": gated, "notes": notes, "line": changed_line}


# Run one task and read its result
def solve(folder, timeout):
    started = time.time()
    code = run(["sby", "-f", "-j", "1", "task.sby"], folder / "sby.log", timeout + 120, cwd=folder)
    seconds = time.time() - started
    status_file = folder / "task" / "status"
    if code is None:
        return "TIMEOUT", None, None, seconds
    if not status_file.is_file():
        return "ERROR", None, None, seconds
    status = status_file.read_text().split()
    status = status[0] if status else "ERROR"
    step = None
    failed = None
    log = (folder / "sby.log").read_text()
    if "timeout" in log.lower() and status not in ("PASS", "FAIL"):
        status = "TIMEOUT"
    found = re.findall(r"summary:\s+failed assertion miter\.(\S+) at \S+ step (\d+)", log)
    if found:
        failed, step = found[0][0], int(found[0][1])
    return status, step, failed, seconds


# Prove the derivative's unit equal to its reference
def prove_unit(name, proof, original_rtl, derivative_rtl, out):
    say("proof %s: started, %s against %s by %d-induction" % (
        name, proof["unit"], REFERENCES[reference(proof, name)], proof["depth"]))
    try:
        facts = prepare(proof, name, original_rtl, derivative_rtl, out, "prove", None)
    except ProofError as error:
        say("proof %s: FAIL, %s" % (name, error))
        return False
    status, step, failed, seconds = solve(out, proof["timeout"])
    if status == "PASS":
        detail = "proved by %d-induction" % proof["depth"]
    else:
        detail = "status %s" % status
    if failed:
        detail += ", %s fails at step %d" % (failed, step)
    verdict = "PASS" if status == "PASS" else "FAIL"
    gated = ", %d behind branch gates" % facts["gated"] if facts["gated"] else ""
    say("proof %s: %s, %d registers in both versions, %d compared%s: %s, %s in %.0f s" % (
        name, proof["unit"], facts["common"], facts["compared"], gated, verdict, detail, seconds))
    return verdict == "PASS"


# Show that a planted wrong enable changes an output
def show_fault(name, proof, original_rtl, derivative_rtl, out, fault):
    proof = dict(proof, **{key: fault[key] for key in ("fault_depth", "timeout") if key in fault})
    say("fault %s: started, %s" % (name, fault["what"]))
    try:
        facts = prepare(proof, name, original_rtl, derivative_rtl, out, "bmc", fault)
    except ProofError as error:
        say("fault %s: FAIL, %s" % (name, error))
        return False
    status, step, failed, seconds = solve(out, proof["timeout"])
    if status == "FAIL" and step is not None and failed is not None:
        verdict = "PASS"
        detail = "counterexample at step %d, %s" % (step, failed)
    else:
        verdict = "FAIL"
        detail = "status %s, no counterexample in %d steps" % (status, proof["fault_depth"])
    say("fault %s: %s (%s line %d): %s, %s in %.0f s" % (
        name, fault["what"], fault["file"], facts["line"], verdict, detail, seconds))
    return verdict == "PASS"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--original", required=True, help="release 1.1.1's RTL")
    parser.add_argument("--derivative", required=True, help="the derivative's RTL")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=MAX_JOBS)
    parser.add_argument("--case", choices=["proof", "fault"], action="append")
    parser.add_argument("proofs", nargs="*")
    args = parser.parse_args()

    # Check the tools and inputs
    for tool in TOOLS:
        if shutil.which(tool) is None:
            print("prove-lp: %s is not installed" % tool)
            sys.exit(1)
    original_rtl = Path(args.original)
    derivative_rtl = Path(args.derivative)
    for folder in (original_rtl, derivative_rtl):
        if not folder.is_dir():
            print("prove-lp: no RTL in %s" % folder)
            sys.exit(1)
    config = tomllib.loads((HERE / "proofs_lp.toml").read_text())
    names = args.proofs or list(config)
    for name in names:
        if name not in config:
            print("prove-lp: no proof named %s" % name)
            sys.exit(1)
        if not config[name].get("fault"):
            print("prove-lp: %s has no planted fault" % name)
            sys.exit(1)
        try:
            reference(config[name], name)
        except ProofError as error:
            print("prove-lp: %s" % error)
            sys.exit(1)
    cases = args.case or ["proof", "fault"]
    jobs = max(1, min(args.jobs, MAX_JOBS))

    # Queue the slowest runs first, since each takes one core
    runs = []
    for name in names:
        out = Path(args.out).resolve() / name
        if "proof" in cases:
            runs.append((config[name].get("weight", 1), "proof", prove_unit, name, out / "proof", ()))
        if "fault" in cases:
            for number, fault in enumerate(config[name]["fault"]):
                weight = fault.get("weight", config[name].get("weight", 1))
                runs.append((weight, "fault", show_fault, name, out / ("fault%d" % (number + 1)), (fault,)))
    runs.sort(key=lambda run: -run[0])
    print("prove-lp: %d runs of %d units, %d at a time with one solver thread each, release 1.1.1 from %s, the derivative from %s" % (
        len(runs), len(names), jobs, original_rtl, derivative_rtl), flush=True)
    started = time.time()
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [(kind, pool.submit(job, name, config[name], original_rtl.resolve(), derivative_rtl.resolve(), out, *extra))
                   for weight, kind, job, name, out, extra in runs]
        results = [(kind, future.result()) for kind, future in futures]
    proofs = [passed for kind, passed in results if kind == "proof"]
    faults = [passed for kind, passed in results if kind == "fault"]
    print("prove-lp: %d of %d proofs passed, %d of %d faults caught, in %.0f s" % (
        sum(proofs), len(proofs), sum(faults), len(faults), time.time() - started), flush=True)
    sys.exit(0 if all(passed for kind, passed in results) else 1)


main()
