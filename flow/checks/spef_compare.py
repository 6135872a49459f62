#!/usr/bin/env python3
"""Total R and C of the longest routed nets in two extractions of one layout, and their slacks."""

import argparse
import re
import sys
from collections import defaultdict

UNITS = {"PF": 1.0, "FF": 1e-3, "NF": 1e3, "OHM": 1.0, "KOHM": 1e3}
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
RECT = re.compile(r"RECT\s*\([^)]*\)")


class Failure(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_spef(path, wanted=None):
    """Each net's total capacitance (pF) and resistors (ohms), by net name."""
    nets = {}
    names = {}
    c_unit = r_unit = None
    net = None
    section = None

    def node(word):
        base, _, rest = word.partition(":")
        return plain(names.get(base, base) + (":" + rest if rest else ""))

    with open(path, errors="replace") as spef:
        for number, line in enumerate(spef, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            key = words[0]

            # Header and name map
            if key in ("*C_UNIT", "*R_UNIT"):
                if words[2].upper() not in UNITS:
                    raise Failure(f"{path}:{number}: unit {words[2]} not known")
                value = float(words[1]) * UNITS[words[2].upper()]
                c_unit, r_unit = (value, r_unit) if key == "*C_UNIT" else (c_unit, value)
            elif key == "*NAME_MAP":
                section = "map"
            elif section == "map" and re.fullmatch(r"\*\d+", key):
                names[key] = words[1]
            elif key == "*PORTS":
                section = "ports"

            # Nets
            elif key == "*D_NET":
                if c_unit is None or r_unit is None:
                    raise Failure(f"{path}:{number}: a net comes before *C_UNIT and *R_UNIT")
                name = plain(names.get(words[1], words[1]))
                net = None
                if wanted is None or name in wanted:
                    net = {"c": float(words[2]) * c_unit, "ground": 0.0, "coupling": 0.0, "res": []}
                    nets[name] = net
                section = "net"
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*END":
                net = None
                section = None
            elif section in ("map", "ports", "*CONN") or net is None:
                continue
            elif section == "*CAP" and len(words) == 3:
                net["ground"] += float(words[2]) * c_unit
            elif section == "*CAP" and len(words) == 4:
                net["coupling"] += float(words[3]) * c_unit
            elif section == "*RES" and len(words) == 4:
                net["res"].append((node(words[1]), node(words[2]), float(words[3]) * r_unit))
            else:
                raise Failure(f"{path}:{number}: unparsed line: {line.strip()}")
    if not nets:
        raise Failure(f"{path}: no net read")
    return nets


def read_def_wires(path):
    """Each signal net's routed length (um) by layer and its vias by name."""
    nets = {}
    scale = None
    inside = False
    net = None
    with open(path, errors="replace") as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                scale = float(words[3])
            elif words[0] == "NETS":
                inside = True
            elif words[0] == "END" and words[1:2] == ["NETS"]:
                break
            elif not inside:
                continue
            elif words[0] == "-":
                net = {"length": defaultdict(float), "vias": defaultdict(int)}
                nets[plain(words[1])] = net
            elif net is not None and (words[0] == "NEW" or words[0] == "+" and words[1] in ("ROUTED", "FIXED", "COVER")):
                layer = words[1] if words[0] == "NEW" else words[2]
                body = line.split(layer, 1)[1]
                points = []
                for x, y in POINT.findall(body):
                    last = points[-1] if points else (None, None)
                    points.append((last[0] if x == "*" else float(x), last[1] if y == "*" else float(y)))
                for (x0, y0), (x1, y1) in zip(points, points[1:]):
                    net["length"][layer] += (abs(x1 - x0) + abs(y1 - y0)) / scale

                # What is left after the points and patches is a via's name
                tail = RECT.sub(" ", POINT.sub(" ", body)).replace(";", " ").split()
                tail = [word for word in tail if word not in ("TAPER", "VIRTUAL")]
                if tail and tail[0] not in ("TAPERRULE", "STYLE", "MASK") and not tail[0].startswith("+"):
                    net["vias"][tail[0]] += 1
    if scale is None or not nets:
        raise Failure(f"{path}: no UNITS or no routed nets")
    return nets


def read_slacks(path):
    """Setup slack (ns) and startpoint by endpoint, from spef_slack.tcl's table."""
    slacks = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise Failure(f"{path}:{number}: unparsed line: {line.strip()}")
            slacks[fields[1]] = (float(fields[0]), fields[2])
    if not slacks:
        raise Failure(f"{path}: no endpoint")
    return slacks


def read_reported(path):
    """Setup slack by endpoint in a sign-off timing run's sta.tsv."""
    slacks = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[:2] == ["slack", "max"] and len(fields) == 7:
                slacks[fields[5]] = float(fields[4])
    if not slacks:
        raise Failure(f"{path}: no setup slack")
    return slacks


def resistance(net):
    return sum(value for _, _, value in net["res"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF of the layout")
    parser.add_argument("--flow", required=True, help="the flow's SPEF")
    parser.add_argument("--signoff", required=True, help="sign-off's SPEF of the same layout")
    parser.add_argument("--count", type=int, default=20, help="nets and endpoints listed")
    parser.add_argument("--net", action="append", default=[], help="also list this net's resistors")
    parser.add_argument("--tolerance", type=float, default=5.0, help="percent within which R and C agree")
    parser.add_argument("--slacks", nargs=2, metavar=("FLOW", "SIGNOFF"),
                        help="spef_slack.tcl tables of the same session on each SPEF")
    parser.add_argument("--reported", help="sign-off timing run's sta.tsv, for its own slack at each endpoint")
    args = parser.parse_args()

    try:
        wires = read_def_wires(args.layout)
        longest = sorted(wires, key=lambda name: -sum(wires[name]["length"].values()))[:args.count]
        wanted = set(longest) | set(args.net)
        flow = read_spef(args.flow, wanted)
        signoff = read_spef(args.signoff, wanted)
        slacks = [read_slacks(path) for path in args.slacks] if args.slacks else None
        reported = read_reported(args.reported) if args.reported else None
    except (Failure, OSError, ValueError) as error:
        print(f"spef_compare: error: {error}")
        return 1
    missing = 0
    apart = 0

    # Longest nets
    print(f"{'net':40} {'um':>7} {'vias':>4} {'R flow':>8} {'R sign-off':>10} {'ratio':>6}"
          f" {'C flow pF':>9} {'C sign-off':>10} {'ratio':>6}")
    for name in longest:
        length = sum(wires[name]["length"].values())
        vias = sum(wires[name]["vias"].values())
        if name not in flow or name not in signoff:
            print(f"{name:40} {length:7.1f} {vias:4d}  missing from {'the flow' if name not in flow else 'sign-off'}")
            missing += 1
            continue
        r_flow, r_signoff = resistance(flow[name]), resistance(signoff[name])
        c_flow, c_signoff = flow[name]["c"], signoff[name]["c"]
        r_ratio = r_flow / r_signoff
        c_ratio = c_flow / c_signoff
        if max(abs(r_ratio - 1), abs(c_ratio - 1)) * 100 > args.tolerance:
            apart += 1
        print(f"{name:40} {length:7.1f} {vias:4d} {r_flow:8.1f} {r_signoff:10.1f} {r_ratio:6.3f}"
              f" {c_flow:9.4f} {c_signoff:10.4f} {c_ratio:6.3f}")
    print(f"{len(longest)} nets, {apart} apart by more than {args.tolerance:g}% in R or C")

    # Resistors of the nets asked for
    for name in args.net:
        if name not in wires:
            print(f"\nnet {name}: not in {args.layout}")
            missing += 1
            continue
        print(f"\nnet {name}")
        print("  routed um: " + " ".join(f"{layer} {length:.1f}" for layer, length in sorted(wires[name]["length"].items())))
        print("  vias: " + " ".join(f"{via} {count}" for via, count in sorted(wires[name]["vias"].items())))
        for label, spef in (("flow", flow), ("sign-off", signoff)):
            if name not in spef:
                print(f"  {label}: missing")
                missing += 1
                continue
            net = spef[name]
            print(f"  {label}: {len(net['res'])} resistors, {resistance(net):.1f} ohms, C {net['c']:.4f} pF"
                  f" (ground {net['ground']:.4f}, coupling {net['coupling']:.4f})")
            for first, second, value in net["res"]:
                print(f"    {label:8} {first:44} {second:44} {value:9.4f}")

    # Worst setup endpoints of the session on sign-off's SPEF, in both sessions
    if slacks:
        flow_slacks, signoff_slacks = slacks
        worst = sorted(signoff_slacks, key=lambda end: signoff_slacks[end][0])[:args.count]
        header = f"\n{'endpoint':50} {'flow ns':>8} {'sign-off ns':>11} {'flow - sign-off':>15}"
        print(header + (f" {'sign-off run':>12}" if reported else ""))
        for end in worst:
            if end not in flow_slacks:
                print(f"{end:50} {'missing':>8} {signoff_slacks[end][0]:11.4f}")
                missing += 1
                continue
            line = f"{end:50} {flow_slacks[end][0]:8.4f} {signoff_slacks[end][0]:11.4f}" \
                   f" {flow_slacks[end][0] - signoff_slacks[end][0]:+15.4f}"
            if reported:
                line += f" {reported[end]:12.4f}" if end in reported else f" {'missing':>12}"
                missing += end not in reported
            print(line)
        common = [end for end in signoff_slacks if end in flow_slacks]
        shifts = sorted(flow_slacks[end][0] - signoff_slacks[end][0] for end in common)
        print(f"{len(common)} endpoints in both tables, flow - sign-off from {shifts[0]:+.4f} to {shifts[-1]:+.4f} ns,"
              f" mean {sum(shifts) / len(shifts):+.4f} ns")

    print(f"{missing} missing")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
