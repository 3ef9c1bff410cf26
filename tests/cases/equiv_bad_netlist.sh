#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# equiv_bad_netlist.sh  Changes one gate's function in a netlist copy
# ----------------------------------------------------------------------------
#
# tests/cases/equiv_bad_netlist.sh NETLIST OUT_NETLIST [GATE]
# Turns the GATE-th two-input AND in file order (100 by default) into an OR
# with the same pins, drive and threshold. The equivalence check must find
# the copy unequal to the RTL.
set -euo pipefail

source_netlist=$1
bad_netlist=$2
gate=${3:-100}

awk -v target="$gate" '
  /^ AND2x2_ASAP7_75t_[RL] / {
    count++
    if (count == target) {
      print "equiv_bad_netlist: " $2 " turned from AND2 into OR2" > "/dev/stderr"
      sub(/AND2x2/, "OR2x2")
    }
  }
  { print }
' "$source_netlist" > "$bad_netlist"

if cmp -s "$source_netlist" "$bad_netlist"; then
  echo "equiv_bad_netlist: no gate was changed" >&2
  exit 1
fi
