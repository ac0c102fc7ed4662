#!/usr/bin/env python3
"""Hold-buffer area and SLVT share of a level's final database."""
import argparse
import sys
from pathlib import Path

from sta_common import (ROOT, CheckError, Verdicts, finish, number, pending_entries, relative,
                          require, run_session, settings, tool)

SCRIPT = "checks/cell_mix.tcl"

# LIMITS
HOLD_AREA_PCT = 7.0      # under
SLVT_SHARE_PCT = 25.0    # at most
SLVT_SUFFIX = "_SL"
# Hold repair names its buffers so (OpenROAD's default), where a level's
# settings give no HOLD_BUFFER_NAMES.
DEFAULT_HOLD_NAMES = "hold*"


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", help="l1_bank, highworth_l1, or a test case with --odb")
    parser.add_argument("--odb", help="the final database (default build/LEVEL/6_final.odb)")
    parser.add_argument("--hold-names", help="instance names of the hold buffers, as a glob")
    parser.add_argument("--out", help="folder for the report and logs (default build/checks)")
    parser.add_argument("--timeout", type=int, default=1800)
    return parser.parse_args()


def read_table(table):
    """Rows of master, class, block flag, area, instances and hold-named instances."""
    lines = table.read_text().splitlines()
    header = ["master", "class", "block", "area_um2", "instances", "hold_named"]
    if not lines or lines[0].split("\t") != header:
        raise CheckError(f"{relative(table)} does not start with its header line")
    rows = []
    for number_, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            master, kind, block, area, count, hold = fields
            rows.append((master, kind, block == "1", float(area), int(count), int(hold)))
        except ValueError:
            raise CheckError(f"{relative(table)} line {number_}: {line!r} is no row of six fields")
    return rows


def main():
    options = arguments()
    out = Path(options.out) if options.out else ROOT / "build" / "checks"
    report = out / f"cells_{options.level}.txt"
    title = f"Hold buffers and SLVT share of {options.level}"
    body = []
    try:
        odb = Path(options.odb) if options.odb else ROOT / "build" / options.level / "6_final.odb"
        require([odb])
        hold_names = options.hold_names
        source = "given"
        if hold_names is None:
            hold_names = settings(options.level, ["HOLD_BUFFER_NAMES"]).get("HOLD_BUFFER_NAMES")
            source = f"HOLD_BUFFER_NAMES of flow/{options.level}/settings.tcl"
        if not hold_names:
            hold_names = DEFAULT_HOLD_NAMES
            source = "the hold repair's own names; the level's settings give none"
        session_dir = out / "cells" / options.level
        table = session_dir / "masters.tsv"
        table.unlink(missing_ok=True)
        log = session_dir / "cell_mix.log"
        values = run_session(tool("PNR"), SCRIPT, {"CELLS_ODB": str(odb), "CELLS_HOLD_PATTERN": hold_names,
                                                    "CELLS_TABLE": str(table)}, log, options.timeout)
        require([table])
        rows = read_table(table)
        if len(rows) != number(values, "masters", log):
            raise CheckError(f"{relative(table)} holds {len(rows)} masters, the session counted "
                             f"{number(values, 'masters', log):.0f}")

        # Standard cells only: no blocks, fill, taps or tie cells, as the
        # finish stage counts them.
        cells = [row for row in rows if row[1] == "CORE" and not row[2]]
        count = sum(row[4] for row in cells)
        if count == 0:
            raise CheckError(f"no standard cells in {relative(odb)}")
        area = sum(row[3] * row[4] for row in cells)
        slvt = sum(row[4] for row in cells if row[0].endswith(SLVT_SUFFIX))
        hold_count = sum(row[5] for row in cells)
        hold_area = sum(row[3] * row[5] for row in cells)
        stray = sum(row[5] for row in rows if row not in cells)
        hold_masters = sorted((row for row in cells if row[5]), key=lambda row: -row[3] * row[5])
        hold_pct = 100.0 * hold_area / area
        slvt_pct = 100.0 * slvt / count

        body += [f"database      {relative(odb)}",
                 f"hold buffers  instances named {hold_names} ({source})", "",
                 f"standard cells        {count}, {area:.1f} um2",
                 f"hold buffers          {hold_count}, {hold_area:.1f} um2, {hold_pct:.2f}% of the cell area",
                 f"SLVT cells            {slvt}, {slvt_pct:.2f}% of the cells", "",
                 "Hold buffers by master"]
        body += [f"  {master:28} {hold:6d} {area_ * hold:9.1f} um2" for master, _, _, area_, _, hold in hold_masters]
        if stray:
            body.append(f"  {stray} instances of other classes carry the hold buffers' names")

        verdicts = Verdicts(pending_entries())
        verdicts.judge(f"cells/{options.level}/hold", hold_pct < HOLD_AREA_PCT,
                       f"{hold_pct:.2f}% of cell area, under {HOLD_AREA_PCT:.0f}")
        verdicts.judge(f"cells/{options.level}/slvt", slvt_pct <= SLVT_SHARE_PCT,
                       f"{slvt_pct:.2f}% of cells, at most {SLVT_SHARE_PCT:.0f}")
        return finish(report, title, body, verdicts)
    except CheckError as error:
        return finish(report, title, body, error=str(error))


if __name__ == "__main__":
    sys.exit(main())
