"""What a metal-only change altered: mask layers, spare cells taken and nets, from the DEFs before and after."""

import argparse
import re
import sys

from route_splice import net_entries

VIA_LAYERS = {"VIA12": "V1", "VIA23": "V2", "VIA34": "V3", "VIA45": "V4", "VIA56": "V5", "VIA67": "V6",
              "VIA78": "V7", "VIA89": "V8"}


def components(text):
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not section:
        raise ValueError("no COMPONENTS section")
    return sorted(re.sub(r"\s+", " ", entry.strip()) for entry in section.group(1).split(";") if entry.strip())


def shapes_by_layer(entry):
    """Segments of a net's routing, keyed by the mask layer they are drawn on."""
    shapes = {}
    routing = entry.split("+ ROUTED", 1)
    if len(routing) < 2:
        return shapes
    for segment in re.split(r"\bNEW\b", routing[1]):
        words = segment.split()
        if not words:
            continue
        layer = words[0]
        text = " ".join(words)
        shapes.setdefault(layer, set()).add(text)
        for via in re.findall(r"\b(VIA\d\d)\w*", segment):
            shapes.setdefault(VIA_LAYERS.get(via[:5], via), set()).add(text)
    return shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the base")
    parser.add_argument("--final", required=True, help="DEF after the change")
    parser.add_argument("--assignment", required=True, help="spare assignment of the change")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start_text = open(args.start).read()
    final_text = open(args.final).read()
    if components(start_text) != components(final_text):
        print("metal-change: FAIL: the cells differ, so the change is not in metal alone")
        return 1
    _, start_entries = net_entries(start_text)
    _, final_entries = net_entries(final_text)
    start_nets = {entry.split()[1]: entry for entry in start_entries}
    final_nets = {entry.split()[1]: entry for entry in final_entries}

    changed = sorted(name for name in set(start_nets) | set(final_nets)
                     if start_nets.get(name) != final_nets.get(name))
    layers = set()
    for name in changed:
        before = shapes_by_layer(start_nets.get(name, ""))
        after = shapes_by_layer(final_nets.get(name, ""))
        for layer in set(before) | set(after):
            if before.get(layer, set()) != after.get(layer, set()):
                layers.add(layer)
    start_special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", start_text, re.MULTILINE | re.DOTALL).group(0)
    final_special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", final_text, re.MULTILINE | re.DOTALL).group(0)
    if start_special != final_special:
        print("metal-change: FAIL: the supply wiring differs")
        return 1

    spares = []
    for line in open(args.assignment):
        words = line.split()
        if words and words[0] == "spare":
            spares.append((words[3], words[2], words[1], words[4]))
    if not spares:
        print(f"metal-change: FAIL: no spare taken in {args.assignment}")
        return 1

    order = {f"M{level}": 2 * level for level in range(1, 10)} | {f"V{level}": 2 * level + 1 for level in range(1, 9)}
    with open(args.out, "w") as stream:
        stream.write(f"# Metal change from {args.start} to {args.final}, written by scripts/metal_change.py\n")
        stream.write("layers " + " ".join(sorted(layers, key=lambda layer: order.get(layer, 99))) + "\n")
        for spare, master, cell, group in spares:
            stream.write(f"spare {spare} {master} group {group} takes {cell}\n")
        for name in changed:
            state = "new" if name not in start_nets else ("removed" if name not in final_nets else "changed")
            stream.write(f"net {name} {state}\n")
    print(f"metal-change: {len(spares)} spares taken, {len(changed)} nets changed, mask layers "
          f"{' '.join(sorted(layers, key=lambda layer: order.get(layer, 99)))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
