#!/bin/sh
# ---------------------------------------------------------------------------
# fourstate.sh : four-state reset run of waxwing in Poppy
# ---------------------------------------------------------------------------
# Usage: tools/fourstate.sh BUILD_DIR FILE..., from the repository root, with
# the RTL files in reading order and the testbench last.
# Exit 0 on FOURSTATE PASS, 1 when the bench reports an unknown or wrong
# output, 2 when the run does not complete (build error, crash, time-out).

set -u
build=$1
shift
mkdir -p "$build"
log=$build/sim.log

cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
macros=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
threads=${THREADS:-2}
limit=${SIM_SECONDS:-600}

# Kit cells and SRAMs as the kit's functional models, read in place
timeout "$limit" poppy sim --threads "$threads" --build-threads "$threads" \
  --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= -nospecify \
  --top waxwing_fourstate_tb \
  -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" \
  -v "$macros/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
  -v "$macros/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
  "$@" > "$log" 2>&1
status=$?

verdict=$(grep -E '^FOURSTATE (PASS|FAIL)' "$log" | tail -1)
if [ $status -eq 0 ] && [ "${verdict#FOURSTATE PASS}" != "$verdict" ] && ! grep -q '^FOURSTATE FAIL' "$log"; then
  echo "$verdict"
  exit 0
fi
case "$status:$verdict" in
  [01]:"FOURSTATE FAIL watchdog"*) ;;
  [01]:"FOURSTATE FAIL"*)
    echo "$verdict"
    exit 1
    ;;
esac
echo "FOURSTATE FAIL no verdict: the simulator exited with $status, see $log"
grep -E 'error|Error' "$log" | head -5
exit 2
