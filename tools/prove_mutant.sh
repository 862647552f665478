#!/usr/bin/env bash
# Equivalence of a mutated module to the unchanged one
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

if [ $# -lt 6 ]; then
  echo "usage: tools/prove_mutant.sh PATCH TOP CLOCK RESET WORK_DIR FILE..."
  exit 2
fi
patch_file=$1
top=$2
clock=$3
reset=$4
mkdir -p "$5"
# The checker refuses paths through a symbolic link and inputs in its
# working folder, so it runs in the real folder with its inputs one below.
work=$(realpath "$5")
shift 5
files=("$@")
in=$work/in
rm -rf "$in" "$work/copy"
mkdir -p "$in" "$work/copy"
threads=${THREADS:-4}
budget=${MUTANT_BUDGET_S:-240}
lib_dir=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/lib/NLDM

# List the slow-corner Liberty, LVT first
libs=()
for vt in LVT RVT SLVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    libs+=("$(ls "$lib_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib* | sort | tail -1)")
  done
done
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done

# Apply the mutation to a copy of the sources
for file in "${files[@]}"; do
  mkdir -p "$work/copy/$(dirname "$file")"
  cp "$file" "$work/copy/$file"
done
(cd "$work/copy" && patch -s -p1 < "$root/$patch_file") || { echo "MUTANT ERROR: $patch_file does not apply"; exit 2; }

# Write the unchanged module as the reference and synthesize the mutant
gatesyn ref --top "$top" "${lib_args[@]}" -o "$in/ref.v" "${files[@]}" > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; echo "MUTANT ERROR: reference"; exit 2; }
(cd "$work/copy" && gatesyn --top "$top" "${lib_args[@]}" --threads "$threads" --same-polarity -o "$in/mutant.v" "${files[@]}") \
  > "$work/synth.log" 2>&1 || { tail -20 "$work/synth.log"; echo "MUTANT ERROR: synthesis"; exit 2; }

# Compare the outputs after one reset cycle, with registers free
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/mutant.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
  echo "mode: reset"
  echo "registers: free"
  echo "reset: {$reset: 1}"
  echo "reset_cycles: 1"
  echo "coarse_cells: true"
  echo "golden_x: free"
  echo "clock: ['$clock']"
  echo "budget_wall_s: $budget"
  echo "threads: $threads"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
  echo "trace_vcd: 'difference.vcd'"
} > "$work/job.yaml"

(cd "$work" && eqcheck --config job.yaml) > "$work/prove.log" 2>&1
code=$?
grep -E 'Verdict|Found difference for' "$work/prove.log" | sed 's/^\[[^]]*\] \[info\] \[eqcheck\] /  /'
case $code in
  0) echo "MUTANT EQUAL" ;;
  1) echo "MUTANT DIFFERS (waves in $work/difference.vcd)" ;;
  *) echo "MUTANT ERROR: no answer, exit $code (see $work/prove.log)" ;;
esac
exit $code
