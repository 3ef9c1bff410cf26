#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# vt_share.py  Threshold flavours of a level's standard cells
# ----------------------------------------------------------------------------
"""Count the standard cells of a netlist by threshold flavour.

checks/vt_share.py LEVEL NETLIST LIMIT_PERCENT [--not-cells NAME ...] [--pending FILE]
"""

import argparse
import re
import sys
from collections import Counter

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CELL_NAME = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(R|L|SL)$")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "wand", "wor"}


def statements(text):
    """Module bodies split at semicolons, comments removed."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for part in text.split(";"):
        part = part.strip()
        if part:
            yield part


def count_cells(path, not_cells):
    flavours = Counter()
    others = Counter()
    unknown = Counter()
    modules = 0
    with open(path) as netlist:
        text = netlist.read()
    for statement in statements(text):
        words = statement.split()
        # endmodule carries no semicolon, so it heads the next statement
        while words and words[0] == "endmodule":
            words = words[1:]
        if not words:
            continue
        if words[0] == "module":
            modules += 1
            continue
        if words[0] in DECLARATIONS:
            continue
        cell = words[0]
        if cell in not_cells:
            others[cell] += 1
            continue
        match = CELL_NAME.match(cell)
        if match:
            flavours[FLAVOURS[match.group(1)]] += 1
        else:
            unknown[cell] += 1
    return modules, flavours, others, unknown


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level")
    parser.add_argument("netlist")
    parser.add_argument("limit", type=float, help="largest SLVT share in percent")
    parser.add_argument("--not-cells", nargs="*", default=[], help="macros and partitions")
    parser.add_argument("--pending", help="list of excused misses")
    options = parser.parse_args()

    failures = 0

    def check(name, ok, detail):
        nonlocal failures
        print(f"CHECK {name} {'PASS' if ok else 'FAIL'} {detail}")
        failures += 0 if ok else 1

    try:
        modules, flavours, others, unknown = count_cells(options.netlist, set(options.not_cells))
    except OSError as error:
        check(f"vt_share/{options.level}", False, f"netlist not read: {error}")
        modules, flavours, others, unknown = 0, Counter(), Counter(), Counter()
    else:
        cells = sum(flavours.values())
        check(f"netlist/{options.level}", modules == 1 and cells > 0,
              f"{modules} modules, {cells} standard cells in {options.netlist}")
        check(f"cell_names/{options.level}", not unknown,
              f"{sum(unknown.values())} instances of unrecognised cells {sorted(unknown)[:5]}")

        shares = {flavour: 100.0 * flavours[flavour] / cells if cells else 0.0 for flavour in FLAVOURS.values()}
        table = ", ".join(f"{flavour} {flavours[flavour]} ({shares[flavour]:.1f}%)" for flavour in FLAVOURS.values())
        print(f"CHECK counts/{options.level} INFO {table}; not cells: "
              + (", ".join(f"{name} {count}" for name, count in sorted(others.items())) or "none"))
        check(f"vt_share/{options.level}", cells > 0 and shares["SLVT"] <= options.limit,
              f"SLVT {shares['SLVT']:.1f}% of {cells} cells, at most {options.limit:g}%")

    print(f"vt share {options.level}: {failures} failed")
    if failures and options.pending:
        try:
            with open(options.pending) as pending:
                if any(line.startswith(f"vt_share_{options.level} ") for line in pending):
                    print(f"vt share {options.level}: listed in signoff/pending")
                    return 0
        except OSError:
            pass
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
