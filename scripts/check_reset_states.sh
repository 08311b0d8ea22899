#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."

build=${RESET_STATES_BUILD:-build/reset_states}
mkdir -p "$build"

# design sources
# rtl/td_sensor.sv is the synthesis black box, so the behavioural model in views/ takes its place.
if [ $# -gt 0 ]; then
  design=("$@")
else
  design=(rtl/pickaxe_pkg.sv)
  for file in rtl/*.sv; do
    case $file in
      rtl/pickaxe_pkg.sv | rtl/td_sensor.sv) ;;
      *) design+=("$file") ;;
    esac
  done
  design+=("${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
fi

# build
# Icarus prints sorry notes for the kit's edge-sensitive ifnone paths and for part selects in always_comb
# sensitivity lists; neither changes the simulation, so they stay in compile.log.
if ! iverilog -g2012 -s reset_states_tb -o "$build/reset_states.vvp" \
  tb/td_sensor_stimulus.sv \
  "${design[@]}" \
  views/fakeram_256x64_model.sv \
  views/fakeram7_128x64_model.sv \
  views/td_sensor_model.sv \
  tests/reset_states_tb.sv >"$build/compile.log" 2>&1; then
  grep -v -e 'sorry: constant selects' -e 'sorry: ifnone with an edge-sensitive path' "$build/compile.log" || true
  echo "RESET STATES FAIL"
  exit 1
fi

# run
timeout 600 vvp -n "$build/reset_states.vvp" | tee "$build/run.log"

[ "$(tail -n 1 "$build/run.log")" = "RESET STATES PASS" ]
