#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."

build=${REGISTER_CROSSING_BUILD:-build/register_crossing}
mkdir -p "$build"

# design sources, with the behavioural clock gate in place of the kit's cell
rtl=(rtl/pickaxe_pkg.sv)
for file in rtl/*.sv; do
  case $file in
    rtl/pickaxe_pkg.sv | rtl/td_sensor.sv) ;;
    *) rtl+=("$file") ;;
  esac
done

# build
if ! iverilog -g2012 -s register_crossing_tb -o "$build/register_crossing.vvp" \
  "${rtl[@]}" \
  tests/clock_gate_model.sv \
  tests/register_crossing_tb.sv >"$build/compile.log" 2>&1; then
  grep -v 'sorry: constant selects' "$build/compile.log" || true
  echo "REGISTER CROSSING FAIL"
  exit 1
fi

# run
timeout 1200 vvp -n "$build/register_crossing.vvp" | tee "$build/run.log" || true
verdict=$(tail -n 1 "$build/run.log")
[ "$verdict" = "REGISTER CROSSING PASS" ] && exit 0
[ "$verdict" = "REGISTER CROSSING FAIL" ] || echo "REGISTER CROSSING FAIL, the simulation did not finish"
exit 1
