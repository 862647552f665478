# Simulator command lines, sourced by the scripts in scripts/

# Two-state build of a testbench: sim_build DIR TOP FILE...
sim_build() {
  local dir=$1 top=$2
  shift 2
  mkdir -p "$dir"
  verilator --binary --timing -j 8 --top-module "$top" -Mdir "$dir" -o "$top" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    "$@" > "$dir/build.log" 2>&1 || { tail -30 "$dir/build.log"; return 1; }
}

# Run a two-state build: sim_run DIR TOP PLUSARG...
sim_run() {
  local dir=$1 top=$2
  shift 2
  "$dir/$top" "$@"
}

# Four-state run, macro models starting unknown: sim_fourstate TOP SEED FILE...
sim_fourstate() {
  local top=$1 seed=$2
  shift 2
  poppy sim --top "$top" --seed "$seed" --threads 4 "$@"
}
