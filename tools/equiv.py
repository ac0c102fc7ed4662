#!/usr/bin/env python3
import argparse
import importlib.util
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Exit codes of eqcheck
VERDICTS = {0: "equivalent", 1: "not equivalent", 2: "no answer", 3: "netlist refused",
            4: "job, library or reference refused", 5: "the checker could not run"}

# Findings of the reference that an x of the RTL can hide behind
X_FINDINGS = {"x", "undriven", "full_case", "parallel_case", "z"}


def fail(message):
    print(f"equiv: FAIL: {message}", flush=True)
    sys.exit(1)


class GateCopyRefused(Exception):
    """A clock-gate copy that the step cannot fold, so the netlist is refused."""


def say(message):
    print(f"equiv: {message}", flush=True)


def tool(name, default):
    return os.environ.get(name, default).split()


def flow_settings(level):
    """The level's settings as the flow sees them: libraries and the macros' Liberty."""
    spec = importlib.util.spec_from_file_location("flow_runner", ROOT / "flow" / "flow.py")
    runner = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(runner)
    return runner.read_settings(level, [])


def run(command, log, cwd, timeout=None):
    with open(log, "w") as handle:
        try:
            return subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                  stdin=subprocess.DEVNULL, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return None


# REFERENCE
def write_reference(level, design, libraries, boxes, work, threads):
    files = [str(ROOT / name) for name in design["files"]]
    command = tool("SYNTH", "gatesyn") + ["ref", "--top", design["top"], "--threads", str(threads)]
    for library in libraries:
        command += ["--lib", library]
    for box in boxes:
        command += ["--blackbox", box]
    command += ["--remove-port", "scan_out", "-o", "in/ref.v", "--findings", "in/ref.findings"] + files
    code = run(command, work / "ref.log", work)
    if code != 0 or not (work / "in" / "ref.v").is_file():
        fail(f"the reference of {level} was not written (exit {code}); see {work / 'ref.log'}")
    kinds = {}
    for line in (work / "in" / "ref.findings").read_text().splitlines():
        kind, _, place = line.partition(" ")
        kinds.setdefault(kind, []).append(place)
    if "stop" in kinds:
        fail(f"the reference of {level} stopped: {kinds['stop'][0]}")
    for kind in sorted(set(kinds) - {"wire", "memory", "module", "file", "box"}):
        say(f"reference finding: {kind} {kinds[kind][0]}" + (f" (and {len(kinds[kind]) - 1} more)" if len(kinds[kind]) > 1 else ""))
    return set(kinds) & X_FINDINGS


# NETLIST
def latest_netlist(build):
    """The newest of the final netlist and the databases of the ECO, route, clock tree and placement."""
    candidates = [build / name for name in ("6_final.v", "5_1_eco.odb", "5_route.odb", "4_cts.odb", "3_place.odb")]
    found = [path for path in candidates if path.is_file()]
    if not found:
        fail(f"none of {', '.join(str(path) for path in candidates)} exists")
    return max(found, key=lambda path: path.stat().st_mtime)


def write_netlist(source, work):
    target = work / "in" / "flow.v"
    if source.suffix == ".v":
        shutil.copyfile(source, target)
        return target
    script = work / "write_netlist.tcl"
    script.write_text("read_db $::env(EQUIV_DATABASE)\nwrite_verilog $::env(EQUIV_NETLIST)\n")
    os.environ.update({"EQUIV_DATABASE": str(source), "EQUIV_NETLIST": str(target)})
    command = tool("PNR", "laypnr -no_init -no_splash -exit") + [str(script)]
    code = run(command, work / "write_netlist.log", work)
    if code != 0 or not target.is_file():
        fail(f"no netlist was written from {source} (exit {code}); see {work / 'write_netlist.log'}")
    return target


def drop_scan_outputs(text, level):
    """Takes scan_out off the module's ports, as --remove-port does in the reference."""
    opening = text.index("(", text.index("module "))
    closing = text.index(");", opening)
    ports = [port.strip() for port in text[opening + 1:closing].split(",")]
    if "scan_out" not in ports:
        fail(f"the netlist of {level} has no port scan_out")
    ports.remove("scan_out")
    body = text[closing:]
    declaration = re.compile(r"\n\s*(output|wire)(\s+\[\d+:\d+\])?\s+scan_out\s*;")
    found = [match.group(1) for match in declaration.finditer(body)]
    if found != ["output"]:
        fail(f"the netlist of {level} declares scan_out as {found}, not once as an output")
    body = declaration.sub(lambda match: "\n wire" + (match.group(2) or "") + " scan_out;", body, count=1)
    return text[:opening + 1] + ",\n    ".join(ports) + body


INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def instances(text):
    """Yields cell, instance name, pins and the span of each instance of a flat netlist."""
    start = 0
    for match in re.finditer(r";", text):
        statement = text[start:match.start()]
        found = INSTANCE.match(statement)
        if found and found.group(1) not in {"module", "input", "output", "wire", "inout", "assign"}:
            pins = {name: net.strip() for name, net in PIN.findall(found.group(3))}
            yield found.group(1), found.group(2), pins, (start, match.start())
        start = match.end()


def reconnect_bank_scan_inputs(text):
    """Feeds each bank's scan_in[0] from the top's scan_in port again, as in the RTL.

    The stitched chains put the top's own flops between scan_in[k] and bank k,
    so that box pin would compare a flop output against a port. With scan_en
    held low the bank reads no scan input, which the bank's own check proves.
    """
    found = 0
    mended = 0

    def mend(match):
        nonlocal found, mended
        found += 1
        index = re.search(r"u_bank(\d+)", match.group(1))
        if not index:
            return match.group(0)
        port = f"scan_in[{index.group(1)}]"
        instance, count = re.subn(r"\.scan_in\(\{\s*([^,{}]+?)\s*,\s*([^,{}]+?)\s*\}\)",
                                  lambda pins: f".scan_in({{{pins.group(1)}, {port}}})", match.group(0), count=1)
        mended += count
        return instance

    text = re.sub(r"\n\s*l1_bank\s+(\\\S+\s|\w+)\s*\(.*?\);", mend, text, flags=re.S)
    if found == 0 or mended != found:
        fail(f"{mended} of {found} bank instances had their scan input fed from scan_in")
    return text, mended


# CLOCK-GATE COPIES
BUFFER = re.compile(r"(BUFx\w+|HB\w+)_ASAP7_75t_\w+$")
INVERTER = re.compile(r"(CK)?INV\w+_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"ICGx\w+_ASAP7_75t_\w+$")
# Logic gates, by kind; those of SYMMETRIC take their inputs in any order
LOGIC_GATE = re.compile(r"((?:A|O|N|X)[A-Z0-9]*?)x(?:p?\d+)\w*_ASAP7_75t_\w+$")
SYMMETRIC = re.compile(r"(AND|OR|NAND|NOR|XOR|XNOR)\d$")
COPY = re.compile(r"^(.*)_copy\d+$")


def merge_gate_copies(text, level):
    """Folds every copy of a clock gate back into the gate that it was copied from.

    The clock tree splits each gate into copies of a few flops each. Every copy
    powers up with a latch state of its own, so the checker finds no relation
    between the registers within its budget. A copy is folded only when its
    ENA, SE and CLK reach the same nets as the original's through buffers
    and inverters, with as many inverters on each side modulo two, which
    makes the two outputs equal. Its loads then move to the original's
    output, and the copy is dropped.
    """
    cells = list(instances(text))
    driver = {}
    gate_of = {}
    for cell, name, pins, span in cells:
        if "A" in pins and "Y" in pins and BUFFER.match(cell):
            driver[pins["Y"]] = (pins["A"], 0)
        elif "A" in pins and "Y" in pins and INVERTER.match(cell):
            driver[pins["Y"]] = (pins["A"], 1)
        elif "Y" in pins and LOGIC_GATE.match(cell):
            gate_of[pins["Y"]] = (LOGIC_GATE.match(cell).group(1), {pin: net for pin, net in pins.items() if pin != "Y"})

    def source(net, depth=0):
        seen = set()
        parity = 0
        while net in driver and net not in seen:
            seen.add(net)
            net, inverted = driver[net]
            parity ^= inverted
        # Repairs copy the gates ahead of a clock-gate copy's enable. A copy
        # of a gate counts as the same net where it is of the same kind and
        # its inputs reach the same nets, pin by pin.
        if net in gate_of and depth < 3:
            kind, inputs = gate_of[net]
            if SYMMETRIC.match(kind):
                reached = sorted((source(input_net, depth + 1) for input_net in inputs.values()), key=repr)
            else:
                reached = [(pin, source(inputs[pin], depth + 1)) for pin in sorted(inputs)]
            return ((kind, tuple(reached)), parity)
        return (net, parity)

    gates = {name.strip(): (pins, span) for cell, name, pins, span in cells if CLOCK_GATE.match(cell)}
    moved = {}
    dropped = []
    for name, (pins, span) in gates.items():
        copied_from = COPY.match(name)
        if not copied_from:
            continue
        original = copied_from.group(1)
        if original not in gates:
            fail(f"the netlist of {level} has the clock-gate copy {name} but no gate {original}")
        original_pins = gates[original][0]
        for pin in ("ENA", "SE", "CLK", "GCLK"):
            if pin not in pins or pin not in original_pins:
                fail(f"clock gate {name} or {original} has no pin {pin}")
        for pin in ("ENA", "SE", "CLK"):
            if source(pins[pin]) != source(original_pins[pin]):
                raise GateCopyRefused(f"clock-gate copy {name} takes {pin} from {source(pins[pin])}, "
                                      f"and {original} from {source(original_pins[pin])}")
        moved[pins["GCLK"]] = original_pins["GCLK"]
        dropped.append(span)

    pieces = []
    last = 0
    for start, end in sorted(dropped):
        pieces.append(text[last:start])
        last = end + 1
    pieces.append(text[last:])

    def reconnect(match):
        net = match.group(2).strip()
        if net not in moved:
            return match.group(0)
        target = moved[net]
        # An escaped name ends at white space.
        ending = " " if target.startswith("\\") else ""
        return f".{match.group(1)}({target}{ending})"

    return PIN.sub(reconnect, "".join(pieces)), len(dropped)


# BAD INPUT
def make_faulty(text, level):
    """Turns one AND2 that feeds a flop's D pin into an OR2 of the same drive."""
    loads = {}
    ands = []
    for cell, name, pins, span in instances(text):
        if re.match(r"(SDF|DFF)", cell) and "D" in pins:
            loads.setdefault(pins["D"], []).append(name)
        if re.match(r"AND2x\d+_ASAP7_75t_\w+$", cell) and "Y" in pins:
            ands.append((name, cell, pins["Y"], span))
    for name, cell, output, span in sorted(ands):
        if output in loads:
            faulty = cell.replace("AND2", "OR2")
            start, end = span
            statement = text[start:end]
            say(f"fault: {name} made {faulty} (was {cell}), it drives the D pin of {loads[output][0]}")
            return text[:start] + statement.replace(cell, faulty, 1) + text[end:]
    fail(f"the netlist of {level} has no AND2 that feeds a flop")


# JOB
def write_job(work, top, libraries, netlist, job_name, threads, wall):
    quoted = lambda items: "[" + ", ".join(f"'{item}'" for item in items) + "]"
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        f"  - ['in/{netlist}', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: {quoted(libraries)}",
        "mode: replace",
        "coarse_cells: true",
        "golden_x: free",
        "clock: ['clk']",
    ]
    constants = {"scan_en": 0}
    if top == "highworth_l1":
        constants["test_mode"] = 0
    lines += [
        "constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}",
        "hints: ['in/stages']",
        f"report_json: '{job_name}.report.json'",
        f"log_file: '{job_name}.log'",
        f"budget_wall_s: {wall}",
        f"threads: {threads}",
    ]
    (work / f"{job_name}.yaml").write_text("\n".join(lines) + "\n")


def check(work, job_name, wall):
    # A report left by an earlier job must not lend this one its verdict.
    (work / f"{job_name}.report.json").unlink(missing_ok=True)
    command = tool("EQUIV", "eqcheck") + ["--config", f"{job_name}.yaml"]
    say(f"{' '.join(command)} in {work} (budget {wall} s)")
    start = time.time()
    # The checker's own budget ends the search; the margin covers reading and writing.
    code = run(command, work / f"{job_name}.out", work, timeout=wall + 300)
    seconds = time.time() - start
    if code is None:
        return None, seconds, f"timed out after {seconds:.0f} s"
    verdict = VERDICTS.get(code, f"exit {code}")
    report = work / f"{job_name}.report.json"
    if report.is_file():
        try:
            data = json.loads(report.read_text())
            why = data.get("why") or ""
            verdict += f" ({data.get('verdict', '?')}{': ' + why if why else ''})"
        except json.JSONDecodeError:
            verdict += " (report unreadable)"
    return code, seconds, verdict


def main():
    parser = argparse.ArgumentParser(description="Proves the last netlist of a level's flow equal to its RTL.")
    parser.add_argument("level")
    parser.add_argument("--build", help="build folder of the level (default: build/LEVEL)")
    parser.add_argument("--work", help="working folder (default: BUILD/equiv)")
    parser.add_argument("--netlist", help="a netlist or placed database to check in place of the latest")
    parser.add_argument("--bad", action="store_true",
                        help="check a copy with one gate changed; passes only if that copy is found unequal")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("EQUIV_THREADS", "4")))
    parser.add_argument("--wall", type=int, default=int(os.environ.get("EQUIV_WALL_S", "1200")))
    arguments = parser.parse_args()
    level = arguments.level

    design = json.loads((ROOT / "designs" / f"{level}.json").read_text())
    build = Path(os.path.realpath(arguments.build or ROOT / "build" / level))
    work = Path(os.path.realpath(arguments.work or build / "equiv"))
    (work / "in").mkdir(parents=True, exist_ok=True)
    settings = flow_settings(level)

    # LIBRARIES AND BOXES
    # The top is checked with the banks as black boxes, whose pins are compared.
    libraries = [os.path.realpath(path) for path in settings["SLOW_LIB_FILES"].split()]
    boxes = []
    if design["top"] == "l1_bank":
        libraries += [os.path.realpath(ROOT / path) for path in settings.get("ADDITIONAL_LIBS", "").split()]
    else:
        boxes = [macro for macro in design.get("macros", []) if macro == "l1_bank"]
    for path in libraries:
        if not os.path.isfile(path):
            fail(f"library {path} is missing")

    start = time.time()
    x_findings = write_reference(level, design, libraries, boxes, work, arguments.threads)
    # Under golden_x: free the netlist must agree whatever such an x holds, so
    # these are only listed.
    if x_findings:
        say(f"the reference holds {', '.join(sorted(x_findings))}; the netlist must agree for any value of it")
    stages = build / "1_synth_stages"
    if not stages.is_dir():
        fail(f"{stages} is missing; run the synthesis stage")
    shutil.rmtree(work / "in" / "stages", ignore_errors=True)
    shutil.copytree(stages, work / "in" / "stages")
    # Synthesis read the banks as library cells, so each stage gets their box
    # declarations, or the checker cannot read the stages as hints.
    if boxes:
        declarations = (work / "in" / "ref.v.boxes").read_text()
        for stage in (work / "in" / "stages").glob("*.v"):
            with open(stage, "a") as handle:
                handle.write("\n" + declarations)

    source = Path(os.path.realpath(arguments.netlist)) if arguments.netlist else latest_netlist(build)
    say(f"{level}: netlist from {source}")
    text = write_netlist(source, work).read_text()
    text = drop_scan_outputs(text, level)
    try:
        text, folded = merge_gate_copies(text, level)
    except GateCopyRefused as refusal:
        refused(level, source, str(refusal))
        return
    if folded:
        say(f"{folded} clock-gate copies folded into their gates")
    if boxes:
        text, mended = reconnect_bank_scan_inputs(text)
        say(f"{mended} bank scan inputs fed from scan_in again")
    job_name, netlist = "job", "net.v"
    if arguments.bad:
        text = make_faulty(text, level)
        job_name, netlist = "job_bad", "net_bad.v"
    (work / "in" / netlist).write_text(text)
    say(f"reference and netlist ready in {time.time() - start:.0f} s")

    write_job(work, design["top"], libraries, netlist, job_name, arguments.threads, arguments.wall)
    code, seconds, verdict = check(work, job_name, arguments.wall)
    summary = f"{level} {'faulty copy of ' if arguments.bad else ''}{source.name}: {verdict}, {seconds:.0f} s on {arguments.threads} threads"
    with open(work / "summary.txt", "a") as handle:
        handle.write(f"{time.strftime('%Y-%m-%d %H:%M:%S')} {summary}\n")
    if arguments.bad:
        if code == 1:
            say(f"PASS: the faulty copy was found unequal. {summary}")
            return
        fail(f"the faulty copy was not found unequal. {summary}")
    if code == 0:
        say(f"PASS: {summary}")
        return
    fail(f"{summary}; see {work / (job_name + '.out')} and {work / (job_name + '.log')}")


# Databases before the clock tree, whose clock gates have no copies yet
UNCOPIED = {"1_synth.v", "2_floorplan.odb", "3_place.odb"}


def refused(level, source, reason):
    """Tolerates only the refusal that signoff/pending lists: a netlist from the
    clock tree on whose gate copies cannot be folded. Any checker verdict
    other than equivalent, and any refusal of an earlier netlist, fails."""
    key = f"equiv/{level}"
    if key not in pending_keys():
        fail(f"{level} {source.name}: {reason}")
    if source.name in UNCOPIED:
        fail(f"{level} {source.name}: {reason}; a netlist before the clock tree has no copies to refuse")
    say(f"FAIL (netlist refused, listed in signoff/pending as {key}): {level} {source.name}: {reason}")


def pending_keys():
    pending = ROOT / "signoff" / "pending"
    if not pending.is_file():
        return set()
    keys = set()
    for line in pending.read_text().splitlines():
        words = line.split()
        if words and not words[0].startswith("#"):
            keys.add(words[0])
    return keys


if __name__ == "__main__":
    main()
