"""Flip-flops, clock gates and cells by unit in two netlists of a level, and the removed flip-flops by group."""

import argparse
import collections
import pathlib
import re
import sys

FLOP = re.compile(r"sg13g2_(s?dfrbp|s?dfrbpq|dfrbpq|sdfrbpq|dllr|dlh|dll)\w*$")
GATE = re.compile(r"sg13g2_\w*lgcp\w*$")


def instances(path):
    text = path.read_text()
    found = re.findall(r"\n\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\(", text)
    if not found:
        sys.exit(f"unit_counts: error: no cells in {path}")
    return [(master, name.lstrip("\\")) for master, name in found]


def unit(name):
    # u_x.… and g_x[i].u_y.… name a unit; generated cells (_123_) name none
    match = re.match(r"((?:g_\w+\[\d+\]\.)?u_\w+)\.", name)
    if match:
        return re.sub(r"\[\d+\]", "[*]", match.group(1))
    return "(level)"


def group(name):
    # Register name without its bit indices and cell suffix
    base = re.sub(r"\$_[A-Z0-9_]+$", "", name)
    return re.sub(r"\[\d+\]", "[*]", base)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", type=pathlib.Path, required=True)
    parser.add_argument("--after", type=pathlib.Path, required=True)
    parser.add_argument("--title", required=True)
    args = parser.parse_args()

    counts = {}
    names = {}
    for side, path in (("before", args.before), ("after", args.after)):
        table = collections.defaultdict(lambda: [0, 0])
        flops = set()
        for master, name in instances(path):
            if FLOP.match(master):
                table[unit(name)][0] += 1
                flops.add(re.sub(r"\$_[A-Z0-9_]+$", "", name))
            elif GATE.match(master):
                table[unit(name)][1] += 1
        counts[side] = table
        names[side] = flops

    print(f"{args.title}: flip-flops and clock gates by unit, before and after")
    print(f"{'unit':28} {'flops before':>12} {'after':>7} {'gates before':>12} {'after':>6}")
    total = [0, 0, 0, 0]
    for name in sorted(set(counts["before"]) | set(counts["after"])):
        before = counts["before"].get(name, [0, 0])
        after = counts["after"].get(name, [0, 0])
        print(f"{name:28} {before[0]:12} {after[0]:7} {before[1]:12} {after[1]:6}")
        for index, value in enumerate(before + after):
            total[index] += value
    print(f"{'total':28} {total[0]:12} {total[2]:7} {total[1]:12} {total[3]:6}")

    removed = collections.Counter(group(name) for name in names["before"] - names["after"])
    added = collections.Counter(group(name) for name in names["after"] - names["before"])
    print(f"{args.title}: flip-flops removed, by register")
    for name, count in sorted(removed.items()):
        print(f"  {count:5}  {name}")
    if added:
        print(f"{args.title}: flip-flops added, by register")
        for name, count in sorted(added.items()):
            print(f"  {count:5}  {name}")


if __name__ == "__main__":
    main()
