#!/usr/bin/env bash
# Builds the cluster testbench with Verilator under build/tb and runs every run.
set -uo pipefail

cd "$(dirname "$0")/.."
build=build/tb
mkdir -p "$build"

cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
rtl=(rtl/rsi_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/rsi_pkg.sv ] || rtl+=("$file")
done
mapfile -t bench < tb/rsi_tb.f

runs=(workload latency core_reset ring_reset tap_reset bist tap config window multicast refill)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

if ! verilator --binary --timing -j 4 --build-jobs 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    --top-module rsi_tb -Mdir "$build/obj" -o rsi_tb \
    "${rtl[@]}" "$cells" "${bench[@]}" > "$build/build.log" 2>&1; then
  tail -n 40 "$build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

passed=0
failed=0
for run in "${runs[@]}"; do
  log="$build/$run.log"
  start=$(date +%s.%N)
  timeout 900 "$build/obj/rsi_tb" "+test=$run" +period_ns=1.0 > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  figures=$(grep '^FIGURE' "$log" | cut -d' ' -f2- | tr '\n' ' ')
  # the simulator's own closing lines start with "- "
  if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    printf '%-12s pass  %6.1f s  %s\n' "$run" "$seconds" "$figures"
  else
    failed=$((failed + 1))
    printf '%-12s FAIL  %6.1f s  %s\n' "$run" "$seconds" "$(grep -m 1 'BENCH FAIL' "$log")"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
