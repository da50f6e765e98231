#!/usr/bin/env python3
# ============================================================================
# stage_margins.py : stage setup margins against sign-off slack
# ============================================================================

import argparse
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

STAGES = ("place", "cts", "grt")
DATABASES = {"place": "3_place.odb", "cts": "4_cts.odb", "grt": "5_1_grt.odb", "signoff": "6_final.odb"}
ESTIMATES = {"place": "placement", "cts": "placement", "grt": "global routing", "signoff": "extracted"}
LISTED = 20


def read_environment(path):
    values = {}
    for entry in path.read_bytes().split(b"\0"):
        if b"=" in entry:
            name, value = entry.split(b"=", 1)
            values[name.decode()] = value.decode(errors="replace")
    return values


def fail(message):
    print(f"FAIL  {message}")
    print("stage_margins: FAIL")
    sys.exit(1)


def read_margins(path):
    margins = {}
    if not path.is_file():
        fail(f"{path} is missing")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = [field.strip() for field in line.split("\t")]
        if len(fields) != 3 or not all(fields):
            fail(f"{path}:{number}: expected stage, margin and reason, tab-separated")
        stage, margin, _ = fields
        if stage not in STAGES or stage in margins:
            fail(f"{path}:{number}: {stage} is not one of {', '.join(STAGES)}, or repeated")
        try:
            margins[stage] = float(margin)
        except ValueError:
            fail(f"{path}:{number}: unreadable margin {margin}")
    missing = [stage for stage in STAGES if stage not in margins]
    if missing:
        fail(f"{path} has no margin for {', '.join(missing)}")
    return margins


def read_slacks(path):
    slacks = {}
    if not path.is_file():
        fail(f"{path} was not written")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            slacks[fields[0]] = float(fields[1])
        except (IndexError, ValueError):
            fail(f"{path}:{number}: expected a pin name and a slack")
    if not slacks:
        fail(f"{path} holds no endpoint")
    return slacks


# ----------------------------------------------------------------------------
# Slack dumps
# ----------------------------------------------------------------------------

def dump(stage, database, args, environment, threads):
    environment = dict(environment)
    out = args.out / f"{stage}.slack"
    environment.update({"CHECK_ODB": str(database.resolve()), "CHECK_STAGE": stage, "CHECK_OUT": str(out.resolve()),
                        "CHECK_SPEF": str(args.spef.resolve()) if stage == "signoff" and args.spef else ""})
    script = Path(__file__).with_name("endpoint_slacks.tcl")
    log = args.out / f"{stage}.log"
    out.unlink(missing_ok=True)
    with log.open("w") as handle:
        try:
            run = subprocess.run([args.openroad, "-no_init", "-no_splash", "-threads", str(threads), "-exit", str(script)],
                                 env=environment, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            return f"{stage}: openroad did not finish within {args.timeout} s (see {log})"
    if run.returncode:
        reason = [line for line in log.read_text(errors="replace").splitlines() if line.startswith(("FAIL", "Error"))]
        return f"{stage}: openroad stopped with code {run.returncode}{': ' + reason[-1] if reason else ''} (see {log})"
    return None


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--environment", type=Path, required=True, help="the level's ORFS variables (orfs.env)")
    parser.add_argument("--results", type=Path, help="folder with the stage databases")
    for stage, name in DATABASES.items():
        parser.add_argument(f"--{stage}", type=Path, help=f"database of the stage (default RESULTS/{name})")
    parser.add_argument("--spef", type=Path, help="sign-off parasitics of the slow corner, in place of an extraction")
    parser.add_argument("--margins", type=Path, required=True, help="stage margins (stage_margins.tsv)")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--reuse", action="store_true", help="judge the slack files of an earlier run in OUT")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=4, help="threads in all")
    parser.add_argument("--timeout", type=int, default=4 * 3600)
    parser.add_argument("--openroad", default="openroad")
    args = parser.parse_args()

    margins = read_margins(args.margins)
    args.out.mkdir(parents=True, exist_ok=True)
    if not args.reuse:
        if not args.environment.is_file():
            fail(f"{args.environment} is missing")
        environment = dict(os.environ)
        environment.update(read_environment(args.environment))
        environment.pop("SDC_MODE", None)
        databases = {}
        for stage, name in DATABASES.items():
            database = getattr(args, stage) or (args.results / name if args.results else None)
            if database is None or not database.is_file():
                fail(f"no database for {stage}: {database or 'give --results or --' + stage}")
            databases[stage] = database
        if args.spef and not args.spef.is_file():
            fail(f"{args.spef} is missing")
        jobs = max(1, min(args.jobs, args.threads, len(databases)))
        with ThreadPoolExecutor(jobs) as pool:
            errors = list(pool.map(lambda stage: dump(stage, databases[stage], args, environment, args.threads // jobs),
                                   databases))
        errors = [error for error in errors if error]
        if errors:
            fail("; ".join(errors))

    signoff = read_slacks(args.out / "signoff.slack")
    failing = {pin for pin, slack in signoff.items() if slack < 0.0}
    print(f"Sign-off: {len(signoff)} endpoints, {len(failing)} failing, worst {min(signoff.values()):+.3f} ns")
    print(f"{'Stage':<8}{'estimate':<16}{'margin':>8}{'endpoints':>11}{'passed':>8}{'fail after':>12}"
          f"{'held above':>12}{'largest drop':>14}")

    failures = []
    for stage in STAGES:
        slacks = read_slacks(args.out / f"{stage}.slack")
        common = [pin for pin in slacks if pin in signoff]
        if not common:
            fail(f"{stage}: no endpoint matches sign-off")
        margin = margins[stage]
        passed = [pin for pin in common if slacks[pin] >= margin]
        escaped = sorted((pin for pin in passed if signoff[pin] < 0.0), key=lambda pin: signoff[pin])

        # Any margin above the best stage slack of a failing endpoint would have
        # caught every failure of this run. The largest drop from the stage to
        # sign-off among the endpoints that met the stage is the margin that
        # holds whatever the stage slack.
        held = max((slacks[pin] for pin in common if pin in failing), default=None)
        drops = [(slacks[pin] - signoff[pin], pin) for pin in common if slacks[pin] >= 0.0]
        drop, drop_pin = max(drops) if drops else (None, None)
        print(f"{stage:<8}{ESTIMATES[stage]:<16}{margin:>8.3f}{len(common):>11}{len(passed):>8}{len(escaped):>12}"
              f"{'none' if held is None else f'{held:+.3f}':>12}{'none' if drop is None else f'{drop:+.3f}':>14}")
        if drop_pin:
            print(f"  largest drop: {drop_pin}, {slacks[drop_pin]:+.3f} ns at {stage}, {signoff[drop_pin]:+.3f} ns at sign-off")
        missing = len(signoff) - len(common)
        if missing:
            print(f"  note: {missing} sign-off endpoints have no {stage} slack")
        for pin in escaped[:LISTED]:
            print(f"  escaped: {pin} {slacks[pin]:+.3f} ns at {stage}, {signoff[pin]:+.3f} ns at sign-off")
        if len(escaped) > LISTED:
            print(f"  ... and {len(escaped) - LISTED} more")
        if escaped:
            failures.append(f"{stage}: {len(escaped)} endpoints pass with the {margin:.3f} ns margin but fail at sign-off")

    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"stage_margins: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
