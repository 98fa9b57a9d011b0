#!/usr/bin/env python3
# ----------------------------------------------------------------------
# unit_sizes.py
# Cells and registers of each unit of a netlist
# ----------------------------------------------------------------------
"""Counts the cells and registers of each unit of the flat synthesized
netlist and prints them as a reStructuredText table.

Registers, clock gates and a few gates carry their unit in their
instance names (u_lane_0.u_tile_writer...). Every other gate goes to the
unit of the named instances that its outputs reach, or where those are of
several units, to the unit of the named instances that feed it. Buffers
and tie cells are counted apart, as the sign-off's logic cell count
leaves them out. A named instance of no known unit, or a gate that
reaches none, fails.
"""

import argparse
import re
import sys
from collections import Counter, deque
from pathlib import Path

# Unit rules, in table order: pattern on the instance name, row label
LANE_RULES = (
    (r"u_lane_(\d+)\.u_tile_writer\.", "Tile writer"),
    (r"u_lane_(\d+)\.u_window_reader\.", "Window reader"),
    (r"u_lane_(\d+)\.u_coordinate_generator\.", "Coordinate generator"),
    (r"u_lane_(\d+)\.u_luma_filter\.", "Luma filter"),
    (r"u_lane_(\d+)\.u_chroma_filter\.", "Chroma filter"),
    (r"u_lane_(\d+)\.u_shading_gain\.", "Shading gain"),
    (r"u_lane_(\d+)\.(g_parameter\[|parameter_)", "Active parameters"),
    (r"u_lane_(\d+)\.(r2n_pipe|r4_pipe|even_column_pipe|chroma_r2n_held|chroma_r4_held)", "Radius delay"),
    (r"u_lane_(\d+)\.(run_delayed_|source_ready|u_lane_gate\.)", "Lane gate and ready"),
    (r"source_(\d+)_(data|valid|header|last)", "Port registers"),
)
SHARED_RULES = (
    (r"u_blender\.", "Blender"),
    (r"u_output_stream\.", "Output stream"),
    (r"u_frame_sequencer\.", "Frame sequencer"),
    (r"u_register_file\.", "Register file"),
    (r"u_apb_bridge\.u_\w+_sync\.", "Resets and synchronizers"),
    (r"u_apb_bridge\.", "APB bridge"),
    (r"(frame_start_port|handoff_port)\b", "Port registers"),
    (r"u_(core|apb)_reset_sync\.", "Resets and synchronizers"),
)
CLOCK_GATES = "Clock gates"
SHARED = "Shared between units"
BUFFERS = "Buffers and ties"
NO_UNIT = "No known unit"

REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB\d|TIE)")

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
DECLARATION = re.compile(r"^(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", re.S)
INSTANCE = re.compile(rf"^({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)$", re.S)
CONNECTION = re.compile(rf"\.\s*({IDENTIFIER})\s*\(([^()]*)\)")
BIT = re.compile(rf"^({IDENTIFIER})\s*(?:\[(\d+)(?::(\d+))?\])?$")
CONSTANT = re.compile(r"^\d*'[bBhHdD][0-9a-fA-FxXzZ_]+$")


class NetlistError(Exception):
    pass


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise NetlistError(f"missing file {path}")
    text = path.read_text(errors="replace")
    if not text.strip():
        raise NetlistError(f"empty file {path}")
    return text


# ----------------------------------------------------------------------
# LEF pin directions
# ----------------------------------------------------------------------

def read_lef_pins(paths):
    """Master -> {pin base name: direction} from cell and macro LEFs, and
    the set of block masters (macros)."""
    directions = {}
    blocks = set()
    for path in paths:
        master = None
        pin = None
        for line in read_text(path).splitlines():
            tokens = line.split("#", 1)[0].split()
            if not tokens:
                continue
            if tokens[0] == "MACRO" and len(tokens) == 2:
                master = tokens[1]
                directions[master] = {}
            elif master and tokens[0] == "PIN" and len(tokens) == 2:
                pin = tokens[1].split("[", 1)[0]
            elif master and not pin and tokens[0] == "CLASS" and tokens[1].rstrip(";") == "BLOCK":
                blocks.add(master)
            elif master and pin and tokens[0] == "DIRECTION":
                directions[master][pin] = tokens[1].rstrip(";").upper()
            elif master and tokens[0] == "END" and len(tokens) == 2:
                if tokens[1] == pin:
                    pin = None
                elif tokens[1] == master:
                    master = None
    if not directions:
        raise NetlistError("no MACRO in the LEFs")
    return directions, blocks


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

def plain_name(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Instances of a flat structural netlist as (name, master, [(pin,
    [net bits])]), with vectors split into bits."""
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(rf"\bmodule\s+({IDENTIFIER})(.*?)\bendmodule\b", text, re.S)
    if len(modules) != 1:
        raise NetlistError(f"{path}: {len(modules)} modules, a flat netlist has one")
    _, body = modules[0]
    if ";" not in body:
        raise NetlistError(f"{path}: module without a port list")
    body = body.split(";", 1)[1]

    vectors = {}
    instances = []
    statement_pattern = re.compile(rf"(?:{IDENTIFIER}|[^;\\])+")
    for statement in statement_pattern.findall(body):
        statement = " ".join(statement.split())
        if not statement:
            continue
        if statement.startswith("assign "):
            raise NetlistError(f"{path}: assign statements are not read: {statement[:120]}")
        declaration = DECLARATION.match(statement)
        if declaration:
            kind, high, low, names = declaration.groups()
            if kind == "inout":
                raise NetlistError(f"{path}: inout ports are not read: {statement[:120]}")
            for name in (item.strip() for item in names.split(",")):
                if not re.fullmatch(IDENTIFIER, name):
                    raise NetlistError(f"{path}: unparsed declaration: {statement[:120]}")
                if high is not None:
                    vectors[plain_name(name)] = (int(high), int(low))
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            raise NetlistError(f"{path}: unparsed statement: {statement[:120]}")
        master, name, connection_text = instance.groups()
        connections = []
        for pin, expression in CONNECTION.findall(connection_text):
            connections.append((plain_name(pin), expression))
        rest = CONNECTION.sub("", connection_text)
        if rest.replace(",", "").strip():
            raise NetlistError(f"{path}: unparsed connection of {name}: {rest.strip()[:120]}")
        instances.append((plain_name(name), plain_name(master), connections))
    if not instances:
        raise NetlistError(f"{path}: no instance")

    def bits(expression, where):
        expression = expression.strip()
        if expression.startswith("{") and expression.endswith("}"):
            items = [item for item in expression[1:-1].split(",")]
        else:
            items = [expression]
        result = []
        for item in items:
            item = item.strip()
            if not item or CONSTANT.match(item):
                result.append(None)
                continue
            bit = BIT.match(item)
            if not bit:
                raise NetlistError(f"{path}: unparsed net {item} at {where}")
            net, high, low = plain_name(bit.group(1)), bit.group(2), bit.group(3)
            if high is None:
                if net in vectors:
                    first, last = vectors[net]
                    step = -1 if first >= last else 1
                    result.extend(f"{net}[{index}]" for index in range(first, last + step, step))
                else:
                    result.append(net)
            elif low is None:
                result.append(f"{net}[{high}]")
            else:
                step = -1 if int(high) >= int(low) else 1
                result.extend(f"{net}[{index}]" for index in range(int(high), int(low) + step, step))
        return result

    read = []
    for name, master, connections in instances:
        read.append((name, master, [(pin, bits(expression, f"{name}.{pin}")) for pin, expression in connections]))
    return read


# ----------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------

def unit_of_name(name):
    """(label, lane) of a named instance, or None."""
    for pattern, label in LANE_RULES:
        match = re.match(pattern, name)
        if match:
            return label, match.group(1)
    for pattern, label in SHARED_RULES:
        if re.match(pattern, name):
            return label, ""
    return None


def is_unnamed(name):
    return re.fullmatch(r"_\d+_", name) is not None


def count_units(instances, directions, macros):
    units = []
    unit_index = {}

    def index_of(unit):
        if unit not in unit_index:
            unit_index[unit] = len(units)
            units.append(unit)
        return unit_index[unit]

    # Drivers and loads of every net bit
    drivers = {}
    loads = {}
    owner = []
    failures = []
    for number, (name, master, connections) in enumerate(instances):
        if master not in directions:
            raise NetlistError(f"master {master} of {name} is in none of the LEFs")
        pins = directions[master]
        for pin, nets in connections:
            if pin not in pins:
                raise NetlistError(f"pin {pin} of {name} ({master}) is not in the LEF")
            for net in nets:
                if net is None:
                    continue
                if pins[pin] == "OUTPUT":
                    if net in drivers:
                        raise NetlistError(f"net {net} has two drivers, {instances[drivers[net]][0]} and {name}")
                    drivers[net] = number
                elif pins[pin] == "INPUT":
                    loads.setdefault(net, []).append(number)
                else:
                    raise NetlistError(f"pin {pin} of {master} is {pins[pin]}, not read")
        if master in macros:
            owner.append(None)
        elif is_unnamed(name) and (REGISTER.match(master) or CLOCK_GATE.match(master)):
            failures.append(f"register or clock gate {name} ({master}) has no hierarchical name")
            owner.append(index_of((NO_UNIT, "")))
        elif is_unnamed(name):
            owner.append(None)
        else:
            unit = unit_of_name(name)
            if unit is None:
                failures.append(f"instance {name} ({master}) belongs to no known unit")
                unit = (NO_UNIT, "")
            owner.append(index_of(unit))

    # Unnamed gates in topological order of the gate network
    gates = [number for number, item in enumerate(owner) if item is None and instances[number][1] not in macros]
    gate_set = set(gates)
    fanout = {number: set() for number in gates}
    fanin = {number: set() for number in gates}
    sink_mask = {number: 0 for number in gates}
    source_mask = {number: 0 for number in gates}
    for number in gates:
        for pin, nets in instances[number][2]:
            if directions[instances[number][1]][pin] != "OUTPUT":
                continue
            for net in nets:
                for load in loads.get(net, ()):
                    if load in gate_set:
                        fanout[number].add(load)
                        fanin[load].add(number)
                    elif owner[load] is not None:
                        sink_mask[number] |= 1 << owner[load]
    for net, driver in drivers.items():
        if driver in gate_set:
            continue
        for load in loads.get(net, ()):
            if load in gate_set and owner[driver] is not None:
                source_mask[load] |= 1 << owner[driver]

    # Sources forward, sinks backward
    waiting = {number: len(fanin[number]) for number in gates}
    ready = deque(number for number in gates if waiting[number] == 0)
    order = []
    while ready:
        number = ready.popleft()
        order.append(number)
        for load in fanout[number]:
            source_mask[load] |= source_mask[number]
            waiting[load] -= 1
            if waiting[load] == 0:
                ready.append(load)
    if len(order) != len(gates):
        raise NetlistError(f"{len(gates) - len(order)} gates lie on combinational loops")
    for number in reversed(order):
        for load in fanout[number]:
            sink_mask[number] |= sink_mask[load]

    # One unit a gate: its sink if single, else its source if single
    how = Counter()
    assigned = list(owner)
    for number in gates:
        sinks = sink_mask[number]
        sources = source_mask[number]
        if sinks and sinks & (sinks - 1) == 0:
            assigned[number] = sinks.bit_length() - 1
            how["sink"] += 1
        elif sources and sources & (sources - 1) == 0:
            assigned[number] = sources.bit_length() - 1
            how["source"] += 1
        elif sinks & sources and (sinks & sources) & ((sinks & sources) - 1) == 0:
            assigned[number] = (sinks & sources).bit_length() - 1
            how["both"] += 1
        elif sinks or sources:
            assigned[number] = index_of((SHARED, ""))
            how["shared"] += 1

    # Inverters straight on a register output, as the QN-only flops need
    for number in gates:
        name, master, connections = instances[number]
        if master.startswith("INV"):
            for pin, nets in connections:
                driver = drivers.get(nets[0]) if directions[master][pin] == "INPUT" and nets else None
                if driver is not None and REGISTER.match(instances[driver][1]):
                    how["register_inverters"] += 1

    # Counts
    cells = Counter()
    registers = Counter()
    slvt = Counter()
    unplaced = []
    for number, (name, master, _) in enumerate(instances):
        if master in macros:
            how["macros"] += 1
            continue
        if BUFFER.match(master):
            cells[(BUFFERS, "")] += 1
            continue
        if assigned[number] is None:
            unplaced.append(f"gate {name} ({master}) reaches no unit")
            unit = (NO_UNIT, "")
        else:
            unit = units[assigned[number]]
        if CLOCK_GATE.match(master):
            unit = (CLOCK_GATES, unit[1])
        cells[unit] += 1
        if master.endswith("_SL"):
            slvt[unit] += 1
        if REGISTER.match(master):
            registers[unit] += 1
    return cells, registers, slvt, how, failures, unplaced


def row_order(unit):
    label, lane = unit
    lane_labels = [label for _, label in LANE_RULES] + [CLOCK_GATES]
    shared_labels = []
    for _, shared in SHARED_RULES:
        if shared not in shared_labels:
            shared_labels.append(shared)
    if lane and label in lane_labels:
        return (0, lane_labels.index(label), lane)
    if label in lane_labels and label not in shared_labels:
        return (1, lane_labels.index(label), lane)
    if label in shared_labels:
        return (2, shared_labels.index(label), lane)
    tail = [SHARED, BUFFERS, NO_UNIT]
    return (3, tail.index(label) if label in tail else len(tail), label)


def print_table(cells, registers, slvt, total):
    rows = []
    for unit in sorted(cells, key=row_order):
        label, lane = unit
        rows.append((label, lane or "", f"{cells[unit]:,}", f"{registers[unit]:,}" if registers[unit] else "0",
                     f"{100.0 * cells[unit] / total:.1f}", f"{100.0 * slvt[unit] / cells[unit]:.1f}"))
    rows.append(("Total", "", f"{sum(cells.values()):,}", f"{sum(registers.values()):,}", "100.0",
                 f"{100.0 * sum(slvt.values()) / total:.1f}"))
    headers = ("Unit", "Lane", "Cells", "Registers", "Share, %", "SLVT, %")
    widths = [max(len(headers[column]), *(len(row[column]) for row in rows)) for column in range(6)]
    rule = "  ".join("=" * width for width in widths)

    def line(values):
        text = []
        for column, value in enumerate(values):
            text.append(value.ljust(widths[column]) if column < 2 else value.rjust(widths[column]))
        return "  ".join(text).rstrip()

    print(rule)
    print(line(headers))
    print(rule)
    for row in rows:
        print(line(row))
    print(rule)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist", help="flat synthesized netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs: pin directions and macros")
    arguments = parser.parse_args()

    try:
        directions, macros = read_lef_pins(arguments.lef)
        instances = read_netlist(arguments.netlist)
        cells, registers, slvt, how, failures, unplaced = count_units(instances, directions, macros)
    except NetlistError as error:
        print(f"FAIL {error}")
        print("RESULT unit_sizes FAIL cannot run")
        return 1

    total = sum(cells.values())
    logic = total - cells[(BUFFERS, "")]
    print(f"netlist {arguments.netlist}")
    print(f"cells {total}, logic cells {logic} (buffers and ties aside), registers {sum(registers.values())}")
    print(f"unnamed gates by their outputs {how['sink']}, by their inputs {how['source']}, "
          f"by both {how['both']}, shared {how['shared']}; macros {how['macros']}, not counted")
    print(f"inverters on register outputs {how['register_inverters']}")
    print()
    print_table(cells, registers, slvt, total)
    print()
    for failure in failures + unplaced[:20]:
        print(f"FAIL {failure}")
    if len(unplaced) > 20:
        print(f"FAIL {len(unplaced) - 20} more gates reach no unit")
    passed = not failures and not unplaced
    print(f"RESULT unit_sizes {'PASS' if passed else 'FAIL'} cells {total} logic_cells {logic} "
          f"registers {sum(registers.values())}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
