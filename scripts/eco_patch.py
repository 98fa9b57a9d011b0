#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_patch.py
# Changed register cones between two synthesized netlists
# ----------------------------------------------------------------------

"""Find the logic that a functional ECO must put into a routed database.

The points are the registers that only the patched netlist has and the
registers listed as changed. The fan-in cone of each point in the patched
netlist is cut at registers, macros and ports; cells inside it are new,
cells at its edge are the routed database's own. The patch is written as
JSON for the layout script, with names as the database spells them.
"""

import argparse
import json
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC|fakeram)")


def parse_lef_outputs(paths):
    outputs = defaultdict(set)
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return outputs


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def database_name(name):
    # The router's database keeps brackets of flat names escaped
    return name.replace("[", "\\[").replace("]", "\\]")


def parse_netlist(path):
    """Cells as name -> (master, {pin: net}), and the top's ports."""
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        sys.exit("FAIL: no module in %s" % path)
    body = module.group(3)
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
        direction = match.group(1)
        for name in match.group(5).split(","):
            name = name.strip()
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(low, high), max(low, high) + 1):
                    ports["%s[%d]" % (name, bit)] = direction
            else:
                ports[name] = direction
    if re.search(r"^\s*assign\b", body, re.M):
        sys.exit("FAIL: %s has assign statements, which this script does not read" % path)
    cells = {}
    spans = {}
    offset = module.start(3)
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    net_pattern = r"\\\S+\s|[^(){},\s]+"
    for match in pattern.finditer(body):
        master = match.group(1)
        if master in ("input", "output", "inout", "wire", "assign"):
            continue
        name = unescape(match.group(2))
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|%s)\s*\)" % net_pattern, match.group(3)):
            value = pin.group(2)
            if value.startswith("{"):
                bits = [unescape(bit) for bit in re.findall(net_pattern, value[1:-1])]
                for index, net in enumerate(reversed(bits)):
                    pins["%s[%d]" % (pin.group(1), index)] = net
            else:
                pins[pin.group(1)] = unescape(value)
        cells[name] = (master, pins)
        spans[name] = (offset + match.start(), offset + match.end())
    parse_netlist.spans = spans
    return ports, cells


def parse_def(path, wanted_pins):
    """Placed cells, port positions and the nets of the wanted pins."""
    components = {}
    port_positions = {}
    pin_nets = {}
    section = None
    current = None
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "PINS", "NETS") and section is None:
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section is None:
            continue
        statement.extend(words)
        if words[-1] != ";":
            continue
        words, statement = statement, []
        if section == "COMPONENTS":
            name, master = words[1], words[2]
            if "(" in words:
                at = words.index("(")
                components[name] = (master, int(words[at + 1]), int(words[at + 2]))
            else:
                components[name] = (master, None, None)
        elif section == "PINS":
            name = words[1]
            if "PLACED" in words or "FIXED" in words:
                at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
                port_positions[name] = (int(words[at + 2]), int(words[at + 3]))
        elif section == "NETS":
            net = words[1]
            index = 2
            while index + 3 < len(words) and words[index] == "(":
                instance, pin = words[index + 1], words[index + 2]
                if pin in wanted_pins:
                    pin_nets[(instance, pin)] = net
                index += 4
    return components, port_positions, pin_nets


def verilog_name(name):
    if re.match(r"^[A-Za-z_][A-Za-z0-9_]*(\[[0-9]+\])?$", name):
        return name
    return "\\" + name + " "


def write_patched_netlist(path, base_path, base_cells, base_spans, outputs, patch_cells, patch_registers, changed):
    """The release netlist with the patch: new cells, data pins moved, dead logic removed."""
    driver = {}
    loads = defaultdict(list)
    for name, (master, pins) in base_cells.items():
        for pin, net in pins.items():
            if pin in outputs.get(master, ()):
                driver[net] = name
            else:
                loads[net].append((name, pin))
    cells = {name: (master, dict(pins)) for name, (master, pins) in base_cells.items()}

    # Data pins of the changed registers onto their new nets
    dead = []
    for name, net in changed:
        master, pins = cells[name]
        dead.append(pins["D"])
        loads[pins["D"]].remove((name, "D"))
        pins["D"] = net

    # Release logic that no longer drives anything
    removed = 0
    while dead:
        net = dead.pop()
        if loads.get(net) or net not in driver or driver[net] not in cells:
            continue
        name = driver[net]
        master, pins = cells[name]
        if SEQUENTIAL.match(master):
            continue
        for pin, input_net in pins.items():
            if pin not in outputs.get(master, ()):
                loads[input_net].remove((name, pin))
                dead.append(input_net)
        del cells[name]
        removed += 1

    # Unchanged cells keep their text; the changed data pins are edited in
    # place and the new cells follow
    text = open(base_path).read()
    spans = base_spans
    edits = []
    for name in base_cells:
        if name not in cells:
            edits.append((spans[name][0], spans[name][1], ""))
    for name, net in changed:
        start, end = spans[name]
        block = text[start:end]
        block, count = re.subn(r"\.D\(\s*[^()\s]+\s*\)", ".D(%s)" % verilog_name(net), block)
        if count != 1:
            sys.exit("FAIL: no single data pin in the text of %s" % name)
        edits.append((start, end, block))
    new_nets = sorted({net for entry in patch_cells + patch_registers for net in entry["pins"].values()
                       if net.startswith("eco_")})
    first_cell = min(start for start, end in spans.values())
    line_start = text.rindex("\n", 0, first_cell) + 1
    edits.append((line_start, line_start, "".join("  wire %s;\n" % net for net in new_nets)))
    added = []
    for entry in patch_cells + patch_registers:
        connections = ",\n".join("    .%s(%s)" % (pin, verilog_name(net)) for pin, net in entry["pins"].items())
        added.append("  %s %s (\n%s\n  );\n" % (entry["master"], verilog_name(entry["name"]), connections))
    end_module = text.rindex("endmodule")
    edits.append((end_module, end_module, "".join(added)))
    pieces = []
    position = 0
    for start, end, replacement in sorted(edits, key=lambda edit: (edit[0], edit[1])):
        pieces.append(text[position:start])
        pieces.append(replacement)
        position = end
    pieces.append(text[position:])
    with open(path, "w") as stream:
        stream.write("// Written by scripts/eco_patch.py: %s with the patch applied\n" % base_path)
        stream.write("".join(pieces))
    return removed


def tcl_value(value):
    """A JSON value as a Tcl dict or list, every word in braces."""
    if isinstance(value, dict):
        return "{" + " ".join("{%s} %s" % (key, tcl_value(item)) for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    text = str(value)
    if "{" in text or "}" in text:
        sys.exit("FAIL: a name with a brace cannot be written for the layout script: %s" % text)
    return "{%s}" % text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="synthesized netlist of the routed release")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--changed", required=True, help="list of changed registers, one a line")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--def", dest="layout", required=True, help="routed release layout")
    parser.add_argument("--prefix", default="eco_framing")
    parser.add_argument("--netlist", help="writes the release netlist with the patch applied")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outputs = parse_lef_outputs(args.lef)
    base_ports, base_cells = parse_netlist(args.base)
    base_spans = parse_netlist.spans
    ports, cells = parse_netlist(args.patched)

    def is_register(name, table):
        return SEQUENTIAL.match(table[name][0]) is not None

    base_registers = {name for name in base_cells if is_register(name, base_cells)}
    registers = {name for name in cells if is_register(name, cells)}

    changed = []
    for line in open(args.changed):
        line = line.split("#", 1)[0].strip()
        if line:
            changed.append(line)
    for name in changed:
        if name not in registers or name not in base_registers:
            sys.exit("FAIL: changed register %s is not a register of both netlists" % name)
    new_registers = sorted(registers - base_registers)
    removed = sorted(base_registers - registers)
    if removed:
        sys.exit("FAIL: the patch removes registers, such as %s" % removed[0])

    # Driver and loads of every net
    driver = {}
    loads = defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in outputs.get(master, ()):
                if net in driver:
                    sys.exit("FAIL: net %s has two drivers" % net)
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    for port, direction in ports.items():
        if direction == "input":
            driver[port] = ("PORT", port)

    # Cones, cut at registers, macros and ports
    points = [(name, "D") for name in changed] + [(name, None) for name in new_registers]
    cone = set()
    stack = []
    for name, pin in points:
        master, pins = cells[name]
        for input_pin, net in pins.items():
            if input_pin in outputs.get(master, ()) or input_pin in ("CLK", "GCLK"):
                continue
            if pin is not None and input_pin != pin:
                continue
            stack.append(net)
    seen_nets = set()
    while stack:
        net = stack.pop()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        if net not in driver:
            sys.exit("FAIL: net %s in a cone has no driver" % net)
        name, pin = driver[net]
        if name == "PORT" or name in registers:
            continue
        if name in cone:
            continue
        cone.add(name)
        master, pins = cells[name]
        for input_pin, input_net in pins.items():
            if input_pin not in outputs.get(master, ()):
                stack.append(input_net)

    # Whatever a new register or a newly read port reaches must be a point
    new_instances = cone | set(new_registers)
    base_read_ports = set()
    for master, pins in base_cells.values():
        base_read_ports.update(net for pin, net in pins.items() if net in base_ports)
    starts = [net for name in new_registers for pin, net in cells[name][1].items()
              if pin in outputs.get(cells[name][0], ())]
    starts += [port for port, direction in ports.items() if direction == "input" and port not in base_read_ports
               and port in loads]
    reached = set()
    while starts:
        net = starts.pop()
        if net in reached:
            continue
        reached.add(net)
        if net in ports and ports[net] == "output":
            sys.exit("FAIL: the patch reaches output port %s" % net)
        for load, load_pin in loads.get(net, []):
            master, pins = cells[load]
            if load in registers:
                if load in new_registers or (load in changed and load_pin == "D"):
                    continue
                sys.exit("FAIL: the patch reaches %s/%s: list that register as changed" % (load, load_pin))
            starts.extend(pins[pin] for pin in pins if pin in outputs.get(master, ()))

    # Net references in the database's terms
    new_nets = {}

    def reference(net):
        source, pin = driver[net]
        if source == "PORT":
            return {"port": database_name(pin)}
        if source in new_instances:
            if net not in new_nets:
                new_nets[net] = "%s_net_%d" % (args.prefix, len(new_nets))
            return {"new": new_nets[net]}
        return {"inst": database_name(source), "pin": pin}

    patch = {"cells": [], "registers": [], "changed": [], "nets": []}
    index = 0
    for name in sorted(cone):
        master, pins = cells[name]
        entry = {"name": "%s_%d" % (args.prefix, index), "master": master, "pins": {}}
        index += 1
        for pin, net in sorted(pins.items()):
            entry["pins"][pin] = reference(net)
        patch["cells"].append(entry)

    # Registers of the same clock net give a new register its clock
    clock_users = defaultdict(list)
    for name in registers & base_registers:
        master, pins = cells[name]
        if "CLK" in pins and master.startswith("DFF"):
            clock_users[pins["CLK"]].append(database_name(name))
    for name in new_registers:
        master, pins = cells[name]
        entry = {"name": database_name(name), "master": master, "pins": {}, "clock_like": []}
        for pin, net in sorted(pins.items()):
            if pin == "CLK":
                entry["clock_like"] = sorted(clock_users.get(net, []))
                if not entry["clock_like"]:
                    sys.exit("FAIL: no release register shares the clock of %s" % name)
                continue
            entry["pins"][pin] = reference(net)
        patch["registers"].append(entry)

    for name in changed:
        master, pins = cells[name]
        patch["changed"].append({"name": database_name(name), "pin": "D", "net": reference(pins["D"])})
    patch["nets"] = sorted(new_nets.values(), key=lambda net: int(net.rsplit("_", 1)[1]))

    # The same patch on the release netlist, as synthesis would have
    # merged it, for the equivalence proof of the layout
    if args.netlist:
        base_pin_net = {(name, pin): net for name, (master, pins) in base_cells.items() for pin, net in pins.items()}

        def base_net(ref):
            if "new" in ref:
                return ref["new"]
            if "port" in ref:
                return ref["port"].replace("\\", "")
            key = (ref["inst"].replace("\\", ""), ref["pin"])
            if key not in base_pin_net:
                sys.exit("FAIL: %s/%s is not in the release netlist" % key)
            return base_pin_net[key]

        netlist_cells = [{"name": entry["name"], "master": entry["master"],
                          "pins": {pin: base_net(ref) for pin, ref in entry["pins"].items()}}
                         for entry in patch["cells"]]
        netlist_registers = []
        for entry in patch["registers"]:
            pins = {pin: base_net(ref) for pin, ref in entry["pins"].items()}
            sibling = entry["clock_like"][0].replace("\\", "")
            pins["CLK"] = base_cells[sibling][1]["CLK"]
            netlist_registers.append({"name": entry["name"].replace("\\", ""), "master": entry["master"], "pins": pins})
        changed_nets = [(entry["name"].replace("\\", ""), base_net(entry["net"])) for entry in patch["changed"]]
        removed = write_patched_netlist(args.netlist, args.base, base_cells, base_spans, outputs, netlist_cells,
                                        netlist_registers, changed_nets)
        print("Patched release netlist: %s, %d release cells removed" % (args.netlist, removed))

    # Start positions: each new cell at the mean of its neighbours, the
    # database's cells and ports held, until the positions settle
    components, port_positions, pin_nets = parse_def(args.layout, {"CLK", "SI", "SE"})

    def anchor(ref):
        if "port" in ref:
            return port_positions.get(ref["port"])
        if "inst" in ref:
            master, x, y = components.get(ref["inst"], (None, None, None))
            if x is None:
                sys.exit("FAIL: %s is not placed in the layout" % ref["inst"])
            return (x, y)
        return None

    entries = patch["cells"] + patch["registers"]
    members = defaultdict(list)
    anchors = defaultdict(list)
    for entry in entries:
        for ref in entry["pins"].values():
            if "new" in ref:
                members[ref["new"]].append(entry["name"])
            else:
                position = anchor(ref)
                if position:
                    anchors[entry["name"]].append(position)
    for entry in patch["changed"]:
        if "new" in entry["net"]:
            master, x, y = components[entry["name"]]
            members[entry["net"]["new"]].append(("anchor", x, y))
    everything = [position for positions in anchors.values() for position in positions]
    centre = (sum(x for x, y in everything) / len(everything), sum(y for x, y in everything) / len(everything))
    position = {entry["name"]: centre for entry in entries}
    for _ in range(60):
        moved = {}
        for entry in entries:
            points = list(anchors[entry["name"]])
            for ref in entry["pins"].values():
                if "new" in ref:
                    for member in members[ref["new"]]:
                        if isinstance(member, tuple):
                            points.append(member[1:])
                        elif member != entry["name"]:
                            points.append(position[member])
            if points:
                moved[entry["name"]] = (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))
            else:
                moved[entry["name"]] = position[entry["name"]]
        position = moved
    for entry in entries:
        entry["x"], entry["y"] = int(position[entry["name"]][0]), int(position[entry["name"]][1])

    # Clock from the nearest register of the same clock; scan in ahead of
    # the nearest such register, which keeps the chain in its clock
    used = set()
    for entry in patch["registers"]:
        def distance(name):
            master, x, y = components[name]
            return abs(x - entry["x"]) + abs(y - entry["y"])
        candidates = sorted((name for name in entry["clock_like"]
                             if components.get(name, ("",))[0].startswith("SDF")
                             and (name, "SI") in pin_nets and (name, "CLK") in pin_nets), key=distance)
        free = [name for name in candidates if name not in used]
        if not free:
            sys.exit("FAIL: no scan register of the clock of %s is left" % entry["name"])
        neighbour = free[0]
        used.add(neighbour)
        entry["clock_net"] = pin_nets[(neighbour, "CLK")]
        entry["scan_before"] = neighbour
        entry["scan_enable_net"] = pin_nets[(neighbour, "SE")]
        del entry["clock_like"]

    with open(args.out, "w") as stream:
        json.dump(patch, stream, indent=1)
    with open(args.out.rsplit(".", 1)[0] + ".tcl", "w") as stream:
        stream.write("# Generated by scripts/eco_patch.py from %s and %s\n" % (args.base, args.patched))
        for key in ("nets", "cells", "registers", "changed"):
            stream.write("dict set eco_patch %s %s\n" % (key, tcl_value(patch[key])))

    masters = defaultdict(int)
    for name in cone:
        masters[cells[name][0]] += 1
    print("Registers new: %d, changed: %d" % (len(new_registers), len(changed)))
    for name in new_registers:
        print("  new      %s" % name)
    for name in changed:
        print("  changed  %s" % name)
    print("Cells in the cones: %d, new nets: %d" % (len(cone), len(new_nets)))
    for master, count in sorted(masters.items(), key=lambda item: -item[1])[:12]:
        print("  %5d %s" % (count, master))
    print("RESULT: PASS patch of %d cells and %d registers" % (len(cone), len(new_registers)))


if __name__ == "__main__":
    main()
