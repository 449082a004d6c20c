#!/usr/bin/env bash
# usage: tests/power/run.sh OUTPUT
# The enable duty of every clock gate on the workload run, counted between
# the run's own stream_start_ns and stream_end_ns, as the sign-off counts
# power: a line "gate fraction open_cycles cycles" each.
set -euo pipefail

cd "$(dirname "$0")/../.."
output=$1
build=${BUILD:-build}/gate_duty
jobs=${THREADS:-4}
mkdir -p "$build/models"

sram_models=()
for macro in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))'); do
  sed 's/parameter VERBOSE = 1\b/parameter VERBOSE = 0/' \
    "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/$macro.v" > "$build/models/$macro.v"
  sram_models+=("$build/models/$macro.v")
done
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')

verilator --binary --timing --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
  --x-initial unique --x-assign unique \
  --top-module daruma_ris_tb --Mdir "$build/obj" -o bench -Itb \
  --build-jobs "$jobs" -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  "${sram_models[@]}" tb/models/*.v "${rtl[@]}" tests/power/gate_duty.sv tb/daruma_ris_tb.sv \
  > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

# the window first, from a run of its own
"$build/obj/bench" +verilator+seed+1 +test=workload +period_ns=12.5 > "$build/window.log" 2>&1 || true
grep -q '^BENCH PASS' "$build/window.log" || { echo "gate_duty: the workload run failed"; tail -5 "$build/window.log"; exit 1; }
from=$(awk '$1 == "FIGURE" && $2 == "stream_start_ns" {print $3}' "$build/window.log")
to=$(awk '$1 == "FIGURE" && $2 == "stream_end_ns" {print $3}' "$build/window.log")
[ -n "$from" ] && [ -n "$to" ] || { echo "gate_duty: the run printed no stream window"; exit 1; }

"$build/obj/bench" +verilator+seed+1 +test=workload +period_ns=12.5 +duty_from_ns="$from" +duty_to_ns="$to" \
  > "$build/duty.log" 2>&1 || true
grep -q '^BENCH PASS' "$build/duty.log" || { echo "gate_duty: the counted run failed"; exit 1; }
awk -v from="$from" -v to="$to" '
  $1 == "DUTY" {
    name = $2
    sub(/^daruma_ris_tb\.dut\./, "", name)
    sub(/\.u_duty$/, ".u_gate", name)
    if ($4 == 0) { print "gate_duty: " name " saw no clock in the window" > "/dev/stderr"; bad = 1; next }
    printf "%s %.6f %d %d\n", name, $3 / $4, $3, $4
    count++
  }
  END {
    if (!count) { print "gate_duty: no gate counted" > "/dev/stderr"; exit 1 }
    if (bad) exit 1
    printf "# window %s to %s ns, %d gates\n", from, to, count
  }' "$build/duty.log" > "$output"
tail -1 "$output"
