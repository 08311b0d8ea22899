#!/usr/bin/env bash
set -u -o pipefail

views=$(realpath "$1")
work=$2
here=$(dirname "$(realpath "$0")")
status=0

# A copy of the views with FILE made by the command from the good one, which it names last.
# The check must fail on it.
broken() {
    local name=$1 check=$2 file=$3
    shift 3
    local copy=$work/$name
    rm -rf $copy
    mkdir -p $copy
    ln -s $views/* $copy/
    rm $copy/$file
    "$@" $views/$file > $copy/$file
    if cmp -s $views/$file $copy/$file; then
        echo "$name: the break left $file as it was"
        status=1
        return
    fi
    if bash $here/check_views.sh $copy $check > $copy.log 2>&1; then
        echo "$name: the $check check passed a broken $file"
        status=1
    else
        echo "$name: the $check check failed, $(grep -m1 '^FAIL' $copy.log)"
    fi
}

remove_sensor() {
    ${PYTHON_EXE:-python3} -c '
import sys, klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.cell("pickaxe_mmu")
for instance in list(top.each_inst()):
    if instance.cell.name == "td_sensor":
        instance.delete()
layout.write(sys.argv[2])' $1 $work/sensorless.gds
    cat $work/sensorless.gds
    rm $work/sensorless.gds
}

# the late library in place of the early one, under the early one's name
late_as_early() {
    sed 's/library (pickaxe_mmu_SS_late)/library (pickaxe_mmu_SS_early)/' ${1%_early.lib}_late.lib
}

# the first net in the file, which is loaded, loses its parasitics
drop_first_net() {
    awk '/^\*D_NET/ && !done { skip = 1 } !skip { print } skip && /^\*END/ { skip = 0; done = 1 }' $1
}

mkdir -p $work
broken gds_without_sensor gds pickaxe_mmu.gds remove_sensor
broken lef_without_vdd_sns abstract pickaxe_mmu.lef sed '/^  PIN VDD_SNS/,/^  END VDD_SNS/d'
broken liberty_renamed_pin abstract pickaxe_mmu_SS_late.lib sed 's/pin (itlb_req_valid)/pin (itlb_req_vld)/'
broken liberty_in_nanoseconds model pickaxe_mmu_SS_early.lib sed -E 's/(time_unit *: *)"1ps"/\1"1ns"/'
broken early_library_late compare pickaxe_mmu_SS_early.lib late_as_early
broken sensor_lef_without_start abstract td_sensor.lef sed '/^  PIN start/,/^  END start/d'
broken stub_without_start netlist td_sensor_stub.v sed 's/clk, start, valid/clk, valid/; /start;/d'
broken spef_without_net parasitics pickaxe_mmu_SS.spef drop_first_net
broken sdc_unknown_port parasitics pickaxe_mmu_func.sdc sed 's/\[get_ports {clk}\]/[get_ports {clock}]/'
broken sdc_with_source parasitics pickaxe_mmu_func.sdc sed '1i source /opt/signoff/sdc.tcl'
exit $status
