#!/usr/bin/env bash
# Landing checks
#
# Each step prints its verdict. A failing step whose key stands in
# signoff/pending is counted as a listed miss; any other failure fails the run.
set -u
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
threads=${CI_THREADS:-8}
passed=0
failed=0
listed=0
failures=()

# Look up a project row in signoff/pending (keys without a colon)
pending_reason() {
  [ -f signoff/pending ] || return 1
  awk -v key="$1" '$1 == key { $1 = ""; print substr($0, 2); found = 1 } END { exit !found }' signoff/pending
}

# Run one step: step KEY COMMAND...
step() {
  local key=$1
  shift
  local log=build/ci/$key.log
  mkdir -p build/ci
  echo "=== $key: $*"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    echo "PASS  $key ($((SECONDS - start)) s)"
    passed=$((passed + 1))
    return 0
  fi
  tail -n 25 "$log"
  local reason
  if reason=$(pending_reason "$key"); then
    echo "MISS  $key ($((SECONDS - start)) s), listed in signoff/pending: $reason"
    listed=$((listed + 1))
  else
    echo "FAIL  $key ($((SECONDS - start)) s), log in $log"
    failed=$((failed + 1))
    failures+=("$key")
  fi
  return 1
}

# Require a sign-off verdict of PASS, OPEN or PARTIAL from a run's last line
signoff_step() {
  signoff run -j "$threads" "$@" > "$SIGNOFF_LOG" 2>&1
  local code=$?
  cat "$SIGNOFF_LOG"
  local verdict
  verdict=$(tail -n 1 "$SIGNOFF_LOG")
  [ $code -eq 0 ] && [[ $verdict =~ ^SIGNOFF\ (PASS|OPEN|PARTIAL) ]]
}

# Point the layout check at a level's placed layout and settings
layout_env() {
  local level=$1
  local settings
  settings=$(make -s --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$PWD/flow/$level/config.mk" \
    WORK_HOME="$PWD/build/$level" print-PICTURE_LEFS print-MAX_ROUTING_LAYER)
  LEVEL=$level
  LEFS=$(sed -n 's/^PICTURE_LEFS: *//p' <<< "$settings")
  MAX_ROUTING_LAYER=$(sed -n 's/^MAX_ROUTING_LAYER: *//p' <<< "$settings" | tr -d ' ')
  DEF=build/$level/placed.def
  FLOORPLAN_UTILIZATION=$(awk '$1 == "utilization" { print 100 * $2 }' "build/$level/floorplan/floorplan.txt")
  export LEVEL LEFS DEF FLOORPLAN_UTILIZATION MAX_ROUTING_LAYER
}

check_layout() {
  layout_env "$1"
  openroad -exit -no_init scripts/check_layout.tcl
}

layout_faults() {
  layout_env "$1"
  python3 tests/layout_faults.py
}

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

# Reference model
step model python3 -m pytest -q -p no:cacheprovider model

# Specification checks on the sources and the testbench
SIGNOFF_LOG=build/ci/wre_tile.bench.signoff
export SIGNOFF_LOG
step wre_tile-bench signoff_step signoff/wre_tile.toml --only lock,design,bench --out build/signoff/ci-wre_tile-bench

# The engine's draw of mutants covers every module, the tile's included
SIGNOFF_LOG=build/ci/wre_engine.bench.signoff
export SIGNOFF_LOG
step wre_engine-bench signoff_step signoff/wre_engine.toml --only lock,design,bench,mutants --out build/signoff/ci-wre_engine-bench

# Flow at full size, as far as it goes
step wre_tile-place make THREADS="$threads" wre_tile-place
step wre_tile-views make THREADS="$threads" wre_tile-views
step wre_engine-place make THREADS="$threads" wre_engine-place

# Constraints and taps on the placed layouts
for level in wre_tile wre_engine; do
  SIGNOFF_LOG=build/ci/$level.early.signoff
  export SIGNOFF_LOG
  step "$level-early" signoff_step "signoff/$level.toml" --early "build/$level/placed.def" --out "build/signoff/ci-$level-early"
done

# Floorplan and scan targets, and the check against planted faults
for level in wre_tile wre_engine; do
  step "$level-layout" check_layout "$level"
  step "$level-layout-faults" layout_faults "$level"
done

# Last netlists against the RTL
step wre_tile-equiv make THREADS="$threads" wre_tile-equiv
step wre_engine-equiv make THREADS="$threads" wre_engine-equiv

echo
echo "Listed misses: $listed"
[ ${#failures[@]} -eq 0 ] || echo "Failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
