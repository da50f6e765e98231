#!/usr/bin/env python3
# ============================================================================
# ci_checks.py : CI checks of a placed level
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

NO_MATCH = re.compile(r"\[WARNING (STA-\d+)\] (.* not found\.?)")
MODES = ("flow", "func", "shift")


def read_environment(path):
    values = {}
    for entry in path.read_bytes().split(b"\0"):
        if b"=" in entry:
            name, value = entry.split(b"=", 1)
            values[name.decode()] = value.decode(errors="replace")
    return values


def no_match_lines(path):
    return [f"{path.name}: {match.group(1)} {match.group(2)}"
            for match in (NO_MATCH.search(line) for line in path.read_text(errors="replace").splitlines())
            if match]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", type=Path, required=True)
    parser.add_argument("--environment", type=Path, required=True)
    parser.add_argument("--logs", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--openroad", default="openroad")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    for stale in args.out.glob("*.txt"):
        stale.unlink()

    environment = dict(os.environ)
    environment.update(read_environment(args.environment))
    environment.pop("SDC_MODE", None)
    environment.update({"CI_ODB": str(args.odb.resolve()), "CI_OUT": str(args.out.resolve())})
    script = Path(__file__).with_name("ci_checks.tcl")
    failures = []

    # One session per mode, since OpenSTA cannot drop a read SDC
    for mode in MODES:
        environment["CI_MODE"] = mode
        log = args.out / f"ci_{mode}.log"
        with log.open("w") as handle:
            run = subprocess.run([args.openroad, "-no_init", "-no_splash", "-threads", "4", "-exit", str(script)],
                                 env=environment, stdout=handle, stderr=subprocess.STDOUT, timeout=1800)
        if run.returncode:
            failures.append(f"{mode}: openroad stopped with code {run.returncode} (see {log})")
            continue
        failures += [f"{mode}: constraint matches nothing: {line}" for line in no_match_lines(log)]
        report = args.out / f"check_setup_{mode}.txt"
        if not report.exists():
            failures.append(f"{mode}: {report.name} was not written")
        elif report.read_text().strip():
            failures.append(f"{mode}: check_setup is not clean: {report.read_text().strip().splitlines()[0]}")

    # The flow's own stage logs up to placement
    stage_logs = sorted(path for path in args.logs.glob("[123]_*.log"))
    if not stage_logs:
        failures.append(f"no stage logs in {args.logs}")
    for path in stage_logs:
        failures += [f"flow: constraint matches nothing: {line}" for line in no_match_lines(path)]

    layout = args.out / "layout.txt"
    if not layout.exists():
        failures.append("layout.txt was not written")
    else:
        lines = layout.read_text().splitlines()
        if not lines or lines[0] != "placement legal":
            failures.append(f"check_placement: {lines[0] if lines else 'no result'}")
        failures += lines[1:]

    timing = args.out / "timing.txt"
    if timing.exists():
        print(timing.read_text().rstrip())
    else:
        failures.append("timing.txt was not written")

    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"ci_checks: {args.odb}: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
