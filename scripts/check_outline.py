#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_outline.py
# Die and core outline, aspect ratio and utilization
# ----------------------------------------------------------------------
"""Reads the die (DIEAREA) and the core (the bounding box of the rows)
of a DEF and prints their sizes, the aspect ratio and the utilization.

Judged against the specification and the fixed outline:
  die, core      equal to the outline given (the flow's DIE_AREA and
                 CORE_AREA), to the DEF's database unit
  aspect ratio   core width over core height within the product's band
                 (3.6 to 4.4 in the main line), long edges north and south
  starting       area of the synthesized netlist's cells and macros over
  utilization    the given core, within the product's band (45% to 55%
                 in the main line)

The utilization of the DEF itself (cells, taps and macros over the core,
without fill and decap) is printed and not judged, since timing repair
and the clock tree add to it by design.
"""

import argparse
import re
import sys

import layout_files

FILL = re.compile(r"^(FILLER|DECAP)")


def area_of(counts, masters, where):
    cells = 0.0
    macros = 0.0
    for master, count in counts.items():
        if master not in masters:
            raise layout_files.LayoutError(f"{where}: master {master} is in none of the LEFs")
        width, height, kind = masters[master]
        if kind and kind.startswith("BLOCK"):
            macros += count * width * height
        elif not FILL.match(master):
            cells += count * width * height
    return cells, macros


def box_text(box):
    return f"{box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f} um ({box[2] - box[0]:.3f} x {box[3] - box[1]:.3f})"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--synth", required=True, help="synthesized netlist placed into the core")
    parser.add_argument("--die", nargs=4, type=float, required=True, metavar=("X_LOW", "Y_LOW", "X_HIGH", "Y_HIGH"),
                        help="fixed die in um")
    parser.add_argument("--core", nargs=4, type=float, required=True, metavar=("X_LOW", "Y_LOW", "X_HIGH", "Y_HIGH"),
                        help="fixed core in um")
    parser.add_argument("--aspect-band", nargs=2, type=float, required=True, metavar=("LOW", "HIGH"),
                        help="core aspect ratio band")
    parser.add_argument("--utilization-band", nargs=2, type=float, required=True, metavar=("LOW", "HIGH"),
                        help="starting utilization band, as fractions")
    arguments = parser.parse_args()

    try:
        masters, sites = layout_files.read_lef_macros(arguments.lef)
        layout = layout_files.Def(arguments.def_file, sections=("COMPONENTS",))
        core = layout.core(sites)
        placed_counts = {}
        for _, master in layout.components:
            placed_counts[master] = placed_counts.get(master, 0) + 1
        placed_cells, placed_macros = area_of(placed_counts, masters, arguments.def_file)
        synth_cells, synth_macros = area_of(layout_files.read_netlist_instances(arguments.synth), masters,
                                            arguments.synth)
    except layout_files.LayoutError as error:
        print(f"FAIL {error}")
        print("RESULT outline FAIL cannot run")
        return 1

    die_width = layout.die[2] - layout.die[0]
    die_height = layout.die[3] - layout.die[1]
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    core_area = core_width * core_height
    aspect = core_width / core_height
    fixed_core_area = (arguments.core[2] - arguments.core[0]) * (arguments.core[3] - arguments.core[1])
    starting = 100.0 * (synth_cells + synth_macros) / fixed_core_area
    placed = 100.0 * (placed_cells + placed_macros) / core_area

    print(f"DEF {arguments.def_file}, synthesized netlist {arguments.synth}")
    print("Outline figures:")
    print(f"  {'':28} {'width um':>10} {'height um':>10} {'area um2':>12}")
    print(f"  {'die':28} {die_width:10.3f} {die_height:10.3f} {die_width * die_height:12.1f}")
    print(f"  {'core':28} {core_width:10.3f} {core_height:10.3f} {core_area:12.1f}")
    print(f"  {'fixed die':28} {box_text(arguments.die)}")
    print(f"  {'fixed core':28} {box_text(arguments.core)}")
    print(f"  {'core margins W S E N um':28} {core[0] - layout.die[0]:.3f} {core[1] - layout.die[1]:.3f} "
          f"{layout.die[2] - core[2]:.3f} {layout.die[3] - core[3]:.3f}")
    print(f"  {'aspect ratio (core)':28} {aspect:10.3f}")
    print(f"  {'aspect ratio (die)':28} {die_width / die_height:10.3f}")
    print(f"  {'synthesized cells um2':28} {synth_cells:10.1f}")
    print(f"  {'macros um2':28} {synth_macros:10.1f}")
    print(f"  {'starting utilization %':28} {starting:10.2f}   (over the fixed core)")
    print(f"  {'cells in the DEF um2':28} {placed_cells:10.1f}   (taps included, fill and decap not)")
    print(f"  {'utilization of the DEF %':28} {placed:10.2f}")

    failures = []
    for name, found, fixed in (("die", layout.die, arguments.die), ("core", core, arguments.core)):
        if any(round(value * layout.dbu) != round(setting * layout.dbu) for value, setting in zip(found, fixed)):
            failures.append(f"{name} {box_text(found)}, not the fixed {box_text(fixed)}")
    low, high = arguments.aspect_band
    if not low <= aspect <= high:
        failures.append(f"core aspect ratio {aspect:.3f} outside {low:.2f} to {high:.2f}")
    if core_width <= core_height:
        failures.append("the long edges are not north and south")
    low, high = (100 * value for value in arguments.utilization_band)
    if not low <= starting <= high:
        failures.append(f"starting utilization {starting:.2f}% of the fixed core outside {low:.1f} to {high:.1f}%")
    if synth_macros != placed_macros:
        failures.append(f"macro area {placed_macros:.1f} um2 in the DEF, {synth_macros:.1f} in the netlist")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"RESULT outline {'FAIL' if failures else 'PASS'} core_um {core_width:.3f}x{core_height:.3f} "
          f"aspect {aspect:.3f} starting_utilization_pct {starting:.2f} utilization_pct {placed:.2f}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
