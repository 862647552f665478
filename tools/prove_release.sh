#!/usr/bin/env bash
# Equivalence of a changed release to the released one from reset
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

usage="usage: tools/prove_release.sh WORK_DIR CLOCKS RESETS RELEASED_TOP FILE... -- CHANGED_TOP FILE..."
if [ $# -lt 7 ]; then
  echo "$usage"
  exit 5
fi
mkdir -p "$1"
# The checker refuses paths through a symbolic link and inputs in its
# working folder, so it runs in the real folder with its inputs one below.
work=$(realpath "$1")
read -r -a clocks <<< "$2"
read -r -a resets <<< "$3"
released_top=$4
shift 4
released_files=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  released_files+=("$(realpath "$1")")
  shift
done
if [ $# -lt 3 ]; then
  echo "$usage"
  exit 5
fi
changed_top=$2
shift 2
changed_files=()
for file in "$@"; do
  changed_files+=("$(realpath "$file")")
done
in=$work/in
rm -rf "$in" "$work/difference.vcd"
mkdir -p "$in"
threads=${THREADS:-3}
budget=${PROOF_BUDGET_S:-600}
lib_dir=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/lib/NLDM
read -r -a constants <<< "${PROOF_CONSTANTS:-}"
read -r -a parameters <<< "${PROOF_PARAMETERS:-}"
start_from=${PROOF_START:-reset}
case $start_from in
  reset|any) ;;
  *) echo "PROOF ERROR: PROOF_START is reset or any, not $start_from"; exit 5 ;;
esac

# List the slow-corner Liberty, LVT first, memories last
libs=()
for vt in LVT RVT SLVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    libs+=("$(ls "$lib_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib* | sort | tail -1)")
  done
done
for macro in fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32; do
  libs+=("$lib_dir/$macro.lib")
done
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done
parameter_args=()
for parameter in "${parameters[@]}"; do
  parameter_args+=(-G "$parameter")
done

# Write the released design as the reference
echo "proof: reference of $released_top"
start=$SECONDS
gatesyn ref --threads "$threads" --top "$released_top" "${parameter_args[@]}" "${lib_args[@]}" \
  --findings "$in/ref.found" -o "$in/ref.v" "${released_files[@]}" > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; echo "PROOF ERROR: reference"; exit 5; }
grep -E '^(x|z|undriven|latch|full_case|parallel_case)\b' "$in/ref.found" | sed 's/^/proof: finding: /'

# Synthesize the changed design with its stages, which guide the search
echo "proof: synthesis of $changed_top"
gatesyn --top "$changed_top" "${parameter_args[@]}" "${lib_args[@]}" --threads "$threads" --same-polarity \
  --stages "$in/stages" -o "$in/changed.v" "${changed_files[@]}" > "$work/synth.log" 2>&1 \
  || { tail -20 "$work/synth.log"; echo "PROOF ERROR: synthesis"; exit 5; }
echo "proof: reference and synthesis took $((SECONDS - start)) s"

# Write the job
# From reset, both designs start from one reset with the registers free, so
# that a register that the change adds may take any value that the reset
# leaves. From any start, every power-up of the changed design must act as
# one of the released design, which needs no reset and holds one way only.
yaml_map() {
  local pairs=()
  for pair in "$@"; do
    pairs+=("${pair%%=*}: ${pair#*=}")
  done
  local IFS=,
  echo "{${pairs[*]}}"
}
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/changed.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$released_top'"
  echo "verilog_design2_top: '$changed_top'"
  echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
  case $start_from in
    reset)
      echo "mode: reset"
      echo "registers: free"
      echo "reset: $(yaml_map "${resets[@]}")"
      echo "reset_cycles: ${PROOF_RESET_CYCLES:-1}"
      ;;
    any)
      echo "mode: replace"
      ;;
  esac
  echo "coarse_cells: true"
  echo "golden_x: free"
  echo "clock: [$(printf "'%s', " "${clocks[@]}" | sed 's/, $//')]"
  if [ ${#clocks[@]} -gt 1 ]; then
    echo "control_rule: off"
  fi
  if [ ${#constants[@]} -gt 0 ]; then
    echo "constants: $(yaml_map "${constants[@]}")"
  fi
  echo "hints: ['in/stages']"
  echo "budget_wall_s: $budget"
  echo "threads: $threads"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
  echo "trace_vcd: 'difference.vcd'"
} > "$work/job.yaml"

# Prove
echo "proof: $changed_top against $released_top from $start_from (budget $budget s)"
start=$SECONDS
(cd "$work" && eqcheck --config job.yaml) > "$work/prove.log" 2>&1
code=$?
grep -E 'Verdict|Found difference for' "$work/prove.log" | sed 's/^\[[^]]*\] \[info\] \[eqcheck\] /  /'
echo "proof: took $((SECONDS - start)) s, exit $code"
case $code in
  0) echo "PROOF EQUAL" ;;
  1) echo "PROOF DIFFERS (waves in $work/difference.vcd)" ;;
  *) echo "PROOF ERROR: no answer, exit $code (see $work/prove.log)" ;;
esac
exit $code
