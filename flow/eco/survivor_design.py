"""Writes the survivor count ECO's design description from the frozen one (make survivor-source)."""

import argparse
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", type=pathlib.Path, required=True)
    parser.add_argument("--source", type=pathlib.Path, required=True, help="patched copy of rtl/ and tb/")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    design = json.loads(args.design.read_text())
    source = args.source

    # Sources move into the patched copy; each must be there
    def moved(path):
        target = source / path
        if not target.is_file():
            sys.exit(f"survivor_design: error: {target} is missing from the patched copy")
        return str(target)

    design["files"] = [moved(path) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]

    # The bench reads the ECO's cases, which the model writes with the count
    cases = source / "tests" / "cases"
    if not (cases / "workload" / "expect.hex").is_file():
        sys.exit(f"survivor_design: error: no ECO cases in {cases}")
    bench["data"] = [str(cases)]
    bench["plusargs"] = [f"{run} +cases={cases}" for run in bench["plusargs"]]

    args.out.write_text(json.dumps(design, indent=2) + "\n")
    print(f"survivor_design: {args.out}, {len(design['files'])} RTL files, {len(bench['plusargs'])} runs")


if __name__ == "__main__":
    main()
