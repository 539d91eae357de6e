#!/usr/bin/env bash
set -uo pipefail

# every tool that make ci calls is part of the machine's image
tools=(signoff gatesyn laypnr eqcheck openroad yosys verilator python3 make)

for tool in "${tools[@]}"; do
  command -v "$tool" >/dev/null || { echo "missing tool: $tool"; exit 1; }
done

test -d "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7" || { echo "missing ASAP7 platform"; exit 1; }
