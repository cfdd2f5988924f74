"""Put the routed entries of listed nets from a scratch DEF in place of their entries in the layout's DEF."""

import argparse
import re
import sys


def net_entries(text):
    nets = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.MULTILINE | re.DOTALL)
    if not nets:
        raise ValueError("no NETS section")
    entries = [entry + ";\n" for entry in re.split(r";\n", nets.group(2)) if entry.strip().startswith("- ")]
    if len(entries) != int(nets.group(1)):
        raise ValueError(f"NETS gives {nets.group(1)} nets, {len(entries)} read")
    return nets, entries


def pin_count(entry):
    return len(re.findall(r"\( \S+ \S+ \)", entry.split("+")[0]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--scratch", required=True, help="DEF of the scratch routing")
    parser.add_argument("--layout", required=True, help="DEF of the layout, listed nets as they were connected")
    parser.add_argument("--nets", required=True, help="the nets that were routed, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = set()
    for line in open(args.nets):
        if line.strip() and not line.startswith("#"):
            names.add(line.split()[0])
    if not names:
        print(f"route-splice: FAIL: no nets in {args.nets}")
        return 1
    _, scratch_entries = net_entries(open(args.scratch).read())
    routed = {entry.split()[1]: entry for entry in scratch_entries if entry.split()[1] in names}
    missing = sorted(names - set(routed))
    unrouted = sorted(name for name, entry in routed.items() if pin_count(entry) > 1 and "+ ROUTED" not in entry)
    if missing or unrouted:
        print(f"route-splice: FAIL: missing {' '.join(missing[:10])}; unrouted {' '.join(unrouted[:10])}")
        return 1

    text = open(args.layout).read()
    nets, entries = net_entries(text)
    replaced = 0
    for index, entry in enumerate(entries):
        name = entry.split()[1]
        if name in routed:
            if re.sub(r"\s+", " ", entry.split("+")[0]) != re.sub(r"\s+", " ", routed[name].split("+")[0]):
                print(f"route-splice: FAIL: {name} is connected differently in the two DEFs")
                return 1
            entries[index] = routed.pop(name)
            replaced += 1
    if routed:
        print(f"route-splice: FAIL: nets missing from the layout DEF: {' '.join(sorted(routed)[:10])}")
        return 1
    with open(args.out, "w") as stream:
        stream.write(text[:nets.start(2)] + "".join(entries) + text[nets.end(2):])
    print(f"route-splice: {replaced} nets spliced into {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
