#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

# The patched four-state reset check runs on the patched RTL as written and as Yosys elaborates
# it, on its synthesized netlist and on the changed block's final netlist. The netlists take the
# kit's cell models, and the final one its netlist, as the scan flush of the changed database wrote
# them. Arguments name a subset, as CI runs the first two.
source_dir=build/eco/reset_order
synthesized=$PWD/build/pickaxe_mmu/results/asap7/pickaxe_mmu/slots6_reset_order/1_2_yosys.v
flush=$PWD/build/scan_flush_eco
status=0

designs=("$@")
[ $# -gt 0 ] || designs=(rtl elaborated synthesized final)

for design in "${designs[@]}"; do
  work=$PWD/build/eco/reset_states_$design
  case $design in
    rtl) RESET_STATES_BUILD=$work bash $source_dir/scripts/check_reset_states.sh || status=1 ;;
    elaborated) RESET_STATES_BUILD=$work bash $source_dir/scripts/check_reset_states.sh --elaborated || status=1 ;;
    synthesized)
      RESET_STATES_BUILD=$work bash $source_dir/scripts/check_reset_states.sh "$synthesized" "$flush/cells.v" || status=1 ;;
    final)
      RESET_STATES_BUILD=$work bash $source_dir/scripts/check_reset_states.sh \
        "$flush/stitched.v" "$flush/cells.v" "$flush/empty_cells.v" || status=1 ;;
    *) echo "unknown design $design"; status=1 ;;
  esac
done

exit $status
