# ----------------------------------------------------------------------
# check_handoff_flat.py
# Timing views against flat timing of the routed block
# ----------------------------------------------------------------------
"""Compares every port arc of a timing view with the same figure from
flat timing of the routed netlist and SPEF at the view's corner, in the
view's port context (scripts/handoff_flat_arcs.tcl):

  setup, hold, recovery and removal arcs  the worst of data arrival from
                                          the port, capture latency and
                                          check, per data edge
  clock-to-output arcs                    the latest arrival at the port,
                                          read from the view's table at
                                          the constraints' load; in an
                                          early view the earliest arrival
  clock tree arcs                         earliest and latest arrival at
                                          the clock's sinks

Every arc of the view must have its flat figure and every flat figure
its arc, and each pair must agree within the tolerance of its kind. An
early view (MODE:CORNER:early) is held to the earliest arrivals at the
same tolerance as a late view to the latest. The largest spread between
a port's earliest and latest clock-to-output arrival is printed too.

  python3 check_handoff_flat.py [--check-tolerance PS] [--output-tolerance PS]
      [--tree-tolerance PS] --scene MODE:CORNER[:early]=LIB,FLAT ...
"""

import argparse
import re
import sys
from pathlib import Path

from check_handoff import CheckError, read_cell, table_value

CHECK_TYPES = {
    "setup_rising": "setup", "recovery_rising": "setup",
    "hold_rising": "hold", "removal_rising": "hold",
}
TREE_TYPES = {"min_clock_tree_path": "min", "max_clock_tree_path": "max"}
EDGES = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}


def read_flat(path):
    """Figures of scripts/handoff_flat_arcs.tcl by key, and the output loads."""
    if not Path(path).is_file():
        raise CheckError(f"missing file {path}")
    figures = {}
    loads = {}
    earliest = {}
    ended = False
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "ERROR":
            raise CheckError(f"the flat timing session of {path} failed: {line[6:]}")
        if words[0] == "CHECK" and len(words) == 6:
            port, edge, kind, clock, value = words[1:]
            key = ("check", port, kind, clock, edge)
            figures[key] = max(float(value), figures.get(key, float("-inf")))
        elif words[0] == "OUTPUT" and len(words) == 6:
            port, edge, clock, value, load = words[1:]
            figures[("output", port, "clock-to-output", clock, edge)] = float(value)
            loads[port] = float(load)
        elif words[0] == "EARLIEST" and len(words) == 6:
            port, edge, clock, value, load = words[1:]
            earliest[(port, edge, clock)] = float(value)
            figures[("early", port, "clock-to-output", clock, edge)] = float(value)
            loads[port] = float(load)
        elif words[0] == "TREE" and len(words) == 5:
            clock, edge, side, value = words[1:]
            figures[("tree", clock, side, clock, edge)] = float(value)
        elif words[0] == "END":
            ended = True
        else:
            raise CheckError(f"{path}: unparsed line '{line}'")
    if not ended:
        raise CheckError(f"{path} has no END line")
    spreads = [(figures[("output", port, "clock-to-output", clock, edge)] - value, port)
               for (port, edge, clock), value in earliest.items()
               if ("output", port, "clock-to-output", clock, edge) in figures]
    return figures, loads, max(spreads, default=(0.0, "-"))


def read_view(path, loads, output_family):
    """Arc figures of a view by the keys of read_flat, outputs at their load
    under output_family (output for the latest arrival, early for the
    earliest)."""
    unit, templates, pins, _, _, _ = read_cell(path)
    if unit != "1ps":
        raise CheckError(f"{path}: time unit {unit}, not 1ps")
    figures = {}
    for port, pin in pins.items():
        for group in pin[3]:
            if group[0] != "timing":
                continue
            attributes = group[2]
            kind = attributes.get("timing_type", "combinational")
            clock = attributes.get("related_pin", port)
            if kind in CHECK_TYPES:
                family, side = "check", CHECK_TYPES[kind]
            elif kind == "rising_edge":
                if port not in loads:
                    raise CheckError(f"{path}: output {port} has no load in the flat timing")
                family, side = output_family, "clock-to-output"
            elif kind in TREE_TYPES:
                family, side = "tree", TREE_TYPES[kind]
            else:
                raise CheckError(f"{path}: {port} has a {kind} arc, which this check does not model")
            for table in group[3]:
                if table[0] not in EDGES:
                    continue
                value = table_value(table, templates, {"load": loads.get(port, 0.0)})
                key = (family, port, side, clock, EDGES[table[0]])
                if key in figures:
                    value = max(value, figures[key]) if side != "min" else min(value, figures[key])
                figures[key] = value
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--check-tolerance", type=float, default=0.1, help="ps, setup and hold arcs")
    parser.add_argument("--output-tolerance", type=float, default=2.0, help="ps, clock-to-output arcs")
    parser.add_argument("--tree-tolerance", type=float, default=0.1, help="ps, clock tree arcs")
    parser.add_argument("--scene", nargs="+", required=True, metavar="MODE:CORNER=LIB,FLAT")
    arguments = parser.parse_args()
    tolerances = {"check": arguments.check_tolerance, "output": arguments.output_tolerance,
                  "early": arguments.output_tolerance, "tree": arguments.tree_tolerance}

    failures = []
    rows = []
    spreads = []
    try:
        for entry in arguments.scene:
            match = re.fullmatch(r"(\w+):(\w+)(:early)?=([^,]+),([^,]+)", entry)
            if not match:
                raise CheckError(f"--scene {entry}: give MODE:CORNER[:early]=LIB,FLAT")
            mode, corner, early, view_path, flat_path = match.groups()
            scene = f"{mode} {corner.upper()}" + (" early" if early else "")
            output_family = "early" if early else "output"
            flat, loads, spread = read_flat(flat_path)
            flat = {key: value for key, value in flat.items()
                    if key[0] in ("check", "tree", output_family)}
            if not early:
                spreads.append((scene, *spread))
            view = read_view(view_path, loads, output_family)
            largest = {}
            for key in sorted(set(view) | set(flat)):
                family, port, side, clock, edge = key
                arc = f"{port} {side} {edge}" + (f" to {clock}" if family == "check" else
                                                 f" from {clock}" if family in ("output", "early") else "")
                if key not in flat:
                    failures.append(f"{scene}: {arc} is in the view but not in flat timing")
                    continue
                if key not in view:
                    failures.append(f"{scene}: {arc} is in flat timing but not in the view")
                    continue
                difference = view[key] - flat[key]
                count, worst, worst_arc = largest.get(family, (0, 0.0, ""))
                if abs(difference) >= abs(worst):
                    worst, worst_arc = difference, arc
                largest[family] = (count + 1, worst, worst_arc)
                if abs(difference) > tolerances[family]:
                    failures.append(f"{scene}: {arc} {view[key]:.2f} ps differs from flat timing's "
                                    f"{flat[key]:.2f} ps by {difference:+.2f} ps")
            for family in ("check", "output", "early", "tree"):
                if family in largest:
                    rows.append((scene, family, *largest[family]))
    except (CheckError, OSError) as error:
        print(f"FAIL {error}")
        print("RESULT handoff_flat FAIL cannot run")
        return 1

    print("Timing view arcs against flat timing (view minus flat; tolerance: checks "
          f"{arguments.check_tolerance} ps, outputs {arguments.output_tolerance} ps, "
          f"trees {arguments.tree_tolerance} ps):")
    print(f"  {'scene':16} {'arcs':8} {'count':>6} {'largest, ps':>12}  arc")
    for scene, family, count, worst, arc in rows:
        print(f"  {scene:16} {family:8} {count:6d} {worst:+12.2f}  {arc}")
    print("Largest spread of a port's earliest and latest clock-to-output arrival in flat timing:")
    for scene, spread, port in spreads:
        print(f"  {scene:16} {spread:7.2f} ps  {port}")
    for failure in failures[:50]:
        print(f"FAIL {failure}")
    if len(failures) > 50:
        print(f"FAIL and {len(failures) - 50} more")
    print(f"RESULT handoff_flat {'FAIL' if failures else 'PASS'} scenes {len(arguments.scene)} "
          f"arcs {sum(row[2] for row in rows)}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
