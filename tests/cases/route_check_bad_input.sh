#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# route_check_bad_input.sh  The route check must reject a failing layout
# ----------------------------------------------------------------------------
#
# tests/cases/route_check_bad_input.sh BUILD_DIR OUT_DIR SDC
# Copies a routed level's reports and route log with one router violation
# and a negative hold slack at FF written in. Its final DEF is copied with
# the second macro moved onto the first, the wires of one net taken out and
# the ground pins of the cells left off VSS, and its constraints with the
# output delays left out and a false path from a port that does not exist.
set -euo pipefail

source_dir=$1
bad_dir=$2
source_sdc=$3

mkdir -p "$bad_dir/logs" "$bad_dir/reports"
sed -E 's/Number of violations = [0-9]+/Number of violations = 3/' "$source_dir/logs/route.log" > "$bad_dir/logs/route.log"
cp "$source_dir/reports/final.txt" "$bad_dir/reports/final.txt"
sed -E 's/^hold         wns [-0-9.]+ ps/hold         wns -7.5 ps/' "$source_dir/reports/final_ff.txt" > "$bad_dir/reports/final_ff.txt"

# Overlapping macros, an unrouted net and open ground pins
awk '
  /^COMPONENTS / { in_components = 1 }
  /^END COMPONENTS/ { in_components = 0 }
  in_components && / fakeram[^ ]* \+ (FIXED|PLACED) \( [0-9-]+ [0-9-]+ \)/ {
    macros++
    if (macros == 1) {
      match($0, /\( [0-9-]+ [0-9-]+ \)/)
      first = substr($0, RSTART, RLENGTH)
    } else if (macros == 2) {
      sub(/\( [0-9-]+ [0-9-]+ \)/, first)
      moved = 1
    }
  }
  /^NETS / { in_nets = 1 }
  in_nets && !stripped && /^    - [^ ]+ \(.*\) \+ USE SIGNAL$/ {
    print $0 " ;"
    stripped = 1
    skipping = 1
    next
  }
  skipping { if (/;[ ]*$/) skipping = 0; next }
  /^    - VSS \( PIN VSS \) \( \* VSS \)/ { sub(/ \( \* VSS \)/, ""); grounded = 1 }
  { print }
  END { if (!moved || !stripped || !grounded) exit 1 }
' "$source_dir/final.def" > "$bad_dir/final.def"

# Unconstrained outputs and an unmatched name
{ grep -v "^set_output_delay" "$source_sdc"; echo "set_false_path -from [get_ports no_such_port]"; } > "$bad_dir/constraints.sdc"
