# ----------------------------------------------------------------------
# check_handoff_sdc.py
# Hand-off constraints against sign-off's port slacks
# ----------------------------------------------------------------------
"""Holds the hand-off constraints of each mode and corner to sign-off.

Each constraints file must read without the sign-off command's SDC
helper: no source command and no call of at_mean_arrival or
mean_clock_arrival. Its slacks, timed in a plain OpenSTA session on the
hand-off netlist and SPEF (scripts/handoff_port_slacks.tcl), must equal
sign-off's within the tolerance at every endpoint whose worst path
starts or ends at a port, in both directions: each such endpoint of
either list must be one of the other's. Sign-off's figures are read
from the per-endpoint slacks of its last whole run, which must have
judged the same DEF as the hand-off.

  python3 check_handoff_sdc.py --signoff DIR --def DEF --tolerance PS \\
      --scene MODE:CORNER=SDC,SLACKS ...
"""

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

HELPER = re.compile(r"^\s*source\b|\bat_mean_arrival\b|\bmean_clock_arrival\b|/opt/signoff", re.M)


class CheckError(Exception):
    pass


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def check_layout(signoff, def_file):
    """Sign-off's verdict and the digest of the DEF that it judged."""
    report_path = signoff / "report.json"
    if not report_path.is_file():
        raise CheckError(f"missing file {report_path}")
    report = json.loads(report_path.read_text())
    judged = [path for path in report.get("inputs", {}) if path.endswith(".def")]
    if len(judged) != 1:
        raise CheckError(f"{report_path} lists {len(judged)} DEF inputs, not one")
    if not Path(def_file).is_file():
        raise CheckError(f"missing file {def_file}")
    same = report["inputs"][judged[0]] == digest(def_file)
    print(f"sign-off run {signoff}: verdict {report.get('verdict')}, judged {judged[0]}")
    return same, judged[0]


def read_signoff(path):
    """Port names and per-endpoint slacks (ps) of one sign-off timing run."""
    if not path.is_file():
        raise CheckError(f"missing file {path}")
    ports = set()
    rows = []
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "port":
            ports.add(fields[1])
        elif fields[0] == "slack":
            if len(fields) != 7:
                raise CheckError(f"{path}: unparsed slack line '{line}'")
            side, role, _, slack, endpoint, startpoint = fields[1:]
            rows.append((side, role.replace(" ", "_"), endpoint, startpoint, float(slack) * 1000.0))
    if not ports or not rows:
        raise CheckError(f"{path}: no port or slack lines")
    selected = {}
    for side, role, endpoint, startpoint, slack in rows:
        if endpoint in ports or startpoint in ports:
            selected[(side, endpoint)] = (role, startpoint, slack)
    return selected


def read_slacks(path):
    if not path.is_file():
        raise CheckError(f"missing file {path}")
    rows = {}
    ended = False
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "ERROR":
            raise CheckError(f"the timing session of {path} failed: {line[6:]}")
        if words[0] == "SLACK" and len(words) == 6:
            side, role, endpoint, startpoint, slack = words[1:]
            rows[(side, endpoint)] = (role, startpoint, float(slack))
        elif words[0] == "END":
            ended = True
        else:
            raise CheckError(f"{path}: unparsed line '{line}'")
    if not ended:
        raise CheckError(f"{path} has no END line")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--signoff", required=True, help="output folder of the last whole sign-off run")
    parser.add_argument("--def", dest="def_file", required=True, help="the hand-off layout")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--scene", nargs="+", required=True, metavar="MODE:CORNER=SDC,SLACKS")
    arguments = parser.parse_args()

    failures = []
    summary = []
    try:
        signoff = Path(arguments.signoff)
        same, judged = check_layout(signoff, arguments.def_file)
        if not same:
            failures.append(f"sign-off judged {judged}, whose digest differs from the hand-off layout "
                            f"{arguments.def_file}")
        for entry in arguments.scene:
            match = re.fullmatch(r"(\w+):(\w+)=([^,]+),([^,]+)", entry)
            if not match:
                raise CheckError(f"--scene {entry}: give MODE:CORNER=SDC,SLACKS")
            mode, corner, sdc, slacks = match.groups()
            scene = f"{mode} {corner.upper()}"

            sdc_text = Path(sdc).read_text() if Path(sdc).is_file() else None
            if sdc_text is None:
                raise CheckError(f"missing file {sdc}")
            helper = HELPER.search(sdc_text)
            if helper:
                number = sdc_text.count("\n", 0, helper.start()) + 1
                failures.append(f"{scene}: {sdc} calls the port budget helper at line {number}")

            reference = read_signoff(signoff / "timing" / mode / corner.upper() / "sta.tsv")
            handed = read_slacks(Path(slacks))
            worst_difference = 0.0
            for key in sorted(set(reference) | set(handed)):
                side, endpoint = key
                if key not in handed:
                    role, startpoint, _ = reference[key]
                    failures.append(f"{scene} {side} {endpoint} from {startpoint}: no port path in the "
                                    f"hand-off timing")
                    continue
                if key not in reference:
                    role, startpoint, _ = handed[key]
                    failures.append(f"{scene} {side} {endpoint} from {startpoint}: no port path in sign-off")
                    continue
                role, startpoint, signoff_slack = reference[key]
                difference = handed[key][2] - signoff_slack
                worst_difference = max(worst_difference, abs(difference))
                if abs(difference) > arguments.tolerance:
                    failures.append(f"{scene} {side} {role} {endpoint} from {startpoint}: slack {handed[key][2]:.2f} ps "
                                    f"differs from sign-off's {signoff_slack:.2f} ps by {difference:+.2f} ps")
            setup = min((row[2] for key, row in handed.items() if key[0] == "max"), default=float("nan"))
            hold = min((row[2] for key, row in handed.items() if key[0] == "min"), default=float("nan"))
            summary.append((scene, len(set(reference) & set(handed)), worst_difference, setup, hold))
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL {error}")
        print("RESULT handoff_sdc FAIL cannot run")
        return 1

    print(f"Port path slacks of the hand-off constraints against sign-off (tolerance {arguments.tolerance} ps):")
    print(f"  {'scene':10} {'endpoints':>9} {'largest difference, ps':>23} {'worst setup, ps':>16} "
          f"{'worst hold, ps':>15}")
    for scene, count, difference, setup, hold in summary:
        print(f"  {scene:10} {count:9d} {difference:23.2f} {setup:16.2f} {hold:15.2f}")
    for failure in failures[:50]:
        print(f"FAIL {failure}")
    if len(failures) > 50:
        print(f"FAIL and {len(failures) - 50} more")
    largest = max((row[2] for row in summary), default=0.0)
    print(f"RESULT handoff_sdc {'FAIL' if failures else 'PASS'} scenes {len(summary)} "
          f"largest_difference_ps {largest:.2f}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
