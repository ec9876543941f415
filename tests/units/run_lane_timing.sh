#!/bin/sh
# ---------------------------------------------------------------------------
# run_lane_timing.sh : shot timestamp and lane write stage testbench run
# ---------------------------------------------------------------------------
# Usage: tests/units/run_lane_timing.sh, from the repository root.
# LANE_TIMING_RTL names another RTL folder, such as a bad input's copy.
# Exits 1 if the build or the run fails.

set -u
rtl=${LANE_TIMING_RTL:-rtl}
build=${BUILD_DIR:-build/units/lane_timing}
case $build in
  /*) ;;
  *) build=$(pwd)/$build ;;
esac
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

mkdir -p "$build"
verilator --binary --timing -j 4 -Wno-fatal -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps \
  --top-module lane_timing_tb -Mdir "$build/obj" \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
  "$rtl/waxwing_pkg.sv" "$rtl/clock_gate.sv" "$rtl/sync_2ff.sv" "$rtl/reset_sync.sv" \
  "$rtl/lane_ebuf.sv" "$rtl/lane_rx.sv" "$rtl/lane_deskew.sv" \
  "$rtl/time_counter.sv" "$rtl/echo_detect.sv" \
  tests/units/lane_timing_tb.sv > "$build/build.log" 2>&1 || {
  echo "LANE-TIMING FAIL build failed, see $build/build.log"
  exit 1
}

log=$build/lane_timing.log
"$build/obj/Vlane_timing_tb" > "$log" 2>&1
result=$?
verdict=$(grep -E '^LANE-TIMING (PASS|FAIL)' "$log" | tail -1)
echo "${verdict:-LANE-TIMING FAIL no verdict, exit $result, see $log}"
if [ "$verdict" = "LANE-TIMING PASS" ] && [ $result -eq 0 ]; then
  exit 0
fi
exit 1
