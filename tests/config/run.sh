#!/bin/bash
# ============================================================================
# run.sh
# Builds and runs the configuration testbench
# ============================================================================
# Usage: tests/config/run.sh [seed ...]
set -euo pipefail

cd "$(dirname "$0")/../.."
build=${CONFIG_BUILD:-/var/cache/piombino/top_rtl/config}
rtl=${CONFIG_RTL:-rtl}
mkdir -p "$build"

verilator --binary -j 2 --timing -Wno-fatal -Wno-lint -Wno-style \
  --top-module config_tb -Mdir "$build/obj" \
  tests/config/config_tb.sv tests/models/sg13g2_slgcp_1.sv \
  "$rtl/config_ring.sv" "$rtl/config_sync.sv" "$rtl/drift_time_divider.sv" \
  "$rtl/reset_sync.sv" "$rtl/sync_cell.sv" "$rtl/clock_gate.sv" > "$build/build.log" 2>&1 || {
  tail -20 "$build/build.log"
  echo "FAIL build"
  exit 1
}

# A seed passes when the bench prints BENCH PASS and no BENCH FAIL
status=0
seeds=("$@")
if [ ${#seeds[@]} -eq 0 ]; then
  seeds=(1 2 3 4 5 6 7 8)
fi
for seed in "${seeds[@]}"; do
  log="$build/run_$seed.log"
  "$build/obj/Vconfig_tb" +seed="$seed" > "$log" 2>&1 || true
  if grep -q '^BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
    echo "seed $seed: PASS, $(grep '^checks' "$log")"
  else
    echo "seed $seed: FAIL"
    grep 'BENCH FAIL' "$log" | head -10 || true
    status=1
  fi
done
exit $status
