#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ir_spread_off_strap.sh  Bump sources moved off their own straps
# ----------------------------------------------------------------------------
#
# tests/cases/ir_spread_off_strap.sh POWER_TOML OUT
# Moves every source point 3 um east, onto the other rail's M9 strap, which
# the check must refuse as an input error.
set -euo pipefail

source_toml=$1
bad_toml=$2

mkdir -p "$(dirname "$bad_toml")"
python3 - "$source_toml" "$bad_toml" <<'PYTHON'
import sys, tomllib
source, bad = sys.argv[1], sys.argv[2]
with open(source, "rb") as handle:
    sources = tomllib.load(handle)["power"]["sources"]
lines = ["[power]"]
for net, points in sources.items():
    body = ", ".join(f'["{layer}", {x + 3.0:.3f}, {y:.3f}]' for layer, x, y in points)
    lines.append(f"sources.{net} = [{body}]")
with open(bad, "w") as handle:
    handle.write("\n".join(lines) + "\n")
PYTHON
