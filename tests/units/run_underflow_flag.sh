#!/bin/sh
# ---------------------------------------------------------------------------
# run_underflow_flag.sh : deskew underflow flag testbench run
# ---------------------------------------------------------------------------
# Usage: tests/units/run_underflow_flag.sh, from the repository root.
# Exits 1 if the run fails and 2 if the build fails.

set -u
rtl=${RTL_DIR:-rtl}
build=${BUILD_DIR:-build/units/underflow_flag}
case $build in
  /*) ;;
  *) build=$(pwd)/$build ;;
esac

mkdir -p "$build"
verilator --binary --timing -j 2 -Wno-fatal --timescale 1ns/1ps \
  --top-module underflow_flag_tb -Mdir "$build/obj_underflow_flag" \
  "$rtl/lane_deskew.sv" tests/units/underflow_flag_tb.sv > "$build/underflow_flag_build.log" 2>&1 || {
  echo "UNDERFLOW-FLAG FAIL build failed, see $build/underflow_flag_build.log"
  exit 2
}

log=$build/underflow_flag.log
"$build/obj_underflow_flag/Vunderflow_flag_tb" > "$log" 2>&1
result=$?
verdict=$(grep -E '^UNDERFLOW-FLAG (PASS|FAIL)' "$log" | tail -1)
echo "${verdict:-UNDERFLOW-FLAG FAIL no verdict, exit $result, see $log}"
if [ "$verdict" = "UNDERFLOW-FLAG PASS" ] && [ $result -eq 0 ]; then
  exit 0
fi
exit 1
