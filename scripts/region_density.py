#!/usr/bin/env python3
# ----------------------------------------------------------------------
# region_density.py
# Placed cell area by floorplan region and by unit
# ----------------------------------------------------------------------
"""Divides the core of a placed or routed DEF into the regions of the
bank row and prints, for each, its free area, the cell area placed in
it and the units that the cells belong to.

Regions: the north and south strips (core edge to the bank row, over
the whole width) and, within the bank row's height, the gaps between
the core edges and the banks and between neighbouring banks, named by
the banks that bound them (a gap under 1 um is counted with its
neighbours' strips). A cell counts in the region that holds its
centre. Fill and decap are left out; taps, clock and repair buffers
count, as they take the same rows.

Units are taken from the instance name (u_lane_0.u_window_reader...):
lane units as 'lane N unit', the rest by their first name; a cell
without a hierarchical name (a buffer of the flow) counts as 'flow'.
"""

import argparse
import re
import sys
from collections import defaultdict

import layout_files

FILL = re.compile(r"^(FILLER|DECAP)")
BANK = re.compile(r"u_lane_([01])\.u_(luma_bank_[0-3]|chroma_bank)\.u_macro$")


def components(path):
    """(name, master, x, y, orient) of every placed component, in um."""
    text = layout_files.read_text(path)
    dbu = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    body = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not body:
        raise layout_files.LayoutError(f"{path}: no COMPONENTS section")
    found = []
    for statement in body.group(1).split(";"):
        tokens = statement.split()
        if not tokens or tokens[0] != "-":
            continue
        name, master = tokens[1].replace("\\", ""), tokens[2]
        if "(" not in tokens:
            raise layout_files.LayoutError(f"{path}: {name} is not placed")
        at = tokens.index("(")
        found.append((name, master, float(tokens[at + 1]) / dbu, float(tokens[at + 2]) / dbu, tokens[at + 4]))
    return found


def unit_of(name):
    match = re.match(r"u_lane_(\d)\.u_([a-z_]+?)(_\d+)?\.", name)
    if match:
        return f"lane {match.group(1)} {match.group(2)}"
    match = re.match(r"u_([a-z_]+)\.", name)
    if match:
        return match.group(1)
    return "flow"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--units", type=int, default=4, help="units listed per region")
    arguments = parser.parse_args()

    try:
        masters, sites = layout_files.read_lef_macros(arguments.lef)
        layout = layout_files.Def(arguments.def_file, sections=())
        core = layout.core(sites)
        placed = components(arguments.def_file)
    except (layout_files.LayoutError, AttributeError) as error:
        print(f"FAIL {error}")
        return 1

    banks = []
    for name, master, x, y, _ in placed:
        match = BANK.search(name)
        if match:
            width, height, _ = masters[master]
            banks.append((x, x + width, y, y + height, f"lane {match.group(1)} {match.group(2)}"))
    if len(banks) != 10:
        print(f"FAIL {len(banks)} banks found, not 10")
        return 1
    banks.sort()
    row_low = min(bank[2] for bank in banks)
    row_high = max(bank[3] for bank in banks)

    # Regions: (label, x_low, x_high, y_low, y_high)
    regions = [("south strip", core[0], core[2], core[1], row_low),
               ("north strip", core[0], core[2], row_high, core[3])]
    edges = [(core[0], "west core edge")] + [(bank[0], bank[4]) for bank in banks]
    ends = [(bank[1], bank[4]) for bank in banks] + [(core[2], "east core edge")]
    for (x_low, west), (x_high, east) in zip([(core[0], "west core edge")] + ends[:-1], edges[1:] + [(core[2], "east core edge")]):
        if x_high - x_low >= 1.0:
            regions.append((f"{west} | {east}", x_low, x_high, row_low, row_high))

    area = defaultdict(float)
    units = defaultdict(lambda: defaultdict(float))
    total = 0.0
    for name, master, x, y, orient in placed:
        if master not in masters:
            print(f"FAIL master {master} is in none of the LEFs")
            return 1
        width, height, kind = masters[master]
        if (kind and kind.startswith("BLOCK")) or FILL.match(master):
            continue
        centre_x = x + (height if orient in ("E", "W", "FE", "FW") else width) / 2
        centre_y = y + (width if orient in ("E", "W", "FE", "FW") else height) / 2
        for label, x_low, x_high, y_low, y_high in regions:
            if x_low <= centre_x < x_high and y_low <= centre_y < y_high:
                area[label] += width * height
                units[label][unit_of(name)] += width * height
                total += width * height
                break
        else:
            area["between abutted banks"] += width * height

    print(f"DEF {arguments.def_file}: core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, "
          f"bank row y {row_low:.3f} .. {row_high:.3f}")
    print(f"{'region':44} {'x um':>17} {'width':>7} {'free um2':>9} {'cells um2':>9} {'density':>7}  units")
    for label, x_low, x_high, y_low, y_high in regions:
        free = (x_high - x_low) * (y_high - y_low)
        top = sorted(units[label].items(), key=lambda item: -item[1])[:arguments.units]
        listed = ", ".join(f"{unit} {value / max(area[label], 1e-9):.0%}" for unit, value in top)
        print(f"{label:44} {x_low:8.2f}..{x_high:7.2f} {x_high - x_low:7.2f} {free:9.1f} {area[label]:9.1f} "
              f"{area[label] / free:7.1%}  {listed}")
    if area.get("between abutted banks"):
        print(f"between abutted banks: {area['between abutted banks']:.1f} um2")
    print(f"RESULT region_density cells_um2 {total:.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
