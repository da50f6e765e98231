# ============================================================================
# eco_held_route.py : route a few nets with every other wire held (ECO stage)
# ============================================================================

# The router cannot take its own routed database back: it misreads wires
# with end extensions (DRT-1010), and with those nets taken out it gave over
# 500,000 violations in its first pass (trials of top-eco-1). So a scratch
# session reads the held database as DEF, makes every net that has wires a
# special net whose wires are its boxes (one box for each segment, patch
# and via, as the database gives them), and routes the nets that have none.
# The router does not route special nets and keeps clear of their boxes as
# it does of the supply grid. Only the routed nets are kept: their routing
# is written as a DEF of its own, which eco_held_merge.py puts back into the
# held database; the scratch database is thrown away.
#
# Run as: openroad -python -no_init -exit eco_held_route.py, with
#   ECO_HELD_DEF     the held database as DEF (nets to route without wires)
#   ECO_HELD_NETS    file with the nets to route, one a line
#   ECO_ROUTED_DEF   output: the routed nets alone, as DEF
#   ECO_CHANGED_CELLS (optional) file with cells that count as changed
#   TECH_LEF, SC_LEF, ADDITIONAL_LEFS, FASTROUTE_TCL, GRT_LAYER_ADJUSTMENTS,
#   REPORTS_DIR and the flow's detailed-routing settings, as ORFS exports them
#
# It stops with an error if a net to route has wires, if another net with
# two pins or more has none, if a net is left unrouted, or on any antenna
# violation of the new wires (this session cannot carry diodes back).

import os
import re
import sys
import time

import odb
from openroad import Design, Tech


def stop(message):
    print(f"ECO HELD ROUTE FAIL: {message}", flush=True)
    sys.exit(1)


def dbtech_layers(block):
    """Names of the routing layers"""
    return [layer.getName() for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"]


start = time.time()
env = os.environ
for name in ("ECO_HELD_DEF", "ECO_HELD_NETS", "ECO_ROUTED_DEF", "TECH_LEF", "SC_LEF",
             "FASTROUTE_TCL", "REPORTS_DIR"):
    if not env.get(name):
        stop(f"{name} is not set")

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_held_def  # noqa: E402

tech = Tech()
for lef in [env["TECH_LEF"]] + env["SC_LEF"].split() + env.get("ADDITIONAL_LEFS", "").split():
    if not os.path.isfile(lef):
        stop(f"LEF {lef} is missing")
    tech.readLef(lef)
wanted = set(open(env["ECO_HELD_NETS"]).read().split())
if not wanted:
    stop("no net to route")

# ECO_WIRES_DEF, when set, is the round's input DEF: the held nets take
# their wiring, patches included, from there (eco_held_def.py)
held_def = env["ECO_HELD_DEF"]
if env.get("ECO_WIRES_DEF"):
    text, taken, lost = eco_held_def.restore(open(held_def).read(), open(env["ECO_WIRES_DEF"]).read(), wanted)
    if lost:
        stop(f"{len(lost)} held nets would lose their patches: {lost[:10]}")
    held_def = env["ECO_ROUTED_DEF"] + ".held"
    with open(held_def, "w") as out:
        out.write(text)
    print(f"ECO held route: {len(taken)} held nets take their wiring from {env['ECO_WIRES_DEF']}", flush=True)
design = Design(tech)
design.readDef(held_def)
block = design.getBlock()

# The wire path iterator leaves out the router's patch boxes (RECT, such as
# its minimum-area patches: 111,154 on top-eco-6b), and so did the first
# held routing of the patch, which put a wire 0.17 um from a patch that it
# could not see (Metal2 spacing at sign-off, run top-patch-1). They are
# read from the held DEF instead: every RECT of its NETS section, as
# "NEW layer [TAPER] ( x y ) RECT ( dx1 dy1 dx2 dy2 )", whose count must
# match
def_text = open(held_def).read()
nets_text = def_text[def_text.index("\nNETS "):def_text.index("\nEND NETS")]
patches = {}
patch_count = 0
for entry in re.split(r"\n(?=    - )", nets_text)[1:]:
    name = entry.split()[1]
    for layer, x, y, x1, y1, x2, y2 in re.findall(
            r"NEW (\S+) (?:TAPER )?\( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", entry):
        x, y = int(x), int(y)
        patches.setdefault(name, []).append(
            (layer, x + int(x1), y + int(y1), x + int(x2), y + int(y2)))
        patch_count += 1
if patch_count != len(re.findall(r"\bRECT\b", nets_text)):
    stop(f"{len(re.findall(r'RECT', nets_text))} RECT words in the held DEF's nets, {patch_count} read")

# Cells that the round added, moved or resized (against ECO_WIRES_DEF), each
# with 1 um round it: a held net with a box on Metal1 or Metal2 there, or a
# via from them, is released and routed again, since a held wire over a
# changed cell's pins can leave them no access or short them (the first
# held round stopped at 62 violations, spacing and shorts on Metal2)
def components(text):
    start = text.index("\nCOMPONENTS ")
    body = text[start:text.index("\nEND COMPONENTS")]
    return {name: (master, rest) for name, master, rest in
            re.findall(r"^    - (\S+) (\S+) (.*?);", body, re.M)}


grid = {}
tile = 20000
if env.get("ECO_WIRES_DEF"):
    before = components(open(env["ECO_WIRES_DEF"]).read())
    after = components(def_text)
    margin = block.getDbUnitsPerMicron()
    changed = 0
    for name, place in after.items():
        if before.get(name) == place:
            continue
        inst = block.findInst(name)
        box = inst.getBBox()
        area = (box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin)
        for tx in range(area[0] // tile, area[2] // tile + 1):
            for ty in range(area[1] // tile, area[3] // tile + 1):
                grid.setdefault((tx, ty), []).append(area)
        changed += 1
    print(f"ECO held route: {changed} cells added, moved or resized", flush=True)


# ECO_CHANGED_CELLS, when set, is a file naming the patch's new cells, one
# a line (its held DEF has no input DEF to compare with). A held net is
# released only where it would block one: a Metal1 shape or a via from
# Metal1 within 0.2 um of the cell's outline, or a Metal2 shape or a via
# from Metal2 within 0.3 um of one of its signal pins. On top-route-10's
# round 4 the 1 um round each whole cell, as for a round, released 54
# nets round 8 buffers and 17 diodes, and the held routing stayed at 5
# Metal2 spacing violations between released and held nets. A name that
# is not in the design stops the session.
pin_grid = {}
if env.get("ECO_CHANGED_CELLS"):
    if not os.path.isfile(env["ECO_CHANGED_CELLS"]):
        stop(f"{env['ECO_CHANGED_CELLS']} is missing")
    micron = block.getDbUnitsPerMicron()
    named = open(env["ECO_CHANGED_CELLS"]).read().split()
    for name in named:
        inst = block.findInst(name)
        if inst is None:
            stop(f"changed cell {name} is not in the held DEF")
        box = inst.getBBox()
        areas = [("Metal1", (box.xMin() - micron // 5, box.yMin() - micron // 5,
                             box.xMax() + micron // 5, box.yMax() + micron // 5))]
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            pin = iterm.getBBox()
            margin = 3 * micron // 10
            areas.append(("Metal2", (pin.xMin() - margin, pin.yMin() - margin,
                                     pin.xMax() + margin, pin.yMax() + margin)))
        for layer, area in areas:
            for tx in range(area[0] // tile, area[2] // tile + 1):
                for ty in range(area[1] // tile, area[3] // tile + 1):
                    pin_grid.setdefault((tx, ty), []).append((layer, area))
    print(f"ECO held route: {len(named)} cells named as changed ({env['ECO_CHANGED_CELLS']})", flush=True)


def blocks_new_cell(layer, x1, y1, x2, y2):
    for tx in range(x1 // tile, x2 // tile + 1):
        for ty in range(y1 // tile, y2 // tile + 1):
            for area_layer, (ax1, ay1, ax2, ay2) in pin_grid.get((tx, ty), ()):
                if layer == area_layer and x1 < ax2 and ax1 < x2 and y1 < ay2 and ay1 < y2:
                    return True
    return False


def near_changed(x1, y1, x2, y2):
    for tx in range(x1 // tile, x2 // tile + 1):
        for ty in range(y1 // tile, y2 // tile + 1):
            for ax1, ay1, ax2, ay2 in grid.get((tx, ty), ()):
                if x1 < ax2 and ax1 < x2 and y1 < ay2 and ay1 < y2:
                    return True
    return False


low_layers = {"Metal1", "Metal2"}

# Every net with wires becomes a special net with the same boxes, unless
# it is released
held = 0
boxes = 0
released = []
for net in block.getNets():
    wire = net.getWire()
    if wire is None or net.isSpecial():
        continue
    if net.getName() in wanted:
        stop(f"net {net.getName()} to route has wires")
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                shapes.append(("via", via, item.point.x(), item.point.y(),
                               (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
            else:
                shapes.append(("box", shape.getTechLayer(),
                               shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    for layer, x1, y1, x2, y2 in patches.pop(net.getName(), []):
        shapes.append(("box", block.getTech().findLayer(layer), x1, y1, x2, y2))
    if len(net.getITerms()) + len(net.getBTerms()) >= 2 and (
            (grid and any((shape[1].getBottomLayer().getName() if shape[0] == "via" else shape[1].getName())
                          in low_layers and near_changed(*(shape[4] if shape[0] == "via" else shape[2:6]))
                          for shape in shapes))
            or (pin_grid and any(blocks_new_cell(shape[1].getBottomLayer().getName() if shape[0] == "via" else shape[1].getName(),
                                                 *(shape[4] if shape[0] == "via" else shape[2:6]))
                                 for shape in shapes))):
        odb.dbWire_destroy(wire)
        released.append(net.getName())
        wanted.add(net.getName())
        continue
    odb.dbWire_destroy(wire)
    swire = odb.dbSWire_create(net, "ROUTED")
    for shape in shapes:
        if shape[0] == "via":
            box = odb.dbSBox_create(swire, shape[1], shape[2], shape[3], "NONE")
            if (box.xMin(), box.yMin(), box.xMax(), box.yMax()) != shape[4]:
                stop(f"via of net {net.getName()} at {shape[2]} {shape[3]} does not keep its outline")
        else:
            odb.dbSBox_create(swire, shape[1], *shape[2:], "NONE")
        boxes += 1
    net.setSpecial()
    held += 1
if patches:
    stop(f"patch boxes of nets without wires: {sorted(patches)[:10]}")
print(f"ECO held route: {held} nets held with {boxes} boxes, {patch_count} patches in the DEF; "
      f"{len(released)} nets released ({time.time() - start:.0f} s)", flush=True)
with open(env["ECO_ROUTED_DEF"] + ".released", "w") as out:
    out.write("\n".join(sorted(released)) + "\n")

# The nets left to route must be the wanted ones (nets of one pin aside)
left = set()
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        continue
    if len(net.getITerms()) + len(net.getBTerms()) >= 2:
        left.add(net.getName())
if left != wanted:
    stop(f"nets without wires {sorted(left - wanted)[:10]}, wanted nets missing {sorted(wanted - left)[:10]}")
print(f"ECO held route: routing {len(left)} nets", flush=True)

# Global routes with the flow's layer adjustments first. Those leave room
# for wires that global routing does not see, while here every held wire is
# an obstacle that it does see, so they count the held wires twice: should
# global routing overflow with them, it runs again without them, and with
# congestion allowed, the detailed router's violation count being the judge
design.evalTclString(f"source {env['FASTROUTE_TCL']}")
for entry in env.get("GRT_LAYER_ADJUSTMENTS", "").split():
    layer, adjustment = entry.split(":")
    design.evalTclString(f"set_global_routing_layer_adjustment {layer} {adjustment}")
try:
    design.evalTclString("global_route -verbose")
except Exception as error:
    print(f"ECO held route: global routing with the flow's adjustments failed ({error}); "
          "again without adjustments", flush=True)
    for layer in dbtech_layers(block):
        design.evalTclString(f"set_global_routing_layer_adjustment {layer} 0")
    design.evalTclString("global_route -verbose -allow_congestion")

arguments = [f"-output_drc {env['REPORTS_DIR']}/7_held_route_drc.rpt", "-verbose 1"]
for name, flag in (("dbProcessNode", "-db_process_node"), ("OR_SEED", "-or_seed"), ("OR_K", "-or_k"),
                   ("VIA_IN_PIN_MIN_LAYER", "-via_in_pin_bottom_layer"),
                   ("VIA_IN_PIN_MAX_LAYER", "-via_in_pin_top_layer"),
                   ("DISABLE_VIA_GEN", "-disable_via_gen"), ("REPAIR_PDN_VIA_LAYER", "-repair_pdn_vias"),
                   ("DETAILED_ROUTE_END_ITERATION", "-droute_end_iter")):
    if env.get(name):
        arguments.append(f"{flag} {env[name]}")
design.evalTclString("detailed_route " + " ".join(arguments))

unrouted = [name for name in sorted(wanted) if block.findNet(name).getWire() is None]
if unrouted:
    stop(f"nets left unrouted: {unrouted[:10]}")
violations = design.evalTclString(f"check_antennas -report_file {env['REPORTS_DIR']}/7_held_antennas.log")
if not violations.strip().isdigit():
    stop(f"check_antennas gave no count: {violations!r}")
if int(violations):
    stop(f"{violations} antenna violations on the routed nets")
drc = open(f"{env['REPORTS_DIR']}/7_held_route_drc.rpt").read() if os.path.isfile(
    f"{env['REPORTS_DIR']}/7_held_route_drc.rpt") else ""
if "violation type" in drc:
    stop(f"router violations left ({env['REPORTS_DIR']}/7_held_route_drc.rpt)")

# The routed nets alone, as DEF
scratch = env["ECO_ROUTED_DEF"] + ".all"
design.evalTclString(f"write_def {scratch}")
lines = open(scratch).read().split("\n")
os.remove(scratch)
head = []
for line in lines:
    if re.match(r"(DIEAREA|ROW|TRACKS|GCELLGRID|VIAS|COMPONENTS)\b", line):
        break
    head.append(line)
first = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
entries = []
entry = None
for line in lines[first + 1:]:
    if line.startswith("END NETS"):
        break
    if line.startswith("    - "):
        entry = [line]
        if line.split()[1] in wanted:
            entries.append(entry)
    elif entry is not None:
        entry.append(line)
names = {entry[0].split()[1] for entry in entries}
if names != wanted:
    stop(f"routed nets missing from the DEF: {sorted(wanted - names)[:10]}")
with open(env["ECO_ROUTED_DEF"], "w") as out:
    out.write("\n".join(head + [f"NETS {len(entries)} ;"] + [line for entry in entries for line in entry]
                        + ["END NETS", "END DESIGN", ""]))
print(f"ECO held route: {len(entries)} nets routed and written ({time.time() - start:.0f} s)", flush=True)
