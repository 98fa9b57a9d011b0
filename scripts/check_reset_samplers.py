#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_reset_samplers.py
# Each asynchronously cleared flop sampled by one flop
# ----------------------------------------------------------------------
"""Traces the output of every flop whose asynchronous clear or preset is
driven by a signal (not tied) through the combinational cells of a flat
netlist, and fails unless it reaches the data input of exactly one flop
and nothing else.

An asynchronous clear falls at any time in the cycle. Where two flops
take it through paths of different length, one can take it an edge
before the other, so the value must be sampled once and every other flop
must act on that sample. Any input pin of a cell with a clock pin or of
a macro counts as a sampler, as does an output port. A cell whose pin
directions no LEF gives, a statement that cannot be read, or a netlist
without any such flop fails the check. The pin's own scan-mode bypass
is not traced, because test_mode holds it off in functional mode.
"""

import argparse
import re
import sys
from collections import deque

import layout_files

ASYNCHRONOUS_PINS = ("RESETN", "SETN")
CLOCK_PINS        = ("CLK",)
TIE_CELL          = re.compile(r"^TIE(HI|LO)")
CONSTANT          = re.compile(r"^\d*'[bBhHdD][0-9a-fA-FxXzZ_]+$")
NAME              = r"(?:\\\S+|[A-Za-z_][\w$]*)"
NET               = re.compile(rf"^({NAME})\s*(\[\s*\d+\s*\])?$")
DECLARATION       = re.compile(rf"^(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)
INSTANCE          = re.compile(rf"^({NAME})\s+({NAME})\s*\((.*)\)$", re.S)
CONNECTION        = re.compile(rf"\.({NAME})\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


# ======================================================================
# Inputs
# ======================================================================

def read_lef_pins(paths):
    """Master -> ({pin: direction}, class) from cell and macro LEFs."""
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in layout_files.read_text(path).splitlines():
            tokens = re.sub(r"#.*", "", line).split()
            if not tokens:
                continue
            if tokens[0] == "MACRO" and len(tokens) == 2:
                master = tokens[1]
                masters[master] = ({}, "")
            elif master and tokens[0] == "CLASS" and pin is None and not masters[master][1]:
                masters[master] = (masters[master][0], tokens[1].rstrip(";"))
            elif master and tokens[0] == "PIN" and len(tokens) == 2:
                pin = tokens[1]
            elif master and pin and tokens[0] == "DIRECTION":
                masters[master][0][pin] = tokens[1].rstrip(";")

                # A bus pin's bits connect to one port of the netlist
                if "[" in pin:
                    masters[master][0][pin.split("[", 1)[0]] = tokens[1].rstrip(";")
            elif master and pin and tokens[0] == "END" and tokens[1:] == [pin]:
                pin = None
            elif master and tokens[0] == "END" and tokens[1:] == [master]:
                master = None
    if not masters:
        raise layout_files.LayoutError("no MACRO in the LEFs")
    return masters


def net_key(text):
    """Canonical name of one net of a connection, or None for a constant."""
    text = text.strip()
    if CONSTANT.match(text):
        return None
    match = NET.match(text)
    if not match:
        raise layout_files.LayoutError(f"unparsed net '{text[:80]}'")
    name = match.group(1)
    if name.startswith("\\"):
        name = name[1:]
    index = re.sub(r"\s", "", match.group(2) or "")
    return name + index


def connection_nets(text):
    """Nets of a pin's connection: one net, a concatenation or nothing."""
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        if not text.endswith("}"):
            raise layout_files.LayoutError(f"unparsed concatenation '{text[:80]}'")
        parts = [part for part in text[1:-1].split(",") if part.strip()]
        return [net for net in (net_key(part) for part in parts) if net is not None]
    net = net_key(text)
    return [] if net is None else [net]


def read_netlist(path):
    """Ports, instances and assignments of the last module of a flat
    netlist."""
    text = layout_files.read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = list(re.finditer(rf"\bmodule\s+({NAME})(.*?)\bendmodule\b", text, re.S))
    if not modules:
        raise layout_files.LayoutError(f"{path}: no module")
    body = modules[-1].group(2)
    body = body.split(";", 1)[1] if ";" in body else ""

    outputs = set()
    instances = []
    assignments = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            if declaration.group(1) == "output":
                names = [name.strip() for name in declaration.group(5).split(",") if name.strip()]
                for name in names:
                    name = name[1:] if name.startswith("\\") else name
                    if declaration.group(2):
                        high, low = int(declaration.group(3)), int(declaration.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            outputs.add(f"{name}[{bit}]")
                    else:
                        outputs.add(name)
            continue
        if statement.startswith("assign"):
            target, _, source = statement[len("assign"):].partition("=")
            if not source:
                raise layout_files.LayoutError(f"{path}: unparsed assignment: {statement[:120]}")
            assignments.append((net_key(target), net_key(source)))
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            raise layout_files.LayoutError(f"{path}: unparsed statement: {statement[:120]}")
        master = instance.group(1)
        name = instance.group(2)
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        connections = instance.group(3).strip()
        position = 0
        for connection in CONNECTION.finditer(connections):
            if connections[position:connection.start()].strip(" ,\n\t"):
                raise layout_files.LayoutError(f"{path}: {name}: unparsed connection near "
                                               f"'{connections[position:connection.start()][:60]}'")
            pins[connection.group(1)] = connection_nets(connection.group(2))
            position = connection.end()
        if connections[position:].strip(" ,\n\t"):
            raise layout_files.LayoutError(f"{path}: {name}: unparsed connection '{connections[position:][:60]}'")
        instances.append((master, name, pins))
    if not instances:
        raise layout_files.LayoutError(f"{path}: no instance")
    return outputs, instances, assignments


# ======================================================================
# Trace
# ======================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist", help="flat Verilog netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs: every master must be in one")
    arguments = parser.parse_args()

    try:
        masters = read_lef_pins(arguments.lef)
        outputs, instances, assignments = read_netlist(arguments.netlist)

        drivers = {}
        loads = {}
        sequential = {}
        for master, name, pins in instances:
            if master not in masters:
                raise layout_files.LayoutError(f"master {master} of {name} is in none of the LEFs")
            directions, cell_class = masters[master]
            sequential[name] = cell_class.startswith("BLOCK") or any(pin in directions for pin in CLOCK_PINS)
            for pin, nets in pins.items():
                if pin not in directions:
                    raise layout_files.LayoutError(f"{name} ({master}) has no pin {pin} in the LEFs")
                for net in nets:
                    if directions[pin] == "OUTPUT":
                        drivers[net] = (master, name)
                    else:
                        loads.setdefault(net, []).append((name, pin))
        aliases = {}
        for target, source in assignments:
            if target is not None and source is not None:
                aliases.setdefault(source, []).append(target)

        pins_of = {name: (master, pins) for master, name, pins in instances}
        asynchronous = []
        for master, name, pins in instances:
            for pin in ASYNCHRONOUS_PINS:
                for net in pins.get(pin, []):
                    driver = drivers.get(net)
                    if driver is None or not TIE_CELL.match(driver[0]):
                        asynchronous.append((name, master, pin, net))
        names = sorted({entry[0] for entry in asynchronous})
    except layout_files.LayoutError as error:
        print(f"FAIL {error}")
        print("RESULT reset_sampler FAIL cannot run")
        return 1

    print(f"netlist {arguments.netlist}")
    if not names:
        print("FAIL no flop with a driven asynchronous clear or preset")
        print("RESULT reset_sampler FAIL no asynchronously cleared flop to judge")
        return 1

    failures = 0
    print("Asynchronously cleared flops and what their outputs reach:")
    for name in names:
        master, pins = pins_of[name]
        directions = masters[master][0]
        controls = ", ".join(f"{pin} {net}" for entry_name, _, pin, net in asynchronous if entry_name == name)
        start = [net for pin, nets in pins.items() if directions[pin] == "OUTPUT" for net in nets]
        samplers = []
        through = set()
        seen = set(start)
        queue = deque(start)
        while queue:
            net = queue.popleft()
            if net in outputs:
                samplers.append(("port", net, ""))
            for alias in aliases.get(net, []):
                if alias not in seen:
                    seen.add(alias)
                    queue.append(alias)
            for load, pin in loads.get(net, []):
                if sequential[load]:
                    samplers.append(("cell", load, pin))
                    continue
                through.add(load)
                load_master, load_pins = pins_of[load]
                for out_pin, nets in load_pins.items():
                    if masters[load_master][0][out_pin] != "OUTPUT":
                        continue
                    for out_net in nets:
                        if out_net not in seen:
                            seen.add(out_net)
                            queue.append(out_net)
        samplers = sorted(set(samplers))
        print(f"  {name} ({master}, {controls}): {len(samplers)} sampler(s) through {len(through)} cells")
        for kind, sampler, pin in samplers:
            if kind == "port":
                print(f"    output port {sampler}")
            else:
                print(f"    {sampler} ({pins_of[sampler][0]}) pin {pin}")
        data_flop = (len(samplers) == 1 and samplers[0][0] == "cell" and samplers[0][2] == "D"
                     and not masters[pins_of[samplers[0][1]][0]][1].startswith("BLOCK"))
        if not data_flop:
            failures += 1
            print(f"FAIL {name}: reaches {len(samplers)} sampler(s), not the data input of one flop alone")

    if failures:
        print(f"RESULT reset_sampler FAIL {failures} of {len(names)} asynchronously cleared flops "
              f"not sampled by exactly one flop")
        return 1
    print(f"RESULT reset_sampler PASS {len(names)} asynchronously cleared flops, each sampled by "
          f"the data input of exactly one flop")
    return 0


if __name__ == "__main__":
    sys.exit(main())
