#!/bin/sh
# ---------------------------------------------------------------------------
# run_single_engine.sh : top-level bench on a one-engine copy of the RTL
# ---------------------------------------------------------------------------
# Usage: tests/units/run_single_engine.sh, from the repository root.
# RTL_DIR names another RTL folder, BUILD_DIR the build folder.
# Prints SINGLE-ENGINE PASS or SINGLE-ENGINE FAIL and a reason, exits 0 or 1.

set -u
rtl=${RTL_DIR:-rtl}
build=${BUILD_DIR:-build/units/single_engine}
case $build in
  /*) ;;
  *) build=$(pwd)/$build ;;
esac
root=$(pwd)
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref

verdict() {
  echo "SINGLE-ENGINE $*"
  case "$1" in
    PASS) exit 0 ;;
    *) exit 1 ;;
  esac
}

# RTL copy with one engine
[ -f "$rtl/waxwing.sv" ] || verdict FAIL "no waxwing.sv in $rtl"
rm -rf "$build/rtl" "$build/obj" "$build/models"
mkdir -p "$build/rtl" "$build/models"
cp "$rtl"/*.sv "$build/rtl/" || verdict FAIL "cannot copy $rtl"
sed -i -E 's/(parameter[[:space:]]+int[[:space:]]+NUM_ENGINES[[:space:]]*=[[:space:]]*)[0-9]+/\11/' \
  "$build/rtl/waxwing.sv"
grep -qE 'parameter[[:space:]]+int[[:space:]]+NUM_ENGINES[[:space:]]*=[[:space:]]*1\b' "$build/rtl/waxwing.sv" ||
  verdict FAIL "NUM_ENGINES default not set to 1 in the copy of waxwing.sv"
if grep -E 'parameter[[:space:]]+int[[:space:]]+NUM_ENGINES[[:space:]]*=' "$build/rtl/waxwing.sv" |
   grep -qvE '=[[:space:]]*1\b'; then
  verdict FAIL "a NUM_ENGINES default other than 1 is left in the copy of waxwing.sv"
fi

# SRAM models, quiet
for macro in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))'); do
  sed -E 's/parameter[[:space:]]+VERBOSE[[:space:]]*=[[:space:]]*[0-9]+/parameter VERBOSE = 0/' \
    "$kit/sky130_sram_macros/verilog/$macro.v" > "$build/models/$macro.v" || verdict FAIL "no model of $macro"
done

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' |
        sed "s#rtl/#$build/rtl/#g")
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$build/obj" --cc --main --exe \
  --prefix Vbench --top-module waxwing_tb -o bench --x-initial unique --x-assign unique \
  --output-groups 4 --output-split-cfuncs 1000 -j 4 -I"$root/tb" -I"$build/rtl" -I"$root" \
  -v "$kit/sky130_fd_sc_hd/verilog/primitives.v" -v "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v" \
  "$build"/models/*.v $files "$root/tb/waxwing_tb.sv" > "$build/build.log" 2>&1 ||
  verdict FAIL "build failed, see $build/build.log"
make -s -C "$build/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= > "$build/compile.log" 2>&1 ||
  verdict FAIL "compile failed, see $build/compile.log"

log=$build/single_engine.log
"$build/obj/bench" +verilator+seed+1 +test=single_engine +period_ns=10 > "$log" 2>&1
result=$?
last=$(grep -v '^-' "$log" | grep -v '^[[:space:]]*$' | tail -1)
if [ $result -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
  verdict PASS
fi
reason=$(grep -m1 '^BENCH FAIL' "$log" | sed 's/^BENCH FAIL //')
verdict FAIL "${reason:-exit $result, no verdict, see $log}"
