#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

corners="${CORNERS:-SS FF}"
threads="${THREADS:-4}"
export REPORT_DIR="${REPORT_DIR:-build/checks/top_views}"
export TOP_VIEWS_DIR="${TOP_VIEWS_DIR:-build/top/views}"
export TOP_NETLIST="${TOP_NETLIST:-build/top/final.v}"
export LANE_NETLIST="${LANE_NETLIST:-build/lane/final.v}"
export TOP_SPEF="${TOP_SPEF:-build/top/final.spef}"
export LANE_SPEF="${LANE_SPEF:-build/lane/final.spef}"
flat_from="${FLAT_FROM:-}"
mkdir -p "$REPORT_DIR"
rm -f "$REPORT_DIR"/view_*.txt "$REPORT_DIR"/flat_*.txt "$REPORT_DIR"/table.txt

# VIEW SESSIONS
for corner in $corners; do
  log="$REPORT_DIR/view_$corner.log"
  PART=view CORNER="$corner" timeout 1800 openroad -exit -no_init -threads "$threads" scripts/top_views_check.tcl > "$log" 2>&1
  grep "^top_views: " "$log" || echo "top_views: view $corner printed nothing, see $log"
done

# FLAT SESSIONS
# With FLAT_FROM set, the flat slacks of an earlier run in that folder are used, so that a spoiled
# view is compared without timing the whole netlist again.
for corner in $corners; do
  if [ -n "$flat_from" ]; then
    if ! cp "$flat_from/flat_$corner.txt" "$REPORT_DIR/"; then
      echo "top_views: FAIL flat $corner: inputs: no flat slacks in $flat_from, which a whole run must write first"
      exit 1
    fi
    continue
  fi
  log="$REPORT_DIR/flat_$corner.log"
  PART=flat CORNER="$corner" timeout 3600 sta -no_init -exit scripts/top_views_check.tcl > "$log" 2>&1
  grep "^top_views: " "$log" || echo "top_views: flat $corner printed nothing, see $log"
done

# TABLE
PART=table CORNERS="$corners" sta -no_init -exit scripts/top_views_check.tcl
