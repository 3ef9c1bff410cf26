#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# scale_spef.sh  Damaged SPEF copy for the timing checks' self-tests
# ----------------------------------------------------------------------------
#
# tests/cases/scale_spef.sh SOURCE OUT FACTOR [NET] [DROP]
# Multiplies every capacitance of the file by FACTOR, or only those of the
# net NET where one is named ("" for all). With DROP, every DROP-th net is
# left out of the copy as well, so its driver has no parasitics.
set -euo pipefail

source_spef=$1
bad_spef=$2
factor=$3
net=${4:-}
drop=${5:-0}

mkdir -p "$(dirname "$bad_spef")"
awk -v factor="$factor" -v net="$net" -v drop="$drop" '
  # Name map first, so that a named net can be found by its index
  /^\*NAME_MAP/ { in_map = 1; print; next }
  in_map && /^\*[0-9]+ / { if ($2 == net) wanted = $1; print; next }
  in_map && !/^\*[0-9]+ / && !/^$/ { in_map = 0 }

  /^\*D_NET / {
    nets++
    skip = (drop > 0 && nets % drop == 0)
    if (skip) { dropped++; next }
    hit = (net == "" || $2 == wanted || $2 == net)
    if (hit) { $3 = $3 * factor; scaled++ }
    section = ""
    print
    next
  }
  skip { if (/^\*END/) skip = 0; next }
  /^\*CAP/ { section = "cap"; print; next }
  /^\*(RES|CONN|END)/ { section = ""; print; next }
  section == "cap" && hit && NF >= 3 { $NF = $NF * factor }
  { print }
  END {
    printf "scale_spef: %d of %d nets scaled by %s, %d left out\n", scaled, nets, factor, dropped > "/dev/stderr"
    if (scaled == 0) exit 1
  }
' "$source_spef" > "$bad_spef"
