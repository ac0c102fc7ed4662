#!/usr/bin/env python3
"""Clock insertion delay and skew, flat and extracted, per partition and per macro."""
import argparse
import os
import re
import sys
from pathlib import Path

from sta_common import (ROOT, CheckError, Verdicts, finish, number, pending_entries, relative,
                          require, run_session, tool)
from flat_timing import inputs

SCRIPT = "checks/clock_arrival.tcl"
CORNERS = ["SS", "FF"]

# BUDGETS
# At SS with the late derate, from the clock port (its driver included).
INSERTION_PS = 640.0
PARTITION_SKEW_PS = 60.0
BLOCK_SKEW_PS = 120.0
# The design specification's split, before derate: top up to the latest bank
# clock pin, and the bank from its clock pin. Reported, not judged.
TOP_SHARE_PS = 320.0
BANK_SHARE_PS = 230.0
LATE_DERATE = 1.05


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", help="l1_bank, highworth_l1, or a test case's top with every input named")
    parser.add_argument("--netlist")
    parser.add_argument("--spef")
    parser.add_argument("--sdc")
    parser.add_argument("--block")
    parser.add_argument("--block-netlist")
    parser.add_argument("--block-spef")
    parser.add_argument("--blocks", type=int)
    parser.add_argument("--macro-derate")
    parser.add_argument("--macros", default="fakeram_*,fakeregfile_*",
                        help="cells counted as macros, as comma-separated patterns")
    parser.add_argument("--out", help="folder for the report and logs (default build/checks)")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--corner", action="append", choices=CORNERS,
                        help="corner of the session, SS unless given; a report may name both")
    parser.add_argument("--report", help="write the figures of each corner to this file, unjudged")
    return parser.parse_args()


def read_arrivals(table):
    """Rows of pin, cell, early and late arrival; None where the clock does not arrive."""
    rows = []
    lines = table.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["pin", "cell", "early_ps", "late_ps"]:
        raise CheckError(f"{relative(table)} does not start with its header line")
    for number_, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 4:
            raise CheckError(f"{relative(table)} line {number_}: {line!r} is no row of four fields")
        pin, cell, early, late = fields
        try:
            times = (float(early), float(late))
        except ValueError:
            times = None
        if times is not None and any(abs(value) > 1e6 for value in times):
            times = None
        rows.append((pin, cell, times))
    return rows


def partition_of(pin, blocks, level):
    head = pin.split("/", 1)[0]
    return head if "/" in pin and head in blocks else level


def measure(options, corner, session_dir):
    """Runs one session at a corner; its inputs, arrival rows and table."""
    design, expected = inputs(options)
    command = tool("PNR")
    wrapper = os.environ.get("CHECK_HEAVY", "") if design["FLAT_BLOCK"] else ""
    log = session_dir / f"{corner.lower()}_func.log"
    environment = dict(design, FLAT_CORNER=corner, SIGNOFF_MODE="func", FLAT_OUT=str(session_dir))
    table = session_dir / "clock_arrivals.tsv"
    table.unlink(missing_ok=True)
    values = run_session(command, SCRIPT, environment, log, options.timeout, wrapper)
    if values.get("corner") != corner:
        raise CheckError(f"{relative(log)} timed corner {values.get('corner')}, not {corner}")
    found = number(values, "block_instances", log)
    if found != expected:
        raise CheckError(f"{found:.0f} copies of {design['FLAT_BLOCK']} linked, {expected} expected")
    require([table])
    rows = read_arrivals(table)
    if len(rows) < number(values, "clock_pins", log):
        raise CheckError(f"{relative(table)} holds {len(rows)} rows for "
                         f"{number(values, 'clock_pins', log):.0f} clock pins")
    return design, rows, table


def macro_kind(cell, patterns):
    return next((pattern.pattern for pattern in patterns if pattern.match(cell)), None)


def sort_key(name, level):
    """The level's own pins first, then the blocks in the order of their numbers."""
    digits = re.findall(r"\d+", name)
    return (name != level, re.sub(r"\d+", "", name), int(digits[-1]) if digits else 0, name)


def corner_report(level, corner, rows, patterns):
    """Lines of one corner's report: partitions, macro kinds, and the block as a whole."""
    blocks = {pin.split("/", 1)[0]: times for pin, cell, times in rows if cell == "block_pin"}
    sinks = [(pin, cell, times) for pin, cell, times in rows if cell != "block_pin"]
    unclocked = [pin for pin, _, times in sinks if times is None]
    clocked = [(pin, cell, times) for pin, cell, times in sinks if times is not None]
    if not clocked:
        raise CheckError(f"no clock pin with an arrival at {corner}")
    groups = {}
    for pin, cell, times in clocked:
        groups.setdefault(partition_of(pin, blocks, level), []).append((pin, cell, times))
    names = sorted(groups, key=lambda name: sort_key(name, level))
    width = max(len(name) for name in names) + 2

    lines = [f"{corner}: {len(clocked)} clock pins of registers and macros, {len(unclocked)} without an arrival"]
    lines += [f"  no arrival: {pin}" for pin in unclocked[:20]]
    lines += ["", f"{'partition':{width}} {'pins':>6} {'macros':>6} {'clk pin':>8} {'earliest':>9} "
              f"{'first late':>10} {'latest':>8} {'skew':>6} {'registers':>9}"]
    for name in names:
        members = groups[name]
        lates = [times[1] for _, _, times in members]
        macros = sum(1 for _, cell, _ in members if macro_kind(cell, patterns))
        registers = [times[1] for _, cell, times in members if not macro_kind(cell, patterns)]
        register_spread = f"{max(registers) - min(registers):9.1f}" if registers else f"{'-':>9}"
        pin_time = blocks.get(name)
        clock_pin = f"{pin_time[1]:8.1f}" if pin_time else f"{'-':>8}"
        lines.append(f"{name:{width}} {len(members):6d} {macros:6d} {clock_pin} "
                     f"{min(times[0] for _, _, times in members):9.1f} {min(lates):10.1f} "
                     f"{max(lates):8.1f} {max(lates) - min(lates):6.1f} {register_spread}")
    for name in sorted(set(blocks) - set(groups)):
        lines.append(f"{name:{width}} no register or macro clock pin with an arrival")

    # MACRO KINDS
    lines += ["", "Macro clock pins of each kind, the earliest by its early arrival and the latest by its late one", ""]
    if not any(macro_kind(cell, patterns) for _, cell, _ in clocked):
        lines.append("no macro clock pins")
    for name in names + (["all"] if len(names) > 1 else []):
        kinds = {}
        for pin, cell, times in (groups[name] if name != "all" else clocked):
            if macro_kind(cell, patterns):
                kinds.setdefault(cell, []).append((pin, times))
        for cell in sorted(kinds):
            pins = kinds[cell]
            first = min(pins, key=lambda row: row[1][0])
            last = max(pins, key=lambda row: row[1][1])
            lines.append(f"{name:{width}} {cell:20} {len(pins):4d} pins  earliest {first[1][0]:6.1f}  {first[0]}")
            lines.append(f"{'':{width}} {'':20} {'':9}  latest   {last[1][1]:6.1f}  {last[0]}")

    # WHOLE BLOCK
    lates = [times[1] for _, _, times in clocked]
    latest = max(clocked, key=lambda row: row[2][1])
    first = min(clocked, key=lambda row: row[2][1])
    lines += ["", f"latest pin      {latest[2][1]:7.1f} ps  {latest[0]}",
              f"first late pin  {first[2][1]:7.1f} ps  {first[0]}",
              f"skew across     {max(lates) - min(lates):7.1f} ps  ({len(groups)} partition{'s' if len(groups) > 1 else ''})"]
    pins = [times[1] for times in blocks.values() if times is not None]
    if pins:
        lines.append(f"block clk pins  {min(pins):7.1f} to {max(pins):.1f} ps, spread {max(pins) - min(pins):.1f} ps")
    return lines


def report_main(options, corners):
    """Figures of every corner, written without verdicts; exit 2 where a session fails."""
    report = Path(options.report)
    title = f"Clock insertion delay and skew of {options.level}, flat and extracted, at {' and '.join(corners)} (func mode)"
    body = []
    patterns = [re.compile(pattern.strip().replace("*", ".*") + "$")
                for pattern in options.macros.split(",") if pattern.strip()]
    try:
        for corner in corners:
            session_dir = report.parent / "clock" / options.level / corner.lower()
            design, rows, table = measure(options, corner, session_dir)
            if not body:
                body += [f"netlist      {relative(design['FLAT_NETLIST'])}",
                         f"parasitics   {relative(design['FLAT_SPEF'])}",
                         f"constraints  {relative(design['FLAT_SDC'])}, with its derates at each corner"]
                if design["FLAT_BLOCK"]:
                    body.append(f"block        {design['FLAT_BLOCK']} from {relative(design['FLAT_BLOCK_NETLIST'])} "
                                f"and {relative(design['FLAT_BLOCK_SPEF'])}")
                body += ["Arrivals in ps from the clock port, rising edge. Earliest is the early arrival, the",
                         "others are late arrivals, and the skew is the spread of the late arrivals, of all",
                         "pins and of the registers alone. The clk pin is a block's own clock pin, late.", ""]
            body += [f"CORNER {corner}", ""] + corner_report(options.level, corner, rows, patterns)
            body += ["", f"arrivals of every pin: {relative(table)}", ""]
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


def main():
    options = arguments()
    corners = options.corner or ["SS"]
    if options.report:
        return report_main(options, list(dict.fromkeys(corners)))
    out = Path(options.out) if options.out else ROOT / "build" / "checks"
    report = out / f"clock_{options.level}.txt"
    title = f"Clock insertion delay and skew of {options.level}, flat and extracted, at SS (func mode)"
    body = []
    try:
        # The budgets hold at SS with the late derate, so other corners go to a report.
        if corners != ["SS"]:
            raise CheckError(f"the budgets are judged at SS only, not {' '.join(corners)}; use --report")
        session_dir = out / "clock" / options.level
        _, rows, table = measure(options, "SS", session_dir)

        macro_patterns = [re.compile(pattern.strip().replace("*", ".*") + "$")
                          for pattern in options.macros.split(",") if pattern.strip()]
        blocks = {pin.split("/", 1)[0]: times for pin, cell, times in rows if cell == "block_pin"}
        sinks = [(pin, cell, times) for pin, cell, times in rows if cell != "block_pin"]
        unclocked = [pin for pin, _, times in sinks if times is None]
        clocked = [(pin, cell, times) for pin, cell, times in sinks if times is not None]
        if not clocked:
            raise CheckError(f"no clock pin with an arrival in {relative(table)}")

        groups = {}
        for pin, cell, times in clocked:
            groups.setdefault(partition_of(pin, blocks, options.level), []).append((pin, cell, times))
        name_width = max(len(name) for name in groups) + 2
        body += [f"{len(clocked)} clock pins of registers and macros, {len(unclocked)} without an arrival",
                 "Arrivals in ps from the clock port. Earliest is with the early derate; the skew is the",
                 "spread of the arrivals with the late derate, of all pins and of the registers alone.", "",
                 f"{'partition':{name_width}} {'pins':>6} {'macros':>6} {'earliest':>9} "
                 f"{'first late':>10} {'latest':>8} {'skew':>6} {'registers':>9}"]
        worst_partition = None
        for name in sorted(groups):
            members = groups[name]
            lates = [times[1] for _, _, times in members]
            macros = sum(1 for _, cell, _ in members if any(p.match(cell) for p in macro_patterns))
            spread = max(lates) - min(lates)
            registers = [times[1] for _, cell, times in members if not any(p.match(cell) for p in macro_patterns)]
            register_spread = f"{max(registers) - min(registers):9.1f}" if registers else f"{'-':>9}"
            body.append(f"{name:{name_width}} {len(members):6d} {macros:6d} "
                        f"{min(times[0] for _, _, times in members):9.1f} {min(lates):10.1f} "
                        f"{max(lates):8.1f} {spread:6.1f} {register_spread}")
            if worst_partition is None or spread > worst_partition[1]:
                worst_partition = (name, spread)
        lates = [times[1] for _, _, times in clocked]
        latest = max(clocked, key=lambda row: row[2][1])
        body.append(f"{'all':{name_width}} {len(clocked):6d} {'':6} "
                    f"{min(times[0] for _, _, times in clocked):9.1f} {min(lates):10.1f} "
                    f"{max(lates):8.1f} {max(lates) - min(lates):6.1f}")
        body += ["", f"latest pin: {latest[0]} ({latest[2][1]:.1f} ps)"]

        # MACROS
        body += ["", "Macro clock pins, early and late arrival, and how far each is ahead of the mean",
                 "late arrival of its partition's registers", ""]
        for name in sorted(groups):
            registers = [times[1] for _, cell, times in groups[name]
                         if not any(p.match(cell) for p in macro_patterns)]
            mean = sum(registers) / len(registers) if registers else None
            for pin, cell, times in groups[name]:
                if any(p.match(cell) for p in macro_patterns):
                    ahead = f"{mean - times[1]:+7.1f}" if mean is not None else "      -"
                    body.append(f"  {pin:60} {times[0]:7.1f} {times[1]:7.1f} {ahead}")

        # PLAN SPLIT
        if blocks:
            body += ["", f"Bank clock pins and the share of each bank (split of the design specification,",
                     f"{TOP_SHARE_PS:.0f} ps to the latest bank pin and {BANK_SHARE_PS:.0f} ps inside, "
                     f"both before the {LATE_DERATE:.2f} derate; not judged)", ""]
            for name in sorted(blocks):
                times = blocks[name]
                members = groups.get(name, [])
                if times is None or not members:
                    body.append(f"  {name}: no arrival at its clock pin")
                    continue
                inside = max(t[1] for _, _, t in members) - times[1]
                body.append(f"  {name:10} pin {times[1]:7.1f} ps (share {TOP_SHARE_PS * LATE_DERATE:.0f}), "
                            f"inside up to {inside:6.1f} ps (share {BANK_SHARE_PS * LATE_DERATE:.0f})")
            pins = [times[1] for times in blocks.values() if times is not None]
            if pins:
                body.append(f"  bank pins spread {max(pins) - min(pins):.1f} ps (plan: within 20 ps)")

        verdicts = Verdicts(pending_entries())
        level = options.level
        verdicts.judge(f"clock/{level}/reached", not unclocked,
                       f"{len(unclocked)} clock pins without an arrival"
                       + (f" (first {unclocked[0]})" if unclocked else ""))
        verdicts.judge(f"clock/{level}/insertion", latest[2][1] <= INSERTION_PS,
                       f"latest {latest[2][1]:.1f} ps, at most {INSERTION_PS:.0f}")
        verdicts.judge(f"clock/{level}/skew", worst_partition[1] <= PARTITION_SKEW_PS,
                       f"{worst_partition[0]} {worst_partition[1]:.1f} ps, at most {PARTITION_SKEW_PS:.0f}")
        if blocks:
            spread = max(lates) - min(lates)
            verdicts.judge(f"clock/{level}/skew_across", spread <= BLOCK_SKEW_PS,
                           f"{spread:.1f} ps over all partitions, at most {BLOCK_SKEW_PS:.0f}")
        body += ["", f"arrivals of every pin: {relative(table)}"]
        return finish(report, title, body, verdicts)
    except CheckError as error:
        return finish(report, title, body, error=str(error))


if __name__ == "__main__":
    sys.exit(main())
