"""Plan lines that remove the registers of one unit that the new whole-level netlist no longer has."""

import argparse
import pathlib
import re
import sys


def registers(path, prefix):
    text = path.read_text()
    names = re.findall(r"\n\s*sg13g2_\w*df\w*\s+\\?(\S+)\s*\(", text)
    if not names:
        sys.exit(f"gone_registers: error: no flip-flops in {path}")
    return {re.sub(r"\$_[A-Z0-9_]+_$", "", name)[len(prefix):] for name in names if name.startswith(prefix)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", type=pathlib.Path, required=True)
    parser.add_argument("--after", type=pathlib.Path, required=True)
    parser.add_argument("--prefix", required=True, help="the unit's instance path with its dot")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    before = registers(args.before, args.prefix)
    after = registers(args.after, args.prefix)
    if not before:
        sys.exit(f"gone_registers: error: no register under {args.prefix}")
    gone = sorted(before - after)
    new = sorted(after - before)
    if new:
        sys.exit(f"gone_registers: error: {len(new)} registers are new under {args.prefix}, such as {new[0]}")
    args.out.write_text("".join(f"remove {{{name}}}\n" for name in gone))
    print(f"gone_registers: {len(gone)} registers of {args.prefix} go")


if __name__ == "__main__":
    main()
