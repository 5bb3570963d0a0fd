#!/usr/bin/env bash
# APB slave and register block unit run

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${APB_BUILD:-$root/build/unit/apb}
seeds=${APB_SEEDS:-"1 2 3 4"}
mkdir -p "$build"
cd "$root"

passed=0
failed=0

# Waive only the package constants that these modules do not use
printf '`verilator_config\nlint_off -rule UNUSEDPARAM -file "*/wre_pkg.sv"\n' > "$build/package.vlt"

# Lint every module on its own
lint() {
  local top=$1
  shift
  if verilator --lint-only -Wall "$build/package.vlt" "$@" --top-module "$top" > "$build/lint_$top.log" 2>&1; then
    echo "lint $top: clean"
    passed=$((passed + 1))
  else
    echo "lint $top: FAILED"
    grep -E '^%(Warning|Error)' "$build/lint_$top.log"
    failed=$((failed + 1))
  fi
}

lint wre_sync2 rtl/wre_sync2.sv
lint wre_reset_sync rtl/wre_reset_sync.sv
lint wre_apb_slave rtl/wre_sync2.sv rtl/wre_reset_sync.sv rtl/wre_apb_slave.sv
lint wre_csr rtl/wre_pkg.sv rtl/wre_sync2.sv rtl/wre_csr.sv
lint wre_start_mem rtl/wre_start_mem.sv models/fakeram7_128x64.sv
lint wre_cfg_mem rtl/wre_cfg_mem.sv models/fakeram7_64x28.sv
lint fakeram_256x64 models/fakeram_256x64.sv
lint fakeram7_128x64 models/fakeram7_128x64.sv
lint fakeram7_64x28 models/fakeram7_64x28.sv

# Build the bench
echo "build apb_tb in $build"
sources=(rtl/wre_pkg.sv rtl/wre_sync2.sv rtl/wre_reset_sync.sv rtl/wre_apb_slave.sv rtl/wre_csr.sv
         rtl/wre_start_mem.sv rtl/wre_cfg_mem.sv models/fakeram7_128x64.sv models/fakeram7_64x28.sv
         tests/unit/apb_tb.sv)
if ! verilator --binary --timing -Wall --timescale 1ps/10fs -j 2 --Mdir "$build/obj" -o apb_tb \
     --top-module apb_tb "$build/package.vlt" "${sources[@]}" > "$build/build.log" 2>&1; then
  echo "build: FAILED"
  grep -E '^%(Warning|Error)' "$build/build.log"
  echo "$passed passed, $((failed + 1)) failed"
  exit 1
fi

# Run each seed and add up its checks
for seed in $seeds; do
  log="$build/seed_$seed.log"
  echo "run seed $seed"
  timeout 600 "$build/obj/apb_tb" "+verilator+seed+$seed" "+seed=$seed" > "$log" 2>&1
  status=$?
  grep -E '^\[|^clock|^latency|^FAIL' "$log" | sed 's/^/  /' | head -80
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  if [ -z "$summary" ] || [ "$status" -ne 0 ]; then
    echo "  seed $seed: no result (exit $status)"
    failed=$((failed + 1))
    continue
  fi
  echo "  seed $seed: $summary"
  passed=$((passed + $(echo "$summary" | cut -d' ' -f1)))
  failed=$((failed + $(echo "$summary" | cut -d' ' -f3)))
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
