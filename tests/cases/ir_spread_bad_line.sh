#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ir_spread_bad_line.sh  Top DEF copy with one cut-off M8 strap line
# ----------------------------------------------------------------------------
#
# tests/cases/ir_spread_bad_line.sh DEF OUT
# Cuts the first M8 strap line of the special nets after its first point,
# which the check must refuse as an unparsed line.
set -euo pipefail

source_def=$1
bad_def=$2

mkdir -p "$(dirname "$bad_def")"
awk '
  /^SPECIALNETS/ { special = 1 }
  special && !done && / M8 2000 \+ SHAPE STRIPE \( [0-9]+ [0-9]+ \) \(/ {
    sub(/ \( [0-9*]+ [0-9*]+ \)$/, ""); done = 1
  }
  { print }
  END { if (!done) exit 1 }
' "$source_def" > "$bad_def"
