#!/usr/bin/env python3
"""Setup and hold of a level timed flat, with every block copy linked from its netlist."""
import argparse
import os
import re
import sys
from pathlib import Path

from sta_common import (ROOT, CheckError, Verdicts, bank_count, finish, number, pending_entries,
                          relative, require, run_session, settings, tool)

CORNERS = ["SS", "FF"]
MODES = ["func", "shift"]
SCRIPT = "checks/flat_timing.tcl"


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", help="l1_bank, highworth_l1, or a test case's top with every input named")
    parser.add_argument("--netlist", help="the level's final netlist (default build/LEVEL/6_final.v)")
    parser.add_argument("--spef", help="the level's extracted parasitics (default build/LEVEL/6_final.spef)")
    parser.add_argument("--sdc", help="constraints (default the level's SDC_FILE)")
    parser.add_argument("--block", help="module of the hardened block (default l1_bank at the top)")
    parser.add_argument("--block-netlist", help="the block's final netlist")
    parser.add_argument("--block-spef", help="the block's extracted parasitics")
    parser.add_argument("--blocks", type=int, help="copies of the block that the level must hold")
    parser.add_argument("--macro-derate", help="macros inside the block that take 10%% derates, by cell")
    parser.add_argument("--out", help="folder for the report and logs (default build/checks)")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for one session")
    return parser.parse_args()


def inputs(options):
    """The files and names that one session reads, as its environment."""
    level = options.level
    build = ROOT / "build"
    block = options.block
    if block is None and level == "highworth_l1":
        block = "l1_bank"
    sdc = options.sdc or settings(level, ["SDC_FILE"]).get("SDC_FILE")
    if not sdc:
        raise CheckError(f"no constraints for {level}")
    design = {
        "FLAT_DESIGN": level,
        "FLAT_NETLIST": options.netlist or str(build / level / "6_final.v"),
        "FLAT_SPEF": options.spef or str(build / level / "6_final.spef"),
        "FLAT_SDC": sdc,
        "FLAT_BLOCK": block or "",
        "FLAT_BLOCK_NETLIST": "",
        "FLAT_BLOCK_SPEF": "",
        "FLAT_MACRO_DERATE": "",
        "FLAT_CLOCK_PORT": "clk",
    }
    blocks = 0
    if block:
        design["FLAT_BLOCK_NETLIST"] = options.block_netlist or str(build / block / "6_final.v")
        design["FLAT_BLOCK_SPEF"] = options.block_spef or str(build / block / "6_final.spef")
        blocks = options.blocks if options.blocks is not None else bank_count()
        if options.macro_derate is not None:
            design["FLAT_MACRO_DERATE"] = options.macro_derate
        else:
            libraries = settings(block, ["ADDITIONAL_LIBS"]).get("ADDITIONAL_LIBS", "")
            design["FLAT_MACRO_DERATE"] = " ".join(Path(lib).stem for lib in libraries.split())
    require([design[name] for name in ("FLAT_NETLIST", "FLAT_SPEF", "FLAT_SDC",
                                       "FLAT_BLOCK_NETLIST", "FLAT_BLOCK_SPEF") if design[name]])
    return design, blocks


def worst_paths(path_file, count):
    """The first paths of each kind in a session's path report: slack, start and end."""
    found = {"max": [], "min": []}
    start = end = kind = None
    for line in path_file.read_text(errors="replace").splitlines():
        if match := re.match(r"^Startpoint: (\S+)", line):
            start = match.group(1)
        elif match := re.match(r"^Endpoint: (\S+)", line):
            end = match.group(1)
        elif match := re.match(r"^Path Type: (max|min)", line):
            kind = match.group(1)
        elif (match := re.match(r"^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", line)) and kind:
            if len(found[kind]) < count:
                found[kind].append((float(match.group(1)), start, end))
            start = end = kind = None
    return found


def main():
    options = arguments()
    out = Path(options.out) if options.out else ROOT / "build" / "checks"
    report = out / f"flat_{options.level}.txt"
    title = f"Flat timing of {options.level} at SS and FF, func and shift modes"
    body = []
    try:
        design, blocks = inputs(options)
        command = tool("PNR")
        wrapper = os.environ.get("CHECK_HEAVY", "") if design["FLAT_BLOCK"] else ""
        body += [f"netlist      {design['FLAT_NETLIST']}",
                 f"parasitics   {design['FLAT_SPEF']}",
                 f"constraints  {design['FLAT_SDC']}"]
        if design["FLAT_BLOCK"]:
            body += [f"block        {design['FLAT_BLOCK']}, {blocks} copies, from {design['FLAT_BLOCK_NETLIST']}",
                     f"              and {design['FLAT_BLOCK_SPEF']} (read once for each copy)",
                     f"macro derate {design['FLAT_MACRO_DERATE'] or 'none'}"]
        body += ["", f"{'corner':6} {'mode':5} {'setup WNS':>10} {'setup TNS':>12} {'hold WNS':>10} "
                 f"{'hold TNS':>12} {'time':>6}"]
        verdicts = Verdicts(pending_entries())
        session_dir = out / "flat" / options.level
        unannotated = 0
        paths = []
        warnings = []
        for corner in CORNERS:
            for mode in MODES:
                log = session_dir / f"{corner.lower()}_{mode}.log"
                environment = dict(design, FLAT_CORNER=corner, SIGNOFF_MODE=mode, FLAT_OUT=str(session_dir))
                values = run_session(command, SCRIPT, environment, log, options.timeout, wrapper)
                found = number(values, "block_instances", log)
                if found != blocks:
                    raise CheckError(f"{found:.0f} copies of {design['FLAT_BLOCK']} linked, {blocks} expected")
                unannotated = max(unannotated, number(values, "unannotated_loaded_drivers", log))
                setup = number(values, "setup_wns_ps", log)
                hold = number(values, "hold_wns_ps", log)
                body.append(f"{corner:6} {mode:5} {setup:+10.1f} {number(values, 'setup_tns_ps', log):12.1f} "
                            f"{hold:+10.1f} {number(values, 'hold_tns_ps', log):12.1f} {values['seconds']:>4} s")
                key = f"flat/{options.level}/{corner.lower()}/{mode}"
                verdicts.judge(f"{key}/setup", setup >= 0, f"setup WNS {setup:+.1f} ps")
                verdicts.judge(f"{key}/hold", hold >= 0, f"hold WNS {hold:+.1f} ps")
                path_file = session_dir / f"paths_{corner.lower()}_{mode}.txt"
                setup_file = session_dir / f"check_setup_{corner.lower()}_{mode}.txt"
                require([path_file, setup_file])
                warnings += [f"{corner:6} {mode:5} {line.strip()}"
                             for line in setup_file.read_text(errors="replace").splitlines()
                             if line.startswith(("Warning", "Error"))]
                worst = worst_paths(path_file, 3)
                if not worst["max"] or not worst["min"]:
                    raise CheckError(f"no setup or hold path in {relative(path_file)}")
                for kind, name in (("max", "setup"), ("min", "hold")):
                    for slack, start, end in worst[kind]:
                        paths.append(f"{corner:6} {mode:5} {name:5} {slack:+8.1f}  {start} -> {end}")
        verdicts.judge(f"flat/{options.level}/parasitics", unannotated == 0,
                       f"{unannotated:.0f} loaded nets without parasitics")
        verdicts.judge(f"flat/{options.level}/constrained", not warnings,
                       f"{len(warnings)} warnings of check_setup over the sessions")
        if warnings:
            body += ["", "Constraint warnings"] + warnings[:20]
        body += ["", "Worst paths (slack in ps, startpoint -> endpoint); whole paths in "
                 + relative(session_dir) + "/paths_*.txt", ""] + paths
        return finish(report, title, body, verdicts)
    except CheckError as error:
        return finish(report, title, body, error=str(error))


if __name__ == "__main__":
    sys.exit(main())
