#!/bin/bash
# ============================================================================
# run.sh
# Build and run the hit path testbench
# ============================================================================
# Usage: run.sh [generator options], for example run.sh --corrupt
set -e
set -o pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
build=${HIT_PATH_BUILD:-/var/cache/piombino/hit_path2}
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"
cd "$build"

# ==== Build ===================================================================
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  -Wwarn-PINMISSING -Wwarn-WIDTHEXPAND -Wwarn-WIDTHTRUNC \
  --top-module hit_path_tb -Mdir obj \
  "$repo/tests/hit_path/hit_path_tb.sv" \
  "$repo/tests/models/sg13g2_slgcp_1.sv" \
  "$repo/rtl/clock_gate.sv" \
  "$repo/rtl/link_receiver.sv" \
  "$repo/rtl/ring_group.sv" \
  "$repo/rtl/hit_feeder.sv" \
  "$repo/rtl/hit_memory.sv" \
  "$repo/rtl/window_dispatcher.sv" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > build.log 2>&1 || { tail -30 build.log; exit 1; }

# A port list that no longer matches the RTL only warns, so it stops the run here.
if grep -E "%Warning-(PINMISSING|WIDTHEXPAND|WIDTHTRUNC): .*hit_path_tb.sv" build.log; then
  echo "bench connections differ from the RTL ports"
  exit 1
fi

# ==== Vectors and run =========================================================
rm -rf run
python3 "$repo/tests/hit_path/generate_hit_path.py" --out run "$@"
cd run
timeout 120 ../obj/Vhit_path_tb > sim.log 2>&1 || { tail -30 sim.log; echo "simulation failed or timed out"; exit 1; }
grep -v "^- " sim.log
grep -q "^BENCH PASS" sim.log
