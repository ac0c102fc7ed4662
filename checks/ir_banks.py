#!/usr/bin/env python3
"""Static drop of the top's grid with each bank as one load on its supply pins."""
import argparse
import csv
import re
import sys
import tomllib
from pathlib import Path

from sta_common import (ROOT, CheckError, Verdicts, finish, number, pending_entries, relative,
                          require, run_session, settings, tool)

SCRIPT = "checks/ir_banks.tcl"
SUPPLY_VOLTS = 0.7        # ASAP7 nominal
SOURCE_SIZE_UM = 1.6      # the M9 strap under each source point
BANK_MASTER = "l1_bank"


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", help="highworth_l1, or a test case with --def")
    parser.add_argument("--def", dest="def_file", help="the final layout (default build/LEVEL/6_final.def)")
    parser.add_argument("--bank-mw", type=float,
                        help="power of one bank (default: its sign-off record in runs/signoff.csv)")
    parser.add_argument("--top-mw", type=float,
                        help="power of the top's own cells (default: its sign-off record)")
    parser.add_argument("--bank-record", default=BANK_MASTER,
                        help="name of the bank's sign-off record for its power (default l1_bank)")
    parser.add_argument("--piece", type=float, default=2.0, help="length of a bank strap piece, um")
    parser.add_argument("--out", help="folder for the report and logs (default build/checks)")
    parser.add_argument("--timeout", type=int, default=3600)
    return parser.parse_args()


def recorded_power(level):
    path = ROOT / "runs" / "signoff.csv"
    require([path])
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            if row["name"] == level and row["figure"] == "power_mw":
                return float(row["value"])
    raise CheckError(f"{relative(path)} holds no power_mw of {level}")


def level_config(level):
    path = ROOT / "signoff" / f"{level}.toml"
    limits = ROOT / "signoff" / f"{level}.limits.toml"
    require([path, limits])
    config = tomllib.loads(path.read_text())
    # The power sources may stand in a file that the configuration includes.
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        require([ROOT / name])
        config.setdefault("power", tomllib.loads((ROOT / name).read_text()).get("power"))
        if config["power"] is None:
            del config["power"]
    try:
        sources = config["power"]["sources"]
        limit = tomllib.loads(limits.read_text())["limits"]["ir_drop_pct"]
    except KeyError as missing:
        raise CheckError(f"no {missing} in the sign-off configuration of {level}")
    return sources, float(limit)


def layer_resistance(files, tech_lef):
    """Sheet resistance of each routing layer and resistance of each cut, in ohms.

    The technology LEF holds none. The wire estimates give kilohms per um at
    a layer's minimum width, and kilohms per cut.
    """
    widths = {}
    layer = None
    for line in Path(tech_lef).read_text().splitlines():
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) > 1:
            layer = words[1]
        elif words[:1] == ["WIDTH"] and layer is not None and layer not in widths:
            widths[layer] = float(words[1])
        elif words[:1] == ["END"]:
            layer = None
    pattern = re.compile(r"^\s*set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)")
    values = {}
    for path in files:
        for line in Path(path).read_text().splitlines():
            match = pattern.match(line)
            if not match:
                continue
            kind, name, kilohms = match.groups()
            if kind == "via":
                values[name] = float(kilohms) * 1000.0
            elif name in widths:
                values[name] = float(kilohms) * 1000.0 * widths[name]
            else:
                raise CheckError(f"{relative(path)}: {name} has no width in {relative(tech_lef)}")
    missing = [name for name in [f"M{index}" for index in range(1, 10)] + [f"V{index}" for index in range(1, 9)]
               if name not in values]
    if missing:
        raise CheckError("no resistance for " + " ".join(missing))
    return values


def write_sources(sources, folder):
    folder.mkdir(parents=True, exist_ok=True)
    counts = {}
    for net, volts in (("VDD", SUPPLY_VOLTS), ("VSS", 0.0)):
        points = sources.get(net)
        if not points:
            raise CheckError(f"the sign-off configuration gives no sources for {net}")
        lines = []
        for layer, x, y in points:
            if layer != "M9":
                raise CheckError(f"source of {net} on {layer}: only M9 sources are read")
            lines.append(f"{x:.3f}, {y:.3f}, {SOURCE_SIZE_UM}, {volts}")
        (folder / f"{net}.vsrc").write_text("\n".join(lines) + "\n")
        counts[net] = len(lines)
    return counts


def read_voltages(path, net):
    """Worst drop over the instance terminals, and over the banks alone."""
    require([path])
    worst = None
    bank_worst = None
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None or [field.strip() for field in header][-1] != "Voltage":
            raise CheckError(f"{relative(path)} does not start with its header line")
        for number_, row in enumerate(rows, start=2):
            try:
                voltage = float(row[-1])
            except (ValueError, IndexError):
                raise CheckError(f"{relative(path)} line {number_}: {row!r} has no voltage")
            drop = SUPPLY_VOLTS - voltage if net == "VDD" else voltage
            entry = (drop, row[0].strip(), row[3].strip(), row[4].strip())
            if worst is None or drop > worst[0]:
                worst = entry
            if row[0].strip().startswith("u_bank") and (bank_worst is None or drop > bank_worst[0]):
                bank_worst = entry
    if worst is None or bank_worst is None:
        raise CheckError(f"{relative(path)} holds no {'bank ' if worst else ''}terminal")
    return worst, bank_worst


def main():
    options = arguments()
    out = Path(options.out) if options.out else ROOT / "build" / "checks"
    report = out / f"ir_{options.level}.txt"
    title = f"Static drop of {options.level} with each bank as one load on its pins"
    body = []
    try:
        # The session edits the bank's pin shapes, so it reads the layout from
        # LEF and DEF rather than from the flow's database.
        layout = Path(options.def_file) if options.def_file else ROOT / "build" / options.level / "6_final.def"
        libraries = settings(options.level, ["TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS", "SET_RC_TCL", "PDN_TCL"])
        lefs = " ".join(libraries.get(name, "") for name in ("TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS")).split()
        require([layout] + [ROOT / lef for lef in lefs])
        bank_mw = options.bank_mw if options.bank_mw is not None else recorded_power(options.bank_record)
        top_mw = options.top_mw if options.top_mw is not None else recorded_power(options.level)
        rc_files = [libraries.get("SET_RC_TCL", ""), libraries.get("PDN_TCL", "")]
        require([ROOT / path for path in rc_files if path] + [libraries["TECH_LEF"]])
        resistance = layer_resistance([ROOT / path for path in rc_files if path], libraries["TECH_LEF"])
        sources, limit = level_config(options.level)
        session_dir = out / "ir" / options.level
        counts = write_sources(sources, session_dir)
        for net in ("VDD", "VSS"):
            (session_dir / f"{net}.voltage.csv").unlink(missing_ok=True)
        log = session_dir / "ir_banks.log"
        values = run_session(tool("OPENROAD"), SCRIPT, {
            "IR_DEF": str(layout), "IR_LEFS": " ".join(lefs),
            "IR_RESISTANCE": " ".join(f"{name} {value:.6g}" for name, value in sorted(resistance.items())), "IR_BANK_MASTER": BANK_MASTER, "IR_PIECE_UM": str(options.piece),
            "IR_BANK_MW": str(bank_mw), "IR_TOP_MW": str(top_mw), "IR_VOLTS": str(SUPPLY_VOLTS),
            "IR_SOURCES_DIR": str(session_dir), "IR_OUT": str(session_dir),
            "NUM_CORES": "1"}, log, options.timeout)
        banks = number(values, "banks", log)
        if banks < 1:
            raise CheckError(f"no instance of {BANK_MASTER} in {relative(layout)}")
        body += [f"layout         {relative(layout)}",
                 f"loads          {banks:.0f} banks at {bank_mw:.2f} mW each, "
                 f"{number(values, 'top_cells', log):.0f} top cells sharing {top_mw:.2f} mW by area",
                 f"bank pins      {number(values, 'bank_pin_pieces', log):.0f} strap pieces of "
                 f"{options.piece:g} um on each bank",
                 f"sources        {counts['VDD']} VDD and {counts['VSS']} VSS points on M9 "
                 f"(signoff/{options.level}.toml)",
                 f"resistance     " + ", ".join(f"{name} {value:.3g}" for name, value in sorted(resistance.items())),
                 f"limit          {limit:g}% of {SUPPLY_VOLTS} V on each rail", ""]
        verdicts = Verdicts(pending_entries())
        for net in ("VDD", "VSS"):
            worst, bank_worst = read_voltages(session_dir / f"{net}.voltage.csv", net)
            percent = 100.0 * worst[0] / SUPPLY_VOLTS
            body.append(f"{net}  worst {worst[0] * 1000:.2f} mV ({percent:.2f}%) at {worst[1]} "
                        f"({worst[2]}, {worst[3]}); banks' pins {bank_worst[0] * 1000:.2f} mV "
                        f"at {bank_worst[1]}")
            verdicts.judge(f"ir-banks/{options.level}/{net}", percent <= limit,
                           f"{percent:.2f}% (limit {limit:g}%)")
    except CheckError as error:
        return finish(report, title, body, error=str(error))
    return finish(report, title, body, verdicts)


if __name__ == "__main__":
    sys.exit(main())
