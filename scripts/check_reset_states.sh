#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."

build=${RESET_STATES_BUILD:-build/reset_states}
mkdir -p "$build"

kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
clock_gate=$kit/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# design sources
# rtl/td_sensor.sv is the synthesis black box, so the behavioural model in views/ takes its place.
rtl=(rtl/pickaxe_pkg.sv)
for file in rtl/*.sv; do
  case $file in
    rtl/pickaxe_pkg.sv | rtl/td_sensor.sv) ;;
    *) rtl+=("$file") ;;
  esac
done

if [ "${1:-}" = "--netlist" ]; then
  python3 scripts/cell_models.py "$build/cells.v"
  design=("$2" "$build/cells.v")
elif [ "${1:-}" = "--elaborated" ]; then
  # Icarus takes an unknown if or case condition as false, so the RTL as written hides an unknown
  # that reaches a decision. Yosys writes each process as multiplexers, whose unknown select gives
  # an unknown result wherever the two inputs differ, and the check runs on that.
  blackboxes="--blackboxed-module fakeram_256x64 --blackboxed-module fakeram7_128x64 --blackboxed-module ICGx1_ASAP7_75t_R"
  if ! yosys -q -l "$build/elaborate.log" -p "
    read_liberty -lib $kit/lib/NLDM/fakeram_256x64.lib $kit/lib/NLDM/fakeram7_128x64.lib
    read_liberty -lib $kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
    read_slang -D SYNTHESIS --ignore-assertions --top pickaxe_mmu $blackboxes ${rtl[*]} rtl/td_sensor.sv
    hierarchy -check -top pickaxe_mmu
    proc
    pmuxtree
    opt_clean
    write_verilog -noattr $build/elaborated.v" >/dev/null; then
    tail -n 5 "$build/elaborate.log"
    echo "RESET STATES FAIL"
    exit 1
  fi
  design=("$build/elaborated.v" "$clock_gate" "$(yosys-config --datdir)/simlib.v")
elif [ $# -gt 0 ]; then
  design=("$@")
else
  design=("${rtl[@]}" "$clock_gate")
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

# one run for each power-on order
failed=()
for order in ordered core_first; do
  timeout 600 vvp -n "$build/reset_states.vvp" +power_on=$order | tee "$build/run_$order.log" || true
  [ "$(tail -n 1 "$build/run_$order.log")" = "RESET STATES PASS" ] || failed+=("$order")
done

if [ ${#failed[@]} -gt 0 ]; then
  echo "RESET STATES FAIL in power-on ${failed[*]}"
  exit 1
fi
echo "RESET STATES PASS in power-on ordered and core_first"
