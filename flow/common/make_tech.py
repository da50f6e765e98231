#!/usr/bin/env python3
# ============================================================================
# make_tech.py : run-time IHP SG13G2 platform overlay
# ============================================================================

import argparse
import fnmatch
import hashlib
import os
import re
import sys
from pathlib import Path

GENERATED = {"config.mk", "make_tracks.tcl", "fastroute.tcl"}
LEVELS = ("engine", "top")
MAX_FANOUT = 8
GLOBAL_ROUTE_ADJUSTMENT = 0.3


def fail(message):
    sys.exit(f"make_tech: {message}")


def read_table(path, columns):
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != columns or not all(field.strip() for field in fields):
            fail(f"{path}:{number}: expected {columns} tab-separated fields with a reason")
        rows.append([field.strip() for field in fields])
    if not rows:
        fail(f"{path} holds no entries")
    return rows


# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------

def liberty_cells(paths):
    cells = {}
    for path in paths:
        text = path.read_text()
        default = re.search(r"default_max_fanout\s*:\s*([\d.]+)", text)
        starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text, re.M)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            fanout = re.search(r"max_fanout\s*:\s*([\d.]+)", body)
            limit = float(fanout.group(1)) if fanout else (float(default.group(1)) if default else None)
            functions = re.findall(r"function\s*:\s*\"([^\"]*)\"", body)
            cells.setdefault(match.group(1), {"fanout": limit, "functions": functions})
    return cells


def lef_layers(path):
    layers = {}
    text = path.read_text()
    for match in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
        body = match.group(2)
        kind = re.search(r"TYPE\s+(\w+)", body)
        if not kind or kind.group(1) != "ROUTING":
            continue
        direction = re.search(r"DIRECTION\s+(\w+)", body).group(1)
        pitch = float(re.search(r"PITCH\s+([\d.]+)", body).group(1))
        layers[match.group(1)] = {"direction": direction, "pitch": pitch}
    grid = float(re.search(r"MANUFACTURINGGRID\s+([\d.]+)", text).group(1))
    return layers, grid


def is_buffer(functions):
    return len(functions) == 1 and re.fullmatch(r"\(?A\)?", functions[0].strip()) is not None


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", type=Path, required=True, help="ORFS platform folder of the kit")
    parser.add_argument("--pdk", type=Path, required=True, help="installed PDK folder of the kit")
    parser.add_argument("--tables", type=Path, required=True, help="folder with cells.tsv and layers.tsv")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    for path in (args.kit / "config.mk", args.kit / "lef" / "sg13g2_tech.lef", args.pdk / "libs.ref"):
        if not path.exists():
            fail(f"kit file {path} is missing")

    libraries = sorted((args.kit / "lib").glob("sg13g2_*_slow_*.lib"))
    if not any("stdcell" in path.name for path in libraries):
        fail("the kit's slow standard-cell Liberty is missing")
    cells = liberty_cells(libraries)
    standard = liberty_cells([path for path in libraries if "stdcell" in path.name])
    layers, grid = lef_layers(args.kit / "lef" / "sg13g2_tech.lef")

    # Cell lists
    dont_use = []
    dont_use_pads = []
    clock = []
    for pattern, kind, reason in read_table(args.tables / "cells.tsv", 3):
        matches = fnmatch.filter(cells, pattern)
        if not matches:
            fail(f"cell entry {pattern} matches no cell of the kit")
        if kind == "dont_use":
            # Pad cells are loaded only with a pad ring, and a pattern that
            # matches no loaded cell is a warning that CI treats as an error
            if fnmatch.filter(standard, pattern):
                dont_use.append(pattern)
            else:
                dont_use_pads.append(pattern)
        elif kind == "clock":
            if pattern not in standard:
                fail(f"clock cell {pattern} is not a standard cell of the kit")
            limit = standard[pattern]["fanout"]
            if limit is None or limit > MAX_FANOUT:
                fail(f"clock cell {pattern} allows a fanout of {limit}, over {MAX_FANOUT}")
            clock.append(pattern)
        else:
            fail(f"cell entry {pattern} has the unknown list {kind}")
    clock_buffers = [cell for cell in clock if is_buffer(standard[cell]["functions"])]
    if not clock_buffers:
        fail("the clock-cell list holds no buffer")
    for cell in clock_buffers:
        if any(fnmatch.fnmatch(cell, pattern) for pattern in dont_use):
            fail(f"clock buffer {cell} is also on the don't-use list")

    # Layer set
    use = {level: {"signal": [], "supply": []} for level in LEVELS}
    for layer, engine, top, reason in read_table(args.tables / "layers.tsv", 4):
        if layer not in layers:
            fail(f"layer {layer} is not a routing layer of the kit")
        for level, roles in zip(LEVELS, (engine, top)):
            for role in roles.split():
                if role == "none":
                    continue
                if role not in ("signal", "supply"):
                    fail(f"layer {layer} has the unknown role {role}")
                use[level][role].append(layer)
    order = list(layers)
    if use["engine"]["signal"] != use["top"]["signal"]:
        fail("the signal layers differ between the levels")
    signal = use["engine"]["signal"]
    if [order.index(layer) for layer in signal] != list(range(order.index(signal[0]), order.index(signal[-1]) + 1)):
        fail("the signal layers are not one contiguous stack")

    # Tracks follow the technology LEF: vertical layers set x, horizontal layers set y
    x_pitch = {layers[layer]["pitch"] for layer in signal if layers[layer]["direction"] == "VERTICAL"}
    y_pitch = {layers[layer]["pitch"] for layer in signal if layers[layer]["direction"] == "HORIZONTAL"}
    if len(x_pitch) != 1 or len(y_pitch) != 1:
        fail(f"signal layers have mixed pitches: x {sorted(x_pitch)}, y {sorted(y_pitch)}")
    x_pitch, y_pitch = x_pitch.pop(), y_pitch.pop()
    for pitch in (x_pitch, y_pitch):
        if abs(round(pitch / grid) * grid - pitch) > 1e-9:
            fail(f"track pitch {pitch} is off the {grid} um manufacturing grid")

    # Overlay
    args.out.mkdir(parents=True, exist_ok=True)
    for entry in args.kit.iterdir():
        if entry.name in GENERATED:
            continue
        link = args.out / entry.name
        if link.is_symlink() or link.exists():
            if link.is_symlink() and os.readlink(link) == str(entry):
                continue
            link.unlink()
        link.symlink_to(entry)

    tracks = [f"make_tracks {layer} -x_offset 0 -x_pitch {x_pitch} -y_offset 0 -y_pitch {y_pitch}" for layer in signal]
    (args.out / "make_tracks.tcl").write_text(
        "# Generated by flow/common/make_tech.py: signal layers only, on the cell grid\n"
        + "\n".join(tracks) + "\n")

    (args.out / "fastroute.tcl").write_text(
        "# Generated by flow/common/make_tech.py\n"
        f"set_global_routing_layer_adjustment {signal[1]}-{signal[-1]} {GLOBAL_ROUTE_ADJUSTMENT}\n"
        f"set_routing_layers -signal {signal[1]}-{signal[-1]} -clock {signal[1]}-{signal[-1]}\n")

    digest = hashlib.sha256()
    for path in [args.tables / "cells.tsv", args.tables / "layers.tsv", args.kit / "config.mk"]:
        digest.update(path.read_bytes())
    config = [
        "# Generated by flow/common/make_tech.py from cells.tsv and layers.tsv",
        f"# inputs {digest.hexdigest()}",
        f"include {args.kit}/config.mk",
        "",
        "# Cells",
        "export DONT_USE_CELLS += " + " ".join(dont_use),
        "ifneq ($(FOOTPRINT_TCL),)",
        "  export DONT_USE_CELLS += " + " ".join(dont_use_pads),
        "endif",
        "export CTS_BUF_LIST = " + " ".join(clock_buffers),
        "export CLOCK_CELLS = " + " ".join(clock),
        f"export CTS_CLUSTER_SIZE = {MAX_FANOUT}",
        "export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2",
        "",
        "# Layers",
        f"export MIN_ROUTING_LAYER = {signal[1]}",
        f"export MAX_ROUTING_LAYER = {signal[-1]}",
        "export MAKE_TRACKS = $(PLATFORM_DIR)/make_tracks.tcl",
        "export FASTROUTE_TCL = $(PLATFORM_DIR)/fastroute.tcl",
        "export SIGNAL_LAYERS = " + " ".join(signal),
    ]
    for level in LEVELS:
        config.append(f"export SUPPLY_LAYERS_{level} = " + " ".join(use[level]["supply"]))
    (args.out / "config.mk").write_text("\n".join(config) + "\n")
    print(f"make_tech: {len(dont_use) + len(dont_use_pads)} don't-use entries, clock buffers {' '.join(clock_buffers)}, "
          f"signal {signal[0]}-{signal[-1]}, tracks {x_pitch} x {y_pitch} um, overlay {args.out}")


if __name__ == "__main__":
    main()
