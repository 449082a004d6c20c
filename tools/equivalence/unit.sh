#!/usr/bin/env bash
# usage: tools/equivalence/unit.sh REVISION TOP [RESET] -- FILES..
# proves the unit TOP built from FILES equal to the same files at REVISION
set -euo pipefail

cd "$(dirname "$0")/../.."
revision=$1
top=$2
shift 2
reset=()
if [ "$1" != "--" ]; then
  reset=(--reset "$1")
  shift
fi
shift
build=$(realpath -m build)/equivalence_units/$top
library=$(realpath build/kit/sky130_fd_sc_hd__ss_100C_1v60.lib)
threads=${THREADS:-2}

# the reference from the files as they were, the netlist from the files as they are
rm -rf "$build"
mkdir -p "$build/in" "$build/reference"
for file in "$@"; do
  mkdir -p "$build/reference/$(dirname "$file")"
  git show "$revision:$file" > "$build/reference/$file" 2> /dev/null || rm "$build/reference/$file"
done
mapfile -t reference < <(cd "$build/reference" && find . -name '*.sv' | sort)
cp "$library" "$build/in/"
(cd "$build/reference" && gatesyn ref --top "$top" --lib "$library" -o "$build/in/ref.v" "${reference[@]}") \
  > "$build/ref.log" 2>&1 || { tail -20 "$build/ref.log"; exit 1; }
gatesyn --top "$top" --lib "$library" --threads "$threads" --same-polarity --registers keep "${reset[@]}" \
  --stages "$build/in/stages" -o "$build/in/net.v" "$@" > "$build/synth.log" 2>&1 \
  || { tail -20 "$build/synth.log"; exit 1; }

cat > "$build/job.yaml" << EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['in/$(basename "$library")']
mode: replace
golden_x: free
coarse_cells: true
clock: ['chip_clk']
hints: ['in/stages']
threads: $threads
budget_wall_s: 900
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF
cd "$build"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -h 'Verdict' run.log | cut -c1-120
exit $status
