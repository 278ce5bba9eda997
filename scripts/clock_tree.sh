#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

lane_odb="${LANE_ODB:-build/lane/final.odb}"
top_odb="${TOP_ODB:-build/top/final.odb}"
lane_spef="${LANE_SPEF:-none}"
top_spef="${TOP_SPEF:-none}"
levels="${LEVELS:-lane top}"
corners="${CORNERS:-SS FF}"
export LANE_OUT="${LANE_OUT:-build/lane}"
report_dir="${REPORT_DIR:-build/checks/clock_tree}"
mkdir -p "$report_dir"

# SESSIONS
# One corner a session. A session that printed no verdict of its own (a crash) fails.
failed=""
lines=""
count=0
for level in $levels; do
  odb="$lane_odb"
  spef="$lane_spef"
  if [ "$level" = top ]; then
    odb="$top_odb"
    spef="$top_spef"
  fi
  for corner in $corners; do
    log="$report_dir/${level}_$corner.log"
    LEVEL="$level" CORNER="$corner" ODB="$odb" SPEF="${spef//CORNER/$corner}" SIGNOFF_MODE=func THREADS=1 \
      timeout 1200 openroad -exit -no_init -threads 1 scripts/clock_tree.tcl > "$log" 2>&1
    line=$(grep -h "^clock_tree: \(PASS\|FAIL\) $level $corner:" "$log" | tail -n 1)
    count=$((count + 1))
    if [ -z "$line" ]; then
      echo "  $level $corner: no verdict, see $log"
      failed="${failed:-$level $corner: no verdict (see $log)}"
      continue
    fi
    echo "  ${line#clock_tree: }"
    lines="$lines$line"$'\n'
    case "$line" in
      *": FAIL "*) failed="${failed:-${line#clock_tree: FAIL }}" ;;
    esac
  done
done

if [ -n "$failed" ]; then
  echo "clock_tree: FAIL $failed"
  exit 1
fi
skews=$(grep -o "[a-z_]* insertion [^;]*skew [-0-9.]* ps" <<< "$lines" | awk '{ clock = $1; skew = $(NF - 1); if (!(clock in worst) || skew > worst[clock]) worst[clock] = skew } END { for (clock in worst) printf "%s skew up to %s ps, ", clock, worst[clock] }')
echo "clock_tree: PASS ${skews}$count sessions"
