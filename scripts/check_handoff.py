# ----------------------------------------------------------------------
# check_handoff.py
# Abstract LEF and timing views against the layout
# ----------------------------------------------------------------------
"""Checks the hand-off views of the block against its final DEF and
netlist, and prints the figures of a few arcs.

Abstract LEF (--lef): one macro whose SIZE is the DEF's die; every port
of the netlist a pin of the same direction, with every shape on the die
edge that the specification's port table gives; no layer above M7;
obstructions on each of M1 to M7.

Timing views (--liberty MODE:CORNER=FILE ..., modes func and shift,
each at the corners ss, tt and ff): each file read by OpenSTA (sta)
without error; every port of the netlist present with the netlist's
direction; VDD and VSS as pg_pin groups of primary power and ground,
with a voltage_map of VDD at the library's nominal voltage and of VSS at
0 V; core_clk and pclk clocks with clock tree arcs; every clocked input
with setup and hold arcs and every clocked output with a clock-to-output
arc from its clock. In func each asynchronous reset has a check against
its clock, and test_mode and scan_en, which are held, need no arc. In
shift only test_mode is held; scan_en has setup and hold arcs to both
clocks, and the resets, driven by the tester, those to their own clock.
Inputs that nothing reads and outputs tied to 0 (the configuration's
[[allow]] lists) need no arc. Figures: setup and hold of
s0_axis_tdata[0] and clock-to-output of m_axis_tvalid at 4 fF (the
constraints' output load), and the core_clk tree; in each mode the
delays must order FF < TT < SS.

  python3 check_handoff.py --config signoff/zcr.toml --def D --netlist V \\
      [--lef L] [--liberty func:ss=F func:tt=F ... shift:ff=F]
"""

import argparse
import os
import re
import subprocess
import sys
import tempfile
import tomllib
from pathlib import Path


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------
# Port table of the specification
# ----------------------------------------------------------------------

# Die edge of each port (first match wins)
PORT_EDGES = [
    ("north", ["core_clk", "core_rst_n", "frame_start", "handoff", "s0_axis_*", "s1_axis_*"]),
    ("south", ["m_axis_*"]),
    ("west", ["pclk", "presetn", "paddr*", "psel", "penable", "pwrite", "pwdata*", "pstrb*", "pprot*",
              "prdata*", "pready", "pslverr", "test_mode", "scan_en", "scan_in*", "scan_out*"]),
]

CLOCKS = ["core_clk", "pclk"]
RESETS = {"core_rst_n": "core_clk", "presetn": "pclk"}

# Ports held by case analysis, and ports clocked by both clocks, by mode
STATIC_PORTS = {"func": ["test_mode", "scan_en"], "shift": ["test_mode"]}
BOTH_CLOCKS = {"func": [], "shift": ["scan_en"]}

# Clock of each clocked port; the last scan chain runs on pclk
PORT_CLOCKS = [
    ("pclk", ["paddr*", "psel", "penable", "pwrite", "pwdata*", "pstrb*", "pprot*", "prdata*", "pready",
              "pslverr", "scan_in[14]", "scan_out[14]"]),
    ("core_clk", ["s0_axis_*", "s1_axis_*", "frame_start", "handoff", "m_axis_*", "scan_in*", "scan_out*"]),
]

POWER_PINS = {"VDD", "VSS"}
METALS = [f"M{level}" for level in range(1, 8)]
OUTPUT_LOAD_FF = 4.0
CORNERS = ["ff", "tt", "ss"]
MODES = ["func", "shift"]


def name_matches(name, pattern):
    """A port name against a pattern whose only wildcard is '*'; brackets
    stand for themselves, as in bus bit names."""
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def first_match(name, table):
    for value, patterns in table:
        if any(name_matches(name, pattern) for pattern in patterns):
            return value
    return None


# ----------------------------------------------------------------------
# Layout and netlist
# ----------------------------------------------------------------------

def read_file(path):
    if not Path(path).is_file():
        raise CheckError(f"missing file {path}")
    return Path(path).read_text()


def read_die(path):
    """Die width and height in um from a DEF."""
    text = read_file(path)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not units or not die:
        raise CheckError(f"{path}: no UNITS or rectangular DIEAREA")
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    return (x1 - x0) / scale, (y1 - y0) / scale


def read_ports(path):
    """Port bit -> direction (input or output) of the netlist's top
    module, the only module of the final netlist."""
    text = read_file(path)
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);", text, re.M):
        for name in (part.strip() for part in names.split(",")):
            if not re.fullmatch(r"[A-Za-z_]\w*", name):
                raise CheckError(f"{path}: unparsed port declaration '{name}'")
            if msb == "":
                ports[name] = direction
            else:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
    if not ports:
        raise CheckError(f"{path}: no port declaration")
    return ports


# ----------------------------------------------------------------------
# Abstract LEF
# ----------------------------------------------------------------------

def read_lef(path):
    """Macro name, size, pins (direction, use, shapes by layer) and
    obstruction layers of a one-macro LEF."""
    lines = read_file(path).splitlines()
    macro = None
    size = None
    pins = {}
    obstructions = {}
    layers_seen = set()
    pin = None
    in_obstruction = False
    layer = None
    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        keyword = words[0]
        if keyword == "MACRO":
            if macro is not None:
                raise CheckError(f"{path}: more than one MACRO")
            macro = words[1]
        elif keyword == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
            pins[words[1]] = pin
        elif keyword == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif keyword == "USE" and pin is not None:
            pin["use"] = words[1]
        elif keyword == "END" and pin is not None and len(words) > 1 and words[1] == pin["name"]:
            pin = None
            layer = None
        elif keyword == "OBS":
            in_obstruction = True
            layer = None
        elif keyword == "END" and in_obstruction and len(words) == 1:
            in_obstruction = False
            layer = None
        elif keyword == "LAYER" and (pin is not None or in_obstruction):
            layer = words[1]
            layers_seen.add(layer)
        elif keyword in ("RECT", "POLYGON"):
            if layer is None:
                raise CheckError(f"{path} line {number}: shape outside a layer")
            coordinates = [float(value) for value in words[1:] if value not in ("MASK",)]
            xs, ys = coordinates[0::2], coordinates[1::2]
            box = (min(xs), min(ys), max(xs), max(ys))
            if pin is not None:
                pin["shapes"].append((layer, box))
            else:
                obstructions.setdefault(layer, []).append(box)
    if macro is None or size is None:
        raise CheckError(f"{path}: no MACRO with a SIZE")
    return macro, size, pins, obstructions, layers_seen


def level_of(layer):
    match = re.fullmatch(r"([MV])(\d+)", layer)
    if match:
        return int(match.group(2)) + (0.5 if match.group(1) == "V" else 0)
    if layer.lower() == "pad":
        return 99
    return None


def shape_edges(box, width, height, tolerance=0.0015):
    x0, y0, x1, y1 = box
    edges = set()
    if abs(x0) <= tolerance:
        edges.add("west")
    if abs(x1 - width) <= tolerance:
        edges.add("east")
    if abs(y0) <= tolerance:
        edges.add("south")
    if abs(y1 - height) <= tolerance:
        edges.add("north")
    return edges


def check_lef(path, die, ports, failures):
    macro, size, pins, obstructions, layers_seen = read_lef(path)
    width, height = die
    print(f"LEF {path}: macro {macro}, size {size[0]:.3f} x {size[1]:.3f} um, "
          f"{len(pins)} pins, obstructions on {' '.join(obstructions)}")
    if macro != "zcr":
        failures.append(f"LEF macro {macro}, not zcr")
    if abs(size[0] - width) > 0.0015 or abs(size[1] - height) > 0.0015:
        failures.append(f"LEF size {size[0]:.3f} x {size[1]:.3f} differs from the die {width:.3f} x {height:.3f}")

    upper = sorted(layer for layer in layers_seen if (level_of(layer) or 0) > 7)
    for layer in upper:
        failures.append(f"LEF has shapes on layer {layer}, above M7")
    missing_obstructions = [layer for layer in METALS if layer not in obstructions]
    if missing_obstructions:
        failures.append(f"LEF has no obstruction on {' '.join(missing_obstructions)}")

    edge_counts = {}
    for name, direction in sorted(ports.items()):
        pin = pins.get(name)
        if pin is None:
            failures.append(f"LEF has no pin for port {name}")
            continue
        if (pin["direction"] or "").lower() != direction:
            failures.append(f"LEF pin {name} is {pin['direction']}, the netlist's port is {direction}")
        if not pin["shapes"]:
            failures.append(f"LEF pin {name} has no shape")
            continue
        expected = first_match(name, PORT_EDGES)
        if expected is None:
            failures.append(f"port {name} has no edge in the port table")
            continue
        for layer, box in pin["shapes"]:
            edges = shape_edges(box, width, height)
            if expected not in edges:
                failures.append(f"LEF pin {name} on {layer} at ({box[0]:.3f}, {box[1]:.3f}) is not on the "
                                f"{expected} edge")
                break
        else:
            edge_counts[expected] = edge_counts.get(expected, 0) + 1
    for name, pin in sorted(pins.items()):
        if name not in ports and not (name in POWER_PINS and pin["use"] in ("POWER", "GROUND")):
            failures.append(f"LEF pin {name} is no port of the netlist")
    for name in sorted(POWER_PINS):
        if name not in pins:
            failures.append(f"LEF has no supply pin {name}")
    pin_layers = sorted({layer for pin in pins.values() if pin["name"] not in POWER_PINS
                         for layer, _ in pin["shapes"]})
    print(f"  signal pins by edge: {' '.join(f'{edge} {count}' for edge, count in sorted(edge_counts.items()))}; "
          f"pin layers {' '.join(pin_layers)}")
    return sum(edge_counts.values())


# ----------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------

def allowed_unused(config_path):
    """Patterns of unread inputs and constant outputs of the
    configuration's [[allow]] entries, its included files' too (paths
    from the project's root, as sign-off reads them)."""
    patterns = []
    pending = [config_path]
    while pending:
        path = pending.pop(0)
        if not Path(path).is_file():
            raise CheckError(f"missing file {path}")
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
        included = config.get("include", [])
        pending.extend([included] if isinstance(included, str) else included)
        for entry in config.get("allow", []):
            if entry.get("what") in ("unread_input", "constant_output"):
                patterns.extend(entry.get("names", []))
    return patterns


def read_view_ports(path, sta):
    """PORT lines of scripts/handoff_liberty_ports.tcl: name -> (direction,
    clock flag, set of FROM:ROLE)."""
    if not Path(path).is_file():
        raise CheckError(f"missing file {path}")
    script = Path(__file__).with_name("handoff_liberty_ports.tcl")
    environment = dict(os.environ, LIBERTY=str(path), CELL="zcr")
    try:
        run = subprocess.run([sta, "-no_init", "-exit", str(script)], env=environment,
                             capture_output=True, text=True, timeout=300)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"sta on {path}: {error}")
    ports = {}
    closed = None
    for line in run.stdout.splitlines():
        if line.startswith("ERROR "):
            raise CheckError(f"sta could not read {path}: {line[6:]}")
        if line.startswith("PORT "):
            words = line.split()
            ports[words[1]] = (words[2], words[3], set(words[4:]))
        elif line.startswith("CELL "):
            closed = line
    if run.returncode != 0 or closed is None:
        raise CheckError(f"sta on {path} ended with code {run.returncode} and no CELL line: "
                         f"{(run.stderr or run.stdout).strip().splitlines()[-1:]}")
    return ports, closed


def parse_liberty_groups(text):
    """Liberty text as nested groups: (name, argument, attributes, children);
    attributes map a name to its value string or argument list."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    token = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))')
    tokens = []
    position = 0
    while position < len(text):
        match = token.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                break
            raise CheckError(f"unparsed Liberty text near '{text[position:position + 40]}'")
        position = match.end()
        tokens.append(match.group(1) or match.group(2) or match.group(3))

    def parse_group(index):
        attributes = {}
        children = []
        while index < len(tokens) and tokens[index] != "}":
            name = tokens[index]
            if tokens[index + 1] == ":":
                # One value, its semicolon optional
                attributes[name] = tokens[index + 2].strip('"')
                index += 3
                if index < len(tokens) and tokens[index] == ";":
                    index += 1
            elif tokens[index + 1] == "(":
                index += 2
                arguments = []
                while tokens[index] != ")":
                    if tokens[index] != ",":
                        arguments.append(tokens[index].strip('"'))
                    index += 1
                index += 1
                if tokens[index] == "{":
                    attributes_child, children_child, index = parse_group(index + 1)
                    children.append((name, arguments, attributes_child, children_child))
                    index += 1
                else:
                    attributes[name] = arguments
                    if tokens[index] == ";":
                        index += 1
            else:
                raise CheckError(f"unparsed Liberty statement at '{name} {tokens[index + 1]}'")
        return attributes, children, index

    attributes, children, _ = parse_group(0)
    return children


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", " ".join(text).replace('"', " ").strip()) if value]


def table_value(group, templates, reference):
    """A table at the reference point: scalar, or linear in each index."""
    name, arguments, attributes, _ = group
    values = numbers(attributes["values"])
    if arguments and arguments[0] == "scalar":
        return values[0]
    template = templates.get(arguments[0], {}) if arguments else {}
    indexes = []
    for axis in ("index_1", "index_2"):
        if axis in attributes:
            indexes.append(numbers(attributes[axis]))
        elif axis in template:
            indexes.append(numbers(template[axis]))
    variables = [template.get(f"variable_{axis}") for axis in (1, 2)]

    def interpolate(points, value):
        if len(points) == 1:
            return 0, 0, 0.0
        for low in range(len(points) - 1):
            if value <= points[low + 1] or low == len(points) - 2:
                share = (value - points[low]) / (points[low + 1] - points[low])
                return low, low + 1, share
        return 0, 1, 0.0

    def reference_of(variable, points):
        if variable == "total_output_net_capacitance":
            return reference["load"]
        return points[0]

    if len(indexes) == 1:
        low, high, share = interpolate(indexes[0], reference_of(variables[0], indexes[0]))
        return values[low] + share * (values[high] - values[low])
    columns = len(indexes[1])
    row_low, row_high, row_share = interpolate(indexes[0], reference_of(variables[0], indexes[0]))
    column_low, column_high, column_share = interpolate(indexes[1], reference_of(variables[1], indexes[1]))

    def at(row, column):
        return values[row * columns + column]

    low = at(row_low, column_low) + column_share * (at(row_low, column_high) - at(row_low, column_low))
    high = at(row_high, column_low) + column_share * (at(row_high, column_high) - at(row_high, column_low))
    return low + row_share * (high - low)


def read_cell(path):
    """Time unit, table templates and pin groups of cell zcr, each pin
    with the direction written in the file (its own or its bus's), the
    attributes of each pg_pin and the library's nominal voltage."""
    groups = parse_liberty_groups(read_file(path))
    if not groups or groups[0][0] != "library":
        raise CheckError(f"{path}: no library group")
    library = groups[0]
    unit = library[2].get("time_unit", "")
    templates = {arguments[0]: attributes for name, arguments, attributes, _ in library[3]
                 if name == "lu_table_template"}
    cell = next((child for child in library[3] if child[0] == "cell" and child[1] == ["zcr"]), None)
    if cell is None:
        raise CheckError(f"{path}: no cell zcr")
    pins = {}
    directions = {}
    supplies = {}
    for child in cell[3]:
        if child[0] == "pg_pin":
            supplies[child[1][0]] = child[2]
        elif child[0] == "pin":
            pins[child[1][0]] = child
            directions[child[1][0]] = child[2].get("direction")
        elif child[0] == "bus":
            for grandchild in child[3]:
                if grandchild[0] == "pin":
                    pins[grandchild[1][0]] = grandchild
                    directions[grandchild[1][0]] = grandchild[2].get("direction", child[2].get("direction"))
    return unit, templates, pins, directions, supplies, library[2].get("nom_voltage")


def arc_figures(path, unit, templates, pins):
    """Worst of rise and fall, in ps, for the arcs that the figures
    report: the larger, and the smaller for the shortest tree path."""
    if unit != "1ps":
        raise CheckError(f"{path}: time unit {unit}, not 1ps")
    reference = {"load": OUTPUT_LOAD_FF}

    def timing(pin_name, related, kind, tables, pick=max):
        pin = pins.get(pin_name)
        if pin is None:
            raise CheckError(f"{path}: no pin {pin_name}")
        for group in pin[3]:
            if group[0] != "timing":
                continue
            attributes = group[2]
            if attributes.get("timing_type") != kind:
                continue
            if related and attributes.get("related_pin") != related:
                continue
            found = [table_value(table, templates, reference) for table in group[3] if table[0] in tables]
            if found:
                return pick(found)
        raise CheckError(f"{path}: pin {pin_name} has no {kind} arc" + (f" from {related}" if related else ""))

    return {
        "setup_s0_axis_tdata[0]": timing("s0_axis_tdata[0]", "core_clk", "setup_rising",
                                         ("rise_constraint", "fall_constraint")),
        "hold_s0_axis_tdata[0]": timing("s0_axis_tdata[0]", "core_clk", "hold_rising",
                                        ("rise_constraint", "fall_constraint")),
        "clock_to_m_axis_tvalid": timing("m_axis_tvalid", "core_clk", "rising_edge", ("cell_rise", "cell_fall")),
        "core_clk_tree_max": timing("core_clk", "", "max_clock_tree_path", ("cell_rise", "cell_fall")),
        "core_clk_tree_min": timing("core_clk", "", "min_clock_tree_path", ("cell_rise", "cell_fall"), min),
    }


def check_supplies(scene, path, supplies, nominal, failures):
    """pg_pin groups of the cell and the library's voltage_map."""
    text = read_file(path)
    voltages = dict(re.findall(r"voltage_map\s*\(\s*(\w+)\s*,\s*([0-9.eE+-]+)\s*\)", text))
    for name, kind, volts in (("VDD", "primary_power", nominal), ("VSS", "primary_ground", "0")):
        attributes = supplies.get(name)
        if attributes is None:
            failures.append(f"{scene}: {name} is no pg_pin of the cell")
            continue
        if attributes.get("pg_type") != kind or attributes.get("voltage_name") != name:
            failures.append(f"{scene}: pg_pin {name} is not {kind} with voltage_name {name}")
        if name not in voltages or volts is None or abs(float(voltages[name]) - float(volts)) > 1e-9:
            failures.append(f"{scene}: voltage_map of {name} is {voltages.get(name)}, not {volts}")


def check_view(scene, mode, path, ports, unused, sta, failures):
    view_ports, closed = read_view_ports(path, sta)
    unit, templates, pins, written_directions, supplies, nominal = read_cell(path)
    check_supplies(scene, path, supplies, nominal, failures)
    print(f"Liberty {scene} {path}: {closed}")
    clocked = 0
    unused_count = 0
    for name, direction in sorted(ports.items()):
        if name not in view_ports:
            failures.append(f"{scene}: port {name} missing from the view")
            continue
        view_direction, clock_flag, arcs = view_ports[name]
        if written_directions.get(name) is None:
            failures.append(f"{scene}: port {name} has no direction in the file")
            continue
        if view_direction not in ("input", "output", "bidirect"):
            failures.append(f"{scene}: port {name} has no direction ({view_direction})")
            continue
        if view_direction != direction:
            failures.append(f"{scene}: port {name} is {view_direction}, the netlist's is {direction}")
        if name in CLOCKS:
            if clock_flag != "clock" or not {"-:max_clock_tree_path", "-:min_clock_tree_path"} <= arcs:
                failures.append(f"{scene}: clock {name} without its clock flag or tree arcs")
            continue
        if name in STATIC_PORTS[mode]:
            continue
        if any(name_matches(name, pattern) for pattern in unused):
            unused_count += 1
            continue
        if name in BOTH_CLOCKS[mode]:
            needed = {f"{clock}:{check}" for clock in CLOCKS for check in ("setup", "hold")}
            if not needed <= arcs:
                failures.append(f"{scene}: input {name} lacks {' '.join(sorted(needed - arcs))}")
            else:
                clocked += 1
            continue
        if name in RESETS and mode == "func":
            clock = RESETS[name]
            if not ({f"{clock}:setup", f"{clock}:recovery"} & arcs):
                failures.append(f"{scene}: reset {name} has no check against {clock}")
            continue
        clock = RESETS[name] if name in RESETS else first_match(name, PORT_CLOCKS)
        if clock is None:
            failures.append(f"{scene}: port {name} has no clock in the port table")
            continue
        needed = ({f"{clock}:setup", f"{clock}:hold"} if direction == "input"
                  else {f"{clock}:Reg_Clk_to_Q"})
        if not needed <= arcs:
            failures.append(f"{scene}: {direction} {name} lacks {' '.join(sorted(needed - arcs))}")
        else:
            clocked += 1
    extra = sorted(set(view_ports) - set(ports))
    for name in extra:
        if name in POWER_PINS:
            failures.append(f"{scene}: {name} is no pg_pin but a plain pin")
        else:
            failures.append(f"{scene}: port {name} of the view is no port of the netlist")
    print(f"  clocked ports with their arcs {clocked}, unused ports {unused_count}")
    return arc_figures(path, unit, templates, pins)


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--config", required=True, help="sign-off configuration with the [[allow]] lists")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF (die)")
    parser.add_argument("--netlist", required=True, help="final netlist (ports)")
    parser.add_argument("--lef", help="abstract LEF")
    parser.add_argument("--liberty", nargs="+", default=[], metavar="MODE:CORNER=FILE")
    parser.add_argument("--sta", default="sta")
    arguments = parser.parse_args()

    failures = []
    figures = []
    try:
        if not arguments.lef and not arguments.liberty:
            raise CheckError("nothing to check: give --lef, --liberty or both")
        die = read_die(arguments.def_file)
        ports = read_ports(arguments.netlist)
        print(f"die {die[0]:.3f} x {die[1]:.3f} um, {len(ports)} port bits in {arguments.netlist}")
        if arguments.lef:
            pins = check_lef(arguments.lef, die, ports, failures)
            figures.append(f"lef_pins {pins}")
        if arguments.liberty:
            views = {}
            for entry in arguments.liberty:
                scene, _, path = entry.partition("=")
                mode, _, corner = scene.partition(":")
                if mode not in MODES or corner not in CORNERS or not path:
                    raise CheckError(f"--liberty {entry}: give MODE:CORNER=FILE with MODE one of "
                                     f"{' '.join(MODES)} and CORNER one of {' '.join(CORNERS)}")
                views[(mode, corner)] = path
            modes = sorted({mode for mode, _ in views}, key=MODES.index)
            for mode in modes:
                if sorted(corner for view_mode, corner in views if view_mode == mode) != sorted(CORNERS):
                    raise CheckError(f"--liberty needs the corners {' '.join(CORNERS)} of mode {mode}")
            unused = allowed_unused(arguments.config)
            for mode in modes:
                values = {corner: check_view(f"{mode} {corner.upper()}", mode, views[(mode, corner)], ports,
                                             unused, arguments.sta, failures)
                          for corner in CORNERS}
                print(f"Arcs of {mode} in ps (worst of rise and fall; outputs at 4 fF; tree minimum the smaller), "
                      f"per corner:")
                print(f"  {'arc':28} {'FF':>9} {'TT':>9} {'SS':>9}")
                for arc in values["tt"]:
                    row = [values[corner][arc] for corner in CORNERS]
                    print(f"  {arc:28} " + " ".join(f"{value:9.2f}" for value in row))
                    figures.append(f"{mode}_{arc}_ps " + "/".join(f"{value:.1f}" for value in row))
                # Delays shrink from the slow to the fast corner
                for arc in ("clock_to_m_axis_tvalid", "core_clk_tree_max", "core_clk_tree_min"):
                    fast, typical, slow = (values[corner][arc] for corner in CORNERS)
                    if not fast < typical < slow:
                        failures.append(f"{mode}: {arc} does not order FF < TT < SS: "
                                        f"{fast:.2f}, {typical:.2f}, {slow:.2f}")
    except CheckError as error:
        print(f"FAIL {error}")
        print("RESULT handoff FAIL cannot run")
        return 1

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"RESULT handoff {'FAIL' if failures else 'PASS'} {' '.join(figures)}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
