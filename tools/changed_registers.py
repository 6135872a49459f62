"""Reads the equivalence checker's report of two netlists of one module and lists its changed registers."""

import argparse
import json
import pathlib
import re
import sys


def register(point):
    # "name$_DFF_PN0_:data" or "name$_DFFE_PN0P_:q" -> "name"
    name = point.rsplit(":", 1)[0]
    return re.sub(r"\$_[A-Z0-9_]+$", "", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", type=pathlib.Path, required=True)
    parser.add_argument("--status", type=int, required=True, help="the checker's exit code")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    report = json.loads(args.report.read_text())
    if args.status == 0:
        sys.exit("changed: error: the two netlists are equivalent, so nothing changed")
    diagnosis = report.get("diagnosis")
    if not diagnosis or "failing" not in diagnosis:
        sys.exit("changed: error: the report has no diagnosis of the differing points")
    # Exit 2 leaves the points that read a removed register uncompared
    if args.status == 2 and not diagnosis.get("unmatched"):
        sys.exit("changed: error: no answer, and no register without a partner to explain it")
    if diagnosis.get("undecided", 0):
        sys.exit(f"changed: error: {diagnosis['undecided']} points were left undecided")
    failing = diagnosis["failing"]
    # With removed registers most differing points read one of them; the
    # report lists only some, and the planner takes every reader of a gone
    # register. A point that reads none and is left off shows in the final
    # equivalence check.
    unlisted = diagnosis.get("failing_found", len(failing)) - len(failing)
    if unlisted and not diagnosis.get("unmatched"):
        sys.exit("changed: error: the report lists fewer differing points than it found")

    changed = set()
    gates = set()
    for item in failing:
        points = [item.get(side, "") for side in ("golden", "candidate")]
        # A clock gate's enable
        if all(point.endswith(":input") for point in points):
            gates.add(item["candidate"].rsplit(":", 1)[0])
            continue
        for point in points:
            if not point.endswith(":data"):
                sys.exit(f"changed: error: differing point {point!r} is not a register's data input")
        changed.add(register(item["candidate"]))

    # Unpaired registers: the candidate's are new, the golden's are gone
    new = set()
    gone = set()
    for item in diagnosis.get("unmatched", []):
        # A clock gate of the old netlist alone goes with its registers
        if item.get("cause", "").startswith("gate:") and item["design"] == "golden":
            gone.add(item["register"])
            continue
        if item.get("cause") != "no partner":
            sys.exit(f"changed: error: unmatched register {item} has no plain cause")
        (new if item["design"] == "candidate" else gone).add(register(item["register"]))
    print(f"changed: {len(changed)} registers changed, {len(gates)} clock gates' enables, {len(new)} listed as new, "
          f"{len(gone)} gone")
    if args.status == 2:
        print("changed: points that read a gone register were not compared; the planner traces them")
    if unlisted:
        print(f"changed: {unlisted} more differing points are not listed; the planner traces the readers of gone registers")
    lines = [f"changed {name}" for name in sorted(changed)]
    lines += [f"gate {name}" for name in sorted(gates)]
    lines += [f"new {name}" for name in sorted(new)]
    lines += [f"gone {name}" for name in sorted(gone)]
    args.out.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
