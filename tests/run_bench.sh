#!/usr/bin/env bash
# Runs the cluster testbench with the simulator of tools/sim.mk, each run in turn.
set -uo pipefail

cd "$(dirname "$0")/.."
build=build/tb
mkdir -p "$build"

cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
files=(rtl/rsi_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/rsi_pkg.sv ] || files+=("$file")
done
files+=("$cells")
mapfile -t bench < tb/rsi_tb.f
files+=("${bench[@]}")

runs=(workload latency core_reset ring_reset tap_reset bist tap config window multicast refill)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

passed=0
failed=0
for run in "${runs[@]}"; do
  log="$build/$run.log"
  start=$(date +%s.%N)
  timeout 900 make -s -f tools/sim.mk bench-run BENCH_CACHE="$build/cache" BENCH_FILES="${files[*]}" \
    BENCH_PLUSARGS="+test=$run +period_ns=1.0" > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  figures=$(grep '^FIGURE' "$log" | cut -d' ' -f2- | tr '\n' ' ')
  if [ "$(tail -n 1 "$log")" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    printf '%-12s pass  %6.1f s  %s\n' "$run" "$seconds" "$figures"
  else
    failed=$((failed + 1))
    printf '%-12s FAIL  %6.1f s  %s\n' "$run" "$seconds" "$(grep -m 1 -E 'BENCH FAIL|error' "$log")"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
