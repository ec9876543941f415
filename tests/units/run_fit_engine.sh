#!/bin/sh
# ---------------------------------------------------------------------------
# run_fit_engine.sh : fit engine testbench runs
# ---------------------------------------------------------------------------
# Usage: tests/units/run_fit_engine.sh [seed ...], from the repository root.
# RTL_DIR names another RTL folder, BUILD_DIR the build folder.
# Prints FIT-ENGINE PASS or FIT-ENGINE FAIL and a reason, exits 0 or 1.

set -u
rtl=${RTL_DIR:-rtl}
build=${BUILD_DIR:-build/units/fit_engine}
case $build in
  /*) ;;
  *) build=$(pwd)/$build ;;
esac
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
seeds=${*:-1 2 3}

verdict() {
  echo "FIT-ENGINE $*"
  case "$1" in
    PASS) exit 0 ;;
    *) exit 1 ;;
  esac
}

# build
mkdir -p "$build"
for file in waxwing_pkg clock_gate fit_window_store fit_template_store fit_correlator fit_divider fit_engine; do
  [ -f "$rtl/$file.sv" ] || verdict FAIL "no $file.sv in $rtl"
done
verilator --binary --timing -j 4 -Wno-fatal -DFUNCTIONAL -DUNIT_DELAY= \
  --timescale 1ns/1ps --top-module fit_engine_tb -Mdir "$build/obj" \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
  "$rtl/waxwing_pkg.sv" "$rtl/clock_gate.sv" "$rtl/fit_window_store.sv" "$rtl/fit_template_store.sv" \
  "$rtl/fit_correlator.sv" "$rtl/fit_divider.sv" "$rtl/fit_engine.sv" \
  tests/units/fit_engine_tb.sv > "$build/build.log" 2>&1 ||
  verdict FAIL "build failed, see $build/build.log"

# runs
failed=""
for seed in $seeds; do
  log=$build/fit_engine.$seed.log
  "$build/obj/Vfit_engine_tb" +verilator+seed+$seed > "$log" 2>&1
  result=$?
  last=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  echo "seed $seed: ${last:-no verdict}"
  if [ $result -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
    failed="$failed $seed"
  fi
done
[ -z "$failed" ] || verdict FAIL "seeds$failed, see $build"
verdict PASS
