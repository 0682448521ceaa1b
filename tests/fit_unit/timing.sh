#!/bin/bash
# ============================================================================
# timing.sh
# Quick synthesis and timing estimate of the fit unit
# ============================================================================
set -euo pipefail

cd "$(dirname "$0")/../.."
export BUILD=${FIT_UNIT_BUILD:-/var/cache/piombino/fit_unit}/timing
rm -rf "$BUILD"
mkdir -p "$BUILD"

yosys -q -c tests/fit_unit/timing_synth.tcl > "$BUILD/synth.log" 2>&1
sta -no_splash -exit tests/fit_unit/timing_sta.tcl > "$BUILD/sta.log" 2>&1
grep -q "group clk" "$BUILD/sta.log"

python3 tests/fit_unit/stage_report.py "$BUILD/sta.log" "$BUILD/fit_unit_netlist.v"
grep -E "cells$|Chip area|sg13g2_df" "$BUILD/fit_unit_stat.rpt"
