#!/bin/bash
# Builds and runs the unit test of the reorder buffers and the merge
# (tb/unit/merge_stop_tb.sv) with Verilator.
#   scripts/checks/merge_stop.sh WORK [MERGE_SOURCE]
# MERGE_SOURCE is rtl/tag_merge.sv unless given (the self-test gives a copy
# with the head bound taken out). It passes only when the run's last word is
# MERGE STOP PASS and it printed no MERGE STOP ERROR or FAIL; a failed build, a
# crash or a time-out fails.
set -uo pipefail
work=${1:?work folder}
merge=${2:-rtl/tag_merge.sv}
rm -rf "$work" && mkdir -p "$work"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module merge_stop_tb \
        -Mdir "$work/obj" -o merge_stop scripts/checks/verilator_cells.v rtl/clock_gate.sv \
        rtl/reorder_buffer.sv "$merge" tb/unit/merge_stop_tb.sv > "$work/build.log" 2>&1; then
    tail -20 "$work/build.log"
    echo "FAIL  merge_stop: the build failed"
    exit 1
fi
timeout 300 "$work/obj/merge_stop" > "$work/run.log" 2>&1
status=$?
grep -v '^- ' "$work/run.log"
if [ $status -ne 0 ]; then
    echo "FAIL  merge_stop: the run ended with status $status"
    exit 1
fi
if grep -q 'MERGE STOP ERROR\|MERGE STOP FAIL' "$work/run.log" || \
   [ "$(grep -v '^- ' "$work/run.log" | tail -1)" != "MERGE STOP PASS" ]; then
    echo "FAIL  merge_stop"
    exit 1
fi
echo "PASS  merge_stop"
