#!/usr/bin/env bash
# Runs the CI checks in order and keeps going after a failure, so that one
# landing shows every miss. Exit status is non-zero if any step failed.
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${THREADS:-4}"
passed=0
failed=0
failures=""

step() {
  local name="$1"
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

verdict() {
  local report="$1"
  shift
  local allowed="$*"
  local line
  line=$(tail -n 1 "$report")
  echo "$line"
  for word in $allowed; do
    case "$line" in
      "SIGNOFF $word "*) return 0 ;;
    esac
  done
  return 1
}

signoff_only() {
  local level="$1"
  local checks="$2"
  local out="build/signoff-ci/$level-$3"
  signoff run "signoff/$level.toml" --only "$checks" --out "$out" > "build/ci/$level-$3.log" 2>&1
  tail -n 40 "build/ci/$level-$3.log"
  verdict "build/ci/$level-$3.log" PASS PARTIAL OPEN
}

signoff_early() {
  local level="$1"
  local input="$2"
  local out="build/signoff-ci/$level-early"
  signoff run "signoff/$level.toml" --early "$input" --out "$out" > "build/ci/$level-early.log" 2>&1
  tail -n 40 "build/ci/$level-early.log"
  verdict "build/ci/$level-early.log" PARTIAL
}

cases_current() {
  python3 model/gen_cases.py > build/ci/gen_cases.log 2>&1 || return 1
  local changed
  changed=$(git status --porcelain -- tests/cases)
  [ -z "$changed" ] || { echo "tests/cases differs from its generator:"; echo "$changed"; return 1; }
}

mkdir -p build/ci build/signoff-ci

step model python3 model/gen_cases.py --check
step cases-current cases_current
step lane-function signoff_only pcl_lane lock,design,bench,coverage,mutants function
step top-function signoff_only pcl_top lock,design,bench,coverage,mutants function
step lane-flow make THREADS="$threads" ci-flow
step lane-early signoff_early pcl_lane build/lane/9_dplace.odb
step top-synth make THREADS="$threads" top-synth
step top-early signoff_early pcl_top build/top/synth.v

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
