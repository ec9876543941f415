#!/bin/sh
# ---------------------------------------------------------------------------
# run_lane_rx.sh : lane receive and wrapper testbench runs
# ---------------------------------------------------------------------------
# Usage: tests/units/run_lane_rx.sh [seed ...], from the repository root.
# Exits 1 if any run fails. There are no listed misses.

set -u
build=${BUILD_DIR:-build/units/lane_rx}
case $build in
  /*) ;;
  *) build=$(pwd)/$build ;;
esac
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
macros=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
seeds=${*:-1 2 3}

mkdir -p "$build"
verilator --binary --timing -j 4 -Wno-fatal -DFUNCTIONAL -DUNIT_DELAY= \
  --top-module lane_rx_tb -Mdir "$build/obj" \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
  rtl/sync_2ff.sv rtl/reset_sync.sv rtl/clock_mux.sv \
  rtl/lane_ebuf.sv rtl/lane_rx.sv rtl/lane_deskew.sv \
  tests/units/lane_rx_tb.sv > "$build/build.log" 2>&1 || {
  echo "build failed, see $build/build.log"
  exit 1
}

verilator --binary --timing -j 4 -Wno-fatal -DFUNCTIONAL -DUNIT_DELAY= \
  --timescale 1ns/1ps --top-module wrappers_tb -Mdir "$build/obj_wrappers" \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
  "$macros/sky130_sram_2kbyte_1rw1r_32x512_8.v" "$macros/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
  rtl/sync_2ff.sv rtl/reset_sync.sv rtl/clock_mux.sv rtl/clock_gate.sv \
  rtl/sram_512x32.sv rtl/sram_256x32.sv \
  tests/units/wrappers_tb.sv > "$build/build_wrappers.log" 2>&1 || {
  echo "build failed, see $build/build_wrappers.log"
  exit 1
}

status=0
"$build/obj_wrappers/Vwrappers_tb" > "$build/wrappers.log" 2>&1
verdict=$(grep -E '^BENCH (PASS|FAIL)' "$build/wrappers.log" | tail -1)
echo "wrappers: ${verdict:-no verdict}"
case "$verdict" in
  "BENCH PASS") ;;
  *) status=1 ;;
esac

for test in slow_late all_slow mixed lane_reset lane_hold core_reset boundary_lane_reset short_lane_reset \
            dense_lane_reset lost_alignment; do
  for seed in $seeds; do
    log=$build/$test.$seed.log
    "$build/obj/Vlane_rx_tb" +test=$test +seed=$seed > "$log" 2>&1
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
    summary=$(grep -E '^(records issued|resets)' "$log" | paste -sd ';' -)
    echo "$test seed $seed: ${verdict:-no verdict} ($summary)"
    case "$verdict" in
      "BENCH PASS") ;;
      *) status=1 ;;
    esac
  done
done
exit $status
