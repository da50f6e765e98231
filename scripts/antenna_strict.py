#!/usr/bin/env python3
# ============================================================================
# antenna_strict.py : antenna ratios of a GDS by the kit's deck, made strict
# ============================================================================
#
# Usage: antenna_strict.py --gds FILE --top CELL [--work DIR] [--limit 220]
#
# The engine's abstract carries no antenna areas, so sign-off's antenna check
# leaves the gates behind the engine boundary out, and the kit's antenna deck
# passes most of them, since it counts as protection a driver that only a
# higher metal joins. This check runs a copy of the kit's deck, written into
# the work folder at run time, in which only a diode of over 0.16 um2 protects
# a gate: the sign-off tool's notes on this kit give the three edits, and
# allow a cumulative ratio of up to 220 against the deck's 200 to stand. The
# check fails on a gate over --limit; gates between the deck's limit and
# --limit are listed.

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

DECK = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"

# The three edits, each of which must match the kit's deck exactly once:
# no gate counts as having a diode, and each ratio is 0 where a diode of
# over 0.16 um2 stands on the net and the plain ratio elsewhere
EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
]

# Cumulative ratio of each Ant.b category's layer
LAYERS = {"Metal1": "m1", "Metal2": "m2", "Metal3": "m3", "Metal4": "m4", "Metal5": "m5",
          "TopMetal1": "tm1", "TopMetal2": "tm2"}


def fail(message):
    print(f"FAIL  {message}")
    print("ANTENNA STRICT FAIL")
    sys.exit(1)


def write_deck(work):
    source = Path(os.environ.get("PDK_ROOT", "")) / DECK
    if not source.is_file():
        fail(f"the kit's antenna deck {source} is missing")
    text = source.read_text()
    for old, new in EDITS:
        if text.count(old) != 1:
            fail(f"the kit's antenna deck has '{old}' {text.count(old)} times, not once: its form has changed")
        text = text.replace(old, new)
    text, count = re.subn(r"^ *script_dir = .*$", f"script_dir = '{source.parent}'", text, flags=re.M)
    if count != 1:
        fail("the kit's antenna deck sets script_dir more or less than once")
    deck = work / "strict.drc"
    deck.write_text(text)
    return deck


def run_deck(deck, gds, top, work, timeout):
    # The deck reads a relative report path from the GDS's folder
    report = (work / "antenna.lyrdb").resolve()
    if report.exists():
        report.unlink()
    log = work / "antenna.log"
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}"]
    with log.open("w") as handle:
        try:
            run = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            fail("klayout is not installed")
        except subprocess.TimeoutExpired:
            fail(f"klayout did not finish within {timeout} s (see {log})")
    if run.returncode:
        fail(f"klayout ended with code {run.returncode} (see {log})")
    if not report.is_file():
        fail(f"klayout wrote no report {report} (see {log})")
    return report


def read_report(report):
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        fail(f"unreadable report {report}: {error}")
    items = root.find("items")
    if items is None:
        fail(f"report {report} has no items section")
    gates = {}
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        match = re.fullmatch(r"Ant\.b_(\w+)", category)
        if not match or match.group(1) not in LAYERS:
            fail(f"report item of category '{category}', which this check does not read")
        values = [value.text or "" for value in item.find("values").findall("value")]
        shape = next((value for value in values if value.startswith("polygon: ")), None)
        tag = f"[#sum_m1_{LAYERS[match.group(1)]}] float: "
        ratio = next((value[len(tag):] for value in values if value.startswith(tag)), None)
        if shape is None or ratio is None:
            fail(f"report item of category '{category}' without a gate shape or {tag.strip()}")
        points = re.findall(r"(-?[\d.]+),(-?[\d.]+)", shape)
        if not points:
            fail(f"unparsed gate shape '{shape}'")
        x = min(float(px) for px, _ in points)
        y = min(float(py) for _, py in points)
        gate = gates.setdefault((round(x, 3), round(y, 3)), {"ratio": 0.0, "layers": set()})
        gate["ratio"] = max(gate["ratio"], float(ratio))
        gate["layers"].add(match.group(1))
    return gates


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", type=Path, required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", type=Path, default=Path("build/checks/antenna"))
    parser.add_argument("--limit", type=float, default=220.0)
    parser.add_argument("--timeout", type=int, default=7200)
    args = parser.parse_args()

    if not args.gds.is_file():
        fail(f"GDS {args.gds} is missing")
    args.work.mkdir(parents=True, exist_ok=True)
    deck = write_deck(args.work)
    report = run_deck(deck, args.gds.resolve(), args.top, args.work, args.timeout)
    gates = read_report(report)

    over = []
    print(f"Gates over the deck's cumulative limit, only diodes counted ({args.gds}):")
    print(f"{'x um':>10} {'y um':>10} {'ratio':>8}  layers")
    for (x, y), gate in sorted(gates.items(), key=lambda entry: -entry[1]["ratio"]):
        print(f"{x:10.3f} {y:10.3f} {gate['ratio']:8.1f}  {' '.join(sorted(gate['layers']))}")
        if gate["ratio"] > args.limit:
            over.append((x, y, gate["ratio"]))
    print(f"{len(gates)} gate shapes over the deck's limit, {len(over)} over {args.limit:.0f}")
    if over:
        x, y, ratio = over[0]
        fail(f"{len(over)} gate shapes over a cumulative ratio of {args.limit:.0f}, "
             f"the worst {ratio:.1f} at ({x:.3f}, {y:.3f})")
    print("ANTENNA STRICT PASS")


if __name__ == "__main__":
    main()
