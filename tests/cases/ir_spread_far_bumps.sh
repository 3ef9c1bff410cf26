#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ir_spread_far_bumps.sh  Bump sources kept only above a height
# ----------------------------------------------------------------------------
#
# tests/cases/ir_spread_far_bumps.sh POWER_TOML OUT LOWEST_Y_UM
# Keeps the source points of both rails at or above LOWEST_Y_UM, so that the
# lower slices are fed from far away and the drop rises over the limit.
set -euo pipefail

source_toml=$1
bad_toml=$2
lowest=$3

mkdir -p "$(dirname "$bad_toml")"
python3 - "$source_toml" "$bad_toml" "$lowest" <<'PYTHON'
import sys, tomllib
source, bad, lowest = sys.argv[1], sys.argv[2], float(sys.argv[3])
with open(source, "rb") as handle:
    sources = tomllib.load(handle)["power"]["sources"]
lines = ["[power]"]
for net, points in sources.items():
    kept = [point for point in points if point[2] >= lowest]
    if not kept or len(kept) == len(points):
        sys.exit(f"{net}: {len(kept)} of {len(points)} points kept")
    body = ", ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in kept)
    lines.append(f"sources.{net} = [{body}]")
with open(bad, "w") as handle:
    handle.write("\n".join(lines) + "\n")
PYTHON
