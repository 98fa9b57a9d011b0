# ----------------------------------------------------------------------
# check_gds_layers.py
# No shape on the removed layers of the derived stack
# ----------------------------------------------------------------------
"""Fails when any cell of a GDS holds a shape (boundary, path, box,
polygon or text) on a layer that the derived stack removes (M8, M9, V7,
V8, V9 and Pad), or when the design's top cell holds no shape on M7 in
its tree. Layer numbers come from the layer map of the kit's KLayout
technology file, since the derived platform's map no longer names the
removed layers. Pad has no entry there: its numbers come from the kit's
place-and-route layer map (--pad-map), which gives it 95/251, the
number of V9 with the pin datatype. A shape counts for the layer whose
number and datatype it has, else for every removed layer of its number,
so any datatype of a removed layer's number fails. Run with the Python
that has the klayout module:

  python check_gds_layers.py --gds FILE --layer-map KIT.lyt --pad-map KIT.layermap
"""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


class CheckError(Exception):
    pass


def read_layer_map(path):
    """Name -> set of (layer, datatype) from the layer_map() entries of a
    KLayout technology file."""
    if not Path(path).is_file():
        raise CheckError(f"missing file {path}")
    text = Path(path).read_text()
    entries = {}
    for body in re.findall(r"layer_map\((.*?)\)", text, re.S):
        for entry in re.findall(r"'([^']*)'", body):
            match = re.match(r"^\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*$", entry)
            if not match:
                raise CheckError(f"{path}: unparsed layer map entry '{entry}'")
            entries.setdefault(match.group(1), set()).add((int(match.group(2)), int(match.group(3))))
    if not entries:
        raise CheckError(f"{path}: no layer_map entry")
    return entries


def read_apr_map(path):
    """Name -> set of (layer, datatype) from a place-and-route layer map,
    whose lines are 'LAYER PURPOSE NUMBER DATATYPE' or 'NAME LAYER/PURPOSE
    NUMBER DATATYPE'."""
    if not Path(path).is_file():
        raise CheckError(f"missing file {path}")
    entries = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 4 or not words[2].isdigit() or not words[3].isdigit():
            raise CheckError(f"{path}: unparsed line '{line.strip()}'")
        name = words[1].split("/")[0] if words[0] == "NAME" else words[0]
        entries.setdefault(name, set()).add((int(words[2]), int(words[3])))
    return entries


def layer_pairs(entries, apr_entries, name):
    """GDS layer and datatype pairs of a layer and its purposes (M8,
    M8.PIN, ...), from the KLayout map, else from the place-and-route map."""
    pairs = {pair for key, found in entries.items() if key == name or key.startswith(name + ".")
             for pair in found}
    if not pairs:
        pairs = set(apr_entries.get(name, set()))
    if not pairs:
        raise CheckError(f"neither layer map has a layer {name}")
    return pairs


def count_shapes(top, indexes, stop_at):
    count = 0
    for index in indexes:
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            count += 1
            if count >= stop_at:
                return count
            iterator.next()
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layer-map", required=True, help="the kit's KLayout technology file")
    parser.add_argument("--pad-map", required=True, help="the kit's place-and-route layer map")
    parser.add_argument("--forbidden", nargs="+", default=["M8", "M9", "V7", "V8", "V9", "Pad"])
    parser.add_argument("--required", nargs="+", default=["M7"])
    parser.add_argument("--top", help="the design's top cell; default: the only top cell")
    arguments = parser.parse_args()

    try:
        entries = read_layer_map(arguments.layer_map)
        apr_entries = read_apr_map(arguments.pad_map)
        forbidden = {name: layer_pairs(entries, apr_entries, name) for name in arguments.forbidden}
        required = {}
        for name in arguments.required:
            if name not in entries:
                raise CheckError(f"the layer map has no layer {name}")
            required[name] = entries[name]
        kept = {layer for name, pairs in entries.items() if name.split(".")[0] not in arguments.forbidden
                for layer, _ in pairs}
        for name, pairs in forbidden.items():
            shared = {layer for layer, _ in pairs} & kept
            if shared:
                raise CheckError(f"layer numbers {sorted(shared)} of {name} are shared with kept layers")

        if not Path(arguments.gds).is_file():
            raise CheckError(f"missing file {arguments.gds}")
        layout = db.Layout()
        layout.read(arguments.gds)
        if arguments.top:
            top = layout.cell(arguments.top)
            if top is None:
                raise CheckError(f"{arguments.gds} has no cell {arguments.top}")
        else:
            tops = layout.top_cells()
            if len(tops) != 1:
                raise CheckError(f"{arguments.gds} has {len(tops)} top cells: name the design's with --top")
            top = tops[0]
    except (CheckError, RuntimeError) as error:
        print(f"FAIL {error}")
        print("RESULT gds_layers FAIL cannot run")
        return 1

    print(f"GDS {arguments.gds}, top cell {top.name}, {layout.cells()} cells")
    print(f"layer map {arguments.layer_map}")
    failures = []
    figures = []
    present = [(info.layer, info.datatype, index) for index, info in
               ((index, layout.get_info(index)) for index in layout.layer_indexes())]
    print("Shapes in every cell of the file on the removed layers:")
    owners = {}
    for layer, datatype, index in present:
        exact = [name for name, pairs in forbidden.items() if (layer, datatype) in pairs]
        by_number = [name for name, pairs in forbidden.items() if layer in {number for number, _ in pairs}]
        for name in exact or by_number:
            owners.setdefault(name, []).append((layer, datatype, index))
    for name, pairs in forbidden.items():
        found = owners.get(name, [])
        count = sum(cell.shapes(index).size() for cell in layout.each_cell() for _, _, index in found)
        datatypes = sorted(f"{layer}/{datatype}" for layer, datatype, _ in found)
        numbers = " ".join(f"{layer}/{datatype}" for layer, datatype in sorted(pairs))
        print(f"  {name:4} {numbers:>18}  {count:8d} shapes"
              f"{'  (' + ' '.join(datatypes) + ')' if datatypes else ''}")
        figures.append(f"{name}_shapes {count}")
        if count:
            failures.append(f"{count} shapes on {name} ({' '.join(datatypes)})")
    print("Shapes under the top cell on the layers that must be drawn:")
    for name, pairs in required.items():
        indexes = [index for layer, datatype, index in present if (layer, datatype) in pairs]
        count = count_shapes(top, indexes, stop_at=1000)
        print(f"  {name:4} {' '.join(f'{layer}/{datatype}' for layer, datatype in sorted(pairs)):>10}  "
              f"{count if count < 1000 else '1000 or more':>8} shapes")
        if count == 0:
            failures.append(f"no shape on {name}")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"RESULT gds_layers {'FAIL' if failures else 'PASS'} {' '.join(figures)}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
