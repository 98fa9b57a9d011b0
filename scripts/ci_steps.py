# ----------------------------------------------------------------------
# ci_steps.py
# CI steps side by side on a fixed number of cores
# ----------------------------------------------------------------------
"""Runs the CI steps side by side on a fixed number of cores.

Each step is given as NAME:THREADS or NAME:THREADS:NEED,NEED and runs as
`make ci-NAME CI_THREADS=THREADS`, with its output in LOGS/NAME.log. A
step starts once every step that it needs has passed and its threads fit
into the cores that the running steps leave, in the order given; a later
step may start before an earlier one that does not fit yet. A step whose
need failed is not run. One line is printed as each step ends, the end
of every failed step's log at the close, and the exit status is 1 when
any step failed or was not run.

  python3 ci_steps.py --cores 15 --logs build/ci --make make STEP ...
"""

import argparse
import os
import shlex
import signal
import subprocess
import sys
import time


class Step:
    def __init__(self, text, cores):
        fields = text.split(":")
        if len(fields) not in (2, 3) or not fields[0] or not fields[1].isdigit():
            raise ValueError(f"step '{text}': give NAME:THREADS or NAME:THREADS:NEED,NEED")
        self.name = fields[0]
        self.threads = int(fields[1])
        self.needs = fields[2].split(",") if len(fields) == 3 and fields[2] else []
        if not 1 <= self.threads <= cores:
            raise ValueError(f"step '{text}': {self.threads} threads on {cores} cores")
        self.status = None
        self.process = None
        self.begin = None
        self.seconds = None


def clock(seconds):
    return f"{int(seconds) // 60}:{int(seconds) % 60:02d}"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--cores", type=int, required=True)
    parser.add_argument("--logs", required=True, help="folder of the step logs")
    parser.add_argument("--make", default="make", help="make command")
    parser.add_argument("--tail", type=int, default=25, help="log lines shown for a failed step")
    parser.add_argument("steps", nargs="+", metavar="NAME:THREADS[:NEEDS]")
    arguments = parser.parse_args()

    # Steps and their needs
    try:
        steps = [Step(text, arguments.cores) for text in arguments.steps]
    except ValueError as error:
        print(f"ci: {error}")
        return 1
    by_name = {}
    for step in steps:
        if step.name in by_name:
            print(f"ci: step {step.name} is given twice")
            return 1
        for need in step.needs:
            if need not in by_name:
                print(f"ci: step {step.name} needs {need}, which is not given before it")
                return 1
        by_name[step.name] = step

    os.makedirs(arguments.logs, exist_ok=True)
    make = shlex.split(arguments.make)
    start = time.monotonic()

    # Running steps are stopped with the run
    def stop(signal_number, frame):
        for step in steps:
            if step.process is not None and step.status is None:
                os.killpg(step.process.pid, signal.SIGTERM)
        print(f"ci: stopped by signal {signal_number}")
        sys.exit(1)

    signal.signal(signal.SIGTERM, stop)
    signal.signal(signal.SIGINT, stop)

    # Start what is ready and fits, then wait for a step to end
    free = arguments.cores
    running = {}
    while True:
        for step in steps:
            if step.status is not None or step.process is not None:
                continue
            if any(by_name[need].status in ("FAIL", "not run") for need in step.needs):
                step.status = "not run"
                continue
            if any(by_name[need].status != "PASS" for need in step.needs) or step.threads > free:
                continue
            log = open(os.path.join(arguments.logs, f"{step.name}.log"), "w")
            step.begin = time.monotonic()
            step.process = subprocess.Popen(make + [f"ci-{step.name}", f"CI_THREADS={step.threads}"],
                                            stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
            log.close()
            running[step.process.pid] = step
            free -= step.threads
        if not running:
            break

        pid, wait_status = os.wait()
        if pid not in running:
            continue
        step = running.pop(pid)
        step.process.returncode = os.waitstatus_to_exitcode(wait_status)
        step.seconds = time.monotonic() - step.begin
        step.status = "PASS" if step.process.returncode == 0 else "FAIL"
        free += step.threads
        print(f"ci: {step.status} {step.name:18s} {step.seconds:5.0f} s, from {clock(step.begin - start)}, "
              f"{step.threads} threads", flush=True)

    # Close
    failed = [step for step in steps if step.status == "FAIL"]
    not_run = [step.name for step in steps if step.status == "not run"]
    for step in failed:
        path = os.path.join(arguments.logs, f"{step.name}.log")
        print(f"ci: end of {path}")
        with open(path, errors="replace") as log:
            for line in log.readlines()[-arguments.tail:]:
                print("    " + line.rstrip("\n"))
    if not_run:
        print(f"ci: not run: {' '.join(not_run)}")
    elapsed = time.monotonic() - start
    print(f"ci: {int(elapsed) // 60} min {int(elapsed) % 60} s")
    print(f"ci: {len(steps) - len(failed) - len(not_run)} passed, {len(failed)} failed")
    return 1 if failed or not_run else 0


if __name__ == "__main__":
    sys.exit(main())
