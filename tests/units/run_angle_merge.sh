#!/bin/sh
# ---------------------------------------------------------------------------
# run_angle_merge.sh : angle merge testbench run
# ---------------------------------------------------------------------------
# Usage: tests/units/run_angle_merge.sh [scenario], from the repository root.
# Exits 1 unless the run ends in BENCH PASS.

set -u
build=${BUILD_DIR:-build/units/angle_merge}
case $build in
  /*) ;;
  *) build=$(pwd)/$build ;;
esac
scenario=${1:-all}

mkdir -p "$build"
verilator --binary --timing --assert -j 4 -Wno-fatal \
  --top-module angle_merge_tb -Mdir "$build/obj" \
  rtl/waxwing_pkg.sv rtl/angle_divider.sv rtl/angle_history.sv rtl/angle_merge.sv \
  tests/units/angle_merge_tb.sv > "$build/build.log" 2>&1 || {
  echo "build failed, see $build/build.log"
  exit 1
}

log=$build/$scenario.log
"$build/obj/Vangle_merge_tb" +test=$scenario > "$log" 2>&1
verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
echo "angle_merge $scenario: ${verdict:-no verdict}"
case "$verdict" in
  "BENCH PASS") exit 0 ;;
  *) exit 1 ;;
esac
