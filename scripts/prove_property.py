# ----------------------------------------------------------------------
# prove_property.py
# Induction proof of a harness's assertions
# ----------------------------------------------------------------------
"""Proves the assertions of a proof harness under its assumptions by
k-induction with z3, and exits 1 when the outcome differs from --expect:

  python3 scripts/prove_property.py --harness FILE --top MODULE
      --sources rtl/a.sv ... --depth K --output DIR
      [--mutant PATCH] [--tie PORT ...] [--expect pass|fail] [--budget SECONDS]

The design is read as by prove_mutant.py: clock gates become register
enables, asynchronous clears become synchronous and every register starts
at zero. With --mutant the harness is read once more from sources patched
by the mutant, and a miter asserts equal outputs in every cycle, as in
prove_mutant.py; induction seldom closes such a miter, so this serves to
find a counterexample within the depth. A pass needs PASS, a fail needs a
counterexample trace of the base case. A failed induction step, a
time-out or an unknown answer never counts as either.
"""

import argparse
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from prove_mutant import ProofError, apply_patch, copy_sources, read_design, run, write_miter  # noqa: E402


def write_model(arguments, folder):
    lines = [
        "read_json design_enabled.json",
        "hierarchy -top design",
        "async2sync",
        "cd design",
    ]
    for port in arguments.tie:
        lines += ["delete -port %s" % port, "connect -set %s 1'b0" % port]
    lines += ["cd ..", "setundef -zero -init", "stat", "write_rtlil model.il"]
    (folder / "model.ys").write_text("\n".join(lines) + "\n")
    run(["yosys", "-s", "model.ys"], folder / "model.log", folder)


def prove(arguments, folder, model, top):
    (folder / "proof.sby").write_text("\n".join([
        "[options]",
        "mode prove",
        "depth %d" % arguments.depth,
        "timeout %d" % arguments.budget,
        "",
        "[engines]",
        "smtbmc z3",
        "",
        "[script]",
        "read_rtlil %s" % model,
        "prep -top %s" % top,
        "",
        "[files]",
        model,
        "",
    ]))
    shutil.rmtree(folder / "proof", ignore_errors=True)
    subprocess.run(["sby", "-f", "proof.sby"], cwd=folder,
                   stdout=open(folder / "proof.log", "w"), stderr=subprocess.STDOUT)
    status_file = folder / "proof" / "status"
    status = status_file.read_text().split() if status_file.exists() else []
    if not status:
        raise ProofError("the proof wrote no status, see %s" % (folder / "proof.log"))
    if status[0] == "FAIL":
        log = (folder / "proof.log").read_text()
        if "Assert failed" not in log or not list((folder / "proof").glob("engine_*/trace*.vcd")):
            raise ProofError("the proof failed without a base case trace, see %s" % (folder / "proof.log"))
    return status[0]


def main():
    parser = argparse.ArgumentParser(description="Prove the assertions of a harness")
    parser.add_argument("--harness", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--sources", nargs="+", required=True)
    parser.add_argument("--mutant")
    parser.add_argument("--tie", nargs="*", default=[])
    parser.add_argument("--depth", type=int, required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--expect", choices=["pass", "fail"], default="pass")
    parser.add_argument("--budget", type=int, default=1200)
    arguments = parser.parse_args()

    name = Path(arguments.output).name
    folder = Path(arguments.output).resolve()
    start = time.time()
    try:
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
        if arguments.mutant:
            copy_sources(arguments.sources, folder / "golden")
            copy_sources(arguments.sources, folder / "mutant")
            apply_patch(arguments.mutant, folder / "mutant", folder / "patch.log")
            gates = read_design(arguments, "golden", folder)
            if read_design(arguments, "mutant", folder) != gates:
                raise ProofError("the designs hold different numbers of clock gates")
            write_miter(arguments, folder)
            status = prove(arguments, folder, "miter.il", "miter")
        else:
            copy_sources(arguments.sources, folder / "design")
            gates = read_design(arguments, "design", folder)
            write_model(arguments, folder)
            status = prove(arguments, folder, "model.il", "design")
    except ProofError as error:
        print("property proof %s: ERROR %s" % (name, error))
        return 1

    seconds = time.time() - start
    outcome = {"PASS": "pass", "FAIL": "fail"}.get(status)
    verdict = "as expected" if outcome == arguments.expect else "NOT as expected"
    print("property proof %s: %s in %.0f s, depth %d, %d clock gates, expected %s, %s"
          % (name, status, seconds, arguments.depth, gates, arguments.expect, verdict))
    return 0 if outcome == arguments.expect else 1


if __name__ == "__main__":
    sys.exit(main())
