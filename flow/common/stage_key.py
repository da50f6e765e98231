#!/usr/bin/env python3
# ============================================================================
# stage_key.py : content key of one flow stage
# ============================================================================

import argparse
import hashlib
import re
import sys
from pathlib import Path

import yaml

# ORFS stage names of each flow stage, in flow order
STAGES = {
    "synth":     ["synth"],
    "floorplan": ["floorplan"],
    "place":     ["place"],
    "cts":       ["cts"],
    "route":     ["grt", "route"],
    "finish":    ["final"],
}

# Run-time values that never change a result
IGNORED = {"NUM_CORES", "OPENROAD_ARGS", "OPENROAD_CMD", "OPENROAD_NO_EXIT_CMD", "OPENROAD_GUI_CMD",
           "TIME_CMD", "MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKE_TERMOUT", "MAKE_TERMERR",
           "UNSET_VARIABLES_NAMES", "ISSUE_VARIABLES", "ISSUE_VARIABLES_NAMES", "COMMAND_LINE_ARGS"}


def read_environment(path):
    values = {}
    for entry in path.read_bytes().split(b"\0"):
        if b"=" in entry:
            name, value = entry.split(b"=", 1)
            values[name.decode()] = value.decode(errors="replace")
    return values


def own_variables(config):
    names = set()
    for line in config.read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?([A-Z][A-Z0-9_]*)\s*(?:\?|\+|:)?=", line)
        if match:
            names.add(match.group(1))
    return names


def file_digest(token, cache):
    path = Path(token)
    if not path.is_absolute() or not path.is_file():
        return ""
    if token not in cache:
        cache[token] = hashlib.sha256(path.read_bytes()).hexdigest()
    return cache[token]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--environment", type=Path, required=True, help="NUL-separated dump of the ORFS variables")
    parser.add_argument("--variables", type=Path, required=True, help="ORFS variables.yaml")
    parser.add_argument("--config", type=Path, required=True, help="the level's config.mk")
    parser.add_argument("--stage", choices=list(STAGES), required=True)
    parser.add_argument("--previous", type=Path, help="key file of the stage before")
    parser.add_argument("--extra", nargs="*", default=[], help="more input files of the stage")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    environment = read_environment(args.environment)
    known = yaml.safe_load(args.variables.read_text())
    own = own_variables(args.config)

    # Variables that the level assigns and ORFS does not know are its hook
    # settings; STAGE_VARIABLES (stage:NAME ...) places them, else floorplan.
    placed = {}
    for item in environment.get("STAGE_VARIABLES", "").split():
        stage, _, name = item.partition(":")
        if stage not in STAGES:
            sys.exit(f"stage_key: STAGE_VARIABLES names the unknown stage {stage}")
        placed[name] = stage

    selected = []
    for name in sorted(environment):
        if name in IGNORED:
            continue
        if name in known:
            stages = known[name].get("stages") if isinstance(known[name], dict) else None
            if stages and "All stages" not in stages and not set(stages) & set(STAGES[args.stage]):
                continue
        elif name in own:
            if placed.get(name, "floorplan") != args.stage:
                continue
        else:
            continue
        selected.append(name)

    digest = hashlib.sha256()
    if args.previous:
        digest.update(args.previous.read_bytes())
    cache = {}
    for name in selected:
        value = environment[name]
        digest.update(f"{name}={value}\n".encode())
        for token in value.split():
            digest.update(file_digest(token, cache).encode())
    for token in args.extra:
        content = file_digest(str(Path(token).resolve()), cache)
        if not content:
            sys.exit(f"stage_key: input {token} is missing")
        digest.update(content.encode())

    key = digest.hexdigest() + "\n"
    if not args.out.exists() or args.out.read_text() != key:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(key)
        print(f"stage_key: {args.stage} inputs changed")


if __name__ == "__main__":
    main()
