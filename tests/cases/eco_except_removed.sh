#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# eco_except_removed.sh  An ECO DEF with one base cell taken out
# ----------------------------------------------------------------------------
#
# tests/cases/eco_except_removed.sh FINAL_DEF OUT_DEF PATTERN
# Drops the first component whose name matches PATTERN (an awk regular
# expression) from the components; its nets keep their other pins. The
# pattern picks a clock buffer, which the ECO may not remove.
set -euo pipefail

mkdir -p "$(dirname "$2")"
awk -v pattern="$3" '
  /^COMPONENTS / { inside = 1 }
  /^END COMPONENTS/ { inside = 0 }
  inside && !done && $1 == "-" && $2 ~ pattern { done = 1; skip = 1; print "removed " $2 " (" $3 ")" > "/dev/stderr" }
  skip { if ($0 ~ /;[ \t]*$/) skip = 0; next }
  { print }
  END { if (!done) { print "eco_except_removed.sh: no component matches " pattern > "/dev/stderr"; exit 1 } }
' "$1" > "$2"
