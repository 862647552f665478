#!/usr/bin/env bash
# Equivalence of a layout netlist to the RTL
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

if [ $# -ne 2 ]; then
  echo "usage: tools/equiv.sh NETLIST WORK_DIR"
  exit 2
fi
netlist=$(realpath "$1")
mkdir -p "$2"
# The checker refuses paths through a symbolic link and inputs in its
# working folder, so it runs in the real folder with its inputs one below.
work=$(realpath "$2")
in=$work/in
rm -rf "$in"
mkdir -p "$in/synth"
top=${DESIGN_TOP:-zenith_ical}
threads=${THREADS:-8}
lib_dir=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/lib/NLDM
budget=${EQUIV_BUDGET_S:-1200}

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

# Synthesize with the inner stages
echo "equiv: synthesis with stages"
start=$(date +%s)
SYNTH_NETLIST=$in/synth/synth.v SYNTH_REPORTS=$in/synth EQUIV_STAGES=$in/stages \
  gatesyn tools/equiv_synth.tcl > "$work/synth.log" 2>&1 || { tail -20 "$work/synth.log"; echo "EQUIV FAIL: synthesis"; exit 1; }
echo "equiv: synthesis took $(( $(date +%s) - start )) s"
flow_netlist=${SYNTH_NETLIST:-build/zenith_ical/synth/synth.v}
if [ -f "$flow_netlist" ] && ! cmp -s "$in/synth/synth.v" "$flow_netlist"; then
  echo "equiv: note: this synthesis differs from $flow_netlist, so the layout may be older than the RTL"
fi

# Write the reference without the scan outputs
# The RTL ties scan_out low and the layout drives it from the chains, so
# neither side compares it.
echo "equiv: reference from the RTL"
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done
gatesyn ref --threads "$threads" --top "$top" -G "ENGINES=${ENGINES:-16}" "${lib_args[@]}" --remove-port scan_out \
  --findings "$in/ref.found" -o "$in/ref.v" $RTL_FILES > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; echo "EQUIV FAIL: reference"; exit 1; }
grep -E '^(x|z|undriven|latch|full_case|parallel_case)\b' "$in/ref.found" | sed 's/^/equiv: finding: /'

# Copy the netlist without the scan outputs
perl -0pe 's{^(module\s+\S+\s*\()(.*?)(\);)}{my ($head, $ports, $tail) = ($1, $2, $3);
    $ports = join(",", grep { !/^\s*scan_out\s*$/ } split(/,/, $ports)); "$head$ports$tail"}mse;
  s/^(\s*)output(\s+\[31:0\]\s+scan_out\s*;)/$1wire$2/m' "$netlist" > "$in/net.v"
if grep -qE '^\s*output\b.*\bscan_out\b' "$in/net.v"; then
  echo "EQUIV FAIL: scan_out is still a port of the netlist copy"
  exit 1
fi

# Give registers that a metal change made from spare flops the names of
# their RTL registers in the copy, so that the checker can pair them
# EQUIV_NAMES lists one instance and its register a line.
if [ -n "${EQUIV_NAMES:-}" ]; then
  while read -r instance register; do
    [ -z "$instance" ] && continue
    grep -qE "^\s*\S+\s+$instance\s*\(" "$in/net.v" || { echo "EQUIV FAIL: no instance $instance in the netlist"; exit 1; }
    sed -i -E "s/^(\s*\S+\s+)$instance(\s*\()/\1\\\\$register\$_DFF_P_ \2/" "$in/net.v"
    echo "equiv: $instance compared as $register"
  done < "$EQUIV_NAMES"
fi

# Write the job
# Functional mode holds scan_en and test_mode low. An x of the RTL must
# match whatever value the netlist gives it.
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk_tx', 'clk_ring', 'clk_scan']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0, test_mode: 0}"
  echo "hints: ['in/stages']"
  echo "budget_wall_s: $budget"
  echo "threads: $threads"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

# Prove
echo "equiv: proving $1 against the RTL (budget ${budget} s)"
start=$(date +%s)
(cd "$work" && eqcheck --config job.yaml) > "$work/prove.log" 2>&1
code=$?
tail -15 "$work/prove.log"
echo "equiv: proof took $(( $(date +%s) - start )) s, exit $code"
case $code in
  0) echo "EQUIV PASS: $1 equals the RTL" ;;
  1) echo "EQUIV FAIL: $1 differs from the RTL (see $work/prove.log)" ;;
  2) echo "EQUIV FAIL: no answer, which can hide a real difference (see $work/prove.log)" ;;
  *) echo "EQUIV FAIL: the check could not run, exit $code (see $work/prove.log)" ;;
esac
exit $(( code != 0 ))
