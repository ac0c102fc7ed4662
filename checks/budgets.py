#!/usr/bin/env python3
"""Port and clock budgets of the top as built, at SS and FF, from its final netlist and the views."""
import argparse
import fnmatch
import os
import re
import sys
import tomllib
from pathlib import Path

from sta_common import ROOT, CheckError, bank_count, relative, require, run_session, settings, tool

CORNERS = ["SS", "FF"]
LEVEL = "highworth_l1"
BLOCK = "l1_bank"
CORNER_VIEWS = {"SS": "slow", "FF": "fast"}

# PORT GROUPS
# Named as the ports of rtl/bank/l1_bank.sv and rtl/top/highworth_l1.sv.
BLOCK_GROUPS = ["req_*", "fill_*", "rsp_*", "fab_*", "inject_*", "acq_done", "init_done", "ecc_*",
                "rst_n", "scan_en", "scan_in*", "scan_out*"]
TOP_GROUPS = ["req0_*", "req1_*", "rsp0_*", "rsp1_*", "fab_req_*", "fab_fill_*", "scan_en", "test_mode",
              "scan_in*", "scan_out*", "rst_n"]
# The view is timed in the func mode of the top's constraints: scan_en and
# test_mode are held at 0, and rst_n asserts asynchronously without a budget.
HELD_LOW = ["scan_en", "test_mode"]
UNBUDGETED = ["rst_n"]


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="the top's final netlist (default build/highworth_l1/6_final.v)")
    parser.add_argument("--spef", help="the top's extracted parasitics (default build/highworth_l1/6_final.spef)")
    parser.add_argument("--views", help="folder of the top's timing views (default build/highworth_l1)")
    parser.add_argument("--block-views", help="folder of the bank's LEF and timing views (default build/l1_bank)")
    parser.add_argument("--limits", help="locked limits (default signoff/highworth_l1.limits.toml)")
    parser.add_argument("--out", help="folder for the report and sessions (default build/reports)")
    parser.add_argument("--timeout", type=int, default=3600)
    return parser.parse_args()


def limits_budgets(path):
    """Clock and port budgets of the func mode, in ps: period, setup and hold uncertainty, ports."""
    data = tomllib.loads(path.read_text())
    try:
        clock = next(entry for entry in data["timing"]["clock"] if "func" in entry["modes"])
        ports = [entry for entry in data["timing"]["port"] if "func" in entry["modes"]]
        hold, setup = (1000 * value for value in clock["uncertainty_ns"])
        budgets = [(entry["name"], 1000 * entry["input_ns"][1], 1000 * entry["output_ns"][1],
                    1000 * entry["input_ns"][0], 1000 * entry["output_ns"][0], entry["driver"], entry["load_ff"])
                   for entry in ports]
        return 1000 * clock["period_ns"], setup, hold, budgets
    except (KeyError, StopIteration, ValueError, TypeError) as error:
        raise CheckError(f"{relative(path)} has no func clock or port budgets the report can read ({error})")


def group_budget(group, budgets):
    """The first port entry of the limits that the group's names fall under."""
    sample = group.rstrip("*") + "x"
    for entry in budgets:
        if fnmatch.fnmatchcase(sample, entry[0]):
            return entry
    raise CheckError(f"no port budget in the limits covers {group}")


def sdc_budgets(path):
    """Input and output budgets of the top's constraints, by port pattern."""
    found = {}
    for match in re.finditer(r"^port_budget \{([^}]*)\} (\d+) (\d+)\s*$", path.read_text(), re.MULTILINE):
        for pattern in match.group(1).split():
            found[pattern] = (float(match.group(2)), float(match.group(3)))
    if not found:
        raise CheckError(f"no port_budget line in {relative(path)}")
    return found


def read_paths(path):
    """Worst paths of each section: slack, start, end, library check and pin times."""
    sections = {}
    empty = set()
    current = None
    for line in path.read_text(errors="replace").splitlines():
        if match := re.match(r"^=== (.+) (max|min)$", line):
            current = sections.setdefault((match.group(1), match.group(2)), [])
            empty.add((match.group(1), match.group(2)))
        elif current is None:
            continue
        elif line.strip() == "No paths found.":
            empty.discard(next(key for key, paths in sections.items() if paths is current))
        elif match := re.match(r"^Startpoint: (\S+)", line):
            current.append({"start": match.group(1), "pins": [], "check": None})
        elif not current:
            continue
        elif match := re.match(r"^Endpoint: (\S+)", line):
            current[-1]["end"] = match.group(1)
        elif match := re.match(r"^\s*(-?[\d.]+)\s+-?[\d.]+\s+library (?:setup|hold) time", line):
            current[-1]["check"] = float(match.group(1))
        elif match := re.match(r"^\s*-?[\d.]+\s+(-?[\d.]+) [\^v] (\S+) \((\S+)\)", line):
            current[-1]["pins"].append((match.group(2), match.group(3), float(match.group(1))))
        elif re.match(r"^\s*-?[\d.]+\s+data arrival time$", line) and "data" not in current[-1]:
            current[-1]["data"] = [pin for pin, _, _ in current[-1]["pins"]]
        elif match := re.match(r"^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", line):
            current[-1]["slack"] = float(match.group(1))
    for key, paths in sections.items():
        if not paths and key in empty:
            raise CheckError(f"{relative(path)}: '{' '.join(key)}' holds neither a path nor 'No paths found.'")
        if any("slack" not in found or "end" not in found for found in paths):
            raise CheckError(f"{relative(path)}: a path of '{' '.join(key)}' has no endpoint or slack")
    return sections


def clock_to_output(found, instance_cell):
    """Time from the launching instance's clock pin to its output pin on the path."""
    launch = next(((pin, time) for pin, cell, time in found["pins"]
                   if cell == instance_cell and pin.endswith("/clk")), None)
    if launch is None:
        return None
    instance = launch[0].rsplit("/", 1)[0]
    output = next((time for pin, cell, time in found["pins"]
                   if cell == instance_cell and pin.startswith(instance + "/") and pin != launch[0]), None)
    return None if output is None else output - launch[1]


def through(found):
    """Start and end of a path, with a block's or a view's pin in place of the instance."""
    start, end = found["start"], found["end"]
    data = found.get("data", [])
    if "/" not in start:
        start = next((pin for pin in data if pin.startswith(start + "/") and not pin.endswith("/clk")), start)
    if "/" not in end and data and data[-1].startswith(end + "/"):
        end = data[-1]
    return f"{start} -> {end}"


def worst(sections, title, kind):
    """The worst path of a section, or None where the section holds no path."""
    if (title, kind) not in sections:
        raise CheckError(f"no section '{title} {kind}' in the paths")
    paths = sections[(title, kind)]
    return min(paths, key=lambda found: found["slack"]) if paths else None


def latency(path):
    """Least and greatest clock latency of the rising edge in a clock latency report."""
    lines = path.read_text(errors="replace").splitlines()
    try:
        start = lines.index("rise -> rise")
    except ValueError:
        raise CheckError(f"no rising edge in {relative(path)}")
    for line in lines[start:]:
        if match := re.match(r"^\s*(-?[\d.]+)\s+(-?[\d.]+) latency$", line):
            return float(match.group(1)), float(match.group(2))
    raise CheckError(f"no latency line in {relative(path)}")


def figure(value, digits=1):
    return "-" if value is None else f"{value:+.{digits}f}"


def port_rows(sections, side, groups, values, cell, source):
    """Rows of group, direction, pins, SS setup, SS hold, FF setup, FF hold and the arcs on them."""
    rows = []
    for group in groups:
        for direction in ("input", "output"):
            counts = [values[corner].get(f"pins/{side}/{group}/{direction}") for corner in CORNERS]
            if None in counts:
                raise CheckError(f"no pin count of {side} {group} {direction} in the {source} sessions")
            if counts[0] == "0":
                continue
            row = [group, direction, counts[0]]
            for corner in CORNERS:
                for kind in ("max", "min"):
                    found = worst(sections[corner], f"{side} {group} {direction}", kind)
                    if found is None:
                        row.append(("no path", "", ""))
                        continue
                    # The report gives a setup time as its change to the required time.
                    if direction == "input":
                        arc = found["check"]
                        if arc is not None and kind == "max":
                            arc = -arc
                    else:
                        arc = clock_to_output(found, cell)
                    row.append((figure(found["slack"]), figure(arc), through(found)))
            rows.append(row)
    return rows


def table(rows, heading):
    lines = [heading]
    for group, direction, count, *cells in rows:
        figures = "  ".join(f"{slack:>8} {arc:>8}" for slack, arc, _ in cells)
        lines.append(f"{group:11} {direction:6} {count:>5}  {figures}")
    lines.append("")
    lines.append("worst path of each (setup at SS, hold at FF)")
    for group, direction, count, *cells in rows:
        lines.append(f"  {group:11} {direction:6} setup {cells[0][2]}")
        lines.append(f"  {'':11} {'':6} hold  {cells[3][2]}")
    return lines


def wrapper_files(folder, netlist, design, corner, values, period, setup, hold, budgets):
    """A netlist that instantiates the top as one cell of its view, and its constraints."""
    ports = []
    with open(netlist, errors="replace") as handle:
        for line in handle:
            if match := re.match(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", line):
                ports.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
            elif ports and re.match(r"^\s*(wire|\w+\s+\S+\s*\()", line):
                break
    if not ports or not any(name == "clk" for _, _, name in ports):
        raise CheckError(f"no port declarations with clk at the head of {relative(netlist)}")
    wrapper = f"{design}_chip"
    names = [name for _, _, name in ports]
    lines = [f"module {wrapper} ({', '.join(names)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in ports]
    lines.append(f"  {design} u_view (" + ", ".join(f".{name}({name})" for name in names) + ");")
    lines.append("endmodule")
    verilog = folder / f"{wrapper}.v"
    folder.mkdir(parents=True, exist_ok=True)
    verilog.write_text("\n".join(lines) + "\n")

    # The budgets count from the reference register's arrival in the top, as
    # in its constraints; the view's arcs count from its clock pin.
    early = float(values["reference_early_ps"])
    late = float(values["reference_late_ps"])
    driver = {entry[5] for entry in budgets}
    load = {entry[6] for entry in budgets}
    if len(driver) != 1 or len(load) != 1:
        raise CheckError("the limits give more than one port driver or load in func mode")
    sdc = [f"create_clock -name clk -period {period:g} [get_ports clk]",
           f"set_clock_uncertainty -setup {setup:g} [get_clocks clk]",
           f"set_clock_uncertainty -hold {hold:g} [get_clocks clk]",
           f"set_driving_cell -lib_cell {driver.pop()} -pin Y [all_inputs]",
           f"set_load {load.pop():g} [all_outputs]",
           f"set_case_analysis 0 [get_ports {{{' '.join(HELD_LOW)}}}]"]
    for group in TOP_GROUPS:
        if group in UNBUDGETED or group in HELD_LOW:
            continue
        _, input_max, output_max, input_min, output_min, _, _ = group_budget(group, budgets)
        sdc += [f"set inputs [get_ports -quiet -filter \"direction == input\" {{{group}}}]",
                f"set outputs [get_ports -quiet -filter \"direction == output\" {{{group}}}]",
                "if {[llength $inputs]} {",
                f"  set_input_delay -clock clk -max {input_max + late:.3f} $inputs",
                f"  set_input_delay -clock clk -min {input_min + early:.3f} $inputs",
                "}",
                "if {[llength $outputs]} {",
                f"  set_output_delay -clock clk -max {output_max - early:.3f} $outputs",
                f"  set_output_delay -clock clk -min {output_min - late:.3f} $outputs",
                "}"]
    constraints = folder / f"{wrapper}_{corner.lower()}.sdc"
    constraints.write_text("\n".join(sdc) + "\n")
    return verilog, wrapper, constraints


def main():
    options = arguments()
    out = Path(options.out) if options.out else ROOT / "build" / "reports"
    report = out / "budgets.txt"
    title = f"Port and clock budgets of {LEVEL} with {BLOCK}, at SS and FF (func mode)"
    body = []
    try:
        build = ROOT / "build"
        netlist = Path(options.netlist or build / LEVEL / "6_final.v")
        spef = Path(options.spef or build / LEVEL / "6_final.spef")
        views = Path(options.views or build / LEVEL)
        block_views = Path(options.block_views or build / BLOCK)
        limits = Path(options.limits or ROOT / "signoff" / f"{LEVEL}.limits.toml")
        sdc = ROOT / settings(LEVEL, ["SDC_FILE"]).get("SDC_FILE", "")
        block_lef = block_views / f"{BLOCK}.lef"
        require([netlist, spef, limits, sdc, block_lef, views / f"{LEVEL}.lef"]
                + [block_views / f"{BLOCK}_{CORNER_VIEWS[corner]}.lib" for corner in CORNERS]
                + [views / f"{LEVEL}_{CORNER_VIEWS[corner]}.lib" for corner in CORNERS])
        period, setup, hold, budgets = limits_budgets(limits)

        # LIMITS AGAINST THE CONSTRAINTS
        in_sdc = sdc_budgets(sdc)
        for group in TOP_GROUPS:
            if group in UNBUDGETED:
                continue
            if group not in in_sdc:
                raise CheckError(f"{group} has no port_budget line in {relative(sdc)}")
            entry = group_budget(group, budgets)
            if in_sdc[group] != (entry[1], entry[2]):
                raise CheckError(f"{group}: {relative(sdc)} gives {in_sdc[group]}, the limits {entry[1:3]}")

        banks = bank_count()
        command = tool("PNR")
        wrapper = os.environ.get("CHECK_HEAVY", "")
        sessions = out / "budgets"
        values = {}
        sections = {}
        view_values = {}
        view_sections = {}
        for corner in CORNERS:
            environment = {
                "BUDGET_CORNER": corner, "BUDGET_OUT": str(sessions), "BUDGET_DESIGN": LEVEL,
                "BUDGET_NETLIST": str(netlist), "BUDGET_SPEF": str(spef), "BUDGET_SDC": str(sdc),
                "BUDGET_BLOCK": BLOCK, "BUDGET_BLOCK_LEF": str(block_lef),
                "BUDGET_BLOCK_LIB": str(block_views / f"{BLOCK}_{CORNER_VIEWS[corner]}.lib"),
                "BUDGET_BLOCK_GROUPS": " ".join(BLOCK_GROUPS), "BUDGET_TOP_GROUPS": " ".join(TOP_GROUPS),
                "SIGNOFF_MODE": "func",
            }
            paths = sessions / f"paths_{corner.lower()}.txt"
            paths.unlink(missing_ok=True)
            log = sessions / f"top_{corner.lower()}.log"
            values[corner] = run_session(command, "checks/budgets.tcl", environment, log, options.timeout, wrapper)
            if values[corner].get("block_instances") != str(banks):
                raise CheckError(f"{values[corner].get('block_instances')} copies of {BLOCK} linked, {banks} expected")
            for name in ("block_pins_unmatched", "top_ports_unmatched"):
                if values[corner].get(name) != "0":
                    raise CheckError(f"{name} = {values[corner].get(name)} in {relative(log)}")
            require([paths])
            sections[corner] = read_paths(paths)

            verilog, design, constraints = wrapper_files(sessions, netlist, LEVEL, corner, values[corner],
                                                         period, setup, hold, budgets)
            environment = {
                "BUDGET_CORNER": corner, "BUDGET_OUT": str(sessions), "BUDGET_DESIGN": LEVEL,
                "BUDGET_VIEW_LIB": str(views / f"{LEVEL}_{CORNER_VIEWS[corner]}.lib"),
                "BUDGET_VIEW_LEF": str(views / f"{LEVEL}.lef"),
                "BUDGET_WRAPPER": str(verilog), "BUDGET_WRAPPER_DESIGN": design,
                "BUDGET_WRAPPER_SDC": str(constraints), "BUDGET_TOP_GROUPS": " ".join(TOP_GROUPS),
            }
            paths = sessions / f"paths_view_{corner.lower()}.txt"
            paths.unlink(missing_ok=True)
            log = sessions / f"view_{corner.lower()}.log"
            view_values[corner] = run_session(command, "checks/budgets_view.tcl", environment, log,
                                              options.timeout)
            if view_values[corner].get("view_instances") != "1":
                raise CheckError(f"the wrapper holds {view_values[corner].get('view_instances')} views of {LEVEL}")
            if view_values[corner].get("view_ports_unmatched") != "0":
                raise CheckError(f"view_ports_unmatched = {view_values[corner].get('view_ports_unmatched')}"
                                 f" in {relative(log)}")
            require([paths])
            view_sections[corner] = read_paths(paths)

        body += [f"netlist      {relative(netlist)}", f"parasitics   {relative(spef)}",
                 f"constraints  {relative(sdc)}, func mode", f"bank views   {relative(block_views)}/{BLOCK}_slow.lib, _fast.lib",
                 f"top views    {relative(views)}/{LEVEL}_slow.lib, _fast.lib", f"limits       {relative(limits)}", ""]
        heading = (f"{'group':11} {'dir':6} {'pins':>5}  {'SS setup':>8} {'arc':>8}  {'SS hold':>8} {'arc':>8}  "
                   f"{'FF setup':>8} {'arc':>8}  {'FF hold':>8} {'arc':>8}")
        note = ["Slack in ps of the worst path. The arc is, on that path, the setup or hold time of the",
                "library at an input pin, or the clock-to-output of an output pin from its clock pin.", ""]

        for corner in CORNERS:
            body.append(f"{corner} whole top: setup {float(values[corner]['setup_wns_ps']):+.1f} ps, "
                        f"hold {float(values[corner]['hold_wns_ps']):+.1f} ps")
        body.append("")

        # BANK PORTS
        body += [f"BANK PORT GROUPS, the top with the {BLOCK} views linked in its {banks} copies (pins of one copy)", ""]
        body += note
        rows = port_rows(sections, "block", BLOCK_GROUPS, values, BLOCK, "top")
        for row in rows:
            row[2] = str(int(row[2]) // banks)
        body += table(rows, heading) + [""]

        # BANK CLOCK PINS
        body += ["BANK CLOCK PINS, arrival in ps (early, late) in the same sessions", ""]
        for corner in CORNERS:
            reference = values[corner]
            body.append(f"{corner} reference register {reference['reference_pin']} "
                        f"{float(reference['reference_early_ps']):.1f}, {float(reference['reference_late_ps']):.1f}")
            pins = sorted(name.split("/", 1)[1] for name in reference if name.startswith("clock_late_ps/"))
            if len(pins) != banks:
                raise CheckError(f"{len(pins)} bank clock pins reported at {corner}, {banks} expected")
            for pin in pins:
                body.append(f"{corner} {pin:8} {float(reference['clock_early_ps/' + pin]):7.1f} "
                            f"{float(reference['clock_late_ps/' + pin]):7.1f}")
        body += ["", "CLOCK LATENCY of the rising edge with the views' internal latency, least (early) and",
                 "greatest (late), in ps from the clock port and its driver", ""]
        for corner in CORNERS:
            least, greatest = latency(sessions / f"latency_{corner.lower()}.txt")
            body.append(f"{corner} top with the bank views       {least:7.1f} {greatest:7.1f}")
            least, greatest = latency(sessions / f"latency_view_{corner.lower()}.txt")
            body.append(f"{corner} top view in the wrapper       {least:7.1f} {greatest:7.1f}")
        body.append("")

        # TOP PORTS
        body += ["TOP PORT GROUPS in the same sessions, against the budgets of the constraints", ""]
        for group in TOP_GROUPS:
            if group not in UNBUDGETED:
                entry = group_budget(group, budgets)
                body.append(f"  {group:11} input {entry[1]:.0f} ps, output {entry[2]:.0f} ps (minimum "
                            f"{entry[3]:.0f} and {entry[4]:.0f}), limits entry '{entry[0]}'")
        body += [""] + note
        body += table(port_rows(sections, "top", TOP_GROUPS, values, None, "top"), heading) + [""]

        # TOP VIEWS
        body += [f"TOP VIEWS, {LEVEL}_slow.lib at SS and _fast.lib at FF, as one cell under the limits' budgets",
                 "counted from the reference register above", ""]
        body += note
        body += table(port_rows(view_sections, "view", TOP_GROUPS, view_values, LEVEL, "view"), heading)
        body += ["", f"paths: {relative(sessions)}/paths_*.txt"]
    except CheckError as error:
        lines = [title, ""] + body + ["", f"ERROR {error}", "", "result: FAIL (the report did not run to its end)"]
        report.parent.mkdir(parents=True, exist_ok=True)
        report.write_text("\n".join(lines) + "\n")
        print("\n".join(lines))
        print(f"report: {relative(report)}")
        return 2
    lines = [title, ""] + body
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"report: {relative(report)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
