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

# The tile's unit bench at every lane count, and its catch of a fault that no
# port of the top can show (tests/bench_faults.py, save_held_kind)
step tile-unit make tile-unit TILE_UNIT_DIR=build/ci/tile_unit
step tile-unit-fault make bench-faults BENCH_FAULTS_ONLY=save_held_kind BENCH_FAULTS_DIR=build/ci/bench_faults

# Sources, testbench, mutants and coverage of each configuration, which
# need no layout
step eco-sources make eco-sources
for config in wre_tile wre_engine wre_engine_eco; do
  step "$config-signoff" signoff run -j "$threads" signoff/$config.toml --only lock,design,bench,mutants,coverage \
    --out build/ci/signoff/$config
done

# The grade's configurations run release 1.4's sources. Its tile's RTL is
# release 1.2's, which the ECO's configuration has just judged, so only the
# top's bench, mutants and coverage run again.
step g1250-sources make GRADE=g1250 eco-sources
step wre_engine_g1250-signoff signoff run -j "$threads" signoff/wre_engine_g1250.toml \
  --only lock,design,bench,mutants,coverage --out build/ci/signoff/wre_engine_g1250
for config in wre_tile_g1250 wre_tile_g1250_base wre_engine_g1250_base; do
  step "$config-signoff" signoff run -j "$threads" signoff/$config.toml --only design \
    --out build/ci/signoff/$config
done

# Flow at full size at both levels, and the functional ECO of release 1.2
step wre_tile-flow make THREADS="$threads" wre_tile-final wre_tile-views
step wre_engine-flow make THREADS="$threads" wre_engine-final
step wre_engine_eco-flow make THREADS="$threads" wre_engine_eco-final
step g1250-flow make GRADE=g1250 THREADS="$threads" wre_tile-final wre_tile-views wre_engine-final

# Constraints and taps of each level on its placed layout, as DEF, since
# sign-off reads no database of the flow's newer schema
placed() { echo "build/$1/placed.def"; }
for level in wre_tile wre_engine; do
  step "$level-early" signoff run -j "$threads" signoff/$level.toml --early "$(placed $level)" \
    --out build/ci/signoff/$level.early
  step "${level}_g1250-early" signoff run -j "$threads" signoff/${level}_g1250.toml --early "$(placed g1250/$level)" \
    --out build/ci/signoff/${level}_g1250.early
done

# Frozen testbench against release 1.2's RTL, whose misses are listed
step eco-frozen-bench make eco-frozen-bench

# Layout targets and scan chains of the routed levels and the ECO'd top
step layout make CHECK_THREADS=4 wre_tile-targets wre_engine-targets wre_engine_eco-targets
step layout-g1250 make GRADE=g1250 CHECK_THREADS=4 wre_tile-targets wre_engine-targets
step scan make gate wre_engine_eco-gate
step scan-g1250 make GRADE=g1250 gate

# Last netlist of each level against its RTL
step wre_tile-equiv make THREADS="$threads" wre_tile-routed-equiv
step wre_engine-equiv make THREADS="$threads" wre_engine-routed-equiv
step wre_engine_eco-equiv make THREADS="$threads" wre_engine_eco-routed-equiv
step wre_tile_g1250-equiv make GRADE=g1250 THREADS="$threads" wre_tile-routed-equiv
step wre_engine_g1250-equiv make GRADE=g1250 THREADS="$threads" wre_engine-routed-equiv

steps_summary
