#!/usr/bin/env python3
"""Power of one sign-off run by kind and by unit, with the activity behind it."""

import argparse
import collections
import json
import os
import re
import sys

CLOCK_HZ = 125e6

# Units of each level, by the first part of an instance name
TOP_UNITS = [
    (r"u_smp_capture\.", "sample capture"),
    (r"u_smp_fifo\.", "sample FIFO"),
    (r"u_smp_writer\.", "sample writer"),
    (r"u_bank\d\.", "sample banks"),
    (r"u_xbar\.(rotation|active|pair|pairs_left|bank_read|bank_read_addr|tag_\w+)\b", "crossbar read control"),
    (r"u_xbar\.bank_out\b", "crossbar bank output registers"),
    (r"u_xbar\.(eng_smp_data|eng_smp_valid)\b", "crossbar engine registers"),
    (r"u_xbar\.(eng_cmd_\w+|cmd_ready|g_command\[\d\]\.\w+)\b", "crossbar command band"),
    (r"u_xbar\.(pk_\w+|eng_pk_ready|g_survivor\[\d\]\.\w+)\b", "crossbar survivor band"),
    (r"u_xbar\.", "crossbar other"),
    (r"u_mask_unit\.", "mask unit"),
    (r"u_scheduler\.", "scheduler"),
    (r"u_set_table\.", "scheduler"),
    (r"u_peak_sort\.", "peak sorter and result list"),
    (r"u_result_list\.", "peak sorter and result list"),
    (r"u_res_stream\.", "result stream"),
    (r"u_axi_slave\.", "AXI slave and register file"),
    (r"u_regfile\.", "AXI slave and register file"),
    (r"u_\w+_sync\.", "reset and clear synchronizers"),
    (r"(input|output)\d+$", "port buffers"),
]

ENGINE_UNITS = [
    (r"g_lane\[\d+\]\.", "lanes"),
    (r"g_group\[\d+\]\.", "lanes"),
    (r"u_pn_gen\.", "PN generator and group copies"),
    (r"group_\w+", "PN generator and group copies"),
    (r"u_delay_line\.", "delay line"),
    (r"u_energy_bank\d\.", "energy stage and banks"),
    (r"u_energy\.", "energy stage and banks"),
    (r"(stream|command|take|pass|pair|permit|cmd)_?\w*", "port and pass registers"),
    (r"u_reset_sync\.", "reset and clear synchronizers"),
    (r"(input|output)\d+$", "port buffers"),
]

SEQUENTIAL = re.compile(r"sg13g2_(s?dfr|s?dfx|sdfb|dll|dlh|sdfrbp|dfrbp)")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp")
MACRO = re.compile(r"^RM_IHPSG13_")
INSTANCE_PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def fail(message):
    print(f"power breakdown: FAIL, {message}")
    sys.exit(1)


def read_instances(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path} has an unknown header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number} is not six fields")
            name, cell = fields[0], fields[1]
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                fail(f"{path}:{number} has a value that is not a number")
            rows[name] = (cell, internal + switching, leakage, total)
    if not rows:
        fail(f"{path} lists no instance")
    return rows


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            if line.startswith("foreach "):
                break
            found = pattern.match(line.strip())
            if not found:
                fail(f"{path}:{number} is not an activity line")
            activity[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
    if not activity:
        fail(f"{path} sets no activity")
    return activity


def read_def_nets(path):
    """Clock nets and the instances on each net, from the NETS section."""
    clock_instances = set()
    neighbours = collections.defaultdict(set)
    with open(path) as text:
        inside = False
        statement = []
        for line in text:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            net = "".join(statement)
            statement = []
            head = net.split("+", 1)[0]
            instances = [inst.replace("\\", "") for inst, pin in INSTANCE_PIN.findall(head) if inst != "PIN"]
            if "USE CLOCK" in net:
                clock_instances.update(instances)
            elif len(instances) <= 64:
                for inst in instances:
                    neighbours[inst].update(instances)
    if not inside:
        fail(f"{path} has no NETS section")
    return clock_instances, neighbours


def unit_of(name, units):
    for pattern, unit in units:
        if re.match(pattern, name):
            return unit
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["engine", "top"], required=True)
    parser.add_argument("--run", required=True, help="sign-off output folder")
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    try:
        report = json.load(open(f"{args.run}/report.json"))
    except (OSError, ValueError) as error:
        fail(f"the sign-off report can't be read ({error})")
    figures = report.get("figures", {})
    for key in ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                "macro_power_mw", "leakage_power_mw", "workload_ns", "period_ns"]:
        if key not in figures:
            fail(f"the sign-off report has no {key}")
    for path in [f"{args.run}/power/instances.tsv", f"{args.run}/activity/activity.tcl", args.def_file]:
        if not os.path.isfile(path):
            fail(f"{path} does not exist")
    rows = read_instances(f"{args.run}/power/instances.tsv")
    activity = read_activity(f"{args.run}/activity/activity.tcl")
    clock_instances, neighbours = read_def_nets(args.def_file)
    units = TOP_UNITS if args.level == "top" else ENGINE_UNITS

    # Kind of each instance
    kinds = collections.defaultdict(float)
    leakage = 0.0
    kind_of = {}
    for name, (cell, dynamic, leak, total) in rows.items():
        if MACRO.match(cell):
            kind = "SRAM macros"
        elif CLOCK_GATE.match(cell) or (name in clock_instances and not SEQUENTIAL.match(cell)):
            kind = "clock network"
        elif SEQUENTIAL.match(cell):
            kind = "sequential"
        else:
            kind = "combinational"
        kind_of[name] = kind
        kinds[kind] += dynamic
        leakage += leak

    # Unit of each instance; unnamed and repair cells take the unit that most
    # of their neighbours on small nets have, in a few rounds
    unit = {}
    for name in rows:
        if kind_of[name] == "clock network":
            unit[name] = "clock tree"
        else:
            unit[name] = unit_of(name, units)
    for _ in range(6):
        changed = 0
        for name in rows:
            if unit[name] is not None:
                continue
            votes = collections.Counter(unit[other] for other in sorted(neighbours.get(name, ()))
                                        if other in unit and unit[other] not in (None, "clock tree"))
            if votes:
                unit[name] = max(sorted(votes), key=lambda label: votes[label])
                changed += 1
        if not changed:
            break
    unit_power = collections.defaultdict(float)
    unit_cells = collections.Counter()
    unit_flops = collections.Counter()
    for name, (cell, dynamic, leak, total) in rows.items():
        if cell.startswith("sg13g2_fill") or cell.startswith("sg13g2_decap"):
            continue
        label = unit[name] or "unattributed"
        unit_power[label] += total
        unit_cells[label] += 1
        unit_flops[label] += kind_of[name] == "sequential"

    sign_off_total = figures["power_mw"]
    listed = sum(total for _, _, _, total in rows.values()) * 1e3
    blocks = sign_off_total - listed
    print(f"power breakdown, {args.level}, sign-off run {args.run}")
    print(f"workload window {figures['workload_ns']:.0f} ns, {figures['workload_ns'] / figures['period_ns']:.0f} core cycles")
    print(f"sign-off power_mw {sign_off_total:.3f}, instances listed {listed:.3f}, "
          f"hardened blocks {blocks:.3f}")
    print()

    print("by kind                          mW   sign-off mW")
    sign_off_kind = {
        "clock network": figures["clock_power_mw"],
        "sequential": figures["sequential_power_mw"],
        "combinational": figures["combinational_power_mw"],
        "SRAM macros": figures["macro_power_mw"] - blocks,
    }
    for kind in ["clock network", "sequential", "combinational", "SRAM macros"]:
        print(f"  {kind:26s} {kinds[kind] * 1e3:9.3f} {sign_off_kind[kind]:9.3f}")
    print(f"  {'leakage':26s} {leakage * 1e3:9.3f} {figures['leakage_power_mw']:9.3f}")
    if blocks > 0.001:
        print(f"  {'hardened blocks':26s} {blocks:9.3f}")
    own = sum(kinds.values()) * 1e3 + leakage * 1e3 + blocks
    print(f"  {'total':26s} {own:9.3f} {sign_off_total:9.3f}  ({(own / sign_off_total - 1) * 100:+.2f}%)")
    print()
    for kind, figure in sign_off_kind.items():
        if abs(kinds[kind] * 1e3 - figure) > max(0.05, 0.01 * abs(figure)):
            fail(f"{kind} gives {kinds[kind] * 1e3:.3f} mW against sign-off's {figure:.3f} mW")

    print("by unit                               cells  flops       mW")
    for label, power in sorted(unit_power.items(), key=lambda item: -item[1]):
        print(f"  {label:34s} {unit_cells[label]:6d} {unit_flops[label]:6d} {power * 1e3:8.3f}")
    print()

    # Activity: banks and engines
    if args.level == "top":
        print("sample banks: share of cycles read (port B enable high)")
        for bank in range(8):
            key = f"u_bank{bank}.u_macro.B_MEN"
            if key not in activity:
                fail(f"no activity for {key}")
            print(f"  bank {bank}: {activity[key][1] * 100:6.2f}%")
        print("engines: share of cycles with a sample word taken (smp_valid), command and survivor valid")
        for engine in range(4):
            shares = []
            for pin in ["smp_valid", "cmd_valid", "cmd_ready", "pk_valid"]:
                key = f"u_engine{engine}.{pin}"
                if key not in activity:
                    fail(f"no activity for {key}")
                shares.append(activity[key][1] * 100)
            print(f"  engine {engine}: smp_valid {shares[0]:6.2f}%  cmd_valid {shares[1]:5.2f}%  "
                  f"cmd_ready {shares[2]:5.2f}%  pk_valid {shares[3]:5.2f}%")
        print()

    # Registers clocked on most cycles whose value changes on few
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, (cell, dynamic, leak, total) in rows.items():
        if kind_of[name] != "sequential":
            continue
        clock = activity.get(f"{name}.CLK")
        output = activity.get(f"{name}.Q")
        if clock is None or output is None:
            fail(f"no clock or output activity for {name}")
        register = re.sub(r"(\[\d+\])+", "", name.split("$")[0])
        group = groups[register]
        group[0] += 1
        group[1] += total
        group[2] += clock[0] / 2 / CLOCK_HZ
        group[3] += output[0] / CLOCK_HZ
    print("registers clocked on over 90% of cycles whose bits change on under 5% of them")
    print("  register                                     bits  clocked  changes       mW")
    idle_power = 0.0
    idle_bits = 0
    for register, (bits, power, clocked, changes) in sorted(groups.items(), key=lambda item: -item[1][1]):
        if clocked / bits > 0.9 and changes / bits < 0.05:
            idle_power += power
            idle_bits += bits
            if power * 1e3 >= 0.1:
                print(f"  {register:44s} {bits:5d} {clocked / bits * 100:7.1f}% {changes / bits * 100:7.2f}% "
                      f"{power * 1e3:8.3f}")
    print(f"  all such registers: {idle_bits} bits, {idle_power * 1e3:.3f} mW")


if __name__ == "__main__":
    main()
