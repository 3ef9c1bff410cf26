#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# text_mutant.py  Mutant of a source file by exact text changes
# ----------------------------------------------------------------------------
"""Write a copy of a source file with exact text replacements.

checks/text_mutant.py SOURCE OUT --replace OLD NEW [--replace OLD NEW ...]
"""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source")
    parser.add_argument("out")
    parser.add_argument("--replace", nargs=2, action="append", required=True, metavar=("OLD", "NEW"))
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()

    # Each change must match exactly once, or the mutant is not the one named
    for old, new in args.replace:
        count = text.count(old)
        if count != 1:
            print(f"MUTANT FAIL '{old}' found {count} times in {args.source}, not once", file=sys.stderr)
            return 1
        line = text[:text.index(old)].count("\n") + 1
        text = text.replace(old, new)
        print(f"mutant: line {line}: '{old}' -> '{new}'")

    with open(args.out, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
