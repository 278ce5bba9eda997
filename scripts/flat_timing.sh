#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

top_run="${TOP_RUN:-build/signoff/pcl_top}"
lane_run="${LANE_RUN:-build/signoff/pcl_lane}"
export TOP_NETLIST="${TOP_NETLIST:-$top_run/layout/final.v}"
export LANE_NETLIST="${LANE_NETLIST:-$lane_run/layout/final.v}"
top_spef="${TOP_SPEF:-$top_run/parasitics/CORNER.spef}"
lane_spef="${LANE_SPEF:-$lane_run/parasitics/CORNER.spef}"
modes="${MODES:-func func_iso shift mbist}"
corners="${CORNERS:-SS FF}"
jobs="${JOBS:-3}"
export REPORT_DIR="${REPORT_DIR:-build/checks/flat_timing}"
mkdir -p "$REPORT_DIR"

session() {
  local mode="$1" corner="$2"
  CORNER="$corner" SIGNOFF_MODE="$mode" TOP_SPEF="${top_spef//CORNER/$corner}" LANE_SPEF="${lane_spef//CORNER/$corner}" \
    timeout 1800 sta -no_init -exit scripts/flat_timing.tcl > "$REPORT_DIR/${mode}_$corner.log" 2>&1
}
export -f session
export top_spef lane_spef

# SESSIONS
for mode in $modes; do
  for corner in $corners; do
    echo "$mode $corner"
  done
done | xargs -P "$jobs" -L 1 bash -c 'session "$0" "$1"'

# VERDICT
# A session that printed no verdict of its own (a crash, a time-out) fails.
failed=""
worst_setup=""
worst_hold=""
notes=""
count=0
for mode in $modes; do
  for corner in $corners; do
    log="$REPORT_DIR/${mode}_$corner.log"
    line=$(grep -h "^flat_timing: \(PASS\|FAIL\) $mode $corner:" "$log" 2>/dev/null | tail -n 1)
    count=$((count + 1))
    if [ -z "$line" ]; then
      echo "  $mode $corner: no verdict, see $log"
      failed="${failed:-$mode $corner: no verdict (see $log)}"
      continue
    fi
    echo "  ${line#flat_timing: }"
    for note in "no parasitics" "ideal clocks"; do
      if [[ "$line" == *", $note"* && "$notes" != *", $note"* ]]; then notes="$notes, $note"; fi
    done
    case "$line" in
      *": FAIL "*) failed="${failed:-${line#flat_timing: FAIL }}"; continue ;;
    esac
    setup=$(sed -n 's/.*setup WNS \([-0-9.]*\) ps.*/\1/p' <<< "$line")
    hold=$(sed -n 's/.*hold WNS \([-0-9.]*\) ps.*/\1/p' <<< "$line")
    if [ -z "$setup" ] || [ -z "$hold" ]; then
      failed="${failed:-$mode $corner: unparsed line}"
      continue
    fi
    if [ -z "$worst_setup" ] || awk "BEGIN { exit !($setup < ${worst_setup%% *}) }"; then worst_setup="$setup ps ($mode $corner)"; fi
    if [ -z "$worst_hold" ] || awk "BEGIN { exit !($hold < ${worst_hold%% *}) }"; then worst_hold="$hold ps ($mode $corner)"; fi
  done
done

if [ -n "$failed" ]; then
  echo "flat_timing: FAIL $failed"
  exit 1
fi
echo "flat_timing: PASS setup WNS $worst_setup, hold WNS $worst_hold, $count sessions$notes"
