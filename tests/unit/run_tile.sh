#!/usr/bin/env bash
# Tile unit bench at every lane count
#
# Usage: tests/unit/run_tile.sh [verilator|four-state|both]
# TILE_BUILD sets the build folder (default build/tile_unit), SEED the random
# seed and TILE_LANES the lane counts (default "1 2 3"). Lint warnings stop the
# build unless TILE_LINT is "warn", which prints them and runs the bench anyway,
# so that a planted fault is shown caught by the bench itself.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${TILE_BUILD:-$root/build/tile_unit}
seed=${SEED:-1}
simulators=${1:-verilator}
case ${TILE_LINT:-fatal} in
  fatal) lint_flags=() ;;
  warn) lint_flags=(-Wno-fatal) ;;
  *) echo "TILE_LINT must be fatal or warn"; exit 2 ;;
esac
if [ "$simulators" = both ]; then
  simulators="verilator four-state"
fi

sources=(
  "$root/tests/unit/tile_lint.vlt"
  "$root/rtl/wre_pkg.sv"
  "$root/rtl/wre_clock_gate.sv"
  "$root/rtl/wre_booth_mult.sv"
  "$root/rtl/wre_round_sat.sv"
  "$root/rtl/wre_lane.sv"
  "$root/rtl/wre_coef_bank.sv"
  "$root/rtl/wre_regfile.sv"
  "$root/rtl/wre_step_seq.sv"
  "$root/rtl/wre_port_change.sv"
  "$root/rtl/wre_wave_mem.sv"
  "$root/rtl/wre_tile.sv"
  "$root/models/fakeregfile_64x64.sv"
  "$root/tests/cells/ICGx1_ASAP7_75t_L.sv"
  "$root/tests/unit/tile_tb.sv"
)

total_passed=0
total_failed=0
mkdir -p "$build"

# Add one run's closing line to the totals; a run without it counts as a failure
tally() {
  local log=$1
  local line
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  if [ -z "$line" ]; then
    echo "no result line in $log"
    total_failed=$((total_failed + 1))
    return
  fi
  total_passed=$((total_passed + ${line%% passed*}))
  line=${line#*, }
  total_failed=$((total_failed + ${line%% failed*}))
}

for simulator in $simulators; do
  for lanes in ${TILE_LANES:-1 2 3}; do
    work="$build/$simulator-lanes$lanes"
    log="$work/run.log"
    mkdir -p "$work"
    echo "== $simulator, LANES=$lanes"
    case $simulator in
      verilator)
        # Build with lint warnings as errors (unless TILE_LINT=warn), then start from random flop contents
        if ! verilator --binary --timing -Wall "${lint_flags[@]}" -j 4 --x-assign unique --x-initial unique \
            --top-module tile_tb -GLANES="$lanes" -GSEED="$seed" \
            --Mdir "$work/obj_dir" -o tile_tb "${sources[@]}" > "$work/build.log" 2>&1; then
          tail -n 30 "$work/build.log"
          echo "build failed"
          total_failed=$((total_failed + 1))
          continue
        fi
        timeout 300 "$work/obj_dir/tile_tb" +verilator+rand+reset+2 +verilator+seed+"$seed" > "$log" 2>&1
        ;;
      four-state)
        # Four-state run from X, so no control output may stay unknown after reset
        printf '%s\n' "${sources[@]:1}" > "$work/files.f"
        timeout 600 "$root/tools/sim_four_state.sh" "$work" files.f tile_tb "$seed" LANES="$lanes" SEED="$seed" > "$log" 2>&1
        ;;
      *)
        echo "unknown simulator $simulator"
        exit 2
        ;;
    esac
    echo "exit code $?"
    grep -E '^(tile bench|reset|random|directed|coverage|  |FAIL|[0-9]+ passed)' "$log" | head -n 60
    tally "$log"
  done
done

echo "$total_passed passed, $total_failed failed"
[ "$total_failed" -eq 0 ]
