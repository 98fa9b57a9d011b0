#!/usr/bin/env python3
# ----------------------------------------------------------------------
# feed_trials.py
# Static drop of each trial feed, from sign-off reports
# ----------------------------------------------------------------------
"""Usage:
  feed_trials.py config TRIAL.toml PRODUCT.toml PRODUCT_SOURCES TRIAL_SOURCES
  feed_trials.py table --product NAME --out TABLE
                 [--signoff LABEL RUN SOURCES] --trial LABEL RUN SOURCES ...

config fails unless the trial configuration is the product's with its
feed points swapped. table reads RUN/report.json of each run and, for a
trial, the exit code in RUN.exit and the resources in RUN.time.
"""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

NETS = ("VDD", "VSS")
DROP = re.compile(r"^(\d+(?:\.\d+)?) % \(at most (\d+(?:\.\d+)?)\), (\d+(?:\.\d+)?) mV at (.+)$")
POINTS = re.compile(r"\b(VDD|VSS) at the (\d+) points of power\.sources")
ELAPSED = re.compile(r"Elapsed \(wall clock\) time \(h:mm:ss or m:ss\): (\S+)")
MAXIMUM_RSS = re.compile(r"Maximum resident set size \(kbytes\): (\d+)")


def fail(message):
    print("FAIL " + message)
    print("RESULT feed_trials FAIL")
    sys.exit(1)


class Parser(argparse.ArgumentParser):
    def error(self, message):
        fail(message)


def read_toml(path):
    try:
        return tomllib.loads(Path(path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail("cannot read %s: %s" % (path, error))


# ======================================================================
# Trial configuration against the product's
# ======================================================================

def check_config(arguments):
    trial = read_toml(arguments.trial)
    product = read_toml(arguments.product)
    includes = product.get("include", [])
    includes = [includes] if isinstance(includes, str) else includes
    if arguments.product_sources not in includes:
        fail("%s does not include %s" % (arguments.product, arguments.product_sources))
    expected = dict(product)
    expected["include"] = [arguments.trial_sources if path == arguments.product_sources else path
                           for path in includes]
    for key in sorted(set(expected) | set(trial)):
        if trial.get(key) != expected.get(key):
            fail("%s differs from %s in %s, beyond the feed points" % (arguments.trial, arguments.product, key))
    print("RESULT feed_trials PASS %s is %s fed at %s" % (arguments.trial, arguments.product, arguments.trial_sources))


# ======================================================================
# Table of drops
# ======================================================================

def source_points(path):
    sources = read_toml(path).get("power", {}).get("sources", {})
    counts = {net: len(sources.get(net, [])) for net in NETS}
    if not all(counts.values()):
        fail("%s has no feed point of %s" % (path, " or ".join(NETS)))
    return counts


def read_resources(run):
    path = Path(str(run) + ".time")
    try:
        text = path.read_text()
    except OSError:
        fail("cannot read %s" % path)
    elapsed = ELAPSED.search(text)
    rss = MAXIMUM_RSS.search(text)
    if not elapsed or not rss:
        fail("%s gives no wall time or maximum resident set size" % path)
    return elapsed.group(1), int(rss.group(1)) / 1024 / 1024


def read_exit_code(run):
    path = Path(str(run) + ".exit")
    try:
        return int(path.read_text().strip())
    except (OSError, ValueError):
        fail("cannot read the exit code in %s" % path)


def read_run(label, run, sources, trial):
    report_path = Path(run) / "report.json"
    try:
        report = json.loads(report_path.read_text())
        checks = report["checks"]
        inputs = report["inputs"]
        verdict = report["verdict"]
    except (OSError, json.JSONDecodeError, KeyError, TypeError) as error:
        fail("cannot read %s: %s" % (report_path, error))

    power = checks.get("power", {})
    if power.get("status") != "pass":
        fail("%s: the power check is %s, so the drop has no power to stand on"
             % (report_path, power.get("status", "missing")))
    power_mw = power.get("figures", {}).get("power_mw", {}).get("value")
    if not isinstance(power_mw, (int, float)):
        fail("%s gives no power_mw" % report_path)

    ir = checks.get("ir", {})
    if ir.get("status") not in ("pass", "fail"):
        fail("%s: the ir check is %s" % (report_path, ir.get("status", "missing")))
    items = {item.get("name"): item for item in ir.get("items", [])}
    drops = {}
    for net in NETS:
        item = items.get("drop/" + net)
        if item is None:
            fail("%s has no item drop/%s" % (report_path, net))
        match = DROP.match(item.get("text", ""))
        if not match:
            fail("%s: cannot read drop/%s: %s" % (report_path, net, item.get("text")))
        drops[net] = match.groups()

    used = {net: int(count) for net, count in POINTS.findall(" ".join(ir.get("notes", [])))}
    written = source_points(sources)
    for net in NETS:
        if used.get(net) != written[net]:
            fail("%s fed %s at %s points, but %s holds %d"
                 % (report_path, net, used.get(net, "no stated"), sources, written[net]))

    layouts = [digest for path, digest in inputs.items() if path.endswith(".def")]
    if len(layouts) != 1:
        fail("%s names %d DEF inputs, not one" % (report_path, len(layouts)))

    row = {"label": label, "run": str(run), "verdict": verdict, "power": power_mw,
           "drops": drops, "points": written, "layout": layouts[0][:8],
           "elapsed": "-", "peak": "-"}
    if trial:
        code = read_exit_code(run)
        expected = {0: "PARTIAL", 1: "FAIL"}
        if expected.get(code) != verdict or (code == 1 and ir.get("status") != "fail"):
            fail("%s: exit %d with verdict %s and ir %s" % (run, code, verdict, ir.get("status")))
        elapsed, peak = read_resources(run)
        row["elapsed"] = elapsed
        row["peak"] = "%.1f" % peak
    return row


def write_table(arguments):
    rows = []
    if arguments.signoff:
        rows.append(read_run(*arguments.signoff, trial=False))
    for label, run, sources in arguments.trial:
        rows.append(read_run(label, run, sources, trial=True))

    lines = ["Static drop of %s by feed, from the sign-off ir check" % arguments.product, ""]
    columns = "%-16s %7s %7s %7s %7s %8s %9s %9s %-8s %-10s %9s %8s  %s"
    lines.append(columns % ("feed", "VDD %", "VSS %", "VDD mV", "VSS mV", "limit %", "points",
                            "power mW", "verdict", "DEF sha256", "time", "peak GB", "run"))
    for row in rows:
        drops = row["drops"]
        lines.append(columns % (
            row["label"], drops["VDD"][0], drops["VSS"][0], drops["VDD"][2], drops["VSS"][2],
            "/".join(sorted({drops[net][1] for net in NETS})),
            "%d/%d" % (row["points"]["VDD"], row["points"]["VSS"]), "%.2f" % row["power"],
            row["verdict"], row["layout"], row["elapsed"], row["peak"], row["run"]))
    lines.append("")
    lines.append("Time is the wall time of a trial, and peak GB the resident set of its largest process.")
    lines.append("")
    lines.append("Worst point of each rail")
    lines.append("")
    for row in rows:
        for net in NETS:
            lines.append("%-16s %s  %s" % (row["label"], net, row["drops"][net][3]))
    if len({row["layout"] for row in rows}) > 1:
        lines.append("")
        lines.append("Note that the rows judge different layouts (DEF digests differ).")
    lines.append("")
    lines.append("RESULT feed_trials PASS read the reports of %d runs" % len(rows))

    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


def main():
    parser = Parser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True, parser_class=Parser)

    config = commands.add_parser("config")
    config.add_argument("trial")
    config.add_argument("product")
    config.add_argument("product_sources")
    config.add_argument("trial_sources")

    table = commands.add_parser("table")
    table.add_argument("--product", required=True)
    table.add_argument("--out", required=True)
    table.add_argument("--signoff", nargs=3, metavar=("LABEL", "RUN", "SOURCES"))
    table.add_argument("--trial", nargs=3, action="append", required=True, metavar=("LABEL", "RUN", "SOURCES"))

    arguments = parser.parse_args()
    if arguments.command == "config":
        check_config(arguments)
    else:
        write_table(arguments)


if __name__ == "__main__":
    main()
