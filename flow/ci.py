#!/usr/bin/env python3
"""Runs the continuous-integration steps one after another, keeps going after a failure, and ends
with the count of passed and failed steps."""
import os
import subprocess
import sys
import time

MAKE = os.environ.get("MAKE", "make")
PYTHON = os.environ.get("PYTHON", sys.executable)
LOGS = os.path.join("build", "ci")

STEPS = [
    ("model", [PYTHON, "-m", "pytest", "-q", "model"]),
    ("function", ["signoff", "run", "signoff/smr_fast.toml", "-j", "4", "--only", "lock,design,bench,coverage,mutants",
                  "--out", "build/signoff/ci-function"]),
    ("random-start", [MAKE, "--no-print-directory", "bench-random"]),
    ("watch", [MAKE, "--no-print-directory", "bench-watch"]),
    ("bench-bad", [MAKE, "--no-print-directory", "check-assert-bad", "check-watch-bad", "check-bench-period-bad",
                   "check-ram-gate-bad", "check-macro-watch-bad", "check-stream-bad"]),
    ("flow", [MAKE, "--no-print-directory", "ci-flow"]),
    ("xprop", [MAKE, "--no-print-directory", "own-xprop", "check-own-xprop-bad", "check-own-xprop-reset-bad"]),
    ("band-bad", [MAKE, "--no-print-directory", "check-own-band-bad"]),
    ("equiv", [MAKE, "--no-print-directory", "equiv"]),
    ("equiv-bad", [MAKE, "--no-print-directory", "check-equiv-bad"]),
    ("early", [MAKE, "--no-print-directory", "early"]),
    ("trial-top", [MAKE, "--no-print-directory", "trial-top"]),
    ("trial-top-bad", [MAKE, "--no-print-directory", "check-trial-top-bad"]),
]


def run(name, command):
    log = os.path.join(LOGS, f"{name}.log")
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    stdin=subprocess.DEVNULL).returncode
        except OSError as error:
            handle.write(f"{error}\n")
            status = 127
    seconds = time.monotonic() - start
    passed = status == 0
    if not passed:
        with open(log, errors="replace") as handle:
            for line in handle.readlines()[-25:]:
                print(f"  {name}: {line.rstrip()}")
    print(f"  {name}: {seconds:.0f} s, exit {status}, log {log}")
    print(f"{'PASS' if passed else 'FAIL'} {name}", flush=True)
    return passed


def main():
    os.makedirs(LOGS, exist_ok=True)
    wanted = sys.argv[1:]
    steps = [step for step in STEPS if not wanted or step[0] in wanted]
    if not steps:
        sys.exit(f"no step named {' '.join(wanted)}")
    results = [run(name, command) for name, command in steps]
    passed = sum(results)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
