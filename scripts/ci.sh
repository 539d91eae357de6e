#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci

steps=(lock function-eco1 function-eco4 early-eco1 ci-partition early-partition cluster-synth early-eco4)
passed=0
failed=0
failures=()

for step in "${steps[@]}"; do
  log="build/ci/$step.log"
  start=$SECONDS
  if make --no-print-directory "$step" > "$log" 2>&1; then
    passed=$((passed + 1))
    verdict=pass
  else
    failed=$((failed + 1))
    failures+=("$step")
    verdict=FAIL
  fi
  printf '%-20s %s  %4d s\n' "$step" "$verdict" $((SECONDS - start))
  grep -E '^SIGNOFF|^(check|CHECK) ' "$log" | tail -n 12 | sed 's/^/    /'
  if [ "$verdict" = FAIL ]; then
    tail -n 30 "$log" | sed 's/^/    | /'
  fi
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
