#!/usr/bin/env bash
# usage: tests/bench/run.sh [build|run] ["+test=NAME ..." ...], by default the runs of design.json
set -euo pipefail

cd "$(dirname "$0")/../.."
build=${BUILD:-build}/bench
period_ns=12.5
jobs=${THREADS:-4}
mkdir -p "$build/models" "$build/logs"

action=all
case "${1:-}" in
  build|run) action=$1; shift ;;
esac

# the kit's SRAM models print every access unless made quiet
sram_models=()
for macro in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))'); do
  sed 's/parameter VERBOSE = 1\b/parameter VERBOSE = 0/' \
    "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/$macro.v" > "$build/models/$macro.v"
  sram_models+=("$build/models/$macro.v")
done

if [ "$action" != run ]; then
  # design.json's order first, then any newer unit not listed yet
  mapfile -t rtl < <(python3 -c 'import json, glob
files = json.load(open("design.json"))["files"]
print("\n".join(files + sorted(set(glob.glob("rtl/*.sv")) - set(files))))')
  verilator --binary --timing --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
    --x-initial unique --x-assign unique \
    --top-module daruma_ris_tb --Mdir "$build/obj" -o bench -Itb \
    --build-jobs "$jobs" -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    "${sram_models[@]}" tb/models/*.v "${rtl[@]}" tb/daruma_ris_tb.sv \
    > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }
fi
[ "$action" = build ] && exit 0

if [ $# -gt 0 ]; then
  runs=("$@")
else
  mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
fi

failed=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$build/logs/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/bench" +verilator+seed+1 $plusargs +period_ns=$period_ns > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- \|^FIGURE ' "$log" | grep -v '^\s*$' | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
    verdict=pass
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-40s %-5s %6.1f s  %s\n' "$name" "$verdict" "$seconds" "$(grep -m1 '^error\|%Error\|BENCH FAIL' "$log" || true)"
done
[ "$failed" -eq 0 ]
