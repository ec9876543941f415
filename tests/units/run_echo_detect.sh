#!/bin/sh
# ---------------------------------------------------------------------------
# run_echo_detect.sh : detector and register bank testbench runs
# ---------------------------------------------------------------------------
# Usage: tests/units/run_echo_detect.sh [seed ...], from the repository root.
# Exits 1 if any run fails.

set -u
build=${BUILD_DIR:-build/units/echo_detect}
case $build in
  /*) ;;
  *) build=$(pwd)/$build ;;
esac
seeds=${*:-1 2 3}

mkdir -p "$build"
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
verilator --binary --timing -j 4 -Wno-fatal --top-module echo_detect_tb -Mdir "$build/obj_detect" \
  -DFUNCTIONAL -DUNIT_DELAY= -v "$kit/primitives.v" -v "$kit/sky130_fd_sc_hd.v" \
  rtl/waxwing_pkg.sv rtl/clock_gate.sv rtl/echo_detect.sv tests/units/echo_detect_tb.sv > "$build/build_detect.log" 2>&1 || {
  echo "build failed, see $build/build_detect.log"
  exit 1
}
verilator --binary --timing -j 4 -Wno-fatal --top-module reg_bank_tb -Mdir "$build/obj_registers" \
  rtl/reg_bank.sv tests/units/reg_bank_tb.sv > "$build/build_registers.log" 2>&1 || {
  echo "build failed, see $build/build_registers.log"
  exit 1
}

status=0
run() {
  log=$build/$1.log
  shift
  "$@" > "$log" 2>&1
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  echo "$(basename "$log" .log): ${verdict:-no verdict}"
  case "$verdict" in
    "BENCH PASS") ;;
    *) status=1 ;;
  esac
}

for seed in $seeds; do
  for test in merge edges drop rate random; do
    run "$test.$seed" "$build/obj_detect/Vecho_detect_tb" +test=$test +verilator+seed+$seed
  done
  run "registers.$seed" "$build/obj_registers/Vreg_bank_tb" +verilator+seed+$seed
done
exit $status
