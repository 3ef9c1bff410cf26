#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# floorplan_bad_outline.sh  Damaged outlines for the floorplan check
# ----------------------------------------------------------------------------
#
# tests/cases/floorplan_bad_outline.sh LEVEL PLACED_DEF OUT_DEF
# mvcc_slice: drops the rows of the upper half of the core, which halves its
#   area, so utilization must fail.
# mvcc_engine: moves the southern slice 4 um further south, which opens its
#   channel to 16 um, so the channel check must fail.
set -euo pipefail

level=$1
source_def=$2
bad_def=$3

case $level in
  mvcc_slice)
    awk '/^ROW / && $5 > 75000 {next} {print}' "$source_def" > "$bad_def"
    ;;
  mvcc_engine)
    sed -E '/g_slice\\\[3\\\]\.u_slice mvcc_slice \+ FIXED/ s/\( ([0-9]+) ([0-9]+) \)/( \1 TO_MOVE_\2 )/' "$source_def" |
      awk '{ if (match($0, /TO_MOVE_[0-9]+/)) { y = substr($0, RSTART + 8, RLENGTH - 8); sub(/TO_MOVE_[0-9]+/, y - 4000) } print }' > "$bad_def"
    ;;
  *)
    echo "floorplan_bad_outline: unknown level $level"
    exit 1
    ;;
esac

if cmp -s "$source_def" "$bad_def"; then
  echo "floorplan_bad_outline: the damage was not applied"
  exit 1
fi
