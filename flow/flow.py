#!/usr/bin/env python3
import argparse
import glob
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# STAGES
# Each stage names the tool variable that runs it, its script, the settings
# that name further input files, and what it leaves in the build folder.
# Synthesis reads only the settings that it names; the layout stages source
# the whole settings file, so any setting counts for them.
STAGES = [
    {"name": "synth", "tool": "SYNTH", "script": "SYNTH_SCRIPT",
     "inputs": ["VERILOG_FILES", "SDC_FILE", "ADDITIONAL_LIBS"], "files": [],
     "settings": ["DESIGN_NAME", "VERILOG_FILES", "SDC_FILE", "SLOW_LIB_FILES", "ADDITIONAL_LIBS",
                  "DONT_USE_CELLS", "TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS", "TIE_CELLS"],
     "previous": None, "outputs": ["1_synth.v"]},
    {"name": "floorplan", "tool": "PNR", "not_with": ["ECO_START"], "script": "flow/scripts/floorplan.tcl",
     "inputs": ["SDC_FILE", "ADDITIONAL_LEFS", "ADDITIONAL_LIBS", "FLOORPLAN_TCL", "PIN_TCL", "PDN_TCL", "SCAN_SWAP_TCL"],
     "files": ["flow/scripts/load.tcl", "flow/scripts/checks.tcl"],
     "previous": "1_synth.v", "outputs": ["2_floorplan.odb", "2_floorplan.def"]},
    {"name": "place", "tool": "PNR", "not_with": ["ECO_START"], "script": "flow/scripts/place.tcl",
     "inputs": ["SDC_FILE", "PLACE_GUIDE_TCL", "SCAN_STITCH_TCL", "PLACE_TCL", "PORT_REGISTER_TCL",
                "RESET_REPEATER_TCL"],
     "files": ["flow/scripts/load.tcl", "flow/scripts/checks.tcl"],
     "previous": "2_floorplan.odb", "outputs": ["3_place.odb", "3_place.def"]},
    {"name": "cts", "tool": "PNR", "not_with": ["ECO_START"], "script": "flow/scripts/cts.tcl",
     "inputs": ["SDC_FILE", "CLOCK_TREE_TCL", "SCAN_REORDER_TCL"], "files": ["flow/scripts/load.tcl", "flow/scripts/checks.tcl", "flow/scripts/corners.tcl",
               "tools/pnr.tcl"],
     "previous": "3_place.odb", "outputs": ["4_cts.odb", "4_cts.def"]},
    {"name": "route", "tool": "PNR", "not_with": ["ECO_START"], "script": "flow/scripts/route.tcl",
     "inputs": ["SDC_FILE", "FASTROUTE_TCL", "ROUTE_TOOL_TCL"], "files": ["flow/scripts/load.tcl", "flow/scripts/checks.tcl", "flow/scripts/corners.tcl",
               "tools/pnr.tcl"],
     "previous": "4_cts.odb", "outputs": ["5_route.odb", "5_route.def"]},
    {"name": "eco", "tool": "PNR", "script": "flow/scripts/eco.tcl", "not_with": ["ECO_START"],
     "inputs": ["SDC_FILE", "FASTROUTE_TCL", "ROUTE_TOOL_TCL"],
     "files": ["flow/scripts/load.tcl", "flow/scripts/checks.tcl", "flow/scripts/corners.tcl",
               "flow/scripts/hold_trim.tcl", "flow/scripts/reset_bypass.tcl", "flow/scripts/late_buffers.tcl",
               "tools/pnr.tcl"],
     "previous": "5_route.odb", "outputs": ["5_1_eco.odb", "5_1_eco.def"], "level_file": "eco.tcl"},
    # A functional ECO on another build's routed database (ECO_START) takes
    # the netlist that synthesis made of the changed RTL.
    {"name": "eco_netlist", "tool": "PNR", "script": "flow/scripts/eco_netlist.tcl",
     "inputs": ["SDC_FILE", "FASTROUTE_TCL", "ECO_START", "ECO_PROBE_NETLIST"],
     "files": ["flow/scripts/load.tcl", "flow/scripts/checks.tcl", "flow/scripts/corners.tcl",
               "flow/scripts/rectify.py", "tools/pnr.tcl"],
     "previous": "1_synth.v", "start_setting": "ECO_START", "only_with": "ECO_START",
     "outputs": ["5_1_eco.odb", "5_1_eco.def"]},
    # Finish reads the ECO's database where the level has that stage.
    {"name": "finish", "tool": "PNR", "script": "flow/scripts/finish.tcl",
     "inputs": ["SDC_FILE"], "files": ["flow/scripts/load.tcl", "flow/scripts/checks.tcl", "flow/scripts/corners.tcl",
               "tools/pnr.tcl"],
     "previous": "5_route.odb", "previous_with": {"eco.tcl": "5_1_eco.odb"},
     "previous_with_setting": {"ECO_START": "5_1_eco.odb"},
     "outputs": ["6_final.odb", "6_final.def", "6_final.v", "6_final.spef"]},
    {"name": "gds", "tool": "STREAM", "script": "flow/scripts/gds.py",
     "inputs": ["GDS_LEF_FILES", "GDS_CELL_FILES"], "files": [], "previous": "6_final.def", "outputs": ["6_final.gds"]},
    {"name": "views", "tool": "PNR", "script": "flow/scripts/views.tcl",
     "inputs": ["VIEW_SDC_FILE", "SDC_FILE"], "files": ["flow/scripts/load.tcl", "flow/scripts/checks.tcl"],
     "previous": "6_final.odb", "outputs": ["{design}.lef", "{design}_slow.lib", "{design}_typical.lib", "{design}_fast.lib"],
     "sessions": ["SLOW", "TYPICAL", "FAST"], "only_with": "VIEW_SDC_FILE"},
]
STAGE_NAMES = [stage["name"] for stage in STAGES]

# A stage prints 'flow-check: NAME = VALUE'. Counts must be zero, and a slack
# below zero must be listed in signoff/pending as flow/LEVEL/STAGE/NAME, whose
# reason gives the figure (the first negative one in ps) that it may not be
# worse than.
CHECK_LINE = re.compile(r"^flow-check: (\S+) = (\S+)\s*$")
SLACK_CHECKS = {"setup_wns_ps", "hold_wns_ps"}
LISTED_FIGURE = re.compile(r"(?<![\w.])(-\d+(?:\.\d+)?) ps\b")


def fail(message):
    print(f"flow: {message}", file=sys.stderr)
    sys.exit(1)


def read_settings(level, overrides):
    """Evaluates flow/LEVEL/settings.tcl in a plain Tcl shell and returns its variables."""
    settings = ROOT / "flow" / level / "settings.tcl"
    if not settings.is_file():
        fail(f"no settings for level {level}: {settings}")
    dump = (
        "set before [info globals]\n"
        f"source {{{settings}}}\n"
        "foreach name [lsort [info globals]] {\n"
        "  if {$name in $before || [array exists ::$name]} continue\n"
        "  puts \"$name\\t[string map {\\n { }} [set ::$name]]\"\n"
        "}\n"
    )
    result = subprocess.run(["tclsh"], input=dump, capture_output=True, text=True,
                            cwd=ROOT, env=os.environ.copy())
    if result.returncode != 0:
        fail(f"settings of {level} do not evaluate:\n{result.stderr}")
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        values[name] = value
    for item in overrides:
        name, equals, value = item.partition("=")
        if not equals:
            fail(f"--set takes NAME=VALUE, not {item}")
        values[name] = value
    values["FLOW_SETTINGS"] = str(settings)
    values["FLOW_OVERRIDES"] = " ".join(item.partition("=")[0] for item in overrides)
    return values


def expand(patterns):
    files = []
    for pattern in shlex.split(patterns):
        found = sorted(glob.glob(str(ROOT / pattern)))
        if not found:
            fail(f"input {pattern} matches no file")
        files.extend(found)
    return files


def digest_file(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def tool_command(stage, settings):
    command = shlex.split(os.environ.get(stage["tool"], ""))
    if not command:
        fail(f"{stage['tool']} is not set; run through the make include in tools/")
    script = stage["script"]
    if script.isupper():
        script = os.environ.get(script, "")
        if not script:
            fail(f"{stage['script']} is not set; run through the make include in tools/")
    return command, script


def tool_version(command):
    result = subprocess.run([command[0], "--version"], capture_output=True, text=True)
    return (result.stdout + result.stderr).strip().splitlines()[:1]


def level_file(level, name):
    return ROOT / "flow" / level / name


def enabled(stage, level, settings):
    """A stage can depend on a setting, or on a file of its own in the level's folder."""
    if stage.get("only_with") and not settings.get(stage["only_with"]):
        return False
    if any(settings.get(name) for name in stage.get("not_with", [])):
        return False
    if stage.get("level_file") and not level_file(level, stage["level_file"]).is_file():
        return False
    return True


def previous_of(stage, level, settings):
    """The file of the stage before, which an optional stage of the level can change."""
    for name, previous in stage.get("previous_with", {}).items():
        if level_file(level, name).is_file():
            return previous
    for name, previous in stage.get("previous_with_setting", {}).items():
        if settings.get(name):
            return previous
    return stage["previous"]


def input_digest(level, stage, settings, build, command, script):
    """One hash over everything that a stage reads: files, settings and tool."""
    hasher = hashlib.sha256()
    files = [str(ROOT / script)] + [str(ROOT / name) for name in stage["files"]]
    if stage.get("level_file"):
        files.append(str(level_file(level, stage["level_file"])))
    for name in stage["inputs"]:
        if settings.get(name):
            files.extend(expand(settings[name]))
    if previous_of(stage, level, settings):
        files.append(str(build / previous_of(stage, level, settings)))
    for path in files:
        if not os.path.isfile(path):
            fail(f"stage {stage['name']} lacks its input {path}")
        hasher.update(f"{os.path.relpath(path, ROOT)} {digest_file(path)}\n".encode())
    for name in sorted(stage.get("settings") or settings):
        hasher.update(f"{name}={settings.get(name, '')}\n".encode())
    hasher.update(" ".join(command + tool_version(command)).encode())
    return hasher.hexdigest()


def outputs_of(stage, level, settings=None):
    design = (settings or {}).get("DESIGN_NAME", level)
    return [name.format(level=level, design=design) for name in stage["outputs"]]


def up_to_date(stamp_file, digest, build, stage, level, settings):
    if not stamp_file.is_file():
        return False
    stamp = json.loads(stamp_file.read_text())
    if stamp.get("inputs") != digest:
        return False
    for name, value in stamp.get("outputs", {}).items():
        path = build / name
        if not path.is_file() or digest_file(path) != value:
            return False
    return set(stamp.get("outputs", {})) == set(outputs_of(stage, level, settings))


def pending_rows():
    pending = ROOT / "signoff" / "pending"
    if not pending.is_file():
        return {}
    rows = {}
    for line in pending.read_text().splitlines():
        words = line.split(maxsplit=1)
        if words and not words[0].startswith("#"):
            rows[words[0]] = words[1] if len(words) > 1 else ""
    return rows


def judge_slack(key, number, value, rows):
    """A negative slack passes only when listed, and no worse than its listed figure."""
    if number >= 0:
        return None
    if key not in rows:
        return f"{value} (not listed in signoff/pending as {key})"
    figure = LISTED_FIGURE.search(rows[key])
    if not figure:
        return f"{value} (signoff/pending lists {key} without a negative figure in ps)"
    if round(number, 1) < float(figure.group(1)):
        return f"{value} (worse than the {figure.group(1)} ps that signoff/pending lists as {key})"
    return None


def judge(level, stage, log_file):
    """Reads the stage's check lines; returns the failures."""
    failures = []
    seen = 0
    rows = pending_rows()
    for line in log_file.read_text(errors="replace").splitlines():
        match = CHECK_LINE.match(line)
        if not match:
            continue
        seen += 1
        name, value = match.groups()
        try:
            number = float(value)
        except ValueError:
            failures.append(f"{name} = {value} is no number")
            continue
        if name in SLACK_CHECKS:
            key = f"flow/{level}/{stage['name']}/{name.split('_')[0]}"
            failure = judge_slack(key, number, value, rows)
            if failure:
                failures.append(f"{name} = {failure}")
        elif number != 0:
            failures.append(f"{name} = {value}")
    if stage["tool"] == "PNR" and seen == 0:
        failures.append("the stage printed no check lines")
    return failures


def run_stage(level, stage, settings, build, force):
    command, script = tool_command(stage, settings)
    logs = build / "logs"
    stamps = build / "stamps"
    reports = build / "reports"
    for folder in (logs, stamps, reports):
        folder.mkdir(parents=True, exist_ok=True)
    digest = input_digest(level, stage, settings, build, command, script)
    stamp_file = stamps / f"{stage['name']}.json"
    outputs = outputs_of(stage, level, settings)
    if not force and up_to_date(stamp_file, digest, build, stage, level, settings):
        stamp = json.loads(stamp_file.read_text())
        if not stamp.get("failed"):
            print(f"flow: {level} {stage['name']} is up to date")
            return
        # The stage's products stand, and only its checks failed. They are
        # judged again from its logs, since signoff/pending is no input.
        print(f"flow: {level} {stage['name']} is up to date; its checks are judged again")
        logs_written = [logs / name for name in stamp.get("logs", [])]
        judge_or_fail(level, stage, logs_written, stamp_file, stamp)
        return
    stamp_file.unlink(missing_ok=True)
    for name in outputs:
        (build / name).unlink(missing_ok=True)

    environment = os.environ.copy()
    environment.update(settings)
    environment.update({
        "LEVEL": level,
        "STAGE": stage["name"],
        "FLOW_ROOT": str(ROOT),
        "RESULTS_DIR": str(build),
        "REPORTS_DIR": str(reports),
        "LOG_DIR": str(logs),
        "NUM_CORES": os.environ.get("NUM_CORES", "4"),
    })
    if previous_of(stage, level, settings):
        environment["STAGE_INPUT"] = str(build / previous_of(stage, level, settings))
    if stage.get("start_setting"):
        environment["STAGE_INPUT"] = str(ROOT / settings[stage["start_setting"]])
    # A stage with sessions runs its script once for each, in a fresh tool.
    logs_written = []
    for session in stage.get("sessions", [""]):
        suffix = f"_{session.lower()}" if session else ""
        environment["STAGE_SESSION"] = session
        log_file = logs / f"{stage['name']}{suffix}.log"
        logs_written.append(log_file)
        print(f"flow: {level} {stage['name']}{suffix}: {' '.join(command)} {script} > {os.path.relpath(log_file, ROOT)}")
        start = time.time()
        with open(log_file, "w") as log:
            process = subprocess.Popen(command + [script], cwd=ROOT, env=environment,
                                       stdout=log, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL)
            _, status, usage = os.wait4(process.pid, 0)
        seconds = time.time() - start
        code = os.waitstatus_to_exitcode(status)
        peak_gb = usage.ru_maxrss / 1024 / 1024
        summary = f"{level} {stage['name']}{suffix}: exit {code}, {seconds:.0f} s, peak {peak_gb:.1f} GB"
        with open(logs / "summary.txt", "a") as handle:
            handle.write(f"{time.strftime('%Y-%m-%d %H:%M:%S')} {summary}\n")
        print(f"flow: {summary}")
        if code != 0:
            fail(f"{level} {stage['name']} failed; see {os.path.relpath(log_file, ROOT)}")
    missing = [name for name in outputs if not (build / name).is_file()]
    if missing:
        fail(f"{level} {stage['name']} left no {', '.join(missing)}")
    digests = {name: digest_file(build / name) for name in outputs}
    stamp = {"inputs": digest, "outputs": digests, "logs": [log_file.name for log_file in logs_written]}
    judge_or_fail(level, stage, logs_written, stamp_file, stamp)


def judge_or_fail(level, stage, logs_written, stamp_file, stamp):
    """Judges the stage's logs; the stamp records a failure, so that the stage counts as done only once it passes."""
    failures = []
    for log_file in logs_written:
        if not log_file.is_file():
            failures.append(f"its log {log_file.name} is missing")
            continue
        failures += judge(level, stage, log_file)
    stamp["failed"] = bool(failures)
    stamp_file.write_text(json.dumps(stamp, indent=1) + "\n")
    if failures:
        for item in failures:
            print(f"flow: {level} {stage['name']} check failed: {item}", file=sys.stderr)
        fail(f"{level} {stage['name']} failed its checks")


def draw(level, build, stages):
    """Draws each finished stage's DEF; a picture is no input to any stage."""
    command = shlex.split(os.environ.get("OPENROAD", ""))
    if not command:
        fail("OPENROAD is not set; run through the make include in tools/")
    for stage in stages:
        defs = [name for name in outputs_of(stage, level) if name.endswith(".def")]
        if not defs or not (build / defs[0]).is_file():
            continue
        picture = build / f"{level}_{stage['name']}.png"
        picture.unlink(missing_ok=True)
        environment = os.environ.copy()
        environment.update(read_settings(level, []))
        environment.update({"LEVEL": level, "STAGE": stage["name"],
                            "PICTURE_DEF": str(build / defs[0]), "PICTURE_FILE": str(picture),
                            "QT_QPA_PLATFORM": "offscreen"})
        log_file = build / "logs" / f"picture_{stage['name']}.log"
        with open(log_file, "w") as log:
            code = subprocess.call(command + ["flow/scripts/picture.tcl"], cwd=ROOT, env=environment,
                                   stdout=log, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL)
        if code != 0 or not picture.is_file():
            fail(f"picture of {level} {stage['name']} failed; see {os.path.relpath(log_file, ROOT)}")
        print(f"flow: {os.path.relpath(picture, ROOT)}")


def main():
    parser = argparse.ArgumentParser(
        description="Runs the stages of one level in order, each only when what it reads has changed.")
    parser.add_argument("level", help="a folder of flow/ that holds settings.tcl")
    parser.add_argument("--from", dest="first", choices=STAGE_NAMES, help="redo from this stage on")
    parser.add_argument("--to", dest="last", choices=STAGE_NAMES, default="views",
                        help="last stage to run (default: views, the last)")
    parser.add_argument("--build", help="build folder (default: build/LEVEL)")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="override one setting, for trials")
    parser.add_argument("--picture", action="store_true", help="only draw the finished stages")
    parser.add_argument("--no-picture", action="store_true", help="draw nothing after the stages")
    arguments = parser.parse_args()

    build = Path(os.path.abspath(arguments.build)) if arguments.build else ROOT / "build" / arguments.level
    build.mkdir(parents=True, exist_ok=True)
    last = STAGE_NAMES.index(arguments.last)
    stages = STAGES[:last + 1]
    if arguments.picture:
        draw(arguments.level, build, stages)
        return
    settings = read_settings(arguments.level, arguments.set)
    first = STAGE_NAMES.index(arguments.first) if arguments.first else len(STAGES)
    for index, stage in enumerate(stages):
        if not enabled(stage, arguments.level, settings):
            continue
        run_stage(arguments.level, stage, settings, build, force=index >= first)
    if not arguments.no_picture:
        draw(arguments.level, build, stages)


if __name__ == "__main__":
    main()
