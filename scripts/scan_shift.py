#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_shift.py
# Cell models, cut chains and shift simulation verdict
# ----------------------------------------------------------------------
"""Helpers of the scan shift simulation.

  models  PLATFORM_DIR OUT_DIR       cell model list for every Vt of the kit
  cut     NETLIST CHAINS CASE OUT    copy of a netlist with one chain cut
  check   LOG EXIT NETLIST [CHAINS]  verdict on a simulation log and exit code

Every command exits 1 on any failure, and on any input it cannot read.
"""

import re
import sys
from pathlib import Path

CHAINS = 16
KIT_SUFFIX = "_ASAP7_75t_R"
VT_SUFFIXES = ("_ASAP7_75t_L", "_ASAP7_75t_SL")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")


class CheckError(Exception):
    pass


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"missing file {path}")
    return path.read_text()


# ----------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------

# The kit ships models of its RVT cells only. The LVT and SLVT cells
# have the same functions, so their models are copies under the other
# names, without the primitives that the RVT files already define.
def write_models(platform_dir, out_dir):
    stdcell = Path(platform_dir) / "verilog" / "stdcell"
    kit_files = sorted(stdcell.glob("asap7sc7p5t_*_RVT_*.v"))
    if len(kit_files) < 5:
        raise CheckError(f"expected the kit's five RVT model files in {stdcell}, found {len(kit_files)}")

    # Empty modules of the tap, fill and decap cells, which a final
    # netlist may list
    kit_files.append(stdcell / "empty.v")
    if not kit_files[-1].is_file():
        raise CheckError(f"missing file {kit_files[-1]}")

    module_pattern = re.compile(r"^module\s+(\w+)\b.*?^endmodule\b", re.M | re.S)
    modules = []
    for path in kit_files:
        for match in module_pattern.finditer(path.read_text()):
            if not match.group(1).endswith(KIT_SUFFIX):
                raise CheckError(f"{path}: module {match.group(1)} has no {KIT_SUFFIX} suffix")
            modules.append(match.group(0))
    if len(modules) < 200:
        raise CheckError(f"only {len(modules)} cell modules found in {stdcell}")

    out_dir = Path(out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    listing = [str(path) for path in kit_files]
    for suffix in VT_SUFFIXES:
        target = out_dir / f"cells{suffix}.v"
        with target.open("w") as output:
            output.write(f"// Run-time copy of the kit's RVT cell models renamed to {suffix}\n")
            output.write("`timescale 1ns/10ps\n")
            for text in modules:
                output.write(text.replace(KIT_SUFFIX, suffix) + "\n\n")
        listing.append(str(target))
    (out_dir / "cells.f").write_text("\n".join(listing) + "\n")
    print(f"cell models: {len(modules)} RVT cells from {len(kit_files)} kit files, copies for {', '.join(VT_SUFFIXES)}")


# ----------------------------------------------------------------------
# Chain file
# ----------------------------------------------------------------------

# Two forms are read. The stitch file gives 'chain N CLOCK LENGTH' and
# one 'POSITION INSTANCE' line a flop, every hop through QN alone. The
# trace file gives 'chain N PORT_IN PORT_OUT LENGTH', 'POSITION INSTANCE
# INVERT' a flop and 'out INVERT'.
def read_chains(path):
    chains = {}
    current = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "chain" and len(fields) in (4, 5) and fields[1].isdigit() and fields[-1].isdigit():
            current = {"length": int(fields[-1]), "flops": [], "inverts": [], "out": None, "traced": len(fields) == 5}
            chains[int(fields[1])] = current
        elif current is not None and fields[0].isdigit() and len(fields) == 2 and not current["traced"]:
            current["flops"].append(fields[1])
        elif current is not None and fields[0].isdigit() and len(fields) == 3 and current["traced"] and fields[2] in "01":
            current["flops"].append(fields[1])
            current["inverts"].append(int(fields[2]))
        elif current is not None and fields[0] == "out" and len(fields) == 2 and fields[1] in ("0", "1"):
            current["out"] = int(fields[1])
        else:
            raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
    if sorted(chains) != list(range(CHAINS)):
        raise CheckError(f"{path}: chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            raise CheckError(f"{path}: chain {index} states {chain['length']} flops and lists {len(chain['flops'])}")
        if chain["traced"]:
            if chain["out"] is None:
                raise CheckError(f"{path}: chain {index} has no 'out' line")
            chain["invert"] = (sum(chain["inverts"]) + chain["out"]) % 2
        else:
            # Each flop's QN inverts once, and the port buffer keeps the value
            chain["invert"] = chain["length"] % 2
    return chains


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

def netlist_scan_flops(path):
    count = 0
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", read_text(path), re.M):
        if SCAN_FLOP.match(match.group(1)):
            count += 1
    if count == 0:
        raise CheckError(f"{path}: no scan flop instance found")
    return count


def cut_chain(netlist, chain_file, case_file, out):
    case = {}
    for number, line in enumerate(read_text(case_file).splitlines(), 1):
        fields = line.split("#")[0].split()
        if not fields:
            continue
        if len(fields) != 2 or not fields[1].isdigit() or fields[0] not in ("chain", "position"):
            raise CheckError(f"{case_file}:{number}: unparsed line: {line.strip()}")
        case[fields[0]] = int(fields[1])
    if set(case) != {"chain", "position"}:
        raise CheckError(f"{case_file}: needs a chain and a position")

    chains = read_chains(chain_file)
    flops = chains[case["chain"]]["flops"]
    if case["position"] >= len(flops):
        raise CheckError(f"chain {case['chain']} has {len(flops)} flops, no position {case['position']}")
    flop = flops[case["position"]]

    # The flop's SI is tied low, so nothing before it reaches scan_out
    name = flop.replace("\\", "")
    text = read_text(netlist)
    instance = re.compile(r"(\s\\?" + re.escape(name) + r"\s*\((?:(?!;).)*?\.SI\()([^)]*)(\))", re.S)
    text, replaced = instance.subn(lambda match: match.group(1) + "1'b0" + match.group(3), text, count=1)
    if replaced != 1:
        raise CheckError(f"{netlist}: no SI pin found on {name}")
    Path(out).parent.mkdir(parents=True, exist_ok=True)
    Path(out).write_text(text)
    print(f"cut chain {case['chain']} at position {case['position']}: SI of {name} tied low in {out}")


# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

def check(log_path, exit_code, netlist, chain_file):
    text = read_text(log_path)
    lines = [line for line in text.splitlines() if not line.startswith("- ")]
    failures = [line for line in lines if line.startswith("ERROR")]
    if exit_code.strip() != "0":
        failures.append(f"the simulator exited {exit_code.strip()}")

    measured = {}
    for line in lines:
        match = re.match(r"SCAN CHAIN (\d+) length (\d+) invert (\d)$", line)
        if match:
            measured[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
    if sorted(measured) != list(range(CHAINS)):
        failures.append(f"the log gives chains {sorted(measured)}, expected 0 to {CHAINS - 1}")
    if not lines or lines[-1] != "SCAN PASS":
        failures.append("the simulation's last line is not SCAN PASS")

    flops = netlist_scan_flops(netlist)
    total = sum(length for length, _ in measured.values())
    print(f"scan flops in the netlist {flops}, shifted through the chains {total}")
    if total != flops:
        failures.append(f"the chains hold {total} flops and the netlist {flops}")

    if chain_file:
        chains = read_chains(chain_file)
        for index in sorted(measured):
            length, invert = measured[index]
            expected = chains[index]
            if length != expected["length"] or invert != expected["invert"]:
                failures.append(f"chain {index}: length {length} invert {invert}, the chain file gives "
                                f"{expected['length']} and {expected['invert']}")
    for index in sorted(measured):
        length, invert = measured[index]
        print(f"  chain {index:2d}  {length:5d} flops  {'inverted' if invert else 'same polarity'}")
    if measured:
        print(f"longest chain {max(length for length, _ in measured.values())} flops")

    for failure in failures[:40]:
        print(f"FAIL {failure}")
    print(f"RESULT scan_shift {'FAIL' if failures else 'PASS'} chains {len(measured)} flops {total}")
    return not failures


def main(arguments):
    try:
        if len(arguments) == 3 and arguments[0] == "models":
            write_models(arguments[1], arguments[2])
            return 0
        if len(arguments) == 5 and arguments[0] == "cut":
            cut_chain(*arguments[1:])
            return 0
        if len(arguments) in (4, 5) and arguments[0] == "check":
            chain_file = arguments[4] if len(arguments) == 5 else None
            return 0 if check(arguments[1], arguments[2], arguments[3], chain_file) else 1
        print(__doc__)
        return 1
    except CheckError as error:
        print(f"FAIL {error}")
        print("RESULT scan_shift FAIL cannot run")
        return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
