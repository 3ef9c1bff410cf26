#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# gate_copy_bad_enable.sh  One clock-gate copy moved onto another enable
# ----------------------------------------------------------------------------
#
# tests/cases/gate_copy_bad_enable.sh NETLIST OUT
# The first copy of a clock gate (an instance named ..._r1) takes the enable
# of the next gate of another name in the netlist, which is another
# function than its own gate's enable.
set -euo pipefail

# Enable nets of the gates, in netlist order, with their instance names
gates=$(awk '
  /^ *ICGx[0-9]+_ASAP7_75t_[A-Z]+ / { name = $2; inside = 1 }
  inside && match($0, /\.ENA\([^)]*\)/) { print name, substr($0, RSTART + 5, RLENGTH - 6); inside = 0 }
' "$1")
copy=$(echo "$gates" | awk '$1 ~ /_r1$/ { print $1; exit }')
test -n "$copy" || { echo "gate_copy_bad_enable.sh: no gate copy found" >&2; exit 1; }
gate=${copy%_r1}
other=$(echo "$gates" | awk -v gate="$gate" 'index($1, gate) != 1 { print $2; exit }')
echo "enable of $copy moved to $other" >&2

awk -v copy="$copy" -v other="$other" '
  $2 == copy { inside = 1 }
  inside && match($0, /\.ENA\([^)]*\)/) {
    $0 = substr($0, 1, RSTART - 1) ".ENA(" other ")" substr($0, RSTART + RLENGTH); inside = 0
  }
  { print }
' "$1" > "$2"
