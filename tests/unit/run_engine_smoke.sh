#!/usr/bin/env bash
# Engine integration smoke run in Verilator
#
# ENGINE_BUILD sets the build folder (default build/engine_smoke), SEED the random seed.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${ENGINE_BUILD:-$root/build/engine_smoke}
seed=${SEED:-1}
mkdir -p "$build"

sources=("$root/tests/unit/engine_lint.vlt" "$root/rtl/wre_pkg.sv")
for file in "$root"/rtl/*.sv; do
  [ "$(basename "$file")" = wre_pkg.sv ] || sources+=("$file")
done
sources+=("$root"/models/*.sv "$root"/tests/cells/*.sv)

passed=0
failed=0

# Lint the whole top; a warning anywhere counts as a failure
echo "== lint wre_engine"
if verilator --lint-only -Wall --top-module wre_engine "${sources[@]}" > "$build/lint.log" 2>&1; then
  echo "lint clean"
  passed=$((passed + 1))
else
  grep -E '^%' "$build/lint.log" | head -n 20
  failed=$((failed + 1))
fi

# Build from random flop contents; lint findings were counted above
echo "== build engine_smoke_tb"
if ! verilator --binary --timing -Wall -Wno-fatal --timescale 1ps/1ps -j 2 \
    --x-assign unique --x-initial unique --top-module engine_smoke_tb \
    --Mdir "$build/obj_dir" -o engine_smoke_tb \
    "${sources[@]}" "$root/tests/unit/engine_smoke_tb.sv" > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "build failed"
  echo "$passed passed, $((failed + 1)) failed"
  exit 1
fi

echo "== run, seed $seed"
timeout 600 "$build/obj_dir/engine_smoke_tb" +verilator+rand+reset+2 +verilator+seed+"$seed" > "$build/run.log" 2>&1
echo "exit code $?"
grep -E '^(engine smoke|cycle|FAIL)' "$build/run.log" | head -n 80
line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/run.log" | tail -n 1)
if [ -z "$line" ]; then
  echo "no result line in $build/run.log"
  tail -n 10 "$build/run.log"
  failed=$((failed + 1))
else
  passed=$((passed + ${line%% passed*}))
  line=${line#*, }
  failed=$((failed + ${line%% failed*}))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
