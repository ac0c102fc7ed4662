#!/usr/bin/env python3
import argparse
import re
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "tb" / "gate"))

import netlist  # noqa: E402
from bench import BenchError, final_netlist, judge, simulate, write_file_list  # noqa: E402

BANKS = 8

# CREDIT COUNTERS
# Register, number of counters packed in it, and the reset value. Credit
# counts start full after reset: 4 input-queue entries and 2 fill-queue
# entries of each bank at the top, and 3 response-buffer and 2 fabric-buffer
# entries at the top's columns in each bank.
COUNTERS = {
    "l1_bank": [("u_response_queue.credits", 1, 3), ("u_fabric_queue.credits", 1, 2)],
    "highworth_l1": [("u_arbiter.credit_count", BANKS, 4), ("u_fill_buffer.credit_count", BANKS, 2)],
}


def say(message):
    print(f"reset_x: {message}", flush=True)


# REGISTER RECORD
def read_record(path):
    """Flop, pin and polarity of each register bit, from synthesis's record."""
    if not path.is_file():
        raise BenchError(f"register record {path} is missing")
    bits = {}
    for line in path.read_text().splitlines():
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) < 5:
            raise BenchError(f"unparsed line in {path}: {line}")
        source, fate, instance, pin, polarity = fields[:5]
        if fate == "kept":
            bits[source] = (instance, pin, polarity)
    return bits


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def counter_calls(level, record, module, scope):
    """Lines of registers.svh: one counter() call for each credit counter."""
    lines = []
    for register, groups, reset_value in COUNTERS[level]:
        found = sorted(int(source[len(register) + 1:-1]) for source in record
                       if source.startswith(register + "[") and source.endswith("]"))
        if not found or found != list(range(len(found))) or len(found) % groups:
            raise BenchError(f"register {register} has bits {found[:4]}... in the record, not {groups} equal counters")
        width = len(found) // groups
        for group in range(groups):
            terms = []
            for bit in reversed(range(group * width, (group + 1) * width)):
                instance, pin, polarity = record[f"{register}[{bit}]"]
                if instance not in module.instances:
                    raise BenchError(f"flop {instance} of {register}[{bit}] is not in the netlist")
                value = f"{scope}.{escaped(instance)}.{pin}"
                terms.append(f"~{value}" if polarity == "inverted" else value)
            name = register if groups == 1 else f"{register}[{group}]"
            label = f"{scope}.{name}".replace("dut.", "", 1)
            lines.append(f'    counter("{label}", 8\'({{{", ".join(terms)}}}), {reset_value}, moment);')
    return lines


# BAD INPUT
def hold_flop(text, connect, port):
    """Makes the flop behind an output port hold its value, so that reset no longer reaches it."""
    found = netlist.trace_driver(connect, port)
    if not found:
        raise BenchError(f"no flop drives {port}")
    flop, cell, pin, _ = found
    if pin != "QN":
        raise BenchError(f"{port} comes from {flop} ({cell}) pin {pin}, not a flop")
    output = connect.pin_net(flop, "QN")
    name = re.escape(escaped(flop).rstrip())
    pattern = re.compile(r"(\n\s*" + re.escape(cell) + r"\s+" + name + r"\s+\((?:[^;]*?))\.D\((\\\S+\s|[^()\s]+)\s*\)", re.S)
    edited, count = pattern.subn(lambda match: match.group(1) + ".D(reset_removed_d)", text, count=1)
    if count != 1:
        raise BenchError(f"the D pin of {flop} was not found in the copy")
    # The new net is declared by its use in the port connection.
    hold = f"INVx1_ASAP7_75t_R reset_removed (.A({escaped(output)}),\n    .Y(reset_removed_d));\nendmodule"
    end = edited.rindex("endmodule")
    edited = edited[:end] + hold + edited[end + len("endmodule"):]
    say(f"bad input: {flop} ({cell}) behind {port} holds its own value")
    return edited


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of a final netlist.")
    parser.add_argument("level", choices=sorted(COUNTERS))
    parser.add_argument("--netlist", help="netlist of the level (default build/LEVEL/6_final.v)")
    parser.add_argument("--bank-netlist", help="netlist of the bank for the top (default build/l1_bank/6_final.v)")
    parser.add_argument("--work", help="build folder (default build/checks/reset_x/LEVEL)")
    parser.add_argument("--bad", action="store_true", help="take the reset from the bank's rsp_valid flop in a copy")
    arguments = parser.parse_args()

    level = arguments.level
    key = f"reset_x/{level}"
    work = Path(arguments.work or ROOT / "build" / "checks" / "reset_x" / (level + ("-bad" if arguments.bad else ""))).resolve()
    work.mkdir(parents=True, exist_ok=True)
    for stale in ("sim.log", "registers.svh"):
        (work / stale).unlink(missing_ok=True)
    start = time.monotonic()
    try:
        kit = netlist.kit_outputs()

        # NETLISTS AND COUNTERS
        bank_path = final_netlist("l1_bank", arguments.bank_netlist if level == "highworth_l1" else arguments.netlist)
        bank = netlist.read_netlist(bank_path)["l1_bank"]
        bank_record = read_record(ROOT / "build" / "l1_bank" / "1_synth_registers.tsv")
        edit = None
        if arguments.bad:
            edit = lambda text: hold_flop(text, netlist.Connectivity(bank, kit, {}), "rsp_valid")
        texts = [netlist.write_simulation_copy(bank_path, work / "l1_bank.v", edit)]
        sources = [work / "l1_bank.v"]
        if level == "highworth_l1":
            top_path = final_netlist(level, arguments.netlist)
            top = netlist.read_netlist(top_path)[level]
            calls = counter_calls(level, read_record(ROOT / "build" / level / "1_synth_registers.tsv"), top, "dut")
            banks = sorted(name for name, (cell, _) in top.instances.items() if cell == "l1_bank")
            if len(banks) != BANKS:
                raise BenchError(f"the top has {len(banks)} bank instances, not {BANKS}")
            for instance in banks:
                calls += counter_calls("l1_bank", bank_record, bank, f"dut.{escaped(instance)}")
            texts.append(netlist.write_simulation_copy(top_path, work / f"{level}.v"))
            sources.append(work / f"{level}.v")
            say(f"netlists {top_path} and {bank_path}")
        else:
            calls = counter_calls(level, bank_record, bank, "dut")
            say(f"netlist {bank_path}")
        header = "// Generated by checks/reset_x.py from the register record. Do not edit.\n"
        (work / "registers.svh").write_text(header + "\n".join(calls) + "\n")
        say(f"{len(calls)} credit counters checked")

        # SIMULATION
        netlist.write_cell_wrappers(netlist.cells_used(*texts), work / "cells.v")
        write_file_list(work, [work / "cells.v"] + sources, "reset_x_tb.sv")
        results, seconds, log = simulate(work, "reset_x_tb", f"LEVEL_{level.upper()}", [])
        say(f"simulation took {seconds:.0f} s; log {log}")
        for line in log.read_text(errors="replace").splitlines():
            if re.match(r"^(ready|init_done) in cycle", line):
                say(line)
        verdicts = {name: verdict for name, verdict, _ in results}
        failed = sorted(name for name, verdict in verdicts.items() if verdict == "fail" and name != "all")
        passed = verdicts.get("all") == "pass" and not failed
        detail = "control outputs known, credits at their reset values" if passed else \
            "failed rules: " + ", ".join(failed or ["all"])
        outcomes = {key: (passed, detail)}
    except (BenchError, netlist.NetlistError) as error:
        print(f"reset_x: FAIL {level}: {error}", flush=True)
        return 1
    say(f"{level} took {time.monotonic() - start:.0f} s in all")
    return judge("reset_x", outcomes)


if __name__ == "__main__":
    sys.exit(main())
