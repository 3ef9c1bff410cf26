#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# scan_cut_chain.sh  Cuts one scan chain in a netlist copy
# ----------------------------------------------------------------------------
#
# tests/cases/scan_cut_chain.sh NETLIST OUT_NETLIST [FLOP]
# Ties the scan input of the FLOP-th scan flop in file order (1000 by
# default) low, so the flops behind it on its chain lose the pattern. The
# scan shift simulation must fail on the copy.
set -euo pipefail

source_netlist=$1
cut_netlist=$2
flop=${3:-1000}

awk -v target="$flop" '
  /^ SDFH/ { count++; name = $2 }
  count == target && !done && /\.SI\(/ {
    print "scan_cut_chain: " name " scan input tied low" > "/dev/stderr"
    sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)")
    done = 1
  }
  { print }
' "$source_netlist" > "$cut_netlist"

if cmp -s "$source_netlist" "$cut_netlist"; then
  echo "scan_cut_chain: the cut was not applied"
  exit 1
fi
