"""Writes a speed grade's design description from a level's own (make grade-source)."""

import argparse
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", type=pathlib.Path, required=True, help="the level's 125 MHz description")
    parser.add_argument("--source", type=pathlib.Path, required=True, help="patched copy of rtl/ and tb/")
    parser.add_argument("--move-files", action="store_true", help="take the level's RTL from the patched copy too")
    parser.add_argument("--period", action="append", default=[], metavar="PORT=NS", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    design = json.loads(args.design.read_text())
    source = args.source

    def moved(path):
        target = source / path
        if not target.is_file():
            sys.exit(f"grade_design: error: {target} is missing from the patched copy")
        return str(target)

    if args.move_files:
        design["files"] = [moved(path) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]

    # The patched bench reads the survivor count ECO's cases
    cases = source / "tests" / "cases"
    if not (cases / "workload" / "expect.hex").is_file():
        sys.exit(f"grade_design: error: no ECO cases in {cases}")
    bench["data"] = [str(cases)]
    bench["plusargs"] = [f"{run} +cases={cases}" for run in bench["plusargs"]]

    # Every clock named must exist, and every functional clock but the
    # asynchronous sample clock must be named
    periods = {}
    for item in args.period:
        port, _, value = item.partition("=")
        periods[port] = float(value)
    ports = {clock["port"] for clock in design["clocks"]}
    if set(periods) - ports:
        sys.exit(f"grade_design: error: no clock on {sorted(set(periods) - ports)}")
    for clock in design["clocks"]:
        if clock["port"] in periods:
            clock["period_ns"] = periods[clock["port"]]
            clock["target_ns"] = periods[clock["port"]]
        elif clock["port"] != "smp_clk":
            sys.exit(f"grade_design: error: no period given for {clock['port']}")

    design["flow"] = {"config": args.config, "sdc": [args.sdc]}

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(json.dumps(design, indent=2) + "\n")
    clocks = ", ".join(f"{clock['port']} {clock['period_ns']} ns" for clock in design["clocks"])
    print(f"grade_design: {args.out}, {len(design['files'])} RTL files, {len(bench['plusargs'])} runs, {clocks}")


if __name__ == "__main__":
    main()
