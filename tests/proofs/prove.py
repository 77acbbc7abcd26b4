"""Proofs of the mutant survivors"""
import argparse
import json
import re
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

TOOLS = ["yosys", "sby", "yosys-smtbmc", "z3"]
HERE = Path(__file__).resolve().parent


def fail(message):
    print("proofs: " + message)
    sys.exit(1)


# Replace a run of lines, found by their text
def replace_lines(text, line, old, new, what):
    lines = text.split("\n")
    stripped = [body.strip() for body in lines]
    found = [n + 1 for n in range(len(lines)) if stripped[n:n + len(old)] == old]
    if found != [line]:
        fail("%s: the lines '%s' are expected once, at line %d, and stand at lines %s" % (what, " / ".join(old), line, found))
    indent = lines[line - 1][:len(lines[line - 1]) - len(lines[line - 1].lstrip())]
    lines[line - 1:line - 1 + len(old)] = [indent + body for body in new]
    return "\n".join(lines)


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
                    fail("%s: the check at line %d has no else $error ending" % (name, n + 1))
            for k in range(n, end + 1):
                lines[k] = ""
            n = end
        n += 1
    return "\n".join(lines)


def run(command, log, timeout, cwd=None):
    with open(log, "w") as handle:
        try:
            return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return None


# List the registers and written memories of the original unit
def list_state(proof, folder, sources):
    script = "read_slang -D SYNTHESIS --compat vcs --ignore-assertions --top %s %s %s; hierarchy -top %s; proc; flatten; write_json state.json" % (
        proof["unit"], " ".join("-G %s=%s" % item for item in proof.get("parameters", {}).items()),
        " ".join(sources), proof["unit"])
    if run(["yosys", "-p", script], folder / "state.log", 300, cwd=folder) != 0:
        fail("yosys could not read %s, see %s" % (proof["unit"], folder / "state.log"))
    module = json.load(open(folder / "state.json"))["modules"][proof["unit"]]
    registers = set()
    written = set()
    for name, cell in module["cells"].items():
        if cell["type"] in ("$dff", "$adff", "$aldff", "$dffe", "$adffe", "$aldffe", "$sdff", "$sdffe", "$dlatch"):
            if "$driver$" not in name:
                fail("register cell %s of %s has no variable name" % (name, proof["unit"]))
            prefix, variable = name.split("$driver$")
            registers.add(prefix + variable)
        elif cell["type"] == "$memwr_v2":
            written.add(cell["parameters"]["MEMID"].lstrip("\\"))
    for name, memory in module.get("memories", {}).items():
        name = name.lstrip("\\")
        if name in written:
            offset = int(memory.get("start_offset", 0))
            registers.update("%s[%d]" % (name, offset + i) for i in range(int(memory["size"])))
    ports = [(name, port["direction"], len(port["bits"])) for name, port in module["ports"].items()]
    return sorted(registers), ports


def label(prefix, name):
    return prefix + "_" + re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")


# Write the miter of the original unit and its mutant
def write_miter(proof, name, registers, ports, path):
    unit = proof["unit"]
    parameters = proof.get("parameters", {})
    overrides = " #(%s)" % ", ".join(".%s(%s)" % item for item in parameters.items()) if parameters else ""
    differ = set(proof.get("differ", []))
    for register in differ:
        if register not in registers:
            fail("%s: %s is not a register of %s" % (name, register, unit))

    def width(bits):
        return "[%d:0] " % (bits - 1) if bits > 1 else ""

    inputs = [(port, bits) for port, direction, bits in ports if direction == "input"]
    outputs = [(port, bits) for port, direction, bits in ports if direction == "output"]
    if [port for port, direction, bits in ports if direction not in ("input", "output")]:
        fail("%s has a port that is neither input nor output" % unit)
    text = ["// Miter of %s and its mutant" % unit, "module miter ("]
    text.append(",\n".join("  input logic %s%s" % (width(bits), port) for port, bits in inputs))
    text.append(");")
    text.append("")
    text.append("  logic first = 1'b1;")
    for port, bits in outputs:
        text.append("  logic %soriginal_%s;" % (width(bits), port))
        text.append("  logic %smutant_%s;" % (width(bits), port))
    text.append("")
    for copy, module in (("original", unit), ("mutant", unit + "_mutant")):
        connections = ["    .%s(%s)" % (port, port) for port, bits in inputs]
        connections += ["    .%s(%s_%s)" % (port, copy, port) for port, bits in outputs]
        text.append("  %s%s %s (" % (module, overrides, copy))
        text.append(",\n".join(connections))
        text.append("  );")
        text.append("")
    text.append("  always_ff @(posedge clk) begin")
    text.append("    first <= 1'b0;")
    text.append("  end")
    text.append("")
    text.append("  // Start both copies in reset from one power-up state")
    text.append("  always_comb begin")
    text.append("    if (first) begin")
    text.append("      assume (!rst_n);")
    for register in registers:
        text.append("      assume (original.%s == mutant.%s);" % (register, register))
    text.append("    end")
    text.append("  end")
    text.append("")
    text.append("  // Compare every output in every cycle")
    text.append("  always_comb begin")
    for port, bits in outputs:
        text.append("    %s: assert (original_%s == mutant_%s);" % (label("output", port), port, port))
    text.append("  end")
    text.append("")
    text.append("  // Compare the registers that the mutation cannot change")
    text.append("  always_comb begin")
    for register in registers:
        if register not in differ:
            text.append("    %s: assert (original.%s == mutant.%s);" % (label("register", register), register, register))
    text.append("  end")
    text.append("")
    text.append("`include \"%s\"" % proof["checks"])
    text.append("")
    text.append("endmodule")
    path.write_text("\n".join(text) + "\n")


# Build the sources, the miter and the task of one run
def prepare(proof, name, change, rtl, folder, mode, depth, timeout):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    unit = proof["unit"]
    sources = []
    for source in proof["sources"]:
        path = rtl / source
        if not path.is_file():
            fail("%s: no %s, run make eco2-src" % (name, path))
        text = blank_checks(path.read_text(), source)
        (folder / source).write_text(text)
        sources.append(source)
        if source == proof["file"]:
            mutant = replace_lines(text, change["line"], change["text"], change["change"], "%s, %s" % (name, source))
            pattern = re.compile(r"^module %s\b" % unit, flags=re.M)
            if len(pattern.findall(mutant)) != 1:
                fail("%s: module %s is not declared once in %s" % (name, unit, source))
            mutant = pattern.sub("module %s_mutant" % unit, mutant)
            mutant_file = source.replace(".sv", "_mutant.sv")
            (folder / mutant_file).write_text(mutant)
    if proof["file"] not in proof["sources"]:
        fail("%s: %s is not among its sources" % (name, proof["file"]))
    checks = HERE / proof["checks"]
    if not checks.is_file():
        fail("%s: no %s" % (name, checks))
    shutil.copy(checks, folder / proof["checks"])
    registers, ports = list_state(proof, folder, sources)
    write_miter(proof, name, registers, ports, folder / "miter.sv")
    # Write the task. Memories are mapped to registers and z3 gets the whole unrolled problem at
    # each step, so that it can substitute the registers that the two copies hold equal; with
    # arrays or incremental solving the induction step does not finish. A fault run keeps only
    # the output comparisons, so that its counterexample is a changed output.
    files = sources + [mutant_file, "miter.sv"]
    task = [
        "[options]",
        "mode %s" % mode,
        "depth %d" % depth,
        "timeout %d" % timeout,
        "",
        "[engines]",
        "smtbmc --unroll --seed=1 z3 -- --noincr",
        "",
        "[script]",
        "read_slang -D SYNTHESIS --compat vcs --top miter %s" % " ".join(files),
        "memory_map",
        "prep -top miter",
    ] + ([] if mode == "prove" else [
        "chformal -assert -remove miter/c:* miter/c:output_* %d",
    ]) + [
        "",
        "[files]",
    ] + files + [proof["checks"]]
    (folder / "task.sby").write_text("\n".join(task) + "\n")
    return len(registers)


# Run one task and read its result
def solve(folder, timeout):
    started = time.time()
    code = run(["sby", "-f", "-j", "1", "task.sby"], folder / "sby.log", timeout + 60, cwd=folder)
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
    basecase = re.findall(r"(?:basecase|engine_0): ##\s+\S+\s+Checking assertions in step (\d+)", log)
    if "BMC failed!" in log and basecase:
        step = int(basecase[-1])
        failed = re.findall(r"Assert failed in miter: (\S+)", log)
        failed = failed[0] if failed else None
    return status, step, failed, seconds


# Prove that the survivor changes no output
def prove_survivor(name, proof, rtl, out):
    change = proof["survivor"]
    count = prepare(proof, name, change, rtl, out, "prove", proof["depth"], proof["timeout"])
    status, step, failed, seconds = solve(out, proof["timeout"])
    if status == "PASS":
        detail = "proved by %d-induction" % proof["depth"]
    else:
        detail = "status %s" % status
    if failed:
        detail += ", %s fails at step %d" % (failed, step)
    verdict = "PASS" if status == "PASS" else "FAIL"
    print("proof %s: %s, %d registers compared: %s, %s in %.0f s" % (
        name, change["mutant"], count, verdict, detail, seconds), flush=True)
    return verdict == "PASS"


# Show that a fault of the same signal changes an output
def show_fault(name, proof, rtl, out):
    change = proof["fault"]
    prepare(proof, name, change, rtl, out, "bmc", proof["fault_depth"], proof["timeout"])
    status, step, failed, seconds = solve(out, proof["timeout"])
    if status == "FAIL" and step is not None:
        verdict = "PASS"
        detail = "counterexample at step %d, %s" % (step, failed)
    else:
        verdict = "FAIL"
        detail = "status %s, no counterexample in %d steps" % (status, proof["fault_depth"])
    print("fault %s: %s: %s, %s in %.0f s" % (name, change["mutant"], verdict, detail, seconds), flush=True)
    return verdict == "PASS"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--case", choices=["survivor", "fault"], action="append")
    parser.add_argument("--lines", help="TOML of the changed lines' numbers in another copy of the RTL")
    parser.add_argument("proofs", nargs="*")
    args = parser.parse_args()

    # Check the tools and inputs
    for tool in TOOLS:
        if shutil.which(tool) is None:
            fail("%s is not installed" % tool)
    rtl = Path(args.rtl)
    if not rtl.is_dir():
        fail("no patched RTL in %s, run make eco2-src" % rtl)
    if not (HERE / "proofs.toml").is_file():
        fail("no %s" % (HERE / "proofs.toml"))
    config = tomllib.loads((HERE / "proofs.toml").read_text())

    # Take the line numbers of another copy, whose lines may stand elsewhere
    if args.lines:
        if not Path(args.lines).is_file():
            fail("no %s" % args.lines)
        for name, moved in tomllib.loads(Path(args.lines).read_text()).items():
            if name not in config:
                fail("%s: no proof named %s" % (args.lines, name))
            for case, entry in moved.items():
                if case not in ("survivor", "fault") or set(entry) != {"line"}:
                    fail("%s: %s.%s may give only a survivor's or a fault's line" % (args.lines, name, case))
                config[name][case]["line"] = entry["line"]
    names = args.proofs or list(config)
    for name in names:
        if name not in config:
            fail("no proof named %s" % name)
    cases = args.case or ["survivor", "fault"]

    # Run the proofs one after another
    results = []
    for name in names:
        out = Path(args.out) / name
        if "survivor" in cases:
            results.append(prove_survivor(name, config[name], rtl, out / "survivor"))
        if "fault" in cases:
            results.append(show_fault(name, config[name], rtl, out / "fault"))
    print("proofs: %d of %d runs as required" % (sum(results), len(results)))
    sys.exit(0 if all(results) else 1)


main()
