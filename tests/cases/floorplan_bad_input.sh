#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# floorplan_bad_input.sh  The floorplan check must reject a damaged layout
# ----------------------------------------------------------------------------
#
# tests/cases/floorplan_bad_input.sh PLACED_DEF OUT_DEF
# Turns the first way macro so that its pins face away from its partner, and
# moves the output floor[0] to the west edge. The check must fail on both.
set -euo pipefail

source_def=$1
bad_def=$2

sed -E \
  -e '0,/u_sram_high.u_macro fakeram_256x64 \+ FIXED \( ([0-9]+) ([0-9]+) \) FN/s//u_sram_high.u_macro fakeram_256x64 + FIXED ( \1 \2 ) N/' \
  -e '/^    - floor\[0\] \+ NET/,/PLACED/ s/\+ PLACED \( [0-9]+ ([0-9]+) \) N/+ PLACED ( 0 \1 ) N/' \
  "$source_def" > "$bad_def"

if cmp -s "$source_def" "$bad_def"; then
  echo "floorplan_bad_input: the damage was not applied"
  exit 1
fi
