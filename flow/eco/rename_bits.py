"""Renames the bits of a packed register whose inner dimension shrank, so that each keeps the name it had in the old netlist."""

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=pathlib.Path, required=True, help="rewritten in place")
    parser.add_argument("--register", required=True, help="register name without its bit index")
    parser.add_argument("--inner", type=int, nargs=2, required=True, metavar=("NEW", "OLD"),
                        help="the inner dimension in the new and the old RTL")
    args = parser.parse_args()

    new, old = args.inner
    text = args.netlist.read_text()
    pattern = re.compile(r"(\n\s*sg13g2_\w+\s+\\)" + re.escape(args.register) + r"\[(\d+)\](\$_[A-Z0-9_]+_ )")
    count = 0

    def rename(match):
        nonlocal count
        count += 1
        index = int(match.group(2))
        return f"{match.group(1)}{args.register}[{index // new * old + index % new}]{match.group(3)}"

    text = pattern.sub(rename, text)
    if count == 0:
        sys.exit(f"rename_bits: error: no register {args.register} in {args.netlist}")
    args.netlist.write_text(text)
    print(f"rename_bits: {count} bits of {args.register} take their old names ({new} of every {old})")


if __name__ == "__main__":
    main()
