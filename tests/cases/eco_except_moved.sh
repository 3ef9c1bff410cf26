#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# eco_except_moved.sh  An ECO DEF with one base cell moved a site
# ----------------------------------------------------------------------------
#
# tests/cases/eco_except_moved.sh FINAL_DEF OUT_DEF PATTERN
# Moves the first component whose name or master matches PATTERN (an awk
# regular expression) 54 database units east. The pattern picks a macro, a
# tap or end cap, or a clock buffer, none of which the ECO may move.
set -euo pipefail

final_def=$1
bad_def=$2
pattern=$3

mkdir -p "$(dirname "$bad_def")"
awk -v pattern="$pattern" '
  /^COMPONENTS / { inside = 1 }
  /^END COMPONENTS/ { inside = 0 }
  inside && !done && $1 == "-" && ($2 ~ pattern || $3 ~ pattern) {
    for (field = 4; field < NF; field++) {
      if (($field == "PLACED" || $field == "FIXED") && $(field + 1) == "(") {
        $(field + 2) = $(field + 2) + 54
        done = 1
        print "moved " $2 " (" $3 ")" > "/dev/stderr"
        break
      }
    }
  }
  { print }
  END { if (!done) { print "eco_except_moved.sh: no component matches " pattern > "/dev/stderr"; exit 1 } }
' "$final_def" > "$bad_def"
