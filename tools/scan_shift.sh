#!/bin/sh
# ---------------------------------------------------------------------------
# scan_shift.sh : scan shift run of a netlist in Poppy
# ---------------------------------------------------------------------------
# Usage: tools/scan_shift.sh BUILD_DIR NETLIST BENCH, where BUILD_DIR holds the
# bench's scan_shift_design.svh from tests/scan/trace_chains.py.
# Exit 0 on SCAN-SHIFT PASS, 1 when the bench reports a fault, 2 when the run
# does not complete (build error, crash, time-out).

set -u
build=$1
netlist=$2
bench=$3
log=$build/sim.log

cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
macros=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
threads=${THREADS:-3}
limit=${SIM_SECONDS:-1200}

if [ ! -f "$build/scan_shift_design.svh" ]; then
  echo "SCAN-SHIFT FAIL no verdict: $build/scan_shift_design.svh is missing"
  exit 2
fi

# Kit cells and SRAMs as the kit's functional models, read in place
start=$(date +%s)
timeout "$limit" poppy sim --threads "$threads" --build-threads "$threads" \
  --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= -nospecify \
  --top scan_shift_tb +incdir+"$build" \
  -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" \
  -v "$macros/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
  -v "$macros/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
  "$netlist" "$bench" > "$log" 2>&1
status=$?
echo "simulator wall time $(( $(date +%s) - start )) s, exit $status" >> "$log"

grep -E '^(chain|reset nets|shift|SCAN-SHIFT)' "$log"
verdict=$(grep -E '^SCAN-SHIFT (PASS|FAIL)' "$log" | tail -1)
if [ $status -eq 0 ] && [ "${verdict#SCAN-SHIFT PASS}" != "$verdict" ]; then
  exit 0
fi
if [ $status -le 1 ] && [ "${verdict#SCAN-SHIFT FAIL}" != "$verdict" ]; then
  exit 1
fi
echo "SCAN-SHIFT FAIL no verdict: the simulator exited with $status, see $log"
grep -E 'error|Error' "$log" | head -5
exit 2
