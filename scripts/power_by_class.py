#!/usr/bin/env python3
# ----------------------------------------------------------------------
# power_by_class.py
# Sign-off power table summed by cell class and unit
# ----------------------------------------------------------------------

import argparse
import math
import os
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

import unit_sizes

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
PARTS = ("internal_w", "switching_w", "leakage_w")

KIT_CELL = re.compile(r"_ASAP7_75t_(SL|L|R)$")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB\d)")

# Names the tree builder and the flow's repair steps give their buffers
CLOCK_BUFFER_NAME = re.compile(r"^(clkbuf_|lane_\d+_clock_pad_)|_clock_buffer_\d+$")

SRAM_CLOCK = "SRAM clock pins"
SRAM_OTHER = "SRAM other pins"
SRAM_LEAKAGE = "SRAM leakage"
FLOPS = "Flops"
CLOCK_GATES = "Clock gates"
CLOCK_BUFFERS = "Clock buffers"
LOGIC = "Other logic"
FILL = "Fill, tap and decap"
CLASSES = (SRAM_CLOCK, SRAM_OTHER, SRAM_LEAKAGE, FLOPS, CLOCK_GATES, CLOCK_BUFFERS, LOGIC, FILL)

TOP = "(top level)"


class PowerError(Exception):
    pass


# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

def read_table(path):
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise PowerError(f"cannot read {path}: {error}")
    if not text:
        raise PowerError(f"{path} is empty")
    if not text.endswith("\n"):
        raise PowerError(f"{path} ends inside a line, so the table was cut short")
    lines = text.splitlines()
    header = lines[0].split("\t")
    for column in COLUMNS:
        if column not in header:
            raise PowerError(f"{path} has no column {column}")
    index = {column: header.index(column) for column in COLUMNS}

    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise PowerError(f"{path} line {number} has {len(fields)} fields, not {len(header)}: '{line[:80]}'")
        name, cell = fields[index["instance"]], fields[index["cell"]]
        if not name or not cell:
            raise PowerError(f"{path} line {number} has no instance or cell name")
        if name in rows:
            raise PowerError(f"{path} line {number} repeats instance {name}")
        values = {}
        for column in PARTS + ("total_w",):
            text = fields[index[column]]
            try:
                values[column] = float(text)
            except ValueError:
                values[column] = math.nan
            if not math.isfinite(values[column]):
                raise PowerError(f"{path} line {number}: {column} of {name} is not a number: '{text}'")
        parts = sum(values[column] for column in PARTS)
        if abs(values["total_w"] - parts) > 1e-12 + 1e-6 * abs(parts):
            raise PowerError(f"{path} line {number}: total_w of {name} is not the sum of its parts")
        rows[name] = (cell, values)
    if not rows:
        raise PowerError(f"{path} has no instance")
    return rows


def read_allowance(path):
    try:
        limits = tomllib.loads(Path(path).read_text())
    except (OSError, UnicodeDecodeError, tomllib.TOMLDecodeError) as error:
        raise PowerError(f"cannot read {path}: {error}")
    allowance = limits.get("power", {}).get("macro_mw")
    if not isinstance(allowance, dict) or not allowance:
        raise PowerError(f"{path} has no power.macro_mw")
    return allowance


# The tree passes through buffers, inverters and clock gates only. The
# table and the netlist must name the same cells, so that a netlist of
# another layout fails.
def traced_clock_buffers(path, clocks, rows):
    try:
        instances = unit_sizes.read_netlist(path)
    except unit_sizes.NetlistError as error:
        raise PowerError(str(error))
    names = {name for name, _, _ in instances}
    logical = {name for name, (cell, _) in rows.items() if not PHYSICAL.match(cell)}
    if names != logical:
        only_netlist = sorted(names - logical)
        only_table = sorted(logical - names)
        raise PowerError(f"{path} and the table name different cells: {len(only_netlist)} only in the netlist "
                         f"{only_netlist[:3]}, {len(only_table)} only in the table {only_table[:3]}")

    loads = defaultdict(list)
    for number, (_, _, connections) in enumerate(instances):
        for pin, nets in connections:
            for net in nets:
                if net is not None:
                    loads[net].append((number, pin))
    for clock in clocks:
        if clock not in loads:
            raise PowerError(f"{path} has no net {clock}")

    buffers = set()
    gates = set()
    waiting = list(clocks)
    seen = set(clocks)
    while waiting:
        net = waiting.pop()
        for number, pin in loads[net]:
            name, master, connections = instances[number]
            if BUFFER.match(master) and pin == "A":
                buffers.add(name)
                output = "Y"
            elif CLOCK_GATE.match(master) and pin == "CLK":
                gates.add(name)
                output = "GCLK"
            else:
                continue
            for output_pin, nets in connections:
                if output_pin == output:
                    driven = [bit for bit in nets if bit is not None and bit not in seen]
                    waiting.extend(driven)
                    seen.update(driven)
    return buffers, gates


# ----------------------------------------------------------------------
# Classes and units
# ----------------------------------------------------------------------

# Every module instance of the RTL is named u_*; a generate block or a
# register name ends the unit. A clock gate wrapper belongs to its parent.
def unit_of(name):
    path = []
    for part in re.split(r"[./]", name)[:-1]:
        if not re.fullmatch(r"u_\w+", part):
            break
        path.append(part)
    if path and path[-1].endswith("_gate"):
        path.pop()
    return ".".join(path) or TOP


def class_of(name, cell, clock_buffers):
    if PHYSICAL.match(cell):
        return FILL
    if FLOP.match(cell):
        return FLOPS
    if CLOCK_GATE.match(cell):
        return CLOCK_GATES
    if name in clock_buffers:
        return CLOCK_BUFFERS
    return LOGIC


def split(rows, clock_buffers, sram):
    classes = {label: {"cells": 0, **{column: 0.0 for column in PARTS}} for label in CLASSES}
    units = defaultdict(lambda: defaultdict(float))
    banks = defaultdict(lambda: defaultdict(float))
    for name, (cell, values) in rows.items():
        unit = unit_of(name)
        units[unit]["cells"] += 1
        units[unit]["total_w"] += values["total_w"]
        # The view charges the other inputs too, at about 1% of the clock
        # pin's energy a transition, and the table gives a macro's internal
        # power whole, so the clock pin class holds both.
        if cell == sram:
            for label, column in ((SRAM_CLOCK, "internal_w"), (SRAM_OTHER, "switching_w"), (SRAM_LEAKAGE, "leakage_w")):
                classes[label]["cells"] += 1
                classes[label][column] += values[column]
            units[unit]["SRAM"] += values["total_w"]
            # A bank may be built from several macros
            for column in PARTS + ("total_w",):
                banks[unit][column] += values[column]
            continue
        if not KIT_CELL.search(cell):
            raise PowerError(f"cell {cell} of {name} is neither a kit cell nor {sram}")
        label = class_of(name, cell, clock_buffers)
        classes[label]["cells"] += 1
        for column in PARTS:
            classes[label][column] += values[column]
        units[unit][label] += values["total_w"]
        if label == FLOPS:
            units[unit]["flops"] += 1
    return classes, units, banks


# ----------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------

def print_table(headers, rows):
    widths = [max(len(headers[column]), *(len(row[column]) for row in rows)) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    def line(values):
        return "  ".join(value.ljust(width) if column == 0 else value.rjust(width)
                         for column, (value, width) in enumerate(zip(values, widths))).rstrip()

    print(rule)
    print(line(headers))
    print(rule)
    for row in rows[:-1]:
        print(line(row))
    print(rule)
    print(line(rows[-1]))
    print(rule)
    print()


def mw(watts):
    return f"{watts * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser(description="Sums sign-off's power/instances.tsv by cell class and unit.")
    parser.add_argument("table", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--limits", help="limits file whose power.macro_mw sign-off adds to each macro")
    parser.add_argument("--netlist", help="netlist of the layout, to find the clock buffers on the traced tree")
    parser.add_argument("--clocks", nargs="+", default=["core_clk", "pclk"], help="clock ports the tree starts at")
    parser.add_argument("--macro", default=os.environ.get("SRAM_MACRO"),
                        help="the product's SRAM macro (default: SRAM_MACRO of the environment)")
    arguments = parser.parse_args()

    try:
        if not arguments.macro:
            raise PowerError("no SRAM macro: give --macro or set SRAM_MACRO")
        rows = read_table(arguments.table)
        allowance = read_allowance(arguments.limits) if arguments.limits else {}
        named = {name for name, (cell, _) in rows.items() if CLOCK_BUFFER_NAME.search(name) and not PHYSICAL.match(cell)}
        if arguments.netlist:
            clock_buffers, traced_gates = traced_clock_buffers(arguments.netlist, arguments.clocks, rows)
            gates = {name for name, (cell, _) in rows.items() if CLOCK_GATE.match(cell)}
            if traced_gates != gates:
                raise PowerError(f"{len(gates - traced_gates)} clock gates are not on the tree from {' '.join(arguments.clocks)}")
        else:
            clock_buffers = named
        classes, units, banks = split(rows, clock_buffers, arguments.macro)
        macros = {}
        for master, milliwatts in allowance.items():
            copies = sum(1 for cell, _ in rows.values() if cell == master)
            if not copies or not isinstance(milliwatts, (int, float)) or milliwatts <= 0:
                raise PowerError(f"power.macro_mw: {master} must be a macro of the table, with a power above zero")
            macros[master] = (copies, milliwatts)
    except PowerError as error:
        print(f"FAIL {error}")
        print("RESULT power_by_class FAIL cannot run")
        return 1

    total = sum(values["total_w"] for _, values in rows.values())
    print(f"table {arguments.table}, {len(rows):,} instances")
    if arguments.netlist:
        print(f"clock buffers traced from {', '.join(arguments.clocks)} in {arguments.netlist}: {len(clock_buffers)}, "
              f"named as tree buffers {len(named)}, of which {len(named - clock_buffers)} are off the tree "
              f"and {len(clock_buffers - named)} traced buffers are named otherwise")
    else:
        print(f"clock buffers by name: {len(clock_buffers)}")
    print()

    # By class
    table = []
    for label in CLASSES:
        entry = classes[label]
        watts = sum(entry[column] for column in PARTS)
        table.append((label, f"{entry['cells']:,}", *(mw(entry[column]) for column in PARTS), mw(watts),
                      f"{100 * watts / total:.1f}" if total else "-"))
    table.append(("Total", f"{len(rows):,}", *(mw(sum(classes[label][column] for label in CLASSES)) for column in PARTS),
                  mw(total), "100.0"))
    print_table(("Class", "Cells", "Internal, mW", "Switching, mW", "Leakage, mW", "Total, mW", "Share, %"), table)

    # Per SRAM bank
    table = [(bank, mw(values["internal_w"]), mw(values["switching_w"]), mw(values["leakage_w"]), mw(values["total_w"]))
             for bank, values in sorted(banks.items())]
    table.append(("Total", *(mw(sum(values[column] for values in banks.values())) for column in PARTS + ("total_w",))))
    print_table(("Bank", "Clock pin, mW", "Other pins, mW", "Leakage, mW", "Total, mW"), table)

    # By unit
    table = []
    for unit in sorted(units, key=lambda unit: (unit == TOP, unit)):
        entry = units[unit]
        table.append((unit, f"{int(entry['cells']):,}", f"{int(entry['flops']):,}", mw(entry["SRAM"]), mw(entry[FLOPS]),
                      mw(entry[CLOCK_GATES]), mw(entry[CLOCK_BUFFERS]), mw(entry[LOGIC]), mw(entry["total_w"])))
    table.append(("Total", f"{len(rows):,}", f"{classes[FLOPS]['cells']:,}",
                  *(mw(sum(units[unit][key] for unit in units)) for key in ("SRAM", FLOPS, CLOCK_GATES, CLOCK_BUFFERS, LOGIC)),
                  mw(total)))
    print_table(("Unit", "Cells", "Flops", "SRAM, mW", "Flops, mW", "Clock gates, mW", "Clock buffers, mW",
                 "Logic, mW", "Total, mW"), table)

    # Sign-off's total adds the macro allowance
    added = sum(copies * milliwatts for copies, milliwatts in macros.values()) / 1e3
    for master, (copies, milliwatts) in macros.items():
        print(f"power.macro_mw of {arguments.limits}: {master} {milliwatts:g} mW x {copies} = {copies * milliwatts:.3f} mW")
    if macros:
        print(f"table {mw(total)} mW, with the macro allowance {mw(total + added)} mW")
        print()

    figures = " ".join(f"{key} {value}" for key, value in (
        ("total_mw", mw(total)), ("with_allowance_mw", mw(total + added)),
        ("sram_clock_mw", mw(classes[SRAM_CLOCK]["internal_w"])), ("sram_leakage_mw", mw(classes[SRAM_LEAKAGE]["leakage_w"])),
        ("flops", classes[FLOPS]["cells"]), ("flops_mw", mw(sum(classes[FLOPS][column] for column in PARTS))),
        ("clock_buffers", classes[CLOCK_BUFFERS]["cells"]),
        ("clock_buffers_mw", mw(sum(classes[CLOCK_BUFFERS][column] for column in PARTS))),
        ("clock_gates", classes[CLOCK_GATES]["cells"]), ("clock_gates_mw", mw(sum(classes[CLOCK_GATES][column] for column in PARTS))),
        ("logic_mw", mw(sum(classes[LOGIC][column] for column in PARTS)))))
    print(f"RESULT power_by_class PASS {figures}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
