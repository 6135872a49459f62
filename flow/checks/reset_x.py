#!/usr/bin/env python3
"""Control outputs of a netlist known after reset, from an all-X start."""

import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

# Clocks (period, first rising edge) and resets (active low, minimum length)
# of each level. The minimum lengths are those of the interface document,
# section Resets. The engine's rst_n is the top's core reset, so it takes
# the core reset's minimum.
LEVELS = {
    "engine": {
        "top": "srch_engine",
        "clocks": {"clk": (8.0, 4.0)},
        "resets": {"rst_n": 407.0},
    },
    "top": {
        "top": "srch_top",
        # axi_clk is core_clk divided by two, rising edges aligned
        "clocks": {"core_clk": (8.0, 4.0), "axi_clk": (16.0, 4.0), "smp_clk": (101.725, 50.0)},
        "resets": {"core_rst_n": 407.0, "axi_rst_n": 64.0, "smp_rst_n": 407.0},
    },
}
CONTROL = re.compile(r"(valid|ready|resp|_end|_en|enable)$")
CHECK_NS = 2000.0


def read_ports(path, module):
    text = Path(path).read_text(errors="replace")
    start = re.search(rf"^\s*module\s+{module}\b", text, re.M)
    if not start:
        raise ValueError(f"{path} has no module {module}")
    end = text.index("endmodule", start.end())
    ports = {}
    for match in re.finditer(r"^\s*(input|output)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([\w\\$.\[\]]+)\s*;",
                             text[start.end():end], re.M):
        width = abs(int(match.group(3)) - int(match.group(4))) + 1 if match.group(2) else 1
        ports[match.group(5)] = (match.group(1), width)
    if not ports:
        raise ValueError(f"no port declarations found in {module} of {path}")
    return ports


def input_value(name, width):
    if name in ("scan_en", "test_mode") or name.endswith("valid") or name == "smp_pn_roll":
        return f"{width}'b0"
    if name.endswith("ready"):
        return f"{{{width}{{1'b1}}}}"
    return f"{width}'bx"


def write_bench(path, level, ports):
    clocks = level["clocks"]
    resets = level["resets"]
    release = min(resets.values())
    controls = [name for name, (direction, _) in ports.items() if direction == "output" and CONTROL.search(name)]
    lines = ["`timescale 1ns/1ps", "module reset_x_tb;"]
    for name, (direction, width) in ports.items():
        kind = "wire" if direction == "output" else "reg"
        lines.append(f"  {kind} [{width - 1}:0] {name};")

    # Clocks
    for name, (period, first) in clocks.items():
        lines.append(f"  initial begin {name} = 1'b0; #({first}); forever #({period / 2}) {name} = ~{name}; end")

    # Resets, asserted from time 0 for their minimum length
    for name, length in resets.items():
        lines.append(f"  initial begin {name} = 1'b0; #({length}); {name} = 1'b1; end")

    # Other inputs: control inputs idle, data unknown
    others = [name for name, (direction, _) in ports.items()
              if direction == "input" and name not in clocks and name not in resets]
    lines.append("  initial begin")
    lines += [f"    {name} = {input_value(name, ports[name][1])};" for name in others]
    lines.append("  end")

    lines.append(f"  {level['top']} dut (" + ", ".join(f".{name}({name})" for name in ports) + ");")

    # Sample every output on each falling edge of the fastest clock
    fastest = min(clocks, key=lambda name: clocks[name][0])
    lines.append("  integer samples = 0;")
    for name in controls:
        lines.append(f"  integer unknown_{name} = 0; real first_{name} = -1.0;")
    lines.append(f"  always @(negedge {fastest}) if ($realtime >= {release} && $realtime <= {release + CHECK_NS}) begin")
    lines.append("    samples = samples + 1;")
    for name in controls:
        lines.append(f"    if ($isunknown({name})) begin unknown_{name} = unknown_{name} + 1;"
                     f" if (first_{name} < 0) first_{name} = $realtime; end")
    lines.append("  end")

    lines.append(f"  initial begin #({release + CHECK_NS + 1.0});")
    for name in controls:
        lines.append(f'    $display("RESULT {name} %0d %0.1f %b", unknown_{name}, first_{name}, {name});')
    lines.append('    $display("RESULT done %0d", samples);')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")
    return controls, release


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=LEVELS, required=True)
    parser.add_argument("--netlist", nargs="+", required=True, help="the level's netlist first, then its blocks")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--sim", required=True, help="simulator command")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    level = LEVELS[args.level]
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        for path in args.netlist + args.models:
            if not Path(path).is_file():
                raise ValueError(f"{path} does not exist")
        ports = read_ports(args.netlist[0], level["top"])
        missing = [name for name in list(level["clocks"]) + list(level["resets"]) if name not in ports]
        if missing:
            raise ValueError(f"{level['top']} has no port {missing[0]}")
        bench = out / "reset_x_tb.sv"
        controls, release = write_bench(bench, level, ports)
        if not controls:
            raise ValueError(f"{level['top']} has no control outputs")
    except (OSError, ValueError) as error:
        print(f"FAIL  reset check could not run: {error}")
        return 1

    files = out / "reset_x.f"
    files.write_text("\n".join(["-DFUNCTIONAL"] + [str(Path(p).resolve()) for p in args.models + args.netlist]
                               + [str(bench.resolve())]) + "\n")
    command = shlex.split(args.sim) + ["-f", str(files), "--top", "reset_x_tb", "-nospecify"]
    log = out / "reset_x.log"
    print(f"netlists: {' '.join(args.netlist)}")
    print("resets asserted from 0 ns: " + ", ".join(f"{name} {length:.0f} ns" for name, length in level["resets"].items()))
    print(f"outputs sampled on every falling edge from the first release at {release:.0f} ns to {release + CHECK_NS:.0f} ns, "
          f"data inputs unknown, valid inputs low, ready inputs high")
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=3600).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"FAIL  simulator did not finish: {error}")
        return 1

    results = {}
    for line in log.read_text(errors="replace").splitlines():
        words = line.split()
        if len(words) == 5 and words[0] == "RESULT":
            results[words[1]] = (int(words[2]), float(words[3]), words[4])
        elif words[:2] == ["RESULT", "done"] and len(words) == 3:
            results["done"] = int(words[2])
    if status != 0 or not results.get("done"):
        print(f"FAIL  simulator exit {status}, no result lines or no samples; see {log}")
        return 1
    print(f"{results['done']} samples of each output")

    failed = 0
    for name in controls:
        if name not in results:
            print(f"FAIL  {name:24s} no result in {log}")
            failed += 1
            continue
        unknown, first, value = results[name]
        passed = unknown == 0 and not re.search(r"[xXzZ]", value)
        failed += not passed
        figure = f"known, ends at {value}" if passed else f"unknown in {unknown} samples from {first:.1f} ns, ends at {value}"
        print(f"{'PASS' if passed else 'FAIL'}  {name:24s} {figure}")
    print(f"{args.level}: {failed} of {len(controls)} control outputs unknown after reset" if failed
          else f"{args.level}: every control output known after reset ({len(controls)})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
