#!/usr/bin/env python3
# ----------------------------------------------------------------------
# classify_paths.py
# Summary tables of classified failing paths
# ----------------------------------------------------------------------
"""Reads the endpoint tables that classify_paths.tcl writes and prints,
for each, the count by unit and cause, the figures of each cause and
the worst paths. With several tables a count by unit and table follows.

A table that is missing, has another header, or holds a line that
cannot be read fails the summary, as does a count that differs from
--expect.
"""

import argparse
import csv
import statistics
import sys
from pathlib import Path

COLUMNS = (
    "slack_ps cause unit lane endpoint startpoint start_unit check "
    "data_ps cell_ps wire_ps cell_pct wire_pct launch_ps external_ps "
    "levels logic_levels repeaters repeater_ps adders "
    "launch_pin first_cell reg_inverter reg_inverter_ps span_um route_um "
    "slvt lvt rvt non_slvt_pct slvt_slack_ps slvt_gain_ps "
    "port distance depth inverter vt"
).split()
NUMBERS = (
    "slack_ps data_ps cell_ps wire_ps cell_pct wire_pct launch_ps external_ps levels logic_levels "
    "repeaters repeater_ps adders reg_inverter reg_inverter_ps span_um route_um slvt lvt rvt "
    "non_slvt_pct slvt_slack_ps slvt_gain_ps port distance depth inverter vt"
).split()
CAUSES = ("port", "distance", "depth", "inverter", "vt")


class TableError(Exception):
    pass


def read_table(path):
    try:
        with open(path, newline="") as handle:
            reader = csv.reader(handle, delimiter="\t")
            header = next(reader, None)
            if header != COLUMNS:
                raise TableError(f"{path}: header is not that of classify_paths.tcl")
            rows = []
            for number, fields in enumerate(reader, start=2):
                if len(fields) != len(COLUMNS):
                    raise TableError(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
                row = dict(zip(COLUMNS, fields))
                for name in NUMBERS:
                    if row[name] == "-":
                        row[name] = None
                        continue
                    try:
                        row[name] = float(row[name])
                    except ValueError:
                        raise TableError(f"{path}:{number}: {name} is '{row[name]}'") from None
                if row["cause"] not in CAUSES:
                    raise TableError(f"{path}:{number}: unknown cause '{row['cause']}'")
                rows.append(row)
    except OSError as error:
        raise TableError(f"{path}: {error.strerror}") from None
    return rows


def median(rows, name):
    values = [row[name] for row in rows if row[name] is not None]
    return statistics.median(values) if values else None


def cell(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


def is_number(item):
    try:
        float(str(item).split("/")[0])
    except ValueError:
        return str(item) == "-"
    return True


def table(header, lines):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *lines)]
    numeric = [all(is_number(item) for item in column) for column in zip(*lines)] if lines else []
    text = []
    for line in [header] + lines:
        text.append("  ".join(str(item).rjust(width) if right else str(item).ljust(width)
                              for item, width, right in zip(line, widths, numeric)).rstrip())
    text.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(text)


def by_unit(rows):
    units = {}
    for row in rows:
        units.setdefault(row["unit"], []).append(row)
    return sorted(units.items(), key=lambda item: (-len(item[1]), item[0]))


def summary(label, rows, worst):
    out = [f"== {label}: {len(rows)} endpoints"]
    if not rows:
        return "\n".join(out)

    out.append("")
    out.append("Count by unit and primary cause")
    lines = []
    for unit, members in by_unit(rows):
        counts = [sum(1 for row in members if row["cause"] == cause) for cause in CAUSES]
        lines.append([unit] + counts + [len(members), cell(min(row["slack_ps"] for row in members))])
    totals = [sum(1 for row in rows if row["cause"] == cause) for cause in CAUSES]
    lines.append(["all"] + totals + [len(rows), cell(min(row["slack_ps"] for row in rows))])
    out.append(table(["unit", *CAUSES, "total", "worst_ps"], lines))

    out.append("")
    out.append("Figures of each primary cause (medians, worst slack)")
    lines = []
    for cause in CAUSES:
        members = [row for row in rows if row["cause"] == cause]
        if not members:
            continue
        lines.append([
            cause, len(members), cell(min(row["slack_ps"] for row in members)), cell(median(members, "slack_ps")),
            cell(median(members, "levels"), 0), cell(median(members, "logic_levels"), 0),
            cell(median(members, "cell_pct")), cell(median(members, "wire_pct")),
            sum(1 for row in members if row["reg_inverter"]), cell(median(members, "reg_inverter_ps")),
            cell(median(members, "span_um")), cell(median(members, "non_slvt_pct")),
            cell(median(members, "slvt_gain_ps")),
        ])
    out.append(table(["cause", "count", "worst_ps", "median_ps", "levels", "logic", "cell_%", "wire_%",
                      "reg_inv", "inv_ps", "span_um", "non_slvt_%", "slvt_gain_ps"], lines))

    out.append("")
    out.append("Endpoints for which each class holds (a path can be in several)")
    lines = [[cause, int(sum(row[cause] for row in rows))] for cause in CAUSES]
    lines.append(["register-output inverter present", int(sum(row["reg_inverter"] for row in rows))])
    out.append(table(["class", "count"], lines))

    out.append("")
    out.append(f"Worst {worst} paths")
    lines = []
    for row in rows[:worst]:
        lines.append([
            cell(row["slack_ps"]), row["cause"], row["unit"] + ("" if row["lane"] == "-" else f"[{row['lane']}]"),
            cell(row["data_ps"]), f"{row['levels']:.0f}/{row['logic_levels']:.0f}", cell(row["cell_pct"]),
            cell(row["reg_inverter_ps"]), cell(row["span_um"]), cell(row["non_slvt_pct"]),
            cell(row["slvt_gain_ps"]), row["startpoint"], row["endpoint"],
        ])
    out.append(table(["slack_ps", "cause", "unit", "data_ps", "levels", "cell_%", "inv_ps", "span_um",
                      "non_slvt_%", "slvt_gain", "startpoint", "endpoint"], lines))
    return "\n".join(out)


def comparison(tables):
    units = sorted({row["unit"] for rows in tables.values() for row in rows})
    lines = []
    for unit in units:
        lines.append([unit] + [sum(1 for row in rows if row["unit"] == unit) for rows in tables.values()])
    lines.append(["all"] + [len(rows) for rows in tables.values()])
    return "== Count by unit and table\n\n" + table(["unit", *tables], lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("tables", nargs="+", help="endpoint tables (.tsv) of classify_paths.tcl")
    parser.add_argument("--worst", type=int, default=10, help="worst paths listed for each table")
    parser.add_argument("--expect", type=int, nargs="+", help="endpoint count of each table, in order")
    parser.add_argument("--output", help="also write the summary to this file")
    arguments = parser.parse_args()

    try:
        tables = {Path(path).stem: read_table(path) for path in arguments.tables}
        if len(tables) != len(arguments.tables):
            raise TableError("two tables have the same name")
    except TableError as error:
        print(f"CHECK FAIL classify_paths: {error}")
        return 1

    parts = [summary(label, rows, arguments.worst) for label, rows in tables.items()]
    if len(tables) > 1:
        parts.append(comparison(tables))
    text = "\n\n".join(parts) + "\n"
    print(text, end="")
    if arguments.output:
        Path(arguments.output).write_text(text)

    if arguments.expect:
        if len(arguments.expect) != len(tables):
            print(f"CHECK FAIL classify_paths: {len(arguments.expect)} counts for {len(tables)} tables")
            return 1
        for (label, rows), expected in zip(tables.items(), arguments.expect):
            if len(rows) != expected:
                print(f"CHECK FAIL classify_paths: {label} has {len(rows)} endpoints, expected {expected}")
                return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
