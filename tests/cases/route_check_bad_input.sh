#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# route_check_bad_input.sh  The route check must reject a failing layout
# ----------------------------------------------------------------------------
#
# tests/cases/route_check_bad_input.sh BUILD_DIR OUT_DIR
# Copies a routed level's reports and route log with one router violation
# and a negative hold slack at FF written in.
set -euo pipefail

source_dir=$1
bad_dir=$2

mkdir -p "$bad_dir/logs" "$bad_dir/reports"
sed -E 's/Number of violations = [0-9]+/Number of violations = 3/' "$source_dir/logs/route.log" > "$bad_dir/logs/route.log"
cp "$source_dir/reports/final.txt" "$bad_dir/reports/final.txt"
sed -E 's/^hold         wns [-0-9.]+ ps/hold         wns -7.5 ps/' "$source_dir/reports/final_ff.txt" > "$bad_dir/reports/final_ff.txt"
