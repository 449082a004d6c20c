#!/usr/bin/env bash
# usage: tests/lanes/run.sh [LANES[:CASE] ...], by default 32 and 48, each with its case track_drift_l<LANES>
set -euo pipefail

cd "$(dirname "$0")/../.."
period_ns=12.5
jobs=4

if [ $# -gt 0 ]; then
  runs=("$@")
else
  runs=(32 48)
fi

# the kit's SRAM models print every access unless made quiet
models=build/lanes/models
mkdir -p "$models"
sram_models=()
for macro in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))'); do
  sed 's/parameter VERBOSE = 1\b/parameter VERBOSE = 0/' \
    "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/$macro.v" > "$models/$macro.v"
  sram_models+=("$models/$macro.v")
done

passed=0
failed=0
for run in "${runs[@]}"; do
  lanes=${run%%:*}
  case_name=track_drift_l$lanes
  [ "$run" != "$lanes" ] && case_name=${run#*:}
  build=build/lanes/$lanes
  log=$build/$case_name.log
  rm -rf "$build/rtl"
  mkdir -p "$build/rtl"

  # a copy of the design whose only change is the LANES default
  cp rtl/*.sv "$build/rtl/"
  sed -i "s/^\(\s*parameter int LANES = \)[0-9]\+/\1$lanes/" "$build/rtl/daruma_ris.sv"
  changed=$(diff rtl/daruma_ris.sv "$build/rtl/daruma_ris.sv" | grep -c '^>' || true)
  mapfile -t rtl < <(python3 -c 'import json, glob, os, sys
files = json.load(open("design.json"))["files"]
files += sorted(set(glob.glob("rtl/*.sv")) - set(files))
print("\n".join(os.path.join(sys.argv[1], f) for f in files))' "$build")

  verdict=FAIL
  detail=""
  if ! grep -q "parameter int LANES = $lanes\$" "$build/rtl/daruma_ris.sv" || [ "$changed" -gt 1 ]; then
    detail="LANES default not set to $lanes in the copy"
  elif ! verilator --binary --timing --timescale 1ns/1ps \
      -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
      --x-initial unique --x-assign unique \
      --top-module daruma_ris_tb --Mdir "$build/obj" -o bench -Itb \
      --build-jobs "$jobs" -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
      "${sram_models[@]}" tb/models/*.v "${rtl[@]}" tb/daruma_ris_tb.sv \
      > "$build/build.log" 2>&1; then
    detail="build failed, see $build/build.log"
  else
    "$build/obj/bench" +verilator+seed+1 "+test=$case_name" "+lanes=$lanes" +period_ns=$period_ns > "$log" 2>&1 || true
    last=$(grep -v '^- \|^FIGURE ' "$log" | grep -v '^\s*$' | tail -1 || true)
    if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
      verdict=pass
    else
      detail=$(grep -m1 '^error\|%Error\|BENCH FAIL' "$log" || echo "no BENCH PASS in $log")
    fi
  fi

  if [ "$verdict" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  printf 'LANES=%-3s %-20s %-5s %s\n' "$lanes" "$case_name" "$verdict" "$detail"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
