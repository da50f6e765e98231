# ============================================================================
# eco_held_merge.py : put the routed nets back into the held database
# ============================================================================

# Reads the held database and the DEF of the nets that eco_held_route.py
# routed, and writes each net's routing into the database as the DEF reader
# would (one path for each ROUTED or NEW part, its points, vias and patch
# boxes), since read_def -incremental leaves nets' wiring out. It then writes
# the database as DEF again and stops with an error unless each routed net
# reads there exactly as in its input, and unless the rest of that DEF is
# the held database's own DEF with only those nets' wiring added.
#
# Run as: openroad -python -no_init -exit eco_held_merge.py, with
#   ECO_HELD_ODB     the held database (the routed nets without wires)
#   ECO_HELD_DEF     the same database as DEF
#   ECO_ROUTED_DEF   the routed nets alone, as DEF
#   ECO_MERGED_ODB   output: the routed database

import os
import re
import sys

import odb
from openroad import Design, Tech


def stop(message):
    print(f"ECO HELD MERGE FAIL: {message}", flush=True)
    sys.exit(1)


env = os.environ
for name in ("ECO_HELD_ODB", "ECO_HELD_DEF", "ECO_ROUTED_DEF", "ECO_MERGED_ODB"):
    if not env.get(name):
        stop(f"{name} is not set")

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_held_def  # noqa: E402
from eco_held_def import net_entries  # noqa: E402

tech = Tech()
design = Design(tech)
design.readDb(env["ECO_HELD_ODB"])
block = design.getBlock()
dbtech = block.getTech()


routed = net_entries(open(env["ECO_ROUTED_DEF"]).read())
held_text = open(env["ECO_HELD_DEF"]).read()
# Held nets that the routing session released and routed again
released_file = env["ECO_ROUTED_DEF"] + ".released"
if not os.path.isfile(released_file):
    stop(f"{released_file} is missing")
released = set(open(released_file).read().split())
if not released <= set(routed):
    stop(f"released nets not routed: {sorted(released - set(routed))[:10]}")

# ECO_WIRES_DEF, when set, is the round's input DEF: the held nets whose
# wiring the extraction rewrote take it back from there, as the scratch
# routing session did (eco_held_def.py)
restored = {}
if env.get("ECO_WIRES_DEF"):
    held_text, taken, lost = eco_held_def.restore(held_text, open(env["ECO_WIRES_DEF"]).read(), set(routed))
    if lost:
        stop(f"{len(lost)} held nets would lose their patches: {lost[:10]}")
    entries = net_entries(held_text)
    restored = {name: entries[name] for name in taken}
    print(f"ECO held merge: {len(restored)} held nets take their wiring from {env['ECO_WIRES_DEF']}", flush=True)

tokens = re.compile(r"\(|\)|[^\s()]+")
for name, entry in list(routed.items()) + list(restored.items()):
    net = block.findNet(name)
    if net is None:
        stop(f"no net {name} in the held database")
    if name in restored or (name in released and net.getWire() is not None):
        odb.dbWire_destroy(net.getWire())
    elif net.getWire() is not None:
        stop(f"net {name} has wires in the held database")
    if "+ ROUTED" not in entry:
        stop(f"net {name} has no routing")
    route = entry[entry.index("+ ROUTED") + len("+ ROUTED"):].rstrip().rstrip(";")
    if "+" in route:
        stop(f"net {name}: a net attribute after its routing is not read here")
    # A net with a non-default rule takes the rule's width on each part,
    # except on a part marked TAPER, which takes the layer's own
    rule = net.getNonDefaultRule()
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for part in re.split(r"\bNEW\b", route):
        words = tokens.findall(part)
        layer = dbtech.findLayer(words[0])
        if layer is None:
            stop(f"net {name}: unknown layer {words[0]}")
        taper = words[1] == "TAPER"
        if words[1] == "TAPERRULE":
            stop(f"net {name}: TAPERRULE is not read here")
        if rule is not None and not taper:
            layer_rule = rule.getLayerRule(layer)
            if layer_rule is None:
                stop(f"net {name}: rule {rule.getName()} has no {layer.getName()}")
            encoder.newPath(layer, "ROUTED", layer_rule)
        else:
            encoder.newPath(layer, "ROUTED")
        x = y = None
        i = 2 if taper else 1
        while i < len(words):
            word = words[i]
            if word == "(":
                end = words.index(")", i)
                values = words[i + 1:end]
                x = x if values[0] == "*" else int(values[0])
                y = y if values[1] == "*" else int(values[1])
                if len(values) == 2:
                    encoder.addPoint(x, y)
                elif len(values) == 3:
                    encoder.addPoint(x, y, int(values[2]))
                else:
                    stop(f"net {name}: point {values} not read")
                i = end + 1
            elif word == "RECT":
                end = words.index(")", i)
                encoder.addRect(*[int(v) for v in words[i + 2:end]])
                i = end + 1
            else:
                via = dbtech.findVia(word)
                if via is not None:
                    encoder.addTechVia(via)
                elif block.findVia(word) is not None:
                    encoder.addVia(block.findVia(word))
                else:
                    stop(f"net {name}: {word} is neither a via nor read here")
                i += 1
    encoder.end()

# The database as DEF again: the routed nets as in their input, the rest as
# in the held database's DEF
check = env["ECO_MERGED_ODB"] + ".def"
design.evalTclString(f"write_def {check}")
merged_text = open(check).read()
os.remove(check)
merged = net_entries(merged_text)
for name, entry in list(routed.items()) + list(restored.items()):
    if merged.get(name, "").strip() != entry.strip():
        stop(f"net {name} reads differently once written back")
held = net_entries(held_text)
if set(held) != set(merged):
    stop("the nets of the merged database differ from the held database's")
for name in held:
    if name not in routed and held[name] != merged[name]:
        stop(f"net {name}, not routed here, differs from the held database")
outside = lambda text: text[:text.index("\nNETS ")] + text[text.index("\nEND NETS"):]
if outside(held_text) != outside(merged_text):
    stop("the merged database differs from the held database outside its nets")
design.writeDb(env["ECO_MERGED_ODB"])
print(f"ECO held merge: {len(routed)} routed nets and {len(restored)} held nets written back; "
      "the rest is the held database's", flush=True)
