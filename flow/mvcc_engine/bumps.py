#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bumps.py  Micro-bump array of the top level as supply sources
# ----------------------------------------------------------------------------
"""Writes the sign-off feed points of the top's micro-bump array.

The top is fed from a micro-bump array with each rail on a 50 um grid,
modelled as sources on M9 (Specification, section 10 Power grid). Sign-off
draws each slice's current at the centres of its M6 pin straps, which lie
on one north-south line through the column of slices. The bump columns of
both rails stand on that line and every 50 um from it, VDD rows at
25 + 50j um and VSS rows half a pitch above them. Each bump's pad is 16 um
square and feeds every M9 strap of its own net whose centre line runs under
it, at points 2 um apart over the pad's height. The straps are read from the
routed top's DEF, so the points always lie on wires, and the line from the
slices' places in the DEF and their pin straps in the slice LEF.

Usage: bumps.py TOP.def SLICE.lef OUTPUT.toml
"""

import re
import sys

BUMP_PITCH = 50.0
PAD = 16.0
POINT_STEP = 2.0
FIRST_ROW = {"VDD": 25.0, "VSS": 50.0}
SLICE = "mvcc_slice"


def read_def(path):
    units = None
    die = None
    straps = {"VDD": [], "VSS": []}
    slices = []
    net = None
    in_special = False
    in_components = False
    component = re.compile(r"^\s*- (\S+) " + SLICE + r" .*\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
    stripe = re.compile(r"M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components and f" {SLICE} " in line:
                match = component.match(line)
                if not match:
                    sys.exit(f"bumps.py: unread slice component: {line.strip()}")
                slices.append((match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)))
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                in_special = False
            elif in_special:
                head = re.match(r"\s*- (\S+)", line)
                if head:
                    net = head.group(1)
                match = stripe.search(line)
                if match and net in straps:
                    x0, y0 = int(match.group(2)), int(match.group(3))
                    x1 = x0 if match.group(4) == "*" else int(match.group(4))
                    y1 = y0 if match.group(5) == "*" else int(match.group(5))
                    if x0 != x1:
                        sys.exit(f"bumps.py: M9 strap of {net} is not vertical: {line.strip()}")
                    straps[net].append((x0 / units, min(y0, y1) / units, max(y0, y1) / units))
    if units is None or die is None:
        sys.exit(f"bumps.py: no units or die area in {path}")
    for name, found in straps.items():
        if not found:
            sys.exit(f"bumps.py: no M9 straps of {name} in {path}")
    if not slices:
        sys.exit(f"bumps.py: no {SLICE} in {path}")
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    return width, height, straps, [(name, x / units, y / units, orient) for name, x, y, orient in slices]


def strap_centre(path):
    """The x of the slice's M6 pin strap centres, in the slice's own frame"""
    centres = set()
    macro = pin = layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro == SLICE:
                pin = words[1]
            elif words[0] == "LAYER" and pin in ("VDD", "VSS"):
                layer = words[1]
            elif words[0] == "RECT" and pin in ("VDD", "VSS") and layer == "M6":
                centres.add(round((float(words[1]) + float(words[3])) / 2, 4))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = layer = None
    if len(centres) != 1:
        sys.exit(f"bumps.py: the M6 pin straps of {SLICE} in {path} have {len(centres)} centres")
    return centres.pop()


def centre_line(slices, local):
    lines = set()
    for name, x, y, orient in slices:
        if orient != "N":
            sys.exit(f"bumps.py: slice {name} is placed {orient}, not N")
        lines.add(round(x + local, 4))
    if len(lines) != 1:
        sys.exit(f"bumps.py: the slices' strap centres lie on {len(lines)} lines: {sorted(lines)}")
    return lines.pop()


def centres(net, width, height, line):
    x0 = line - BUMP_PITCH * int((line - PAD / 2) // BUMP_PITCH)
    result = []
    y = FIRST_ROW[net]
    while y <= height - PAD / 2:
        x = x0
        while x <= width - PAD / 2:
            result.append((x, y))
            x += BUMP_PITCH
        y += BUMP_PITCH
    return result


def points(net, width, height, straps, line):
    result = []
    for cx, cy in centres(net, width, height, line):
        under = [strap for strap in straps[net] if abs(strap[0] - cx) <= PAD / 2]
        if not under:
            sys.exit(f"bumps.py: no {net} strap under the bump at ({cx}, {cy})")
        for x, bottom, top in sorted(under):
            for step in range(int(PAD / POINT_STEP) + 1):
                y = cy - PAD / 2 + step * POINT_STEP
                if bottom <= y <= top:
                    result.append((x, y))
    return result


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    width, height, straps, slices = read_def(sys.argv[1])
    line = centre_line(slices, strap_centre(sys.argv[2]))
    lines = [
        "# " + "-" * 76,
        "# mvcc_engine.power.toml  Supply sources of the top level",
        "# " + "-" * 76,
        "",
        "# Generated by flow/mvcc_engine/bumps.py from the routed top's DEF and the",
        "# slice LEF; do not edit. Each rail's micro-bumps stand on a 50 um grid",
        f"# whose columns meet the slices' strap centre line (x = {line:.3f} um), the",
        "# two rails' rows half a pitch apart, and each 16 um pad feeds its net's",
        "# M9 straps at points 2 um apart.",
        "",
        "[power]",
    ]
    for net in ("VDD", "VSS"):
        found = points(net, width, height, straps, line)
        lines.append(f"# {net}: {len(centres(net, width, height, line))} bumps, {len(found)} points")
        body = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in found)
        lines.append(f"sources.{net} = [{body}]")
    with open(sys.argv[3], "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
