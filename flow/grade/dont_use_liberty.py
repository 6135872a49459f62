"""Copies a Liberty file with dont_use set on the named cells (make grade-kit)."""

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", type=pathlib.Path, required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    text = args.liberty.read_text()

    # One attribute at the head of each named cell's group, which must
    # appear exactly once and carry no dont_use of its own
    for cell in args.cells:
        heads = list(re.finditer(r'^(\s*)cell\s*\(\s*"?%s"?\s*\)\s*\{[^\n]*\n' % re.escape(cell), text, re.M))
        if len(heads) != 1:
            sys.exit(f"dont_use_liberty: error: cell {cell} found {len(heads)} times in {args.liberty}")
        head = heads[0]
        body = text[head.end():head.end() + 400]
        if "dont_use" in body.split("pin", 1)[0]:
            sys.exit(f"dont_use_liberty: error: cell {cell} already has a dont_use attribute")
        indent = re.match(r"\s*", text[head.end():]).group(0)
        text = text[:head.end()] + f"{indent}dont_use : true;\n" + text[head.end():]

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print(f"dont_use_liberty: {args.out}, dont_use on {' '.join(args.cells)}")


if __name__ == "__main__":
    main()
