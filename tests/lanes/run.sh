#!/usr/bin/env bash
# usage: tests/lanes/run.sh [LANES[:CASE] ...], by default every run of design.json at 32 and 48 lanes
# and the tracking run at 24 and 40
set -euo pipefail

cd "$(dirname "$0")/../.."
period_ns=12.5
jobs=${THREADS:-4}
root=${BUILD:-build}/lanes

if [ $# -gt 0 ]; then
  runs=("$@")
else
  runs=(32 48 24:track_drift 40:track_drift)
fi

# the kit's SRAM models print every access unless made quiet
models=$root/models
mkdir -p "$models"
sram_models=()
for macro in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))'); do
  sed 's/parameter VERBOSE = 1\b/parameter VERBOSE = 0/' \
    "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/$macro.v" > "$models/$macro.v"
  sram_models+=("$models/$macro.v")
done

mapfile -t design_runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
mapfile -t model_cases < <(python3 -c 'import re, sys
sys.path.insert(0, "model")
import gen_cases
print("\n".join(n for n in gen_cases.CASE_BUILDERS if not re.search(r"_l[0-9]+$", n)))')

# a copy of the design whose only change is the LANES default
build_bench() {
  local lanes=$1 build=$2 changed
  rm -rf "$build/rtl" "$build/obj"
  mkdir -p "$build/rtl"
  cp rtl/*.sv "$build/rtl/"
  sed -i "s/^\(\s*parameter int LANES = \)[0-9]\+/\1$lanes/" "$build/rtl/daruma_ris.sv"
  changed=$(diff rtl/daruma_ris.sv "$build/rtl/daruma_ris.sv" | grep -c '^>' || true)
  if ! grep -q "parameter int LANES = $lanes\$" "$build/rtl/daruma_ris.sv" || [ "$changed" -gt 1 ]; then
    echo "LANES default not set to $lanes in the copy"
    return 1
  fi
  mapfile -t rtl < <(python3 -c 'import json, glob, os, sys
files = json.load(open("design.json"))["files"]
files += sorted(set(glob.glob("rtl/*.sv")) - set(files))
print("\n".join(os.path.join(sys.argv[1], f) for f in files))' "$build")
  if ! verilator --binary --timing --timescale 1ns/1ps \
      -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
      --x-initial unique --x-assign unique \
      --top-module daruma_ris_tb --Mdir "$build/obj" -o bench -Itb \
      --build-jobs "$jobs" -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
      "${sram_models[@]}" tb/models/*.v "${rtl[@]}" tb/daruma_ris_tb.sv \
      > "$build/build.log" 2>&1; then
    echo "build failed, see $build/build.log"
    return 1
  fi
}

declare -A built
passed=0
failed=0
for run in "${runs[@]}"; do
  lanes=${run%%:*}
  build=$root/$lanes
  cases=$build/cases

  # a bare size plays every run; a case named for one size is played as committed
  if [ "$run" = "$lanes" ]; then
    plays=("${design_runs[@]}")
    names=("${model_cases[@]}")
  else
    plays=("+test=${run#*:}")
    names=("${run#*:}")
    if [[ ${run#*:} =~ _l[0-9]+$ ]]; then
      cases=tests/cases
      names=()
    fi
  fi

  setup=""
  if [ -z "${built[$lanes]:-}" ]; then
    if setup=$(build_bench "$lanes" "$build"); then
      built[$lanes]=ok
    else
      built[$lanes]=$setup
    fi
  fi
  [ "${built[$lanes]}" = ok ] || setup=${built[$lanes]}
  if [ -z "$setup" ] && [ ${#names[@]} -gt 0 ]; then
    mkdir -p "$cases"
    if python3 model/gen_cases.py --lanes "$lanes" --out "$cases" "${names[@]}" > "$build/cases.log" 2>&1; then
      grep -h 'scenario not met' "$build/cases.log" | sed "s/^/LANES=$lanes note: /" || true
    else
      setup="cases not written, see $build/cases.log"
    fi
  fi

  for plusargs in "${plays[@]}"; do
    name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
    log=$build/$name.log
    verdict=FAIL
    detail=$setup
    start=$(date +%s.%N)
    if [ -z "$setup" ]; then
      # shellcheck disable=SC2086
      "$build/obj/bench" +verilator+seed+1 $plusargs "+cases=$cases" "+lanes=$lanes" +period_ns=$period_ns \
        > "$log" 2>&1 || true
      last=$(grep -v '^- \|^FIGURE ' "$log" | grep -v '^\s*$' | tail -1 || true)
      if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
        verdict=pass
      else
        detail=$(grep -m1 '^error\|%Error\|BENCH FAIL' "$log" || echo "no BENCH PASS in $log")
      fi
    fi
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    if [ "$verdict" = pass ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
    printf 'LANES=%-3s %-40s %-5s %6.1f s  %s\n' "$lanes" "$name" "$verdict" "$seconds" "$detail"
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
