#!/usr/bin/env bash
# Whole sign-off of every level and of release 1.2
set -u
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
threads=${SIGNOFF_THREADS:-8}
jobs=${SIGNOFF_JOBS:-6}
args=${SIGNOFF_ARGS:-}
STEPS_LOG=build/signoff_steps
source scripts/steps.sh

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

# Both levels, the ECO'd top and the hand-off views of releases 1.1 and 1.2
step build make THREADS="$threads" wre_tile-final wre_tile-views wre_engine-final wre_engine_eco-final
step handoff make THREADS="$threads" handoff
step handoff-eco make THREADS="$threads" handoff-eco

# Sign-off of the tile first, since each top's levels check reads its run
# shellcheck disable=SC2086
for config in wre_tile wre_engine wre_engine_eco; do
  step "$config-whole" signoff run -j "$jobs" $args signoff/$config.toml
done

# Hand-off views against the layouts, and release 1.2's pins against 1.1's
step handoff-check make THREADS="$threads" handoff-check
step handoff-eco-check make THREADS="$threads" handoff-eco-check
step handoff-eco-pins make handoff-eco-pins

# Targets that sign-off does not measure, on each routed top
step checks make CHECK_THREADS=4 checks
step eco-checks make CHECK_THREADS=4 wre_engine_eco-checks
step gate make gate
step eco-gate make wre_engine_eco-gate
step eco-frozen-bench make eco-frozen-bench
step power-breakdown make power-breakdown
step gate-activity make gate-activity

# Each project check against its planted faults
step checks-faults make CHECK_THREADS=4 checks-faults
step handoff-faults make THREADS="$threads" handoff-faults
step gate-faults make gate-faults
step bench-faults make bench-faults
step eco-faults make THREADS=4 eco-faults
step power-breakdown-faults make power-breakdown-faults
step gate-activity-faults make gate-activity-faults
step handoff-eco-pins-fault make handoff-eco-pins-fault
step eco-frozen-bench-fault make eco-frozen-bench-fault

steps_summary
