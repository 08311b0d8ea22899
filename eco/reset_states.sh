#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

# The patched four-state reset check runs on the patched RTL, its synthesized netlist and the
# changed block's final netlist. The netlists take the kit's cell models, and the final one its
# netlist, as the scan flush of the changed database wrote them.
source_dir=build/eco/reset_order
synthesized=$PWD/build/pickaxe_mmu/results/asap7/pickaxe_mmu/slots6_reset_order/1_2_yosys.v
flush=$PWD/build/scan_flush_eco
status=0

RESET_STATES_BUILD=$PWD/build/eco/reset_states_rtl bash $source_dir/scripts/check_reset_states.sh || status=1
RESET_STATES_BUILD=$PWD/build/eco/reset_states_synthesized bash $source_dir/scripts/check_reset_states.sh \
  "$synthesized" "$flush/cells.v" || status=1
RESET_STATES_BUILD=$PWD/build/eco/reset_states_final bash $source_dir/scripts/check_reset_states.sh \
  "$flush/stitched.v" "$flush/cells.v" "$flush/empty_cells.v" || status=1

exit $status
