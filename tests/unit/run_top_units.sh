#!/usr/bin/env bash
# Top unit benches

set -u

repo=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$repo/rtl
bench=$repo/tests/unit
build=${UNIT_BUILD_DIR:-$repo/build/unit_top}

passed=0
failed=0

common=(
  "$bench/top_units_lint.vlt"
  "$rtl/wre_pkg.sv"
  "$rtl/wre_clock_gate.sv"
  "$repo/tests/cells/ICGx1_ASAP7_75t_L.sv"
  "$repo/models/fakeram_256x64.sv"
)

# Check the shared inputs
for file in "${common[@]}"; do
  if [ ! -f "$file" ]; then
    echo "missing $file"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
mkdir -p "$build"

# Lint each unit on its own
for unit in wre_src_ingress wre_res_egress wre_xbar wre_conv_check; do
  echo "== lint $unit"
  if verilator --lint-only -Wall "${common[@]}" "$rtl/wre_src_mem.sv" "$rtl/$unit.sv" \
      --top-module "$unit" > "$build/lint_$unit.log" 2>&1; then
    passed=$((passed + 1))
  else
    cat "$build/lint_$unit.log"
    echo "lint of $unit failed"
    failed=$((failed + 1))
  fi
done

# Build and run one bench; it ends with its own count
run_bench() {
  local name=$1
  local top=$2
  shift 2
  local dir=$build/$name
  local log=$build/$name.log
  local result

  echo "== build $name"
  rm -rf "$dir"

  # Keep each C++ function whole, because this Verilator splits a fork from its
  # sync variable and the output then fails to compile.
  if ! verilator --binary --timing --timescale 1ns/100ps -Wno-fatal -j 2 \
      --output-split-cfuncs 0 -Mdir "$dir" "${common[@]}" "$@" \
      --top-module "$top" > "$build/$name.build.log" 2>&1; then
    tail -n 20 "$build/$name.build.log"
    echo "build of $name failed"
    failed=$((failed + 1))
    return
  fi

  echo "== run $name"
  "$dir/V$top" 2>&1 | tee "$log"
  result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  if [ -z "$result" ]; then
    echo "$name ended without a result line"
    failed=$((failed + 1))
    return
  fi
  passed=$((passed + $(echo "$result" | awk '{print $1}')))
  failed=$((failed + $(echo "$result" | awk '{print $3}')))
}

run_bench src_ingress src_ingress_tb \
  "$rtl/wre_src_mem.sv" "$rtl/wre_src_ingress.sv" "$bench/src_ingress_tb.sv"
run_bench res_egress res_egress_tb \
  "$rtl/wre_res_egress.sv" "$bench/res_egress_tb.sv"
run_bench res_egress_latency4 res_egress_tb -GLATENCY=4 \
  "$rtl/wre_res_egress.sv" "$bench/res_egress_tb.sv"
run_bench xbar xbar_tb \
  "$rtl/wre_xbar.sv" "$bench/xbar_tb.sv"
run_bench conv_check conv_check_tb \
  "$rtl/wre_conv_check.sv" "$bench/conv_check_tb.sv"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
