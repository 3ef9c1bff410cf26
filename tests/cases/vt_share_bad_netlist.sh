#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# vt_share_bad_netlist.sh  Netlist copy with too many SLVT cells
# ----------------------------------------------------------------------------
#
# tests/cases/vt_share_bad_netlist.sh NETLIST OUT
# Renames two cell instances in five to their SLVT twins, which puts the
# share near 40%, above the limit of 32%.
set -euo pipefail

source_netlist=$1
bad_netlist=$2

mkdir -p "$(dirname "$bad_netlist")"
awk '
  /^ +[A-Za-z0-9]+_ASAP7_75t_(R|L) / {
    cells++
    if (cells % 5 < 2) { sub(/_ASAP7_75t_(R|L) /, "_ASAP7_75t_SL "); renamed++ }
  }
  { print }
  END { if (renamed == 0) exit 1 }
' "$source_netlist" > "$bad_netlist"
