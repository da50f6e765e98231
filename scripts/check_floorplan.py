# ============================================================================
# check_floorplan.py : placed block against floorplan and scan rules
# ============================================================================

# Run as: openroad -python -no_init -exit scripts/check_floorplan.py RULES ODB ENVIRONMENT CHAINS [SYNTH]
# ENVIRONMENT is the NUL-separated dump of the level's ORFS variables, CHAINS
# the stitch report and SYNTH the synthesized database (default: 1_synth.odb
# beside ODB). Every rule prints PASS or FAIL; any FAIL, and any
# rule that cannot be evaluated, ends the run with exit code 1.

import fnmatch
import re
import sys
import tomllib
from pathlib import Path

import odb

failures = []


def result(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {name:<14} {detail}")
    if not passed:
        failures.append(name)


def load(path):
    if not Path(path).is_file():
        raise RuntimeError(f"{path} is missing")
    database = odb.dbDatabase.create()
    if odb.read_db(database, str(path)) is None or database.getChip() is None:
        raise RuntimeError(f"cannot read {path}")
    return database, database.getChip().getBlock()


def read_environment(path):
    values = {}
    for entry in Path(path).read_bytes().split(b"\0"):
        if b"=" in entry:
            name, value = entry.split(b"=", 1)
            values[name.decode()] = value.decode(errors="replace")
    return values


def base_name(name):
    return re.sub(r"\[.*", "", name)


def area(inst, dbu):
    box = inst.getBBox()
    return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / dbu / dbu


def is_buffer(master):
    return master.getName().startswith("sg13g2_buf_")


# ----------------------------------------------------------------------------
# Rules file
# ----------------------------------------------------------------------------

EDGES = ("north", "south", "west", "east")

# Keys of each table: required, then optional. TOML gives every key after a
# [[table]] header to that table, so a top-level key written below one is
# lost to the top level and shows up here as an unknown key of the table.
TOP_KEYS = ({"macro_halo_um", "port_edge", "min_routing_layer", "max_routing_layer", "signal_layers",
             "supply_pin_layers", "free_layers", "macro", "scan"},
            {"utilization_pct", "utilization_tolerance_pct", "max_utilization_pct", "port_order",
             "port_side", "keepout"})
TABLE_KEYS = {"macro":     ({"master", "orient"}, {"instance", "count", "edge"}),
              "port_side": ({"patterns", "edge"}, set()),
              "keepout":   ({"box_um"}, set()),
              "scan":      ({"chains", "length_spread"}, {"clock", "clocks"})}


def table_problems(where, table, keys):
    required, optional = keys
    problems = [f"{where} has no {key}" for key in sorted(required - table.keys())]
    unknown = sorted(table.keys() - required - optional)
    if unknown:
        problems.append(f"{where} has keys that no rule reads: {', '.join(unknown)}")
    return problems


def rules_problems(rules):
    problems = table_problems("the top level", rules, TOP_KEYS)
    if ("utilization_pct" in rules) == ("max_utilization_pct" in rules):
        problems.append("the top level needs exactly one of utilization_pct and max_utilization_pct")
    if "utilization_pct" in rules and "utilization_tolerance_pct" not in rules:
        problems.append("the top level has utilization_pct without utilization_tolerance_pct")
    for name, keys in TABLE_KEYS.items():
        if name not in rules:
            continue
        tables = rules[name] if isinstance(rules[name], list) else [rules[name]]
        for index, table in enumerate(tables):
            where = f"[{name}]" if name == "scan" else f"[[{name}]] {index + 1}"
            if not isinstance(table, dict):
                problems.append(f"{where} is not a table")
                continue
            problems += table_problems(where, table, keys)
            if "edge" in table and table["edge"] not in EDGES:
                problems.append(f"{where} has edge {table['edge']!r}, not one of {', '.join(EDGES)}")
    if rules.get("port_edge", "north") not in EDGES:
        problems.append(f"port_edge {rules['port_edge']!r} is not one of {', '.join(EDGES)}")
    if "scan" in rules and isinstance(rules["scan"], dict) and not {"clock", "clocks"} & rules["scan"].keys():
        problems.append("[scan] has neither clock nor clocks")
    return problems


# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

def check_utilization(rules, synth_block, block, dbu):
    core = block.getCoreArea()
    core_area = (core.xMax() - core.xMin()) * (core.yMax() - core.yMin()) / dbu / dbu
    synthesized = 0.0
    for inst in synth_block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not is_buffer(master):
            synthesized += master.getWidth() * master.getHeight() / dbu / dbu
    placed = sum(area(inst, dbu) for inst in block.getInsts()
                 if not inst.getMaster().isFiller())
    starting = 100.0 * synthesized / core_area
    detail = (f"placed {100.0 * placed / core_area:.1f}%, "
              f"synthesized {synthesized:,.0f} um2 over core {core_area:,.0f} um2")
    if "utilization_pct" in rules:
        target = rules["utilization_pct"]
        tolerance = rules["utilization_tolerance_pct"]
        result("utilization", abs(starting - target) <= tolerance,
               f"starting {starting:.1f}% (target {target} +- {tolerance}), {detail}")
    else:
        limit = rules["max_utilization_pct"]
        result("utilization", starting <= limit, f"starting {starting:.1f}% (at most {limit}), {detail}")


def check_macros(rules, tech, block, dbu):
    core = block.getCoreArea()
    die = block.getDieArea()
    grid = tech.getManufacturingGrid() if tech.hasManufacturingGrid() else 1
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    problems = []
    expected = 0
    for rule in rules["macro"]:
        found = [inst for inst in macros if inst.getMaster().getName() == rule["master"]
                 and re.search(rule.get("instance", ""), inst.getName().replace("\\", ""))]
        count = rule.get("count", 1)
        expected += count
        if len(found) != count:
            problems.append(f"{rule['master']} {rule.get('instance', '')}: {len(found)} instances, not {count}")
            continue
        for inst in found:
            box = inst.getBBox()
            if inst.getOrient() != rule["orient"]:
                problems.append(f"{inst.getName()} is {inst.getOrient()}, not {rule['orient']}")
            edges = {"north": box.yMax() == core.yMax(), "south": box.yMin() == core.yMin(),
                     "west": box.xMin() == core.xMin(), "east": box.xMax() == core.xMax()}
            if "edge" in rule and not edges[rule["edge"]]:
                problems.append(f"{inst.getName()} is not on the {rule['edge']} core edge")
    for inst in macros:
        box = inst.getBBox()
        x, y = inst.getLocation()
        if x % grid or y % grid:
            problems.append(f"{inst.getName()} is off the manufacturing grid")
        if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
            problems.append(f"{inst.getName()} leaves the core")
        if not inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"):
            problems.append(f"{inst.getName()} is {inst.getPlacementStatus()}, not fixed")
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            a, b = first.getBBox(), second.getBBox()
            if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
                problems.append(f"{first.getName()} overlaps {second.getName()}")
    result("macros", not problems and len(macros) == expected,
           "; ".join(problems) or f"{len(macros)} macros, orientation, edge, grid and core")


def check_keepouts(rules, block, dbu):
    halo = round(rules["macro_halo_um"] * dbu)
    zones = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            zones.append((inst.getName(), box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))
    intruders = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for name, x1, y1, x2, y2 in zones:
            if box.xMin() < x2 and box.xMax() > x1 and box.yMin() < y2 and box.yMax() > y1:
                intruders.append(f"{inst.getName()} near {name}")
    result("keep-outs", not intruders,
           f"{len(intruders)} cells inside a {rules['macro_halo_um']} um halo: {intruders[:3]}" if intruders
           else f"no cell within {rules['macro_halo_um']} um of {len(zones)} macros")


def check_ports(rules, block):
    die = block.getDieArea()
    sides = {"north": lambda box: box.yMax() == die.yMax(), "south": lambda box: box.yMin() == die.yMin(),
             "west": lambda box: box.xMin() == die.xMin(), "east": lambda box: box.xMax() == die.xMax()}
    overrides = [(side["patterns"], side["edge"]) for side in rules.get("port_side", [])]
    misplaced = []
    centres = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        edge = rules["port_edge"]
        for patterns, side in overrides:
            if any(fnmatch.fnmatch(base_name(bterm.getName()), pattern) for pattern in patterns):
                edge = side
        box = bterm.getBBox()
        if bterm.getFirstPinPlacementStatus() == "NONE" or not sides[edge](box):
            misplaced.append(f"{bterm.getName()} ({edge})")
        if edge == rules["port_edge"]:
            along = (box.xMin() + box.xMax()) / 2 if edge in ("north", "south") else (box.yMin() + box.yMax()) / 2
            centres[bterm.getName()] = along
    spans = []
    for group in rules.get("port_order", []):
        positions = [position for name, position in centres.items()
                     if any(fnmatch.fnmatch(base_name(name), pattern) for pattern in group)]
        if not positions:
            misplaced.append(f"no port matches {group}")
            continue
        spans.append((group, min(positions), max(positions)))
    order = all(spans[i][2] < spans[i + 1][1] for i in range(len(spans) - 1))
    result("port sides", not misplaced, f"every signal port on its edge ({len(centres)} on {rules['port_edge']})"
           if not misplaced else f"off their edge: {misplaced[:5]}")
    result("port order", order and len(spans) == len(rules.get("port_order", [])),
           " < ".join(f"{'/'.join(group)} {low / 1000:.0f}-{high / 1000:.0f}" for group, low, high in spans)
           or "no order given")


def check_regions(rules, block, dbu):
    problems = []
    for region in rules.get("keepout", []):
        x1, y1, x2, y2 = (round(value * dbu) for value in region["box_um"])

        def inside(box):
            return box.xMin() < x2 and box.xMax() > x1 and box.yMin() < y2 and box.yMax() > y1

        problems += [f"cell {inst.getName()}" for inst in block.getInsts() if inst.isPlaced() and inside(inst.getBBox())]
        # Each pin shape on its own: a supply port's bounding box spans the
        # die round the keep-out
        problems += [f"port {bterm.getName()}" for bterm in block.getBTerms()
                     if bterm.getFirstPinPlacementStatus() != "NONE"
                     and any(inside(box) for pin in bterm.getBPins() for box in pin.getBoxes())]
        for net in block.getNets():
            for swire in net.getSWires():
                problems += [f"{net.getName()} strap" for wire in swire.getWires() if inside(wire)]
    result("regions", not problems, f"{len(problems)} objects in keep-out regions: {sorted(set(problems))[:4]}"
           if problems else f"{len(rules.get('keepout', []))} keep-out regions empty")


def check_layers(rules, environment, block):
    problems = []
    for key in ("min_routing_layer", "max_routing_layer"):
        value = environment.get(key.upper())
        if value != rules[key]:
            problems.append(f"{key.upper()} is {value}, not {rules[key]}")
    for grid in block.getTrackGrids():
        if grid.getTechLayer().getName() not in rules["signal_layers"]:
            problems.append(f"tracks on {grid.getTechLayer().getName()}")
    for bterm in block.getBTerms():
        allowed = rules["supply_pin_layers"] if bterm.getSigType() in ("POWER", "GROUND") else rules["signal_layers"]
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getName() not in allowed:
                    problems.append(f"pin {bterm.getName()} on {box.getTechLayer().getName()}")
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                layer = wire.getTechLayer()
                if layer is not None and layer.getName() in rules["free_layers"]:
                    problems.append(f"{net.getName()} has a strap on {layer.getName()}")
                    break
    free = f", {'/'.join(rules['free_layers'])} free" if rules["free_layers"] else ""
    result("layers", not problems, "; ".join(sorted(set(problems))[:5]) or
           f"routing {rules['min_routing_layer']}-{rules['max_routing_layer']}, supply pins on "
           f"{'/'.join(rules['supply_pin_layers'])}{free}")


def check_chains(rules, block, chains_path):
    scan = rules["scan"]
    problems = []
    chains = []
    for line in Path(chains_path).read_text().splitlines():
        match = re.match(r"chain (\d+) clock (\S+) in (\S+) out (\S+) length (\d+)", line)
        if match:
            chains.append({"clock": match.group(2), "in": match.group(3), "out": match.group(4),
                           "length": int(match.group(5)), "flops": []})
        elif line.startswith("  ") and chains:
            chains[-1]["flops"].append(line.strip())
    if len(chains) != scan["chains"]:
        problems.append(f"{len(chains)} chains, not {scan['chains']}")

    reset_nets = {bterm.getNet().getName() for bterm in block.getBTerms()
                  if bterm.getName().startswith("rst_") and bterm.getIoType() == "INPUT"}
    chained = set()
    for number, chain in enumerate(chains):
        clocks = scan.get("clocks", [scan.get("clock")] * len(chains))
        if number >= len(clocks) or chain["clock"] != clocks[number]:
            problems.append(f"chain {number} is on {chain['clock']}")
        if len(chain["flops"]) != chain["length"]:
            problems.append(f"chain {number} lists {len(chain['flops'])} of {chain['length']} flip-flops")
        previous = None
        for name in chain["flops"]:
            inst = block.findInst(name)
            if inst is None or inst.findITerm("SCD") is None:
                problems.append(f"chain {number}: {name} is no scan flip-flop")
                break
            reset = inst.findITerm("RESET_B").getNet()
            if reset is not None and reset.getName() in reset_nets:
                problems.append(f"chain {number}: {name} is a reset synchronizer stage")
            scan_in = inst.findITerm("SCD").getNet()
            if previous is not None and (scan_in is None or not reaches(previous, scan_in)):
                problems.append(f"chain {number} breaks at {name}")
                break
            previous = inst.findITerm("Q").getNet()
            chained.add(name)
        port = block.findBTerm(chain["out"])
        if previous is None or port is None or not reaches(previous, port.getNet()):
            problems.append(f"chain {number} does not reach {chain['out']}")
        first = block.findInst(chain["flops"][0]) if chain["flops"] else None
        port = block.findBTerm(chain["in"])
        if first is None or port is None or not reaches(port.getNet(), first.findITerm("SCD").getNet()):
            problems.append(f"chain {number} does not start at {chain['in']}")
    lengths = [chain["length"] for chain in chains]
    for clock in sorted(set(chain["clock"] for chain in chains)):
        same = [chain["length"] for chain in chains if chain["clock"] == clock]
        if max(same) - min(same) > scan["length_spread"]:
            problems.append(f"{clock} chain lengths {same} differ by more than {scan['length_spread']}")
    loose = [inst.getName() for inst in block.getInsts()
             if inst.findITerm("SCD") is not None and inst.getName() not in chained]
    if loose:
        problems.append(f"{len(loose)} scan flip-flops on no chain: {loose[:3]}")
    result("scan chains", not problems, "; ".join(problems[:4]) or
           f"{len(chains)} chains on {'/'.join(sorted(set(chain['clock'] for chain in chains)))}, lengths {lengths}")


def reaches(source, target):
    """True when target is source or lies behind buffers that source drives."""
    if source is None or target is None:
        return False
    # No depth limit: the top's repair strings 14 repeaters between a north
    # bank's last scan flip-flop and scan_out[9] on the south edge
    seen = {source.getId()}
    pending = [source]
    while pending:
        net = pending.pop()
        if net == target:
            return True
        for iterm in net.getITerms():
            if iterm.isInputSignal() and iterm.getMTerm().getName() == "A" and is_buffer(iterm.getInst().getMaster()):
                output = iterm.getInst().findITerm("X")
                if output is not None and output.getNet() is not None and output.getNet().getId() not in seen:
                    seen.add(output.getNet().getId())
                    pending.append(output.getNet())
    return False


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main(arguments):
    if len(arguments) not in (4, 5):
        sys.exit("usage: check_floorplan.py RULES ODB ENVIRONMENT CHAINS [SYNTH]")
    rules_path, odb_path, environment_path, chains_path = (Path(argument) for argument in arguments[:4])
    synth_path = Path(arguments[4]) if len(arguments) == 5 else odb_path.parent / "1_synth.odb"
    rules = tomllib.loads(rules_path.read_text())
    environment = read_environment(environment_path)
    database, block = load(odb_path)
    _, synth_block = load(synth_path)
    dbu = block.getDbUnitsPerMicron()
    print(f"check_floorplan: {odb_path} against {rules_path}")

    # A broken rules file fails on its own line; the rules still run, and
    # each that needs a missing key reports that it could not run
    problems = rules_problems(rules)
    result("rules file", not problems, "; ".join(problems) or f"{len(rules)} top-level keys, every table complete")

    for name, check in (("utilization", lambda: check_utilization(rules, synth_block, block, dbu)),
                        ("macros", lambda: check_macros(rules, database.getTech(), block, dbu)),
                        ("keep-outs", lambda: check_keepouts(rules, block, dbu)),
                        ("ports", lambda: check_ports(rules, block)),
                        ("regions", lambda: check_regions(rules, block, dbu)),
                        ("layers", lambda: check_layers(rules, environment, block)),
                        ("scan chains", lambda: check_chains(rules, block, chains_path))):
        try:
            check()
        except KeyError as error:
            result(name, False, f"could not run: the rules file gives no {error}")
        except Exception as error:
            result(name, False, f"could not run: {type(error).__name__}: {error}")

    print(f"check_floorplan: {'FAIL ' + ', '.join(failures) if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


main(sys.argv[1:] if sys.argv[0].endswith("check_floorplan.py") else sys.argv)
