#!/usr/bin/env bash
# Landing checks
set -u
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
threads=${CI_THREADS:-8}
STEPS_LOG=build/ci
source scripts/steps.sh

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

# Reference model
step model python3 -m pytest -q -p no:cacheprovider model

# Sources, testbench, mutants and coverage of each configuration, which
# need no layout
step eco-sources make eco-sources
for config in wre_tile wre_engine wre_engine_eco; do
  step "$config-signoff" signoff run -j "$threads" signoff/$config.toml --only lock,design,bench,mutants,coverage \
    --out build/ci/signoff/$config
done

# Flow at full size at both levels, and the functional ECO of release 1.2
step wre_tile-flow make THREADS="$threads" wre_tile-final wre_tile-views
step wre_engine-flow make THREADS="$threads" wre_engine-final
step wre_engine_eco-flow make THREADS="$threads" wre_engine_eco-final

# Constraints and taps of each level on its placed layout, as DEF, since
# sign-off reads no database of the flow's newer schema
placed() { echo "build/$1/placed.def"; }
for level in wre_tile wre_engine; do
  step "$level-early" signoff run -j "$threads" signoff/$level.toml --early "$(placed $level)" \
    --out build/ci/signoff/$level.early
done

# Frozen testbench against release 1.2's RTL, whose misses are listed
step eco-frozen-bench make eco-frozen-bench

# Layout targets and scan chains of the routed levels and the ECO'd top
step layout make CHECK_THREADS=4 wre_tile-targets wre_engine-targets wre_engine_eco-targets
step scan make gate wre_engine_eco-gate

# Last netlist of each level against its RTL
step wre_tile-equiv make THREADS="$threads" wre_tile-routed-equiv
step wre_engine-equiv make THREADS="$threads" wre_engine-routed-equiv
step wre_engine_eco-equiv make THREADS="$threads" wre_engine_eco-routed-equiv

steps_summary
