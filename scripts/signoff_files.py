#!/usr/bin/env python3
# ----------------------------------------------------------------------
# signoff_files.py
# Layout files and LEFs of a sign-off configuration
# ----------------------------------------------------------------------
"""Prints the synthesized netlist, DEF and GDS of [files] and the LEFs of
[platform] of a sign-off configuration, following its included files
(paths from the project's root), in that order on one line."""

import sys
import tomllib
from pathlib import Path


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: signoff_files.py CONFIG")
    merged = {}
    pending = [sys.argv[1]]
    while pending:
        path = pending.pop(0)
        if not Path(path).is_file():
            sys.exit(f"FAIL missing file {path}")
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
        included = config.get("include", [])
        pending.extend([included] if isinstance(included, str) else included)
        for table in ("files", "platform"):
            merged.setdefault(table, {}).update(config.get(table, {}))
    try:
        files = merged["files"]
        names = [files["synth"], files["def"], files["gds"], *merged["platform"]["lef"]]
    except KeyError as error:
        sys.exit(f"FAIL {sys.argv[1]} gives no {error}")
    print(" ".join(names))


if __name__ == "__main__":
    main()
