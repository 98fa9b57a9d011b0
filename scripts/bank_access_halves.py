#!/usr/bin/env python3
# ----------------------------------------------------------------------
# bank_access_halves.py
# Bank access logs of the banks built from two halves
# ----------------------------------------------------------------------

import argparse
import re
import sys

LANES = 2
BANKS = 10
HALVES = ("low", "high")

# The monitor sees four lanes: 0 and 1 are the low halves of lanes 0 and
# 1, and 2 and 3 their high halves
MONITOR_BANK = re.compile(r"\bu_lane_([0-3])\.(u_luma_bank_[0-3]|u_chroma_bank)\b(?!\.u_macro_)")
MONITOR_LANE = re.compile(r"^BANK_ACCESS LANE ([0-3]) (lane_clk rising edges \d+)$")
MISSING_LANE = re.compile(r"^BANK_ACCESS MISSING lane ([0-3]): (.*)$")
TABLE_ROW = re.compile(r"^BANK_ACCESS (Bank|u_lane_\S+)((?:\s+\S+){6})$")
HALF_ROW = re.compile(r"^BANK_ACCESS (u_lane_[01]\.\S+)\.u_macro_(low|high)((?:\s+\S+){6})$")
HALF_RULE = re.compile(r"^BANK_ACCESS RULE (u_lane_[01]\.\S+)\.u_macro_(low|high)\s+(\S+)\s+(\d+) cycles$")


def half(lane):
    return HALVES[0] if lane < LANES else HALVES[1]


def bank_name(match):
    lane = int(match.group(1))
    return "u_lane_%d.%s.u_macro_%s" % (lane % LANES, match.group(2), half(lane))


def rename_line(line):
    match = MONITOR_LANE.match(line)
    if match:
        lane = int(match.group(1))
        return "BANK_ACCESS LANE %d %s, %s halves" % (lane % LANES, match.group(2), half(lane))
    match = MISSING_LANE.match(line)
    if match:
        lane = int(match.group(1))
        return "BANK_ACCESS MISSING lane %d, %s halves: %s" % (lane % LANES, half(lane), match.group(2))
    line = MONITOR_BANK.sub(bank_name, line)
    match = TABLE_ROW.match(line)
    if match:
        fields = match.group(2).split()
        return "BANK_ACCESS %-36s %8s %8s %8s %8s %8s %9s" % (match.group(1), *fields)
    return line


# Names each monitor line by the half it watched, in place
def rename(paths):
    for path in paths:
        with open(path) as log:
            lines = log.read().splitlines()
        with open(path, "w") as log:
            for line in lines:
                log.write(rename_line(line) + "\n")
    return 0


# Both halves of a bank share its clock, chip enable and write enable,
# so every count of the table must agree between them. Prints the reasons
# for the counts' RESULT line, or nothing.
def compare(path):
    rows = {}
    try:
        with open(path) as log:
            for line in log:
                match = HALF_ROW.match(line.rstrip("\n"))
                if match:
                    rows[(match.group(1), match.group(2))] = match.group(3).split()
    except OSError as error:
        print(", the halves could not be compared (%s)" % error.strerror)
        return 0

    banks = sorted({bank for bank, _ in rows})
    differ = [bank for bank in banks if rows.get((bank, "low")) != rows.get((bank, "high"))]
    reasons = ""
    if len(rows) != 2 * BANKS or len(banks) != BANKS:
        reasons += ", %d halves of %d banks in the table, not %d of %d" % (len(rows), len(banks), 2 * BANKS, BANKS)
    if differ:
        reasons += ", the halves' counts differ in %s" % " ".join(differ)
    if reasons:
        print(reasons)
    return 0


# A fault ahead of the wrapper reaches both halves alike, so each run must
# break the same rules in the same cycles in both. Prints each run that
# does not.
def rules(paths):
    for path in paths:
        broken = {half: set() for half in HALVES}
        with open(path) as log:
            for line in log:
                match = HALF_RULE.match(line.rstrip("\n"))
                if match:
                    broken[match.group(2)].add((match.group(1), match.group(3), match.group(4)))
        only = sorted((item, half) for half, other in zip(HALVES, reversed(HALVES))
                      for item in broken[half] - broken[other])
        if only:
            print("%s: %s" % (path, ", ".join("%s %s %s cycles in the %s half only" % (*item, half)
                                              for item, half in only[:4])))
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=("rename", "compare", "rules"))
    parser.add_argument("logs", nargs="+")
    arguments = parser.parse_args()
    if arguments.action == "rename":
        return rename(arguments.logs)
    if arguments.action == "compare":
        return compare(arguments.logs[0])
    return rules(arguments.logs)


if __name__ == "__main__":
    sys.exit(main())
