import os
import re
import shlex
import subprocess
import time
from pathlib import Path

from netlist import ROOT, model_files

RESULT = re.compile(r"^RESULT (\S+) (pass|fail)\b(.*)$")


class BenchError(Exception):
    pass


def final_netlist(level, given=None):
    path = Path(given) if given else ROOT / "build" / level / "6_final.v"
    if not path.is_file():
        raise BenchError(f"netlist {path} is missing; the final netlist of {level} is written by the "
                         f"flow's finish stage")
    return path.resolve()


def write_file_list(work, extra, bench):
    files = model_files() + [str(Path(name).resolve()) for name in extra] + [str(ROOT / "tb" / "gate" / bench)]
    for name in files:
        if not Path(name).is_file():
            raise BenchError(f"bench file {name} is missing")
    (work / "files.f").write_text("\n".join(files) + "\n")
    return work / "files.f"


def simulate(work, top, define, plusargs, log_name="sim.log"):
    """Builds and runs a bench with the command that tools/sim.mk gives.

    Returns the RESULT lines as (name, verdict, detail), the run time in
    seconds and the log's path. A build error, a time-out or a run that
    ends without a RESULT line raises BenchError.
    """
    template = os.environ.get("GATE_SIM_COMMAND")
    if not template:
        raise BenchError("GATE_SIM_COMMAND is not set; run the check through make, which takes it from tools/sim.mk")
    timeout = int(os.environ.get("GATE_SIM_TIMEOUT_S", "1800"))
    command = shlex.split(template.format(files=work / "files.f", top=top, include=work, define=define))
    command += plusargs
    log = work / log_name
    (work / "command.txt").write_text(shlex.join(command) + "\n")
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(command, cwd=work, stdout=handle, stderr=subprocess.STDOUT,
                                       stdin=subprocess.DEVNULL, start_new_session=True)
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, 9)
            process.wait()
            raise BenchError(f"the simulation timed out after {timeout} s; see {log}")
    seconds = time.monotonic() - start
    results = []
    for line in log.read_text(errors="replace").splitlines():
        found = RESULT.match(line)
        if found:
            results.append((found.group(1), found.group(2), found.group(3).strip()))
    if code != 0 or not results:
        tail = [line for line in log.read_text(errors="replace").splitlines() if "error" in line.lower()][:3]
        raise BenchError(f"the simulation ended with exit {code} and {len(results)} results; see {log}"
                         + ("".join(f"\n  {line}" for line in tail)))
    return results, seconds, log


def read_pending():
    """Keys of signoff/pending; the project's own checks use keys without a colon."""
    path = ROOT / "signoff" / "pending"
    keys = set()
    if path.is_file():
        for line in path.read_text().splitlines():
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.add(words[0])
    return keys


def judge(check, outcomes):
    """Prints one line for each key and returns the exit status.

    outcomes maps a key to (passed, detail). A miss fails the check unless
    signoff/pending lists its key.
    """
    pending = read_pending()
    status = 0
    for key, (passed, detail) in outcomes.items():
        if passed:
            verdict = "PASS"
        elif key in pending:
            verdict = "PENDING"
        else:
            verdict = "FAIL"
            status = 1
        print(f"{check}: {verdict} {key}: {detail}", flush=True)
    return status
