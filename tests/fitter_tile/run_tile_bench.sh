#!/bin/bash
# ============================================================================
# run_tile_bench.sh
# Builds and runs the tile testbench
# ============================================================================

set -euo pipefail

build=${1:?usage: run_tile_bench.sh BUILD_FOLDER [SEED] [FIT_UNITS]}
seed=${2:-1}
fit_units=${3:-2}
root=$(cd "$(dirname "$0")/../.." && pwd)
kit=$FLOW_HOME/platforms/ihp-sg13g2/verilog

mkdir -p "$build"
python3 "$root/tests/fitter_tile/write_vectors.py" "$build/vectors" --seed "$seed"

# Kit models are read for the clock gate only
printf '`verilator_config\nlint_off -file "%s/*"\n' "$kit" > "$build/kit.vlt"
verilator --binary --timing -j 2 -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  --top-module fitter_tile_tb -GFIT_UNITS="$fit_units" \
  -y "$root/rtl" -v "$kit/sg13g2_stdcell.v" "$build/kit.vlt" \
  --Mdir "$build/obj_$fit_units" -o tile_tb \
  "$root/tests/fitter_tile/fitter_tile_tb.sv" > "$build/build_$fit_units.log" 2>&1

"$build/obj_$fit_units/tile_tb" +vectors="$build/vectors"
