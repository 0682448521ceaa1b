#!/bin/bash
# ============================================================================
# run.sh
# Four-state reset simulation of the top level in Icarus
# ============================================================================
# Usage: tests/four_state/run.sh [--rtl DIR] [plusargs ...]
#   --rtl DIR   take the RTL files of design.json from DIR instead of rtl/
#   plusargs    passed to the bench, for example +core_reset=-1 +cycles=800
set -euo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
build=${FOUR_STATE_BUILD:-/var/cache/piombino/four_state}
rtl_dir=$repo/rtl
stim=$repo/tests/cases/workload.stim.hex
if [ "${1:-}" = "--rtl" ]; then
  rtl_dir=$(cd "$2" && pwd)
  shift 2
fi
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# ==== Sources ===================================================================
mapfile -t names < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$repo/design.json")
if [ ${#names[@]} -eq 0 ]; then
  echo "FOUR STATE FAIL: no RTL files in design.json"
  exit 1
fi
sources=()
for name in "${names[@]}"; do
  sources+=("$rtl_dir/$(basename "$name")")
done

# Icarus 13 rejects variable selects on packed arrays and structs, so the
# copies that it compiles are rewritten with the same bit layout.
rm -rf "$build/compat"
mkdir -p "$build/compat"
python3 "$repo/tests/four_state/icarus_compat.py" --out "$build/compat" "${sources[@]}" > "$build/compat.log" 2>&1 || {
  cat "$build/compat.log"
  echo "FOUR STATE FAIL: RTL rewrite"
  exit 1
}
compat=()
for source in "${sources[@]}"; do
  compat+=("$build/compat/$(basename "$source")")
done

# ==== Build =====================================================================
start=$(date +%s)
iverilog -g2012 -DFUNCTIONAL -o "$build/four_state.vvp" -s four_state_tb \
  "$repo/tests/four_state/four_state_tb.sv" \
  "$repo/tests/models/sg13g2_slgcp_1.sv" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "${compat[@]}" > "$build/build.log" 2>&1 || {
  grep -v "sorry: constant selects" "$build/build.log" | head -30
  echo "FOUR STATE FAIL: build"
  exit 1
}

# ==== Run =======================================================================
timeout 600 vvp -n "$build/four_state.vvp" +stim="$stim" "$@" > "$build/sim.log" 2>&1 || {
  tail -20 "$build/sim.log"
  echo "FOUR STATE FAIL: simulation did not finish"
  exit 1
}
grep -E "^(FOUR STATE|checks)" "$build/sim.log" | head -30
echo "time $(( $(date +%s) - start )) s, log $build/sim.log"
if ! grep -q "^FOUR STATE PASS" "$build/sim.log" || grep -q "FOUR STATE FAIL" "$build/sim.log"; then
  exit 1
fi

# ==== Segments against the reference model =====================================
# Every segment word must be one that the reference model gives for the case,
# which shows that the rewritten copies kept the function.
python3 - "$build/sim.log" "${stim%.stim.hex}.expect.hex" <<'PYTHON'
import sys
expected = {int(line, 16) & ((1 << 80) - 1) for line in open(sys.argv[2]).read().split()[1:]}
seen = [int(line.split()[2], 16) for line in open(sys.argv[1]) if line.startswith("segment ")]
unknown = [word for word in seen if word not in expected]
if not seen or unknown:
    for word in unknown[:5]:
        print(f"segment {word:020x} is not in the case")
    print(f"SEGMENT CHECK FAIL: {len(seen)} segments, {len(unknown)} not in the case")
    sys.exit(1)
print(f"SEGMENT CHECK PASS: {len(seen)} segments, all in the case")
PYTHON
