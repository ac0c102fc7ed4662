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

CHAINS = {"l1_bank": 2, "highworth_l1": 8}


def say(message):
    print(f"scan: {message}", flush=True)


# CHAINS IN THE NETLIST
# Each chain is walked back from its scan output. Its length is the number
# of scan flops on the way, and at the top a bank's chain counts with the
# length that the bank's own netlist gives.
def trace_level(module, chains, kit, boxes=None, box_chains=None):
    connect = netlist.Connectivity(module, kit, boxes or {})
    traced = {}
    for index in range(chains):
        traced[index] = netlist.trace_chain(connect, f"scan_out[{index}]", box_chains)
    return connect, traced


def chain_problem(chain, index):
    if chain["stop"]:
        return f"the walk back from scan_out[{index}] stops after {chain['length']} flops: {chain['stop']}"
    if chain["input"] != f"scan_in[{index}]":
        return f"scan_out[{index}] is fed from {chain['input']}"
    if chain["inversions"] % 2:
        return f"the chain inverts as a whole ({chain['inversions']} inversions)"
    return None


def describe(chain, module_flops):
    parts = []
    if chain["segments"]:
        for instance, index, length in chain["segments"]:
            parts.append(f"{instance} chain {index} ({length})")
        parts.append(f"{module_flops} top flops")
    return ", ".join(parts)


# BAD INPUT
def cut_link(text, chain, index):
    """Leaves the scan input of the middle flop of a chain open."""
    flop = chain["flops"][len(chain["flops"]) // 2]
    escaped = re.escape("\\" + flop if not re.fullmatch(r"\w+", flop) else flop)
    pattern = re.compile(r"(\n\s*SDF\w+\s+" + escaped + r"\s+\((?:[^;]*?))\.SI\((\\\S+\s|[^()\s]+)\s*\)", re.S)
    edited, count = pattern.subn(lambda found: found.group(1) + ".SI()", text, count=1)
    if count != 1:
        raise BenchError(f"the scan input of {flop} was not found in the copy")
    say(f"bad input: scan input of {flop} left open, flop {len(chain['flops']) // 2 + 1} of chain {index}")
    return edited


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a final netlist.")
    parser.add_argument("level", choices=sorted(CHAINS))
    parser.add_argument("--netlist", help="netlist of the level (default build/LEVEL/6_final.v)")
    parser.add_argument("--bank-netlist", help="netlist of the bank for the top (default build/l1_bank/6_final.v)")
    parser.add_argument("--work", help="build folder (default build/checks/scan/LEVEL)")
    parser.add_argument("--bad", action="store_true", help="cut one link of the bank's chain 1 in a copy")
    arguments = parser.parse_args()

    level = arguments.level
    work = Path(arguments.work or ROOT / "build" / "checks" / "scan" / (level + ("-bad" if arguments.bad else ""))).resolve()
    work.mkdir(parents=True, exist_ok=True)
    for stale in ("sim.log", "chains.txt"):
        (work / stale).unlink(missing_ok=True)
    outcomes = {}
    start = time.monotonic()
    try:
        kit = netlist.kit_outputs()

        # NETLISTS
        bank_path = final_netlist("l1_bank", arguments.bank_netlist if level == "highworth_l1" else arguments.netlist)
        bank = netlist.read_netlist(bank_path)["l1_bank"]
        _, bank_chains = trace_level(bank, CHAINS["l1_bank"], kit)
        edit = None
        if arguments.bad:
            edit = lambda text: cut_link(text, bank_chains[1], 1)
        bank_text = netlist.write_simulation_copy(bank_path, work / "l1_bank.v", edit)
        if arguments.bad:
            bank = netlist.read_netlist(work / "l1_bank.v")["l1_bank"]
            _, bank_chains = trace_level(bank, CHAINS["l1_bank"], kit)
        texts = [bank_text]
        sources = [work / "l1_bank.v"]
        if level == "highworth_l1":
            top_path = final_netlist(level, arguments.netlist)
            top = netlist.read_netlist(top_path)[level]
            box_chains = {"l1_bank": {f"scan_out[{index}]": chain for index, chain in bank_chains.items()}}
            connect, chains = trace_level(top, CHAINS[level], kit, {"l1_bank": bank}, box_chains)
            texts.append(netlist.write_simulation_copy(top_path, work / f"{level}.v"))
            sources.append(work / f"{level}.v")
            module = top
            say(f"netlists {top_path} and {bank_path}")
        else:
            module = bank
            chains = bank_chains
            say(f"netlist {bank_path}")

        # STRUCTURE
        lengths = {}
        listing = []
        on_chains = set()
        for index, chain in chains.items():
            key = f"scan/{level}/chain{index}"
            lengths[index] = max(chain["length"], 1)
            on_chains.update(chain["flops"])
            problem = chain_problem(chain, index)
            if problem:
                outcomes[key] = (False, problem)
            listing.append(f"chain {index}: {chain['length']} flops; {describe(chain, len(chain['flops']))}".rstrip("; "))
        flops = netlist.scan_flops(module)
        off = [name for name in flops if name not in on_chains]
        outcomes[f"scan/{level}/unchained"] = (not off, f"{len(off)} of {len(flops)} scan flops are on no chain"
                                               + (f", first {off[0]}" if off else ""))
        (work / "chains.txt").write_text("\n".join(listing) + "\n")
        for line in listing:
            say(line)

        # SIMULATION
        netlist.write_cell_wrappers(netlist.cells_used(*texts), work / "cells.v")
        write_file_list(work, [work / "cells.v"] + sources, "scan_shift_tb.sv")
        plusargs = [f"+length{index}={length}" for index, length in lengths.items()]
        results, seconds, log = simulate(work, "scan_shift_tb", f"LEVEL_{level.upper()}", plusargs)
        say(f"simulation took {seconds:.0f} s; log {log}")
        seen = {}
        for name, verdict, detail in results:
            seen[name] = (verdict == "pass", detail)
        for index in chains:
            key = f"scan/{level}/chain{index}"
            if f"chain{index}" not in seen:
                outcomes[key] = (False, "the simulation gave no result")
                continue
            passed, detail = seen[f"chain{index}"]
            if key in outcomes:
                outcomes[key] = (False, f"{outcomes[key][1]}; simulation: {detail}")
            else:
                outcomes[key] = (passed, detail)
    except (BenchError, netlist.NetlistError) as error:
        print(f"scan: FAIL {level}: {error}", flush=True)
        return 1
    say(f"{level} took {time.monotonic() - start:.0f} s in all")
    return judge("scan", outcomes)


if __name__ == "__main__":
    sys.exit(main())
