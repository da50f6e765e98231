# ============================================================================
# eco_held_def.py : DEF text functions of the held routing (ECO stage)
# ============================================================================

# extract_parasitics rewrites every wire of the database in its own order
# and drops the router's patch boxes (RECT) as it does: 110,959 patches on
# top-eco-6b before the extraction, none after it. A round of the ECO stage
# extracts before it repairs, so the database that it writes for the held
# routing has lost its patches. The round's input DEF (6_final.def of the
# round before, written by the flow's final stage) still has them: each held
# net whose pins read as in that DEF takes its wiring from there, in the
# scratch routing session and in the database that the merge writes.

import re


def net_entries(text):
    """NETS entries of a DEF as {name: entry text}, in their order"""
    start = text.index("\nNETS ")
    body = text[text.index("\n", start + 1) + 1:text.index("\nEND NETS")]
    entries = {}
    for entry in re.split(r"\n(?=    - )", body):
        entries[entry.split()[1]] = entry
    return entries


def pins_of(entry):
    """The connection part of a NETS entry, up to its first attribute"""
    head = entry.split("+", 1)[0]
    return " ".join(head.split())


def restore(held_text, wires_text, skip):
    """The held DEF with each routed net that is not in skip, and whose
    pins read the same in wires_text, taking its entry from wires_text.
    Returns the new text, the names of the nets that took it, and the
    names of routed nets that keep an entry without patches where
    wires_text has patches for them (the caller stops on those)."""
    held = net_entries(held_text)
    wires = net_entries(wires_text)
    taken = []
    lost = []
    for name, entry in held.items():
        if name in skip or name not in wires or "+ ROUTED" not in entry:
            continue
        if pins_of(wires[name]) != pins_of(entry) or "+ ROUTED" not in wires[name]:
            if " RECT " in wires[name] and " RECT " not in entry:
                lost.append(name)
            continue
        if wires[name] != entry:
            held[name] = wires[name]
            taken.append(name)
    start = held_text.index("\nNETS ")
    head = held_text[:held_text.index("\n", start + 1) + 1]
    tail = held_text[held_text.index("\nEND NETS"):]
    return head + "\n".join(held.values()) + tail, taken, lost
