#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_pins_match.py
# Block pins of a product against the main line's
# ----------------------------------------------------------------------
"""Compares the PINS section of a product's DEF with that of a reference
DEF (the main line's at the same stage of the flow), pin by pin, so that
a product that is to replace the main line in the chip keeps every pin
where the chip expects it.

Each pin must be in both files with the same net, direction and use, the
same number of ports, and in each port the same shapes (layer, mask and
rectangle relative to the pin's origin), vias, position and orientation.
The die must be the same, since the edge that a pin sits on is judged by
it. The placement status (PLACED, FIXED or COVER) is not compared, since
it does not change where the pin is. Every difference is printed as one
FAIL line, and a statement of the PINS section that is not understood
fails the check.

  python3 check_pins_match.py --def PRODUCT.def --reference MAIN.def
"""

import argparse
import re
import sys
from collections import Counter

import layout_files

# A point of a pin shape, relative to the pin's origin, turned by each
# DEF orientation (OpenDB's R0 to MXR90)
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
    "FW": lambda x, y: (y, x),
}

PLACEMENTS = ("PLACED", "FIXED", "COVER")
EDGE_TOLERANCE_UM = 0.0005
SHOWN_SHAPES = 3


class Port:
    def __init__(self):
        self.shapes = []
        self.vias = []
        self.placement = None

    def key(self):
        return (tuple(sorted(self.shapes)), tuple(sorted(self.vias)), self.placement)


class Pin:
    def __init__(self, name):
        self.name = name
        self.net = None
        self.special = False
        self.direction = None
        self.use = None
        self.ports = []


class PinsDef:
    """Units, die and PINS section of a DEF; the rest of the file is not
    read."""

    def __init__(self, path):
        self.path = str(path)
        self.dbu = None
        self.die = None
        self.pins = {}
        self._read()

    def _error(self, message):
        raise layout_files.LayoutError(f"{self.path}: {message}")

    def _read(self):
        body = None
        count = None
        for line in layout_files.read_text(self.path).splitlines():
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if body is not None:
                if words[:2] == ["END", "PINS"]:
                    break
                body.append(line)
            elif words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                self.dbu = float(words[3])
            elif words[0] == "DIEAREA":
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if len(points) != 2:
                    self._error(f"DIEAREA is not a rectangle: {line.strip()}")
                self.die = tuple(int(value) for point in points for value in point)
            elif words[0] == "PINS":
                if self.dbu is None or self.die is None:
                    self._error("PINS comes before UNITS or DIEAREA")
                count = int(words[1])
                body = []
        else:
            self._error("no PINS section" if body is None else "section PINS has no END")
        self.die = tuple(value / self.dbu for value in self.die)
        statement = []
        for token in " ".join(body).replace(";", " ; ").split():
            if token != ";":
                statement.append(token)
                continue
            try:
                self._pin(statement)
            except IndexError:
                self._error(f"pin statement ends early: {' '.join(statement[:8])}")
            statement = []
        if statement:
            self._error(f"section PINS ends inside a statement: {' '.join(statement[:8])}")
        if len(self.pins) != count:
            self._error(f"PINS states {count} and lists {len(self.pins)}")

    def _number(self, token):
        try:
            return round(int(token) / self.dbu, 4)
        except ValueError:
            self._error(f"unparsed number {token}")

    def _point(self, tokens, index, name):
        if tokens[index:index + 1] != ["("] or tokens[index + 3:index + 4] != [")"]:
            self._error(f"pin {name}: unparsed point at {' '.join(tokens[index:index + 4])}")
        return (self._number(tokens[index + 1]), self._number(tokens[index + 2])), index + 4

    # - name + NET net [+ SPECIAL] [+ DIRECTION d] [+ USE u]
    #   { [+ PORT] { + LAYER | + POLYGON | + VIA } [+ PLACED|FIXED|COVER pt orient] } ...
    def _pin(self, tokens):
        if len(tokens) < 2 or tokens[0] != "-":
            self._error(f"unparsed pin: {' '.join(tokens[:8])}")
        pin = Pin(tokens[1])
        if pin.name in self.pins:
            self._error(f"pin {pin.name} is listed twice")
        port = None
        index = 2
        while index < len(tokens):
            if tokens[index] != "+" or index + 1 >= len(tokens):
                self._error(f"pin {pin.name}: unparsed token {tokens[index]}")
            key = tokens[index + 1]
            index += 2
            if key in ("NET", "DIRECTION", "USE"):
                setattr(pin, key.lower(), tokens[index])
                index += 1
                continue
            if key == "SPECIAL":
                pin.special = True
                continue
            if key == "PORT" or port is None:
                port = Port()
                pin.ports.append(port)
                if key == "PORT":
                    continue
            if key in ("LAYER", "POLYGON"):
                layer = tokens[index]
                index += 1
                options = []
                while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    options.append(f"{tokens[index]} {tokens[index + 1]}")
                    index += 2
                points = []
                while index < len(tokens) and tokens[index] == "(":
                    point, index = self._point(tokens, index, pin.name)
                    points.append(point)
                if key == "LAYER" and len(points) != 2:
                    self._error(f"pin {pin.name}: LAYER {layer} without two points")
                if key == "POLYGON" and len(points) < 3:
                    self._error(f"pin {pin.name}: POLYGON {layer} with fewer than three points")
                if key == "LAYER":
                    (x1, y1), (x2, y2) = points
                    points = [(min(x1, x2), min(y1, y2)), (max(x1, x2), max(y1, y2))]
                port.shapes.append((layer, " ".join(options), key.lower(), tuple(points)))
            elif key == "VIA":
                via = tokens[index]
                index += 1
                mask = ""
                if tokens[index] == "MASK":
                    mask = tokens[index + 1]
                    index += 2
                point, index = self._point(tokens, index, pin.name)
                port.vias.append((via, mask, point))
            elif key in PLACEMENTS:
                point, index = self._point(tokens, index, pin.name)
                if index >= len(tokens) or tokens[index] not in ORIENTATIONS:
                    self._error(f"pin {pin.name}: {key} without an orientation")
                port.placement = (point, tokens[index])
                index += 1
            else:
                self._error(f"pin {pin.name}: unparsed + {key}")
        for port in pin.ports:
            if port.placement is None:
                self._error(f"pin {pin.name}: a port without PLACED, FIXED or COVER")
            if not port.shapes and not port.vias:
                self._error(f"pin {pin.name}: a port without shapes")
        if not pin.ports:
            self._error(f"pin {pin.name} has no port")
        self.pins[pin.name] = pin

    def edges(self, port):
        """Die edges that the port's shapes touch."""
        (origin_x, origin_y), orientation = port.placement
        turn = ORIENTATIONS[orientation]
        found = set()
        for _, _, _, points in port.shapes:
            for x, y in points:
                turned_x, turned_y = turn(x, y)
                x, y = origin_x + turned_x, origin_y + turned_y
                for edge, value, bound in (("west", x, self.die[0]), ("south", y, self.die[1]),
                                           ("east", x, self.die[2]), ("north", y, self.die[3])):
                    if abs(value - bound) <= EDGE_TOLERANCE_UM:
                        found.add(edge)
        return sorted(found)


def shape_text(shape):
    layer, options, kind, points = shape
    coordinates = " ".join(f"{x:.3f} {y:.3f}" for x, y in points)
    words = [layer, options, "polygon" if kind == "polygon" else ""]
    return f"{' '.join(word for word in words if word)} ({coordinates})"


def shapes_text(shapes):
    if not shapes:
        return ""
    more = ", ..." if len(shapes) > SHOWN_SHAPES else ""
    return f" ({', '.join(shape_text(shape) for shape in shapes[:SHOWN_SHAPES])}{more})"


def via_text(port):
    return ", ".join(f"{via}{' MASK ' + mask if mask else ''} at ({x:.3f}, {y:.3f})"
                     for via, mask, (x, y) in sorted(port.vias)) or "none"


def layers_of(port):
    return sorted({shape[0] for shape in port.shapes})


def edge_text(edges):
    if not edges:
        return "off the die edges"
    if len(edges) == 1:
        return f"on the {edges[0]} edge"
    return f"on the {', '.join(edges[:-1])} and {edges[-1]} edges"


def place_text(layout, port):
    (x, y), orientation = port.placement
    return f"({x:.3f}, {y:.3f}) {orientation} {edge_text(layout.edges(port))}"


def compare_port(name, port, reference_port, layout, reference):
    """Differences of one port against the reference's, as FAIL texts."""
    differences = []
    layers = layers_of(port)
    reference_layers = layers_of(reference_port)
    if layers != reference_layers:
        differences.append(f"{name} on {' '.join(layers) or 'no layer'}, the reference's on "
                           f"{' '.join(reference_layers) or 'no layer'}")
    else:
        shapes = Counter(port.shapes)
        reference_shapes = Counter(reference_port.shapes)
        extra = sorted((shapes - reference_shapes).elements())
        missing = sorted((reference_shapes - shapes).elements())
        if extra or missing:
            differences.append(f"{name} shapes differ: {len(extra)} not in the reference{shapes_text(extra)}, "
                               f"{len(missing)} of the reference's missing{shapes_text(missing)}")
    if sorted(port.vias) != sorted(reference_port.vias):
        differences.append(f"{name} vias {via_text(port)}, the reference's {via_text(reference_port)}")
    (position, orientation), (reference_position, reference_orientation) = port.placement, reference_port.placement
    if position != reference_position:
        differences.append(f"{name} moved to {place_text(layout, port)} from {place_text(reference, reference_port)}")
    if orientation != reference_orientation:
        differences.append(f"{name} orientation {orientation}, the reference's {reference_orientation}")
    return differences


def compare_pin(pin, reference_pin, layout, reference):
    differences = []
    for attribute in ("net", "direction", "use"):
        value = getattr(pin, attribute)
        reference_value = getattr(reference_pin, attribute)
        if value != reference_value:
            differences.append(f"{pin.name} {attribute} {value}, the reference's {reference_value}")
    if pin.special != reference_pin.special:
        differences.append(f"{pin.name} is {'' if pin.special else 'not '}SPECIAL, unlike the reference's")
    if len(pin.ports) != len(reference_pin.ports):
        differences.append(f"{pin.name} has {len(pin.ports)} ports, the reference's {len(reference_pin.ports)}")
        return differences
    if len(pin.ports) == 1:
        return differences + compare_port(pin.name, pin.ports[0], reference_pin.ports[0], layout, reference)

    # Several ports are paired in the order of their content
    ports = sorted(pin.ports, key=Port.key)
    reference_ports = sorted(reference_pin.ports, key=Port.key)
    for number, (port, reference_port) in enumerate(zip(ports, reference_ports)):
        differences += compare_port(f"{pin.name} port {number}", port, reference_port, layout, reference)
    return differences


def die_text(die):
    return f"{die[0]:.3f} {die[1]:.3f} {die[2]:.3f} {die[3]:.3f} um ({die[2] - die[0]:.3f} x {die[3] - die[1]:.3f})"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True, help="the product's DEF")
    parser.add_argument("--reference", required=True, help="the main line's DEF at the same stage")
    arguments = parser.parse_args()

    try:
        layout = PinsDef(arguments.def_file)
        reference = PinsDef(arguments.reference)
    except layout_files.LayoutError as error:
        print(f"FAIL {error}")
        print("RESULT pins FAIL cannot run")
        return 1

    failures = []
    if layout.die != reference.die:
        failures.append(f"die {die_text(layout.die)}, the reference's {die_text(reference.die)}")
    missing = sorted(set(reference.pins) - set(layout.pins))
    extra = sorted(set(layout.pins) - set(reference.pins))
    for name in missing:
        pin = reference.pins[name]
        failures.append(f"{name} missing, the reference has it at {place_text(reference, pin.ports[0])} on "
                        f"{' '.join(layers_of(pin.ports[0]))}")
    for name in extra:
        pin = layout.pins[name]
        failures.append(f"{name} is no pin of the reference, placed at {place_text(layout, pin.ports[0])}")
    differing = 0
    edges = Counter()
    for name in sorted(set(layout.pins) & set(reference.pins)):
        differences = compare_pin(layout.pins[name], reference.pins[name], layout, reference)
        if differences:
            differing += 1
            failures += differences
        for port in layout.pins[name].ports:
            edges[" ".join(layout.edges(port)) or "none"] += 1
    matching = len(set(layout.pins) & set(reference.pins)) - differing

    print(f"DEF {arguments.def_file} against the reference {arguments.reference}")
    print(f"  {'':26} {'DEF':>10} {'reference':>10}")
    print(f"  {'die width um':26} {layout.die[2] - layout.die[0]:10.3f} {reference.die[2] - reference.die[0]:10.3f}")
    print(f"  {'die height um':26} {layout.die[3] - layout.die[1]:10.3f} {reference.die[3] - reference.die[1]:10.3f}")
    print(f"  {'pins':26} {len(layout.pins):10d} {len(reference.pins):10d}")
    print(f"  {'pins that match':26} {matching:10d}")
    print(f"  {'pins that differ':26} {differing:10d}")
    print(f"  {'pins missing':26} {len(missing):10d}")
    print(f"  {'pins not in the reference':26} {len(extra):10d}")
    print("Ports of the DEF by die edge:")
    for edge, count in sorted(edges.items()):
        print(f"  {edge:26} {count:10d}")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"RESULT pins {'FAIL' if failures else 'PASS'} pins {len(layout.pins)} reference {len(reference.pins)} "
          f"matching {matching} differing {differing} missing {len(missing)} extra {len(extra)}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
