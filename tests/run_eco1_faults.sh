#!/usr/bin/env bash
# Runs release 1.1's errors run on the patched copy of the sources with one deliberate
# fault at a time, which must fail it, and with each legal variant, which must pass it.
set -uo pipefail

cd "$(dirname "$0")/.."
root=$PWD
source=$root/build/eco1/src
build=$root/build/eco1_faults
faults=${ECO1_FAULTS:-$root/tests/cases/eco1_faults}
variants=${ECO1_VARIANTS:-$root/tests/cases/eco1_variants}

# runs that a case needs beyond errors
declare -A more_runs=(
  [engine_ready_late_after_reset]="core_reset"
  [link_ready_late_after_reset]="core_reset"
  [readies_late_after_reset]="core_reset"
  [first_beat_after_reset_dropped]="core_reset"
  [first_load_after_reset_dropped]="core_reset"
)

if [ ! -f "$source/rtl/rsi_partition_config.sv" ] || [ ! -f "$source/tests/run_bench.sh" ]; then
  echo "no patched copy in $source (make eco1-source)"
  exit 1
fi
mkdir -p "$build"

as_expected=0
wrong=0

# one line per case: name, expected, outcome, time and the first failed check
report() {
  printf '%-40s %-5s %-6s %6.1f s  %s\n' "$1" "$2" "$3" "$4" "$5"
  if [ "$2" = "$3" ]; then
    as_expected=$((as_expected + 1))
  else
    wrong=$((wrong + 1))
  fi
}

run_case() {
  local name=$1 patch=$2 expected=$3
  local folder=$build/$name
  local start seconds outcome message run log
  local runs=(errors)
  start=$(date +%s.%N)

  # a fresh copy, with the simulator's make include that the copy does not carry
  rm -rf "$folder"
  cp -r "$source" "$folder"
  rm -rf "$folder/build"
  mkdir -p "$folder/tools"
  cp "$root/tools/sim.mk" "$folder/tools/"

  if [ -n "$patch" ]; then
    if grep '^+++ ' "$patch" | grep -qv '^+++ b/rtl/'; then
      report "$name" "$expected" ERROR 0 "the patch touches files outside rtl/"
      return
    fi
    if ! grep -q '^+++ ' "$patch"; then
      report "$name" "$expected" ERROR 0 "the patch holds no diff"
      return
    fi
    if ! patch -p1 -N -d "$folder" < "$patch" > "$folder/patch.log" 2>&1; then
      report "$name" "$expected" ERROR 0 "the patch does not apply: $(grep -m 1 -iE 'fail|reject|malformed|only garbage' "$folder/patch.log")"
      return
    fi
  fi

  if [ -n "${more_runs[$name]:-}" ]; then
    read -ra extra <<< "${more_runs[$name]}"
    runs+=("${extra[@]}")
  fi
  (cd "$folder" && tests/run_bench.sh "${runs[@]}") > "$folder/bench.txt" 2>&1

  # a run without a verdict (compile error, crash, time-out) decides nothing
  outcome=PASS
  message=""
  for run in "${runs[@]}"; do
    log=$folder/build/tb/$run.log
    if [ ! -f "$log" ]; then
      outcome=ERROR
      message="$run: no log"
      break
    elif grep -q 'BENCH FAIL' "$log"; then
      if [ "$outcome" = PASS ]; then
        outcome=FAIL
        message="$run: $(grep -m 1 'BENCH FAIL' "$log" | sed 's/^BENCH FAIL at *[0-9.]* *[a-z]*: //')"
      fi
    elif [ "$(tail -n 1 "$log")" != "BENCH PASS" ]; then
      outcome=ERROR
      message="$run: no verdict, $(grep -m 1 -iE 'error|timeout|terminated' "$log")"
      break
    fi
  done
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  report "$name" "$expected" "$outcome" "$seconds" "$message"
}

# the copy as it stands must pass every run that a case adds
read -ra all_runs <<< "${more_runs[*]}"
more_runs[reference]=$(printf '%s\n' "${all_runs[@]}" | sort -u | tr '\n' ' ')
run_case reference "" PASS

for patch in "$faults"/*.patch; do
  [ -e "$patch" ] || continue
  run_case "$(basename "$patch" .patch)" "$patch" FAIL
done
for patch in "$variants"/*.patch; do
  [ -e "$patch" ] || continue
  run_case "$(basename "$patch" .patch)" "$patch" PASS
done

echo "$as_expected cases as expected, $wrong not"
[ "$wrong" -eq 0 ] && [ "$as_expected" -gt 1 ]
