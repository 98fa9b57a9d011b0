# ----------------------------------------------------------------------
# finish_timing_view.py
# Supplies and output tables of a written timing view
# ----------------------------------------------------------------------
"""Writes a copy of a view from OpenSTA's write_timing_model with two
changes that the writer cannot make:

Supplies. The writer lists VDD and VSS as plain input pins when it
reads them from a DEF, and leaves them out when it reads a netlist. The
copy has both as pg_pin groups of the cell (primary power and primary
ground), in place of any plain pin of the same name, and a voltage_map
at library level: VDD at the library's nominal voltage and VSS at 0 V.

Output tables. Every cell_rise, cell_fall, rise_transition and
fall_transition table of a clock-to-output arc takes, at each of its
index loads, the arrival and transition that flat timing gave at the
port with that load set on it (TABLES, written by flow/handoff.tcl as
lines 'late|early port rf clock load_ff arrival_ps transition_ps').
The late view takes the latest arrival and largest slew, the early view
(--early) the earliest arrival and smallest slew, and its library name
gains the suffix _early. Every other arc is the same in both views.

  python3 finish_timing_view.py [--early] WRITTEN.lib TABLES OUT.lib
"""

import argparse
import re
import sys
from pathlib import Path

SUPPLIES = [("VDD", "primary_power"), ("VSS", "primary_ground")]
TABLES = {"cell_rise": ("rise", 0), "cell_fall": ("fall", 0),
          "rise_transition": ("rise", 1), "fall_transition": ("fall", 1)}


def fail(message):
    sys.exit(f"finish_timing_view: {message}")


def group_end(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail("unbalanced braces")


def read_tables(path, arrival_kind):
    figures = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 7 or words[0] not in ("late", "early"):
            fail(f"{path} line {number}: unparsed '{line}'")
        kind, port, edge, clock, load, arrival, transition = words
        if kind == arrival_kind:
            figures[(port, edge, clock, float(load))] = (float(arrival), float(transition))
    if not figures:
        fail(f"{path} holds no {arrival_kind} figure")
    return figures


def add_supplies(text, source):
    nominal = re.search(r"^(\s*)nom_voltage\s*:\s*([0-9.eE+-]+)\s*;\s*$", text, re.M)
    if not nominal:
        fail(f"{source} has no nom_voltage")
    if "voltage_map" in text or "pg_pin" in text:
        fail(f"{source} already has supplies")
    indent, volts = nominal.group(1), nominal.group(2)
    maps = f"{indent}voltage_map (VDD, {volts});\n{indent}voltage_map (VSS, 0);"
    text = text[:nominal.end()] + "\n" + maps + text[nominal.end():]

    # A plain supply pin group holds attributes only, no nested group
    for name, _ in SUPPLIES:
        pattern = re.compile(r'^[ \t]*pin\("?' + name + r'"?\)\s*\{[^{}]*\}[ \t]*\n', re.M)
        text, count = pattern.subn("", text)
        if count > 1:
            fail(f"{count} pin groups named {name} in {source}")

    cells = list(re.finditer(r'^([ \t]*)cell\s*\(\s*"?\w+"?\s*\)\s*\{[ \t]*\n', text, re.M))
    if len(cells) != 1:
        fail(f"{len(cells)} cell groups in {source}, not one")
    inner = cells[0].group(1) + "  "
    groups = "".join(f'{inner}pg_pin("{name}") {{\n{inner}  voltage_name : {name};\n'
                     f'{inner}  pg_type : {kind};\n{inner}}}\n' for name, kind in SUPPLIES)
    return text[:cells[0].end()] + groups + text[cells[0].end():], volts


def fill_table(table, templates, figures, port, clock):
    """One table group's text with its values taken from flat timing."""
    header = re.match(r"(\w+)\((\w+)\)", table)
    edge, column = TABLES[header.group(1)]
    axis = re.search(r'index_1\("([^"]*)"\)', table) or re.search(r'index_1\("([^"]*)"\)',
                                                                 templates.get(header.group(2), ""))
    values = re.search(r'values\("([^"]*)"\)', table)
    if not axis or not values:
        fail(f"a {header.group(1)} table of {port} has no load index or values")
    filled = []
    for load in (float(value) for value in axis.group(1).split(",")):
        key = (port, edge, clock, load)
        if key not in figures:
            fail(f"no flat figure for {port} {edge} from {clock} at {load} fF")
        filled.append(f"{figures[key][column]:.5f}")
    return table[:values.start(1)] + ",".join(filled) + table[values.end(1):]


def fill_output_tables(text, figures, source):
    """Each clock-to-output table with flat timing's figures at its index."""
    templates = dict(re.findall(r"lu_table_template\((\w+)\)\s*\{([^}]*)\}", text))
    pieces = []
    position = 0
    filled = 0
    for timing in re.finditer(r"timing\(\)\s*\{", text):
        end = group_end(text, timing.start())
        block = text[timing.start():end]
        if not re.search(r"timing_type\s*:\s*rising_edge\s*;", block):
            continue
        pin = [match for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text[:timing.start()])][-1]
        related = re.search(r'related_pin\s*:\s*"([^"]+)"', block)
        if not related:
            fail(f"{source}: a clock-to-output arc of {pin.group(1)} has no related pin")
        tables = []
        cursor = 0
        for table in re.finditer(r"(cell_rise|cell_fall|rise_transition|fall_transition)\(\w+\)\s*\{", block):
            table_end = group_end(block, table.start())
            tables.append(block[cursor:table.start()])
            tables.append(fill_table(block[table.start():table_end], templates, figures, pin.group(1),
                                     related.group(1)))
            cursor = table_end
            filled += 1
        tables.append(block[cursor:])
        pieces.append(text[position:timing.start()])
        pieces.append("".join(tables))
        position = end
    pieces.append(text[position:])
    return "".join(pieces), filled


def rename_library(text, source):
    library = re.search(r"^library\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
    if not library:
        fail(f"{source} has no library group")
    return text[:library.start(1)] + library.group(1) + "_early" + text[library.end(1):]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--early", action="store_true", help="earliest arrival in the output tables")
    parser.add_argument("written", type=Path)
    parser.add_argument("tables", type=Path)
    parser.add_argument("target", type=Path)
    arguments = parser.parse_args()
    source, target = arguments.written, arguments.target
    arrival_kind = "early" if arguments.early else "late"
    for path in (source, arguments.tables):
        if not path.is_file():
            fail(f"missing file {path}")
    text = source.read_text()
    text, volts = add_supplies(text, source)
    text, filled = fill_output_tables(text, read_tables(arguments.tables, arrival_kind), source)
    if filled == 0:
        fail(f"{source} has no clock-to-output table")
    if arguments.early:
        text = rename_library(text, source)

    header = f"/* {target.name}: {arrival_kind} timing view of zcr, written by flow/handoff.tcl and finished by\n" \
             f"   scripts/finish_timing_view.py (supplies, {arrival_kind} output tables from flat timing) */\n"
    target.write_text(header + text)
    print(f"finish_timing_view: {target} with VDD at {volts} V and {filled} {arrival_kind} output tables "
          f"from flat timing")


if __name__ == "__main__":
    main()
