#!/usr/bin/env bash
# usage: tests/ratios/run.sh [HCLK_NS ...], by default 21.3 and 33.1, and
# commit_timing also at the nominal 20
set -uo pipefail

cd "$(dirname "$0")/../.."
period_ns=12.5
jobs=${THREADS:-4}
root=${BUILD:-build}/ratios

runs=(
  "+test=reset_code +seed=1 +watchdog_us=8000"
  "+test=reset_report +seed=1 +watchdog_us=8000"
  "+test=second_change +watchdog_us=4000"
  "+test=bus +watchdog_us=4000"
  "+test=commit_timing"
  "+test=reset_settle +seed=1 +watchdog_us=8000"
)

plays=()
if [ $# -gt 0 ]; then
  periods=("$@")
else
  periods=(21.3 33.1)
  plays=("+test=commit_timing +hclk_ns=20")
fi
for hclk in "${periods[@]}"; do
  for plusargs in "${runs[@]}"; do
    plays+=("$plusargs +hclk_ns=$hclk")
  done
done

# the bench of tests/bench, built in a folder of its own
rm -rf "$root/logs"
mkdir -p "$root/logs"
setup=""
if ! BUILD=$root THREADS=$jobs tests/bench/run.sh build > "$root/build.log" 2>&1; then
  setup="bench not built, see $root/build.log"
fi

play() {
  local log=$1 start
  shift
  start=$(date +%s.%N)
  "$root/bench/obj/bench" +verilator+seed+1 "$@" > "$log" 2>&1
  echo "$(date +%s.%N) - $start" | bc > "$log.seconds"
}

if [ -z "$setup" ]; then
  for plusargs in "${plays[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n || true
    done
    name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
    # shellcheck disable=SC2086
    play "$root/logs/$name.log" $plusargs "+period_ns=$period_ns" &
  done
  wait
fi

passed=0
failed=0
for plusargs in "${plays[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log=$root/logs/$name.log
  verdict=FAIL
  detail=$setup
  seconds=0
  if [ -z "$setup" ]; then
    seconds=$(cat "$log.seconds" 2>/dev/null || echo 0)
    last=$(grep -v '^- \|^FIGURE ' "$log" 2>/dev/null | grep -v '^\s*$' | tail -1 || true)
    if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
      verdict=pass
      detail=$(grep -m1 '^timed commits:' "$log" || true)
    else
      detail=$(grep -m1 '^error\|%Error\|BENCH FAIL' "$log" 2>/dev/null || echo "no BENCH PASS in $log")
    fi
  fi
  if [ "$verdict" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  printf '%-56s %-5s %6.1f s  %s\n' "$name" "$verdict" "$seconds" "$detail"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
