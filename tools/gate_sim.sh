# Gate-level simulator command line, sourced by scripts/run_scan_sim

# Four-state run of a netlist with the kit's cell models, their specify
# blocks off: sim_gates TOP LOG FILE_OR_PLUSARG...
sim_gates() {
  local top=$1 log=$2
  shift 2
  poppy sim -nospecify --timescale 1ns/1ps --top "$top" --threads 4 "$@" > "$log" 2>&1
}
