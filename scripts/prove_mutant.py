# ----------------------------------------------------------------------
# prove_mutant.py
# Sequential equivalence of the RTL and one mutant
# ----------------------------------------------------------------------
"""Proves that a mutant, made from the RTL by a patch, shows the same
outputs as the RTL at the ports of a proof harness, and exits 1 when the
outcome differs from --expect:

  python3 scripts/prove_mutant.py --patch tests/cases/mutants/NAME.patch
      --harness FILE --top MODULE --sources rtl/a.sv ... --output DIR
      [--tie PORT ...] [--expect pass|fail] [--budget SECONDS]

Both designs are read by Yosys (read_slang), each kit clock gate is
replaced by the enable of the registers it clocks, asynchronous clears
become synchronous (async2sync), and every register starts at zero in
both designs. The tied ports are held at 0. SymbiYosys then proves the
miter with ABC (register correspondence over four frames, then PDR),
and its traces are replayed by the SMT solver z3. A pass needs PASS; a
fail needs a counterexample trace. A time-out or an unknown answer
never counts as either.
"""

import argparse
import json
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CELL_MODELS = ["tb/models/INVx1_ASAP7_75t_R.sv", "tb/models/AO22x1_ASAP7_75t_R.sv"]
CLOCK_GATE_BOX = "tests/cases/mutants/clock_gate_cell.sv"
CLOCK_GATE = "ICGx1_ASAP7_75t_R"


class ProofError(Exception):
    pass


def run(command, log, cwd):
    with open(log, "w") as output:
        result = subprocess.run(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-5:]
        raise ProofError("%s failed, see %s\n  %s" % (command[0], log, "\n  ".join(tail)))


# ----------------------------------------------------------------------
# Design copies
# ----------------------------------------------------------------------

def copy_sources(sources, folder):
    for source in sources:
        target = folder / source
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(ROOT / source, target)


def apply_patch(patch, folder, log):
    # No fuzz, so that a patch that no longer fits the RTL stops the proof
    with open(ROOT / patch) as text, open(log, "w") as output:
        result = subprocess.run(["patch", "--fuzz=0", "--batch", "-p1", "-d", str(folder)],
                                stdin=text, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise ProofError("%s does not apply to the RTL, see %s" % (patch, log))


# ----------------------------------------------------------------------
# Clock gates as enables
# ----------------------------------------------------------------------

def gates_to_enables(source, target):
    """Each clock gate box is removed and the registers on its gated clock
    take the gate's clock with ENA or SE as their enable. A gated clock
    that reaches anything but a register clock pin stops the proof."""
    design = json.loads(source.read_text())
    design["modules"].pop(CLOCK_GATE, None)
    count = 0
    for module in design["modules"].values():
        cells = module.get("cells", {})
        bits = [bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int)]
        next_bit = max(bits + [1]) + 1
        for gate_name in [name for name, cell in cells.items() if cell["type"] == CLOCK_GATE]:
            pins = cells.pop(gate_name)["connections"]
            enable = [next_bit]
            next_bit += 1
            cells[gate_name + "_or"] = {
                "hide_name": 0,
                "type": "$or",
                "parameters": {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": "1", "B_WIDTH": "1",
                               "Y_WIDTH": "1"},
                "attributes": {},
                "port_directions": {"A": "input", "B": "input", "Y": "output"},
                "connections": {"A": pins["ENA"], "B": pins["SE"], "Y": enable},
            }
            module["netnames"][gate_name + "_enable"] = {"hide_name": 0, "bits": enable, "attributes": {}}
            gated = pins["GCLK"][0]
            for cell_name, cell in cells.items():
                for port, port_bits in list(cell["connections"].items()):
                    if gated not in port_bits:
                        continue
                    if cell["type"] != "$dff" or port != "CLK":
                        raise ProofError("the gated clock of %s reaches %s pin %s"
                                         % (gate_name, cell_name, port))
                    cell["type"] = "$dffe"
                    cell["parameters"]["EN_POLARITY"] = "1"
                    cell["port_directions"]["EN"] = "input"
                    cell["connections"]["CLK"] = pins["CLK"]
                    cell["connections"]["EN"] = enable
            count += 1
    target.write_text(json.dumps(design))
    return count


# ----------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------

def read_design(arguments, side, folder):
    files = [str(folder / side / source) for source in arguments.sources]
    files += [str(ROOT / model) for model in CELL_MODELS]
    files += [str(ROOT / CLOCK_GATE_BOX), str(ROOT / arguments.harness)]
    script = "; ".join([
        "read_slang %s --top %s" % (" ".join(files), arguments.top),
        "proc",
        "flatten",
        "memory",
        "opt_clean",
        "rename %s %s" % (arguments.top, side),
        "write_json %s.json" % side,
    ])
    run(["yosys", "-p", script], folder / ("%s_read.log" % side), folder)
    return gates_to_enables(folder / ("%s.json" % side), folder / ("%s_enabled.json" % side))


def write_miter(arguments, folder):
    lines = [
        "read_json golden_enabled.json",
        "read_json mutant_enabled.json",
        "async2sync",
        "miter -equiv -flatten -make_assert -ignore_gold_x golden mutant miter",
        "hierarchy -top miter",
        "cd miter",
    ]
    for port in arguments.tie:
        lines += ["delete -port in_%s" % port, "connect -set in_%s 1'b0" % port]
    lines += ["cd ..", "setundef -zero -init", "stat", "write_rtlil miter.il"]
    (folder / "miter.ys").write_text("\n".join(lines) + "\n")
    run(["yosys", "-s", "miter.ys"], folder / "miter.log", folder)


def prove(arguments, folder):
    (folder / "proof.sby").write_text("\n".join([
        "[options]",
        "mode prove",
        "timeout %d" % arguments.budget,
        "aigsmt z3",
        "",
        "[engines]",
        "abc scorr -F 4; pdr",
        "",
        "[script]",
        "read_rtlil miter.il",
        "prep -top miter",
        "",
        "[files]",
        "miter.il",
        "",
    ]))
    shutil.rmtree(folder / "proof", ignore_errors=True)
    subprocess.run(["sby", "-f", "proof.sby"], cwd=folder,
                   stdout=open(folder / "proof.log", "w"), stderr=subprocess.STDOUT)
    status_file = folder / "proof" / "status"
    status = status_file.read_text().split() if status_file.exists() else []
    if not status:
        raise ProofError("the proof wrote no status, see %s" % (folder / "proof.log"))
    if status[0] == "FAIL" and not list((folder / "proof").glob("engine_*/trace.vcd")):
        raise ProofError("the proof failed without a trace, see %s" % (folder / "proof.log"))
    return status[0]


def main():
    parser = argparse.ArgumentParser(description="Prove a mutant equal to the RTL")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--harness", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--sources", nargs="+", required=True)
    parser.add_argument("--tie", nargs="*", default=[])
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

        copy_sources(arguments.sources, folder / "golden")
        copy_sources(arguments.sources, folder / "mutant")
        apply_patch(arguments.patch, folder / "mutant", folder / "patch.log")

        gates = read_design(arguments, "golden", folder)
        if read_design(arguments, "mutant", folder) != gates:
            raise ProofError("the designs hold different numbers of clock gates")
        write_miter(arguments, folder)
        status = prove(arguments, folder)
    except ProofError as error:
        print("mutant proof %s: ERROR %s" % (name, error))
        return 1

    seconds = time.time() - start
    outcome = {"PASS": "pass", "FAIL": "fail"}.get(status)
    verdict = "as expected" if outcome == arguments.expect else "NOT as expected"
    print("mutant proof %s: %s in %.0f s, %d clock gates, expected %s, %s"
          % (name, status, seconds, gates, arguments.expect, verdict))
    return 0 if outcome == arguments.expect else 1


if __name__ == "__main__":
    sys.exit(main())
