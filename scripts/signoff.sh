#!/usr/bin/env bash
# Whole sign-off of every level, of release 1.2 and of the 1.25 GHz grade
set -u
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
threads=${SIGNOFF_THREADS:-8}
jobs=${SIGNOFF_JOBS:-6}
args=${SIGNOFF_ARGS:-}
STEPS_LOG=build/signoff_steps
source scripts/steps.sh

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
rm -rf "$STEPS_LOG"
mkdir -p "$STEPS_LOG"

# Both levels, the ECO'd top and both levels of the grade
step build make THREADS="$threads" wre_tile-final wre_tile-views wre_engine-final wre_engine_eco-final
step build-g1250 make GRADE=g1250 THREADS="$threads" wre_tile-final wre_tile-views wre_engine-final

# Save a lane's counts for the summary
lane_counts() {
  echo "$passed $failed $listed ${failures[*]}" > "$STEPS_LOG/$1.counts"
  touch "$STEPS_LOG/$1.ended"
}

# Wait for a step of the other lane, or for that lane's end
wait_for() {
  while [ ! -f "$STEPS_LOG/$1.done" ]; do
    if [ -f "$STEPS_LOG/$2.ended" ]; then
      echo "=== $1 never ran"
      return 1
    fi
    sleep 20
  done
}

# Whole sign-off, one configuration at a time since each takes most of the
# machine's memory. The grade's levels are judged at both clocks. The tiles
# go first, because each top's levels check reads its tile's run, and each
# top waits for the hand-off views that its rebuilt check compares.
signoff_lane() {
  # shellcheck disable=SC2086
  for config in wre_tile wre_tile_g1250 wre_tile_g1250_base wre_engine wre_engine_eco wre_engine_g1250 wre_engine_g1250_base; do
    case $config in
      wre_engine) wait_for handoff checks ;;
      wre_engine_eco) wait_for handoff-eco checks ;;
      wre_engine_g1250) wait_for handoff-g1250 checks ;;
      wre_engine_g1250_base) wait_for handoff-g1250-base checks ;;
    esac
    step "$config-whole" signoff run -j "$jobs" $args signoff/$config.toml
    touch "$STEPS_LOG/$config-whole.done"
  done
  lane_counts signoff
}

# Hand-off views and the checks that need no sign-off report, then the
# project checks of each top once its sign-off has run
checks_lane() {
  step handoff make THREADS="$threads" handoff
  touch "$STEPS_LOG/handoff.done"
  step handoff-eco make THREADS="$threads" handoff-eco
  touch "$STEPS_LOG/handoff-eco.done"
  step handoff-g1250 make GRADE=g1250 THREADS="$threads" handoff
  touch "$STEPS_LOG/handoff-g1250.done"
  step handoff-g1250-base make GRADE=g1250 THREADS="$threads" base-handoff-sdc
  touch "$STEPS_LOG/handoff-g1250-base.done"

  # Hand-off views against the layouts, and release 1.2's pins against 1.1's
  step handoff-check make THREADS="$threads" handoff-check
  step handoff-eco-check make THREADS="$threads" handoff-eco-check
  step handoff-eco-pins make handoff-eco-pins
  step handoff-g1250-check make GRADE=g1250 THREADS="$threads" handoff-check
  step handoff-g1250-pins make GRADE=g1250 handoff-pins
  step handoff-g1250-base-check make GRADE=g1250 THREADS="$threads" base-handoff-sdc-check

  # Scan chains and the reset check on the routed netlists, and the frozen
  # testbench on release 1.2's RTL
  step gate make gate
  step eco-gate make wre_engine_eco-gate
  step gate-g1250 make GRADE=g1250 gate
  step eco-frozen-bench make eco-frozen-bench

  # Planted faults of the checks that read no sign-off report
  step handoff-faults make THREADS="$threads" handoff-faults
  step gate-faults make gate-faults
  step bench-faults make bench-faults
  step eco-faults make THREADS=4 eco-faults
  step handoff-eco-pins-fault make handoff-eco-pins-fault
  step eco-frozen-bench-fault make eco-frozen-bench-fault

  # Targets that sign-off does not measure, on each routed top
  wait_for wre_engine-whole signoff
  step checks make CHECK_THREADS=4 checks
  step power-breakdown make power-breakdown
  step gate-activity make gate-activity
  step checks-faults make CHECK_THREADS=4 checks-faults
  step power-breakdown-faults make power-breakdown-faults
  step gate-activity-faults make gate-activity-faults
  wait_for wre_engine_eco-whole signoff
  step eco-checks make CHECK_THREADS=4 wre_engine_eco-checks
  step memory-clocks make memory-clocks
  step memory-clocks-fault make memory-clocks-fault
  wait_for wre_engine_g1250-whole signoff
  step checks-g1250 make GRADE=g1250 CHECK_THREADS=4 checks
  step memory-clocks-g1250 make GRADE=g1250 memory-clocks
  wait_for wre_engine_g1250_base-whole signoff
  step flat-g1250-base make GRADE=g1250 CHECK_THREADS=4 base-flat-timing
  lane_counts checks
}

signoff_lane > "$STEPS_LOG/signoff_lane.log" 2>&1 &
signoff_pid=$!
checks_lane > "$STEPS_LOG/checks_lane.log" 2>&1 &
checks_pid=$!
wait $signoff_pid $checks_pid
cat "$STEPS_LOG/signoff_lane.log" "$STEPS_LOG/checks_lane.log"

# Add the lanes' counts to the builds'
for lane in signoff checks; do
  if [ ! -f "$STEPS_LOG/$lane.counts" ]; then
    echo "FAIL  the $lane lane left no counts"
    failed=$((failed + 1))
    failures+=("$lane-lane")
    continue
  fi
  read -r lane_passed lane_failed lane_listed lane_failures < "$STEPS_LOG/$lane.counts"
  passed=$((passed + lane_passed))
  failed=$((failed + lane_failed))
  listed=$((listed + lane_listed))
  [ -z "${lane_failures:-}" ] || failures+=($lane_failures)
done

steps_summary
