#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# floorplan_off_base.sh  Placed slice copy moved off the base's floorplan
# ----------------------------------------------------------------------------
#
# tests/cases/floorplan_off_base.sh PLACED_DEF OUT_DEF
# Moves the die outline, the first way macro and the first M6 strap 2.16 um
# north and the pin req_valid 4.32 um south along its edge, in a placed slice
# of either revision. The floorplan check of the final drop must find each of
# them off the base.
set -euo pipefail

source_def=$1
bad_def=$2

awk '
  # every point ( x y ) of a line moved by dy
  function north(line, dy,    done, rest, at) {
    done = ""
    rest = line
    while (match(rest, /\( -?[0-9]+ -?[0-9]+ \)/)) {
      split(substr(rest, RSTART + 2, RLENGTH - 4), at, " ")
      done = done substr(rest, 1, RSTART - 1) "( " at[1] " " at[2] + dy " )"
      rest = substr(rest, RSTART + RLENGTH)
    }
    return done rest
  }

  /^DIEAREA / {
    $0 = north($0, 2160)
    die = 1
  }

  !macro && /\.u_sram_high\.u_macro fakeram_256x64 \+ FIXED / {
    $0 = north($0, 2160)
    macro = 1
  }

  /^    - req_valid \+ NET req_valid / { in_pin = 1 }
  in_pin && /\+ (PLACED|FIXED) \(/ {
    $0 = north($0, -4320)
    in_pin = 0
    pin = 1
  }

  /^SPECIALNETS / { in_grid = 1 }
  in_grid && !strap && /NEW M6 [0-9]+ \+ SHAPE STRIPE \( [0-9]+ [0-9]+ \) \( [0-9]+ [0-9]+ \)/ {
    $0 = north($0, 2160)
    strap = 1
  }

  { print }
  END { exit !(die && macro && pin && strap) }
' "$source_def" > "$bad_def" || { echo "floorplan_off_base: a move was not applied"; exit 1; }
