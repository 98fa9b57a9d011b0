# ----------------------------------------------------------------------
# check_handoff_chip.py
# Late and early views read together at chip level
# ----------------------------------------------------------------------
"""Times a chip that holds the block with every port passed through, in
plain OpenSTA sessions of one mode and corner each
(scripts/handoff_chip_arrivals.tcl):

  paired  read_liberty -max LATE and read_liberty -min EARLY
  late    read_liberty LATE alone
  early   read_liberty EARLY alone

In the paired session every latest output arrival and setup slack must
equal the late session's, and every earliest output arrival and hold
slack the early session's, within 0.01 ps, so that the chip takes setup
from the late view and hold from the early view. The largest amount by
which the late view alone would make an output's earliest arrival later
(the hold optimism that the early view removes) is printed per scene.
--hold-view reads another file as the paired session's -min view.

  python3 check_handoff_chip.py --netlist V --work DIR [--load FF]
      [--hold-view LIB] --scene MODE:CORNER=LATE,EARLY ...
"""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

from check_handoff import CLOCKS, CheckError, read_ports

TOLERANCE_PS = 0.01


def write_chip(netlist, path):
    """Module chip around zcr, each port of the netlist passed through."""
    ports = {}
    for bit, direction in read_ports(netlist).items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", bit)
        name = match.group(1) if match else bit
        entry = ports.setdefault(name, [direction, []])
        if match:
            entry[1].append(int(match.group(2)))
    declarations = [f"  {direction} {f'[{max(bits)}:{min(bits)}] ' if bits else ''}{name};"
                    for name, (direction, bits) in ports.items()]
    connections = ",\n".join(f"    .{name}({name})" for name in ports)
    path.write_text(f"module chip (\n  {', '.join(ports)}\n);\n" + "\n".join(declarations) +
                    f"\n\n  zcr block (\n{connections}\n  );\nendmodule\n")
    return len(ports)


def run_session(name, read_liberty, chip, load, work, sta):
    """Figures of one session by key: (INPUT|OUTPUT, port, rf, side, clock)."""
    out = work / f"{name}.txt"
    script = Path(__file__).with_name("handoff_chip_arrivals.tcl")
    environment = dict(os.environ, READ_LIBERTY=";".join(read_liberty), CHIP=str(chip),
                       CLOCKS=" ".join(CLOCKS), LOAD=str(load), OUT=str(out))
    out.unlink(missing_ok=True)
    try:
        run = subprocess.run([sta, "-no_init", "-exit", str(script)], env=environment,
                             capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"sta session {name}: {error}")
    (work / f"{name}.log").write_text(run.stdout + run.stderr)
    if not out.is_file():
        raise CheckError(f"sta session {name} ended with code {run.returncode} and wrote no {out}")
    figures = {}
    ended = False
    for line in out.read_text().splitlines():
        words = line.split()
        if words and words[0] == "ERROR":
            raise CheckError(f"sta session {name} failed: {line[6:]}")
        if len(words) == 6 and words[0] in ("INPUT", "OUTPUT"):
            figures[tuple(words[:5])] = float(words[5])
        elif words and words[0] == "END":
            ended = True
        else:
            raise CheckError(f"{out}: unparsed line '{line}'")
    if not ended:
        raise CheckError(f"{out} has no END line")
    if not any(key[0] == "OUTPUT" for key in figures) or not any(key[0] == "INPUT" for key in figures):
        raise CheckError(f"{out} holds no input or no output figure")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True, help="hand-off netlist (ports)")
    parser.add_argument("--work", required=True, type=Path, help="folder for the chip netlist and sessions")
    parser.add_argument("--load", type=float, default=4.0, help="fF on every chip output")
    parser.add_argument("--hold-view", help="file read as the paired session's -min view instead of EARLY")
    parser.add_argument("--scene", nargs="+", required=True, metavar="MODE:CORNER=LATE,EARLY")
    parser.add_argument("--sta", default="sta")
    arguments = parser.parse_args()

    failures = []
    rows = []
    try:
        arguments.work.mkdir(parents=True, exist_ok=True)
        chip = arguments.work / "chip.v"
        count = write_chip(arguments.netlist, chip)
        print(f"chip {chip}: zcr with {count} ports passed through, {arguments.load} fF on every output")
        for entry in arguments.scene:
            match = re.fullmatch(r"(\w+):(\w+)=([^,]+),([^,]+)", entry)
            if not match:
                raise CheckError(f"--scene {entry}: give MODE:CORNER=LATE,EARLY")
            mode, corner, late_view, early_view = match.groups()
            for path in (late_view, early_view, arguments.hold_view):
                if path and not Path(path).is_file():
                    raise CheckError(f"missing file {path}")
            scene = f"{mode} {corner.upper()}"
            prefix = f"{mode}_{corner}"
            hold_view = arguments.hold_view or early_view
            paired = run_session(f"{prefix}_paired", [f"-max {late_view}", f"-min {hold_view}"], chip,
                                 arguments.load, arguments.work, arguments.sta)
            late = run_session(f"{prefix}_late", [late_view], chip, arguments.load, arguments.work, arguments.sta)
            early = run_session(f"{prefix}_early", [early_view], chip, arguments.load, arguments.work,
                                arguments.sta)

            # Setup and latest arrival from the late view, hold and earliest from the early view
            largest = 0.0
            gain, gain_port = 0.0, "-"
            for key in sorted(set(paired) | set(late) | set(early)):
                kind, port, rf, side, clock = key
                reference, source = (late, "late") if side in ("setup", "max") else (early, "early")
                what = f"{port} {rf} {side} {'slack' if kind == 'INPUT' else 'arrival'} ({clock})"
                if key not in paired or key not in reference:
                    failures.append(f"{scene}: {what} is missing from the "
                                    f"{'paired' if key not in paired else source} session")
                    continue
                difference = paired[key] - reference[key]
                largest = max(largest, abs(difference))
                if abs(difference) > TOLERANCE_PS:
                    failures.append(f"{scene}: {what} {paired[key]:.2f} ps in the paired session differs from "
                                    f"the {source} view's {reference[key]:.2f} ps by {difference:+.2f} ps")
                if kind == "OUTPUT" and side == "min" and key in late and late[key] - paired[key] > gain:
                    gain, gain_port = late[key] - paired[key], port
            outputs = sum(1 for key in paired if key[0] == "OUTPUT")
            inputs = sum(1 for key in paired if key[0] == "INPUT")
            rows.append((scene, inputs, outputs, largest, gain, gain_port))
    except CheckError as error:
        print(f"FAIL {error}")
        print("RESULT handoff_chip FAIL cannot run")
        return 1

    print(f"Paired session against the late and early views alone (tolerance {TOLERANCE_PS} ps), and the "
          f"earliest output arrival that the late view alone would give later:")
    print(f"  {'scene':10} {'input checks':>12} {'output arrivals':>15} {'largest difference, ps':>22} "
          f"{'hold gain, ps':>13}  port")
    for scene, inputs, outputs, largest, gain, port in rows:
        print(f"  {scene:10} {inputs:12d} {outputs:15d} {largest:22.2f} {gain:13.2f}  {port}")
    for failure in failures[:50]:
        print(f"FAIL {failure}")
    if len(failures) > 50:
        print(f"FAIL and {len(failures) - 50} more")
    print(f"RESULT handoff_chip {'FAIL' if failures else 'PASS'} scenes {len(rows)} "
          f"largest_hold_gain_ps {max((row[4] for row in rows), default=0.0):.2f}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
