#!/usr/bin/env python3
# ============================================================================
# rc_correlation.py : flow parasitic estimates against sign-off extraction
# ============================================================================

import argparse
import os
import re
import statistics
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "flow" / "common"))
from make_tech import layer_rc_commands, read_layer_rc  # noqa: E402

MEAN_LIMIT_PCT = 3.0
WORST_LIMIT_PCT = 10.0
ESTIMATES = ("placement", "global_routing")


def read_environment(path):
    values = {}
    for entry in path.read_bytes().split(b"\0"):
        if b"=" in entry:
            name, value = entry.split(b"=", 1)
            values[name.decode()] = value.decode(errors="replace")
    return values


def fail(message):
    print(f"FAIL  {message}")
    print("rc_correlation: FAIL")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Timing run
# ----------------------------------------------------------------------------

def run_openroad(args, environment, layer_rc):
    environment = dict(environment)
    environment.update({
        "CHECK_ODB": str(args.odb.resolve()),
        "CHECK_OUT": str(args.out.resolve()),
        "CHECK_PATHS": str(args.paths),
        "CHECK_SPEF": str(args.spef.resolve()) if args.spef else "",
        "CHECK_LAYER_RC": str(layer_rc.resolve()) if layer_rc else "",
        "CHECK_FIT": "1" if args.fit else "",
    })
    script = Path(__file__).with_name("rc_correlation.tcl")
    log = args.out / "rc_correlation.log"
    with log.open("w") as handle:
        try:
            run = subprocess.run([args.openroad, "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
                                  str(script)], env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                 timeout=args.timeout)
        except subprocess.TimeoutExpired:
            fail(f"openroad did not finish within {args.timeout} s (see {log})")
    if run.returncode:
        reason = [line for line in log.read_text(errors="replace").splitlines() if line.startswith(("FAIL", "Error"))]
        fail(f"openroad stopped with code {run.returncode}{': ' + reason[-1] if reason else ''} (see {log})")


def read_paths(path):
    if not path.is_file():
        fail(f"{path} was not written")
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 8:
            fail(f"{path}:{number}: expected 8 fields")
        start, end = fields[:2]
        try:
            values = [None if field == "NA" else float(field) for field in fields[2:]]
        except ValueError:
            fail(f"{path}:{number}: unreadable number")
        if values[0] is None or values[0] <= 0.0:
            fail(f"{path}:{number}: no sign-off delay for {start} to {end}")
        rows.append((start, end, *values))
    if not rows:
        fail(f"{path} holds no path")
    return rows


# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

def judge(rows, requested):
    failures = []
    print(f"Paths: {len(rows)} worst setup paths, data path delay at sign-off "
          f"{min(row[2] for row in rows):.3f} to {max(row[2] for row in rows):.3f} ns")
    if len(rows) < requested:
        print(f"note: the level has only {len(rows)} constrained endpoints, fewer than {requested}")
    print(f"{'Estimate':<16}{'mean':>9}{'mean abs':>10}{'worst':>9}{'over 10%':>10}"
          f"{'slack mean':>12}{'slack worst':>13}")
    for index, estimate in enumerate(ESTIMATES):
        delay_column, slack_column = 4 + 2 * index, 5 + 2 * index
        missing = [row for row in rows if row[delay_column] is None]
        if missing:
            failures.append(f"{estimate}: {len(missing)} paths not found, first {missing[0][0]} to {missing[0][1]}")
            continue
        errors = [100.0 * (row[delay_column] - row[2]) / row[2] for row in rows]
        slack_errors = [row[slack_column] - row[3] for row in rows]
        mean = statistics.fmean(errors)
        mean_abs = statistics.fmean(abs(error) for error in errors)
        worst_index = max(range(len(rows)), key=lambda i: abs(errors[i]))
        worst = errors[worst_index]
        over = sum(abs(error) > WORST_LIMIT_PCT for error in errors)
        print(f"{estimate:<16}{mean:>+8.2f}%{mean_abs:>9.2f}%{worst:>+8.2f}%{over:>10}"
              f"{statistics.fmean(slack_errors):>+11.3f}{max(slack_errors, key=abs):>+12.3f}")
        print(f"  worst: {rows[worst_index][0]} to {rows[worst_index][1]}, "
              f"{rows[worst_index][2]:.3f} ns at sign-off, {rows[worst_index][delay_column]:.3f} ns estimated")
        if mean_abs > MEAN_LIMIT_PCT:
            failures.append(f"{estimate}: mean path-delay error {mean_abs:.2f}% is over {MEAN_LIMIT_PCT}%")
        if abs(worst) > WORST_LIMIT_PCT:
            failures.append(f"{estimate}: {over} paths off by more than {WORST_LIMIT_PCT}%, worst {worst:+.2f}%")
    return failures


# ----------------------------------------------------------------------------
# Layer fit
# ----------------------------------------------------------------------------

def read_spef(path):
    """Wire capacitance (fF) and resistance (ohm) of every net."""
    text = path.read_text(errors="replace")
    header = text[:text.find("*D_NET")]
    units = {"PF": 1e3, "FF": 1.0, "OHM": 1.0, "KOHM": 1e3}
    capacitance_unit = re.search(r"^\*C_UNIT\s+([\d.eE+-]+)\s+(\w+)", header, re.M)
    resistance_unit = re.search(r"^\*R_UNIT\s+([\d.eE+-]+)\s+(\w+)", header, re.M)
    if not capacitance_unit or not resistance_unit:
        fail(f"{path}: no C_UNIT or R_UNIT")
    capacitance_scale = float(capacitance_unit[1]) * units[capacitance_unit[2].upper()]
    resistance_scale = float(resistance_unit[1]) * units[resistance_unit[2].upper()]
    names = dict(re.findall(r"^\*(\d+)\s+(\S+)", header[header.find("*NAME_MAP"):], re.M))
    nets = {}
    for block in text.split("*D_NET ")[1:]:
        name = block.split(None, 1)[0]
        name = names.get(name[1:], name) if name.startswith("*") else name
        section = None
        capacitance = resistance = 0.0
        for line in block.splitlines()[1:]:
            if line.startswith("*"):
                section = line.split()[0]
                continue
            fields = line.split()
            if section == "*CAP" and len(fields) in (3, 4):
                capacitance += float(fields[-1])
            elif section == "*RES" and len(fields) == 4:
                resistance += float(fields[-1])
        nets[name.replace("\\", "")] = (capacitance * capacitance_scale, resistance * resistance_scale)
    return nets


def read_estimated_lengths(path, layers):
    """Steiner length and globally routed length per layer (um) of every net, as the estimates see them."""
    if not path.is_file():
        fail(f"the layer fit needs {path}")
    lines = path.read_text().splitlines()
    header = lines[0].lstrip("# ").split("\t")
    if header[2:] != layers:
        fail(f"{path}: layers {header[2:]} differ from {layers}")
    lengths = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            values = [float(field) for field in fields[1:]]
        except ValueError:
            fail(f"{path}:{number}: unreadable length")
        if len(values) != len(layers) + 1:
            fail(f"{path}:{number}: expected {len(layers) + 1} lengths")
        lengths[fields[0].replace("\\", "")] = (values[0], dict(zip(layers, values[1:])))
    return lengths


def via_layers(body, cut_layers, routing):
    """Cut layer, number of cuts and the two metal layers of a LEF or DEF via definition."""
    layers = re.findall(r"\b(?:LAYER|LAYERS|RECT|POLYGON)\s+([A-Za-z]\w*)(?:\s+([A-Za-z]\w*)\s+([A-Za-z]\w*))?", body)
    layers = [name for group in layers for name in group if name]
    cut = next((layer for layer in layers if layer in cut_layers), None)
    if cut is None:
        return None
    rowcol = re.search(r"\bROWCOL\s+(\d+)\s+(\d+)", body)
    shapes = re.search(rf"\bLAYER\s+{cut}\s*;(.*?)(?:\bLAYER\b|$)", body, re.S)
    if rowcol:
        count = int(rowcol[1]) * int(rowcol[2])
    elif shapes:
        count = len(re.findall(r"\b(?:RECT|POLYGON)\b", shapes[1]))
    else:
        count = len(re.findall(rf"\b(?:RECT|POLYGON)\s+{cut}\b", body))
    metals = sorted({layer for layer in layers if layer in routing}, key=routing.index)
    return cut, max(count, 1), metals


def read_def_routes(path, cut_layers, routing, lef_vias):
    """Routed length (um) per layer and cuts per cut layer of every net, and the clock nets."""
    text = path.read_text(errors="replace")
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)[1])
    vias = dict(lef_vias)
    if "\nVIAS " in text:
        section = text[text.find("\nVIAS "):text.find("\nEND VIAS")]
        for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);", section, re.M | re.S):
            found = via_layers(body, cut_layers, routing)
            if found:
                vias[name] = found
    section = text[text.find("\nNETS "):text.find("\nEND NETS")]
    nets = {}
    clock = set()
    for statement in section.split(";")[:-1]:
        match = re.match(r"\s*-\s+(\S+)", statement)
        if not match:
            continue
        name = match[1].replace("\\", "")
        if re.search(r"\+\s*USE\s+CLOCK", statement):
            clock.add(name)
        if "ROUTED" not in statement:
            continue
        lengths, cuts = {}, {}
        for segment in re.split(r"\+\s*ROUTED|\bNEW\b", statement)[1:]:
            tokens = re.findall(r"\(([^)]*)\)|(\S+)", segment)
            layer = tokens[0][1] if tokens and tokens[0][1] else None
            previous = None
            for point, word in tokens[1:]:
                if point:
                    values = point.split()
                    if len(values) < 2:
                        continue
                    x = previous[0] if values[0] == "*" else float(values[0])
                    y = previous[1] if values[1] == "*" else float(values[1])
                    if previous is not None and layer:
                        lengths[layer] = lengths.get(layer, 0.0) + (abs(x - previous[0]) + abs(y - previous[1])) / scale
                    previous = (x, y)
                elif word in vias:
                    cut, count, metals = vias[word]
                    cuts[cut] = cuts.get(cut, 0) + count
                    # A via moves the wire on to its other metal
                    if layer in metals and len(metals) == 2:
                        layer = metals[1] if layer == metals[0] else metals[0]
                elif word.startswith(("RECT", "VIRTUAL", "+", "SHAPE", "MASK", "TAPER", "STYLE")):
                    break
        nets[name] = (lengths, cuts)
    return nets, clock


def via_definitions(lef_path):
    text = re.sub(r"#.*", "", lef_path.read_text(errors="replace"))
    layers = {}
    for name, body in re.findall(r"^\s*LAYER\s+(\w+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        kind = re.search(r"TYPE\s+(\w+)", body)
        ohms = re.search(r"^\s*RESISTANCE\s+([\d.eE+-]+)\s*;", body, re.M)
        layers[name] = (kind[1] if kind else "", float(ohms[1]) if ohms else None)
    cut_layers = [name for name, (kind, _) in layers.items() if kind == "CUT"]
    routing = [name for name, (kind, _) in layers.items() if kind == "ROUTING"]
    vias = {}
    for name, body in re.findall(r"^\s*(?:VIA|Via)\s+(\S+).*?\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        found = via_layers(body, cut_layers, routing)
        if found:
            vias[name] = found
    return cut_layers, routing, {name: ohms for name, (kind, ohms) in layers.items() if kind == "CUT"}, vias


def lef_wire_values(lef_path):
    """Ohm and fF per um of each routing layer at its minimum width, from the technology LEF."""
    text = re.sub(r"#.*", "", lef_path.read_text(errors="replace"))
    values = {}
    for name, body in re.findall(r"^\s*LAYER\s+(\w+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        sheet = re.search(r"RESISTANCE\s+RPERSQ\s+([\d.eE+-]+)", body)
        area = re.search(r"CAPACITANCE\s+CPERSQDIST\s+([\d.eE+-]+)", body)
        edge = re.search(r"EDGECAPACITANCE\s+([\d.eE+-]+)", body)
        if width and sheet and area and edge:
            microns = float(width[1])
            values[name] = (float(sheet[1]) / microns, 1e3 * (float(area[1]) * microns + 2 * float(edge[1])))
    return values


def least_squares(rows, targets):
    """Coefficients x minimising |A x - b|, with columns that hold no data left at zero."""
    columns = len(rows[0])
    used = [j for j in range(columns) if any(row[j] for row in rows)]
    normal = [[sum(row[i] * row[j] for row in rows) for j in used] for i in used]
    right = [sum(row[i] * target for row, target in zip(rows, targets)) for i in used]
    size = len(used)
    for pivot in range(size):
        best = max(range(pivot, size), key=lambda r: abs(normal[r][pivot]))
        normal[pivot], normal[best] = normal[best], normal[pivot]
        right[pivot], right[best] = right[best], right[pivot]
        if abs(normal[pivot][pivot]) < 1e-30:
            fail("the layer fit is singular")
        for row in range(pivot + 1, size):
            factor = normal[row][pivot] / normal[pivot][pivot]
            for column in range(pivot, size):
                normal[row][column] -= factor * normal[pivot][column]
            right[row] -= factor * right[pivot]
    solution = [0.0] * size
    for row in reversed(range(size)):
        solution[row] = (right[row] - sum(normal[row][k] * solution[k] for k in range(row + 1, size))) / normal[row][row]
    result = [0.0] * columns
    for index, column in enumerate(used):
        result[column] = solution[index]
    return result


def fit_layers(args, environment, run_name):
    spef = args.spef or args.out / "signoff.spef"
    routes = args.out / "routed.def"
    for path in (spef, routes):
        if not path.is_file():
            fail(f"the layer fit needs {path}")
    lef = Path(environment.get("TECH_LEF", ""))
    if not lef.is_file():
        fail("TECH_LEF is not in the level's environment")
    cut_layers, routing, cut_ohms, lef_vias = via_definitions(lef)
    extracted = read_spef(spef)
    routed, clock_nets = read_def_routes(routes, cut_layers, routing, lef_vias)
    signal_layers = environment.get("SIGNAL_LAYERS", "").split() or routing

    # Nets with wires and a known extraction, long enough to carry their own RC
    samples = []
    for name, (lengths, cuts) in routed.items():
        if name not in extracted or sum(lengths.values()) < 10.0:
            continue
        samples.append((name, lengths, cuts, *extracted[name]))
    if len(samples) < 100:
        fail(f"only {len(samples)} routed nets match the extraction")
    print(f"Layer fit: {len(samples)} routed nets of {len(routed)}, via resistance as the technology LEF gives it")

    # Layers that carry under 2% of the routed length are not fitted. They take
    # their LEF values, scaled as the fitted layers are on average.
    totals = {layer: sum(sample[1].get(layer, 0.0) for sample in samples) for layer in signal_layers}
    fitted = [layer for layer in signal_layers if totals[layer] >= 0.02 * sum(totals.values())]
    matrix = [[sample[1].get(layer, 0.0) for layer in fitted] for sample in samples]
    capacitance = least_squares(matrix, [sample[3] for sample in samples])
    def wire_ohms(sample):
        return sample[4] - sum(count * (cut_ohms.get(cut) or 0.0) for cut, count in sample[2].items())

    wire_resistance = [wire_ohms(sample) for sample in samples]
    resistance = least_squares(matrix, wire_resistance)
    values, reasons = {}, {}
    for layer, ohms, femtofarads in zip(fitted, resistance, capacitance):
        if ohms <= 0.0 or femtofarads <= 0.0:
            fail(f"the fit gives {layer} {ohms:.4f} ohm/um and {femtofarads:.4f} fF/um")
        values[layer] = (ohms, femtofarads)
        reasons[layer] = (f"fit to OpenRCX on {run_name}: {len(samples)} routed nets, least squares on routed length "
                          f"per layer, {totals[layer]:,.0f} um on this layer")
    nominal = lef_wire_values(lef)
    scale = [statistics.median(values[layer][k] / nominal[layer][k] for layer in fitted) for k in (0, 1)]
    for layer in signal_layers:
        if layer not in values:
            values[layer] = (nominal[layer][0] * scale[0], nominal[layer][1] * scale[1])
            reasons[layer] = (f"too little routing on {run_name} to fit ({totals[layer]:,.0f} um): LEF value at "
                              f"minimum width, scaled as the fitted layers ({scale[0]:.2f} R, {scale[1]:.2f} C)")
    # The estimates see other lengths than the router makes (global-route cells,
    # Steiner trees). Each layer's values are scaled by its ratio of routed to
    # globally routed length, and the placement wire classes are taken as
    # extracted RC over Steiner length.
    estimated = read_estimated_lengths(args.out / "estimated_lengths.tsv", signal_layers)
    matched = [sample for sample in samples if sample[0] in estimated]
    if len(matched) < 0.9 * len(samples):
        fail(f"only {len(matched)} of {len(samples)} routed nets have estimated lengths")
    routed_total = sum(sum(sample[1].get(layer, 0.0) for layer in signal_layers) for sample in matched)
    global_total = sum(sum(estimated[sample[0]][1].values()) for sample in matched)
    overall = routed_total / global_total
    rule = "# " + "=" * 76
    lines = [rule, "# layer_rc.tsv : layer RC of the placement and global-route estimates", rule,
             f"# Written by scripts/rc_correlation.py --fit on {run_name}",
             "# layer\tresistance_ohm_per_um\tcapacitance_ff_per_um\treason"]
    for layer in signal_layers:
        routed_length = sum(sample[1].get(layer, 0.0) for sample in matched)
        global_length = sum(estimated[sample[0]][1].get(layer, 0.0) for sample in matched)
        if global_length >= 0.02 * global_total:
            ratio = routed_length / global_length
            note = f"scaled by {ratio:.3f}, its routed over globally routed length"
        else:
            ratio = overall
            note = f"scaled by {ratio:.3f}, the routed over globally routed length of all layers"
        ohms, femtofarads = values[layer]
        lines.append(f"{layer}\t{ohms * ratio:.5f}\t{femtofarads * ratio:.5f}\t{reasons[layer]}; {note}")
    for cut in cut_layers:
        if cut_ohms.get(cut):
            lines.append(f"{cut}\t{cut_ohms[cut]:.3f}\t-\tresistance per cut as the technology LEF gives it, as sign-off uses it")
    for kind, members in (("signal", [s for s in matched if s[0] not in clock_nets]),
                          ("clock", [s for s in matched if s[0] in clock_nets])):
        members = [sample for sample in members if estimated[sample[0]][0] > 0.0]
        if len(members) < 10:
            fail(f"only {len(members)} {kind} nets for the placement estimate")
        steiner = sum(estimated[sample[0]][0] for sample in members)
        ohms = sum(wire_ohms(sample) for sample in members) / steiner
        femtofarads = sum(sample[3] for sample in members) / steiner
        lines.append(f"{kind}\t{ohms:.5f}\t{femtofarads:.5f}\tfit to OpenRCX on {run_name}: extracted wire R (vias "
                     f"left out) and C of {len(members)} {kind} nets over their Steiner length of {steiner:,.0f} um")
    args.fit.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--environment", type=Path, required=True, help="the level's ORFS variables (orfs.env)")
    parser.add_argument("--odb", type=Path, required=True, help="routed database (5_route.odb or 6_final.odb)")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--spef", type=Path, help="sign-off parasitics of the slow corner, in place of an extraction")
    parser.add_argument("--paths", type=int, default=2000)
    parser.add_argument("--layer-rc", type=Path, help="layer RC table (.tsv) or Tcl in place of the platform's")
    parser.add_argument("--fit", type=Path, help="write a fitted layer RC table here")
    parser.add_argument("--name", default="", help="run name for the table's reason column")
    parser.add_argument("--reuse", action="store_true", help="judge the paths of an earlier run in OUT")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=4 * 3600)
    parser.add_argument("--openroad", default="openroad")
    args = parser.parse_args()

    if not args.environment.is_file():
        fail(f"{args.environment} is missing")
    if not args.reuse and not args.odb.is_file():
        fail(f"{args.odb} is missing")
    if args.spef and not args.spef.is_file():
        fail(f"{args.spef} is missing")
    args.out.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ)
    environment.update(read_environment(args.environment))
    environment.pop("SDC_MODE", None)

    layer_rc = args.layer_rc
    if layer_rc and layer_rc.suffix == ".tsv":
        layer_rc = args.out / "layer_rc.tcl"
        layer_rc.write_text("\n".join(layer_rc_commands(read_layer_rc(args.layer_rc))) + "\n")
    print(f"rc_correlation: {args.odb}, layer RC {args.layer_rc or 'of the platform'}")

    if not args.reuse:
        run_openroad(args, environment, layer_rc)
    failures = judge(read_paths(args.out / "paths.tsv"), args.paths)
    if args.fit:
        fit_layers(args, environment, args.name or str(args.odb))

    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"rc_correlation: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
