#!/usr/bin/env python3
"""Shift-mode hold at each hop from an engine's chain into the top's flip-flops."""

import argparse
import pathlib
import re
import sys

THROUGH = re.compile(r"^scan: chain (\d+) comes out of (\S+)/(scan_out\[\d+\]) after (\d+) flip-flops in the block, (\d+) in all$")
ROW = re.compile(r"^(\d+)\s+(\S+)\s+(\d+)\s+(\d+)\s+(\S+)\s+(\S+)\s*$")


class Failure(Exception):
    pass


def hops(report):
    """Chain, block pin and first flip-flop at this level of every chain through a block."""
    rows = {}
    through = {}
    for line in pathlib.Path(report).read_text().splitlines():
        match = THROUGH.match(line)
        if match:
            through[int(match.group(1))] = f"{match.group(2)}/{match.group(3)}"
            continue
        row = ROW.match(line)
        if row:
            rows[int(row.group(1))] = row.group(5).replace("\\", "")
    if not through:
        raise Failure(f"{report} lists no chain through a block")
    missing = sorted(set(through) - set(rows))
    if missing:
        raise Failure(f"{report} has no row for chains {missing}")
    return {chain: (pin, rows[chain]) for chain, pin in sorted(through.items())}


def hold_slacks(facts):
    """Hold slack by endpoint and startpoint, from the timing run's table."""
    slacks = {}
    for number, line in enumerate(pathlib.Path(facts).read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != "min":
            continue
        if len(fields) != 7:
            raise Failure(f"{facts}:{number}: a slack line of {len(fields)} fields: {line[:80]}")
        try:
            value = float(fields[4])
        except ValueError:
            raise Failure(f"{facts}:{number}: no slack in {line[:80]}")
        slacks[(fields[5], fields[6])] = value
    if not slacks:
        raise Failure(f"{facts} holds no hold slack")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="the top's stitch report")
    parser.add_argument("--timing", required=True, help="sign-off's table of the shift mode at the fast corner")
    args = parser.parse_args()

    slacks = hold_slacks(args.timing)
    failed = 0
    worst = None
    print(f"{'chain':<6} {'from':<22} {'to':<48} {'hold slack':>10}")
    for chain, (pin, first) in hops(args.report).items():
        endpoint = f"{first}/SCD"
        slack = slacks.get((endpoint, pin))
        if slack is None:
            print(f"{chain:<6} {pin:<22} {endpoint:<48} {'missing':>10}  FAIL")
            failed += 1
            continue
        verdict = "" if slack >= 0 else "  FAIL"
        failed += 1 if slack < 0 else 0
        worst = slack if worst is None else min(worst, slack)
        print(f"{chain:<6} {pin:<22} {endpoint:<48} {slack:>10.3f}{verdict}")
    if failed:
        print(f"SCAN HOPS FAIL: {failed} hops missing or below zero")
        return 1
    print(f"SCAN HOPS PASS: worst hold slack {worst:.3f} ns")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError) as error:
        print(f"SCAN HOPS FAIL {error}")
        sys.exit(1)
