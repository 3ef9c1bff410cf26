#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ir_spread.py  Static drop of the top grid with spread slice current
# ----------------------------------------------------------------------------
"""Static IR drop of the top's M6 to M9 grid, with the slice current spread.

checks/ir_spread.py --top-def DEF --slice-def DEF --slice-lef LEF --lef LEF ...
    --sources TOML --top-power TSV --slice-power TSV --top-limits TOML
    --slice-limits TOML --slice-report JSON --total-limit PCT [--feed spread|centre]
"""

import argparse
import json
import math
import re
import sys
import time
import tomllib
from bisect import bisect_right
from collections import defaultdict

import numpy as np

# Ohm a square for wires and ohm a cut for vias. These are the values that
# the sign-off command's IR script sets: the platform's per-length resistance
# (setRC.tcl) times the layer's minimum width in the technology LEF, and the
# platform's via resistance. The kit gives M8 and M9 none, and sign-off takes
# M7's.
SHEET = {"M6": 0.38, "M7": 0.401, "M8": 0.401, "M9": 0.401}
CUT = {"V6": 8.2, "V7": 8.2, "V8": 6.3}
GRID_LAYERS = ("M6", "M7", "M8", "M9")

# Slice straps take their current at points this far apart
BIN_UM = 1.08
# Largest footprint share that one sample point stands for
SAMPLE_UM = 2.7
# Farthest a top cell may sit from a top M6 strap of its net
REACH_UM = 20.0

ORIENTATIONS = ("N", "S", "FN", "FS")


class InputError(Exception):
    pass


def layer_number(name):
    return int(name[1:])


# ============================================================================
# LEF
# ============================================================================

def read_lef(path, sizes, pins):
    """MACRO sizes, and the M6 rectangles of every pin."""
    macro = None
    pin = None
    layer = None
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"LEF not read: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro and pin is None:
                try:
                    sizes[macro] = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise InputError(f"{path}:{number}: unparsed SIZE line: {line.strip()}")
            elif words[0] == "PIN" and macro:
                pin = words[1]
                layer = None
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and macro and len(words) > 1 and words[1] == macro:
                macro = None
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT" and layer == "M6":
                try:
                    box = tuple(float(value) for value in words[1:5])
                except ValueError:
                    raise InputError(f"{path}:{number}: unparsed RECT line: {line.strip()}")
                pins[(macro, pin)].append(box)


# ============================================================================
# DEF
# ============================================================================

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
WIRE = re.compile(r"^\s*(?:\+ ROUTED|NEW) (\w+) (\d+) \+ SHAPE (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)\s*;?$")
VIA_AT = re.compile(r"^\s*(?:\+ ROUTED|NEW) (\w+) (\d+) \+ SHAPE (\w+) \( (-?\d+) (-?\d+) \) (\S+)\s*;?$")
NET_HEAD = re.compile(r"^\s*- (\S+)( .*)?$")


class Lines:
    """A file's lines with the number of the last one read."""

    def __init__(self, handle):
        self.handle = handle
        self.number = 0

    def __iter__(self):
        for line in self.handle:
            self.number += 1
            yield line


def statements(lines, first, path):
    """Lines of a DEF section joined up to each semicolon."""
    text = ""
    for line in lines:
        if line.startswith(f"END {first}"):
            if text.strip():
                raise InputError(f"{path}:{lines.number}: {first} ends inside a statement")
            return
        text += " " + line.strip()
        if text.rstrip().endswith(";"):
            yield text.strip()
            text = ""
    raise InputError(f"{path}: no END {first}")


def parse_via_definition(text, path):
    name = text.split()[1]
    layers = re.search(r"\+ LAYERS (\w+) (\w+) (\w+)", text)
    if layers:
        rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", text)
        cuts = int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1
        bottom, cut, top = layers.groups()
    else:
        rects = re.findall(r"\+ RECT (\w+) \(", text)
        if not rects:
            raise InputError(f"{path}: via {name} has neither LAYERS nor RECT")
        metals = sorted({layer for layer in rects if layer.startswith("M")}, key=layer_number)
        cut_layers = {layer for layer in rects if layer.startswith("V")}
        if len(metals) != 2 or len(cut_layers) != 1:
            raise InputError(f"{path}: via {name} has layers {sorted(set(rects))}")
        bottom, top = metals
        cut = cut_layers.pop()
        cuts = sum(1 for layer in rects if layer == cut)
    return name, (bottom, cut, top, cuts)


def read_def(path, nets, want_wiring):
    """Units, die, components, via definitions and the supply nets' M6 to M9 wiring."""
    design = {"units": None, "die": None, "components": [], "vias": {}, "wires": [], "via_uses": []}
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"DEF not read: {error}")
    seen_special = False
    with handle:
        lines = Lines(handle)
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(values) != 4:
                    raise InputError(f"{path}:{lines.number}: unparsed DIEAREA line")
                design["die"] = tuple(values)
            elif line.startswith("VIAS "):
                for text in statements(lines, "VIAS", path):
                    name, definition = parse_via_definition(text, path)
                    design["vias"][name] = definition
            elif line.startswith("COMPONENTS "):
                count = int(line.split()[1])
                for text in statements(lines, "COMPONENTS", path):
                    match = COMPONENT.match(text)
                    if not match:
                        raise InputError(f"{path}:{lines.number}: unparsed component: {text[:120]}")
                    name, cell, x, y, orient = match.groups()
                    design["components"].append((name.replace("\\", ""), cell, int(x), int(y), orient))
                if len(design["components"]) != count:
                    raise InputError(f"{path}: {len(design['components'])} components read, {count} declared")
            elif line.startswith("SPECIALNETS ") and want_wiring:
                seen_special = True
                read_special(lines, path, nets, design)
    if design["units"] is None or design["die"] is None:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    if want_wiring and not seen_special:
        raise InputError(f"{path}: no SPECIALNETS")
    return design


def read_special(lines, path, nets, design):
    net = None
    for line in lines:
        number = lines.number
        if line.startswith("END SPECIALNETS"):
            return
        stripped = line.strip()
        if not stripped or stripped == ";":
            continue
        head = NET_HEAD.match(line)
        if head and stripped.startswith("- "):
            net = head.group(1)
            continue
        if stripped.startswith("+ USE") or stripped.startswith("+ WEIGHT"):
            continue
        wire = WIRE.match(line)
        via = None if wire else VIA_AT.match(line)
        if not wire and not via:
            raise InputError(f"{path}:{number}: unparsed special wiring line: {stripped[:120]}")
        if net not in nets:
            continue
        if wire:
            layer, width, shape, x0, y0, x1, y1 = wire.groups()
            if layer not in GRID_LAYERS:
                continue
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            design["wires"].append((net, layer, int(width), int(x0), int(y0), int(x1), int(y1), number))
        else:
            layer, _, shape, x, y, name = via.groups()
            if name not in design["vias"]:
                raise InputError(f"{path}:{number}: via {name} is not defined in VIAS")
            bottom, cut, top, cuts = design["vias"][name]
            if bottom in GRID_LAYERS and top in GRID_LAYERS:
                design["via_uses"].append((net, bottom, cut, top, cuts, int(x), int(y), number))
    raise InputError(f"{path}: no END SPECIALNETS")


# ============================================================================
# Power
# ============================================================================

def read_power(path, limits_path):
    """Watts of each instance: its Liberty figure plus the macro figure that sign-off adds."""
    try:
        with open(limits_path, "rb") as handle:
            limits = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise InputError(f"limits not read: {error}")
    extra = {cell: mw / 1000.0 for cell, mw in limits.get("power", {}).get("macro_mw", {}).items()}
    watts = {}
    cells = {}
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"power table not read: {error}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            raise InputError(f"{path}: header is not instance, cell, ..., total_w")
        column = header.index("total_w")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                value = float(fields[column])
            except (IndexError, ValueError):
                raise InputError(f"{path}:{number}: unparsed line: {line.strip()[:120]}")
            if value < 0 or math.isnan(value):
                raise InputError(f"{path}:{number}: bad power {value}")
            watts[fields[0]] = value + extra.get(fields[1], 0.0)
            cells[fields[1]] = True
    for cell in extra:
        if cell not in cells:
            raise InputError(f"{path}: no instance of {cell}, which {limits_path} gives a macro figure")
    return watts, limits


def slice_drop(path, net):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        raise InputError(f"slice report not read: {error}")
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        if item.get("name") == f"drop/{net}":
            match = re.match(r"([0-9.]+) %", item.get("text", ""))
            if not match or item.get("status") != "pass":
                raise InputError(f"{path}: drop/{net} reads '{item.get('text')}' ({item.get('status')})")
            return float(match.group(1))
    raise InputError(f"{path}: no ir item drop/{net}")


# ============================================================================
# Geometry
# ============================================================================

def place(orient, size, origin, point):
    width, height = size
    x, y = point
    if orient == "N":
        return origin[0] + x, origin[1] + y
    if orient == "S":
        return origin[0] + width - x, origin[1] + height - y
    if orient == "FN":
        return origin[0] + width - x, origin[1] + y
    if orient == "FS":
        return origin[0] + x, origin[1] + height - y
    raise InputError(f"orientation {orient} is not handled")


def footprint(size, orient):
    if orient in ORIENTATIONS:
        return size
    if orient in ("E", "W", "FE", "FW"):
        return size[1], size[0]
    raise InputError(f"orientation {orient} is not handled")


def samples(x, y, width, height):
    """Points that share a footprint's current equally."""
    across = max(1, int(math.ceil(width / SAMPLE_UM)))
    up = max(1, int(math.ceil(height / SAMPLE_UM)))
    return [(x + (i + 0.5) * width / across, y + (j + 0.5) * height / up) for i in range(across) for j in range(up)]


class Straps:
    """Wires of one net and layer, each a centre line with a width."""

    def __init__(self):
        self.rows = []

    def add(self, horizontal, centre, low, high, width, tag):
        self.rows.append((horizontal, centre, min(low, high), max(low, high), width, tag))

    def freeze(self):
        table = np.array([row[:5] for row in self.rows], dtype=float).reshape(-1, 5)
        self.horizontal = table[:, 0] > 0
        self.centre, self.low, self.high, self.width = table[:, 1], table[:, 2], table[:, 3], table[:, 4]

    def find(self, x, y):
        along = np.where(self.horizontal, x, y)
        across = np.where(self.horizontal, y, x)
        half = self.width / 2 + 1e-6
        hit = (np.abs(across - self.centre) <= half) & (along >= self.low - half) & (along <= self.high + half)
        found = np.flatnonzero(hit)
        return found


# ============================================================================
# Grid
# ============================================================================

class Grid:
    def __init__(self, net):
        self.net = net
        self.straps = {layer: Straps() for layer in GRID_LAYERS}
        self.points = defaultdict(set)
        self.reach = defaultdict(float)
        self.vias = []
        self.sources = []
        self.loads = defaultdict(float)
        self.terminals = []

    def position(self, layer, index, x, y):
        straps = self.straps[layer]
        along = x if straps.horizontal[index] else y
        return round(min(max(along, straps.low[index]), straps.high[index]), 4)

    def build(self):
        node = {}
        coordinates = []
        for (layer, index), places in sorted(self.points.items()):
            for along in sorted(places):
                node[(layer, index, along)] = len(coordinates)
                straps = self.straps[layer]
                centre = straps.centre[index]
                coordinates.append((layer, along, centre) if straps.horizontal[index] else (layer, centre, along))
        first, second, conductance, kind = [], [], [], []
        for (layer, index), places in sorted(self.points.items()):
            ordered = sorted(places)
            width = self.straps[layer].width[index]
            for low, high in zip(ordered, ordered[1:]):
                first.append(node[(layer, index, low)])
                second.append(node[(layer, index, high)])
                length = high - low - self.reach[(layer, index, low)] - self.reach[(layer, index, high)]
                conductance.append(width / (SHEET[layer] * max(length, 0.01)))
                kind.append(layer)
        for bottom, top, cut, cuts in self.vias:
            first.append(node[bottom])
            second.append(node[top])
            conductance.append(cuts / CUT[cut])
            kind.append(cut)
        for name, keys, ohms, amps, where in self.terminals:
            node[name] = len(coordinates)
            coordinates.append(("terminal", *where))
            for key in keys:
                first.append(node[key])
                second.append(node[name])
                conductance.append(1.0 / ohms)
                kind.append("terminal")
        self.node = node
        self.coordinates = coordinates
        self.first = np.array(first, dtype=np.int64)
        self.second = np.array(second, dtype=np.int64)
        self.conductance = np.array(conductance)
        self.kind = np.array(kind)
        self.fixed = np.zeros(len(coordinates), dtype=bool)
        for key in self.sources:
            self.fixed[node[key]] = True
        self.current = np.zeros(len(coordinates))
        for key, amps in self.loads.items():
            self.current[node[key]] += amps
        for name, keys, ohms, amps, where in self.terminals:
            self.current[node[name]] += amps

    def solve(self, tolerance=1e-10, limit=200000):
        count = len(self.coordinates)
        free = ~self.fixed
        index = -np.ones(count, dtype=np.int64)
        index[free] = np.arange(int(free.sum()))
        diagonal = np.zeros(count)
        np.add.at(diagonal, self.first, self.conductance)
        np.add.at(diagonal, self.second, self.conductance)
        both = free[self.first] & free[self.second]
        rows, cols, values = index[self.first[both]], index[self.second[both]], self.conductance[both]
        size = int(free.sum())
        diag = diagonal[free]
        rhs = self.current[free]

        def multiply(vector):
            result = diag * vector
            result -= np.bincount(rows, weights=values * vector[cols], minlength=size)
            result -= np.bincount(cols, weights=values * vector[rows], minlength=size)
            return result

        # Conjugate gradients with a diagonal preconditioner
        drop = np.zeros(size)
        residual = rhs - multiply(drop)
        step = residual / diag
        rho = residual @ step
        target = tolerance * np.linalg.norm(rhs)
        for iteration in range(limit):
            product = multiply(step)
            alpha = rho / (step @ product)
            drop += alpha * step
            residual -= alpha * product
            if np.linalg.norm(residual) <= target:
                break
            scaled = residual / diag
            rho_next = residual @ scaled
            step = scaled + (rho_next / rho) * step
            rho = rho_next
        else:
            raise InputError(f"{self.net}: solver did not converge in {limit} iterations")
        self.iterations = iteration + 1
        self.drop = np.zeros(count)
        self.drop[free] = drop

    def path(self, start):
        """From a node back to a source, along the branch that brings the most current each time."""
        neighbours = defaultdict(list)
        for element, (a, b) in enumerate(zip(self.first, self.second)):
            neighbours[a].append((b, element))
            neighbours[b].append((a, element))
        share = defaultdict(float)
        node = start
        steps = 0
        while not self.fixed[node]:
            best = None
            for other, element in neighbours[node]:
                amps = self.conductance[element] * (self.drop[node] - self.drop[other])
                if amps > 0 and (best is None or amps > best[0]):
                    best = (amps, other, element)
            if best is None:
                raise InputError(f"{self.net}: path stops at {self.coordinates[node]}")
            amps, other, element = best
            share[str(self.kind[element])] += self.drop[node] - self.drop[other]
            node = other
            steps += 1
        return share, steps


def build_grid(net, top, slice_design, slice_size, slice_pins, slice_cell, sources, top_watts, slice_watts,
               sizes, volts, feed, terminal_ohms=0.0):
    grid = Grid(net)
    units = top["units"]

    # Top wires
    for _, layer, width, x0, y0, x1, y1, number in (wire for wire in top["wires"] if wire[0] == net):
        if x0 != x1 and y0 != y1:
            raise InputError(f"top DEF line {number}: {layer} wire is neither horizontal nor vertical")
        horizontal = y0 == y1
        if horizontal:
            grid.straps[layer].add(True, y0 / units, x0 / units, x1 / units, width / units, "top")
        else:
            grid.straps[layer].add(False, x0 / units, y0 / units, y1 / units, width / units, "top")

    # Slice pin straps, in the top's coordinates
    slices = [component for component in top["components"] if component[1] == slice_cell]
    if not slices:
        raise InputError(f"no instance of {slice_cell} in the top DEF")
    strap_rows = {}
    boxes = slice_pins.get((slice_cell, net), [])
    if not boxes:
        raise InputError(f"{slice_cell} has no M6 pin shapes of {net}")
    for name, _, px, py, orient in slices:
        origin = (px / units, py / units)
        rows = []
        for x0, y0, x1, y1 in boxes:
            if x1 - x0 <= y1 - y0:
                raise InputError(f"{slice_cell} pin strap of {net} is not horizontal")
            a = place(orient, slice_size, origin, (x0, y0))
            b = place(orient, slice_size, origin, (x1, y1))
            centre_local = (y0 + y1) / 2
            grid.straps["M6"].add(True, (a[1] + b[1]) / 2, a[0], b[0], y1 - y0, name)
            rows.append((centre_local, len(grid.straps["M6"].rows) - 1, x0, x1))
        strap_rows[name] = (orient, origin, sorted(rows))
    for straps in grid.straps.values():
        straps.freeze()

    # Vias join the wires they land on
    for _, bottom, cut, top_layer, cuts, x, y, number in (via for via in top["via_uses"] if via[0] == net):
        x, y = x / units, y / units
        ends = []
        for layer in (bottom, top_layer):
            found = grid.straps[layer].find(x, y)
            if len(found) == 0:
                raise InputError(f"top DEF line {number}: {cut} via at ({x}, {y}) lands on no {layer} wire of {net}")
            index = int(found[0])
            along = grid.position(layer, index, x, y)
            grid.points[(layer, index)].add(along)
            ends.append((layer, index, along))
        # A crossing is one node as large as the overlap of its two wires,
        # so each wire's length is counted from the edge of the other
        for (layer, index, along), (other, other_index, _) in (ends, ends[::-1]):
            half = grid.straps[other].width[other_index] / 2
            grid.reach[(layer, index, along)] = max(grid.reach[(layer, index, along)], half)
        grid.vias.append((ends[0], ends[1], cut, cuts))

    # Bump sources
    for layer, x, y in sources:
        if layer not in GRID_LAYERS:
            raise InputError(f"source on {layer} is outside the grid")
        found = grid.straps[layer].find(x, y)
        if len(found) == 0:
            raise InputError(f"{net} source at ({x}, {y}) lies on no {layer} wire of {net}")
        index = int(found[0])
        along = grid.position(layer, index, x, y)
        grid.points[(layer, index)].add(along)
        grid.sources.append((layer, index, along))

    # Slice current
    slice_total = sum(slice_watts.values()) / volts
    for name, (orient, origin, rows) in strap_rows.items():
        if feed == "centre":
            keys = []
            for _, index, x0, x1 in rows:
                along = round((grid.straps["M6"].low[index] + grid.straps["M6"].high[index]) / 2, 4)
                grid.points[("M6", index)].add(along)
                keys.append(("M6", index, along))
            if terminal_ohms:
                middle = place(orient, slice_size, origin, (slice_size[0] / 2, slice_size[1] / 2))
                grid.terminals.append((name, keys, terminal_ohms, slice_total, middle))
            else:
                for key in keys:
                    grid.loads[key] += slice_total / len(rows)
            continue
        centres = [row[0] for row in rows]
        for instance, amps_points in slice_loads(slice_design, slice_watts, sizes, volts):
            for (sx, sy), amps in amps_points:
                k = bisect_right(centres, sy)
                if k == 0:
                    shares = [(0, 1.0)]
                elif k == len(centres):
                    shares = [(k - 1, 1.0)]
                else:
                    upper = (sy - centres[k - 1]) / (centres[k] - centres[k - 1])
                    shares = [(k - 1, 1.0 - upper), (k, upper)]
                for row, weight in shares:
                    _, index, x0, x1 = rows[row]
                    sx_clamped = min(max(sx, x0), x1)
                    tx, _ = place(orient, slice_size, origin, (sx_clamped, centres[row]))
                    low = grid.straps["M6"].low[index]
                    along = round(low + round((tx - low) / BIN_UM) * BIN_UM, 4)
                    along = min(along, round(grid.straps["M6"].high[index], 4))
                    grid.points[("M6", index)].add(along)
                    grid.loads[("M6", index, along)] += amps * weight

    # Top cells, each on the nearest top M6 strap of its net
    m6 = grid.straps["M6"]
    top_strap = np.array([row[5] == "top" for row in m6.rows], dtype=bool)
    if not top_strap.any():
        raise InputError(f"no top M6 strap of {net}")
    for name, cell, px, py, orient in top["components"]:
        watts = top_watts.get(name, 0.0)
        if watts <= 0 or cell == slice_cell:
            continue
        if cell not in sizes:
            raise InputError(f"no LEF size for {cell} ({name})")
        width, height = footprint(sizes[cell], orient)
        points = samples(px / units, py / units, width, height)
        for x, y in points:
            distance = np.abs(y - m6.centre) + np.maximum(0, np.maximum(m6.low - x, x - m6.high))
            distance[~top_strap] = np.inf
            index = int(np.argmin(distance))
            if distance[index] > REACH_UM:
                raise InputError(f"{name} at ({x:.2f}, {y:.2f}) is {distance[index]:.1f} um from any top M6 strap of {net}")
            along = round(min(max(x, m6.low[index]), m6.high[index]) / BIN_UM) * BIN_UM
            along = round(min(max(along, m6.low[index]), m6.high[index]), 4)
            grid.points[("M6", index)].add(along)
            grid.loads[("M6", index, along)] += watts / volts / len(points)

    grid.slices = {name: (origin, slice_size) for name, (orient, origin, rows) in strap_rows.items()}
    grid.slice_current = slice_total
    grid.build()
    return grid


_slice_cache = {}


def slice_loads(slice_design, slice_watts, sizes, volts):
    """Each slice instance's current as sample points in the slice's own coordinates."""
    if "loads" in _slice_cache:
        return _slice_cache["loads"]
    units = slice_design["units"]
    loads = []
    matched = 0.0
    for name, cell, px, py, orient in slice_design["components"]:
        watts = slice_watts.get(name, 0.0)
        if watts <= 0:
            continue
        if cell not in sizes:
            raise InputError(f"no LEF size for {cell} ({name}) in the slice")
        width, height = footprint(sizes[cell], orient)
        points = samples(px / units, py / units, width, height)
        amps = watts / volts / len(points)
        loads.append((name, [(point, amps) for point in points]))
        matched += watts
    total = sum(slice_watts.values())
    if abs(matched - total) > 1e-9 * max(total, 1.0):
        missing = [name for name in slice_watts if slice_watts[name] > 0 and name not in
                   {component[0] for component in slice_design["components"]}]
        raise InputError(f"{len(missing)} powered slice instances are not in the slice DEF, e.g. {missing[:3]}")
    _slice_cache["loads"] = loads
    return loads


def locate(grid, node):
    layer, x, y = grid.coordinates[node]
    for name, (origin, size) in grid.slices.items():
        if origin[0] <= x <= origin[0] + size[0] and origin[1] <= y <= origin[1] + size[1]:
            return f"{layer} ({x:.3f}, {y:.3f}) in {name}"
    return f"{layer} ({x:.3f}, {y:.3f})"


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--sources", required=True, help="power TOML with sources.NET")
    parser.add_argument("--top-power", required=True, help="instances.tsv of the top's sign-off run")
    parser.add_argument("--slice-power", required=True, help="instances.tsv of the slice's sign-off run")
    parser.add_argument("--top-limits", required=True)
    parser.add_argument("--slice-limits", required=True)
    parser.add_argument("--slice-report", required=True, help="report.json of the slice's sign-off run")
    parser.add_argument("--total-limit", type=float, required=True, help="per-rail limit of top and slice together, percent")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--feed", choices=("spread", "centre"), default="spread")
    parser.add_argument("--terminal-ohms", type=float, default=0.0,
                        help="with --feed centre, hang each slice on one node joined to its strap centres")
    options = parser.parse_args()

    started = time.time()
    failures = 0

    def check(name, ok, detail):
        nonlocal failures
        print(f"CHECK {name} {'PASS' if ok else 'FAIL'} {detail}", flush=True)
        failures += 0 if ok else 1

    try:
        sizes = {}
        pins = defaultdict(list)
        for path in options.lef:
            read_lef(path, sizes, defaultdict(list))
        read_lef(options.slice_lef, sizes, pins)
        supplied = sorted({macro for macro, pin in pins if pin in options.nets})
        if len(supplied) != 1:
            raise InputError(f"{options.slice_lef} holds {len(supplied)} macros with M6 supply pins, not one")
        slice_cell = supplied[0]

        with open(options.sources, "rb") as handle:
            sources = tomllib.load(handle).get("power", {}).get("sources", {})
        top_watts, top_limits = read_power(options.top_power, options.top_limits)
        slice_watts, _ = read_power(options.slice_power, options.slice_limits)
        top_limit = float(top_limits["limits"]["ir_drop_pct"])

        top = read_def(options.top_def, set(options.nets), True)
        slice_design = read_def(options.slice_def, set(), False)
        units = slice_design["units"]
        die = slice_design["die"]
        slice_size = sizes[slice_cell]
        if abs((die[2] - die[0]) / units - slice_size[0]) > 5 or abs((die[3] - die[1]) / units - slice_size[1]) > 5:
            raise InputError(f"slice DEF die {die} does not match the LEF size {slice_size}")
        print(f"CHECK inputs INFO {len(top['wires'])} wires and {len(top['via_uses'])} vias on M6 to M9, "
              f"{len(top['components'])} top and {len(slice_design['components'])} slice instances, "
              f"slice {sum(slice_watts.values()) * 1000:.1f} mW, top cells "
              f"{sum(top_watts.values()) * 1000:.1f} mW, feed {options.feed}", flush=True)

        for net in options.nets:
            points = sources.get(net)
            if not points:
                raise InputError(f"{options.sources}: no sources.{net}")
            for point in points:
                if len(point) != 3 or not isinstance(point[0], str):
                    raise InputError(f"{options.sources}: bad source {point}")
            grid = build_grid(net, top, slice_design, slice_size, pins, slice_cell,
                              [(layer, float(x), float(y)) for layer, x, y in points],
                              top_watts, slice_watts, sizes, options.volts, options.feed,
                              options.terminal_ohms)
            grid.solve()
            worst = int(np.argmax(grid.drop))
            drop_mv = grid.drop[worst] * 1000
            pct = 100 * grid.drop[worst] / options.volts
            total = grid.current.sum()
            print(f"CHECK grid/{net} INFO {len(grid.coordinates)} nodes, {len(grid.first)} elements, "
                  f"{len(grid.sources)} sources, {total * 1000:.1f} mA of which {len(grid.slices)} slices "
                  f"x {grid.slice_current * 1000:.1f} mA, {grid.iterations} iterations", flush=True)
            share, steps = grid.path(worst)
            layers = ", ".join(f"{kind} {share.get(kind, 0.0) * 1000:.2f}" for kind in
                               ("M6", "V6", "M7", "V7", "M8", "V8", "M9"))
            print(f"CHECK path/{net} INFO mV along the largest current, worst node to a bump, "
                  f"{steps} steps: {layers}")
            check(f"drop_top/{net}", pct <= top_limit,
                  f"{pct:.3f} % (at most {top_limit:g}), {drop_mv:.2f} mV at {locate(grid, worst)}")
            own = slice_drop(options.slice_report, net)
            check(f"drop_sum/{net}", pct + own <= options.total_limit,
                  f"{pct + own:.3f} % (at most {options.total_limit:g}): top {pct:.3f} + slice {own:.3f}")
    except (InputError, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"ERROR ir_spread: {error}", flush=True)
        print(f"ir spread: not judged after {time.time() - started:.0f} s")
        return 2

    print(f"ir spread: {failures} failed in {time.time() - started:.0f} s")
    return 1 if failures else 0



if __name__ == "__main__":
    sys.exit(main())
