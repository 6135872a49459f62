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
    if diagnosis.get("undecided", 0):
        sys.exit(f"changed: error: {diagnosis['undecided']} points were left undecided")
    failing = diagnosis["failing"]
    if len(failing) != diagnosis.get("failing_found", len(failing)):
        sys.exit("changed: error: the report lists fewer differing points than it found")

    changed = set()
    for item in failing:
        for side in ("golden", "candidate"):
            point = item.get(side, "")
            if not point.endswith(":data"):
                sys.exit(f"changed: error: differing point {point!r} is not a register's data input")
        changed.add(register(item["candidate"]))

    # Unpaired registers: the candidate's are new, the golden's are gone
    new = set()
    gone = set()
    for item in diagnosis.get("unmatched", []):
        if item.get("cause") != "no partner":
            sys.exit(f"changed: error: unmatched register {item} has no plain cause")
        (new if item["design"] == "candidate" else gone).add(register(item["register"]))
    print(f"changed: {len(changed)} registers changed, {len(new)} listed as new, {len(gone)} gone")
    lines = [f"changed {name}" for name in sorted(changed)]
    lines += [f"new {name}" for name in sorted(new)]
    lines += [f"gone {name}" for name in sorted(gone)]
    args.out.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
