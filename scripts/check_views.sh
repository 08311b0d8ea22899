#!/usr/bin/env bash
set -u -o pipefail

views=$(realpath "$1")
shift
checks=${*:-gds abstract model netlist parasitics compare}
here=$(dirname "$(realpath "$0")")
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Runs a tool into a log. Its summary lines are shown, and if it failed its FAIL lines, or the
# log's end where it printed none.
run() {
    local log=$work/$1.log
    local summary='^[a-z]+( [A-Z]+)?( [a-z]+)?: '
    shift
    if "$@" > $log 2>&1; then
        grep -E "$summary" $log
    else
        grep -E "^FAIL|$summary" $log
        grep -q '^FAIL' $log || tail -n 5 $log | sed 's/^/FAIL: /'
        return 1
    fi
}

# the kit's cell libraries of one corner, every threshold voltage
cell_libs() {
    for vt in LVT RVT SLVT; do
        echo $kit/lib/NLDM/asap7sc7p5t_{AO,OA,SIMPLE}_${vt}_$1_nldm_211120.lib.gz \
            $kit/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_$1_nldm_220122.lib.gz \
            $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_$1_nldm_220123.lib
    done
}

macro_libs() {
    echo $kit/lib/NLDM/fakeram_256x64.lib $kit/lib/NLDM/fakeram7_128x64.lib \
        $views/td_sensor_${1,,}.lib
}

gds() {
    ${PYTHON_EXE:-python3} $here/check_views_gds.py $views/pickaxe_mmu.gds $views/pickaxe_mmu.lef $views/pickaxe_mmu.v
}

abstract() {
    cd $work
    VIEWS_DIR=$views TECH_LEF=$kit/lef/asap7_tech_1x_201209.lef \
        run abstract openroad -no_init -no_splash -threads 1 -exit $here/check_views_abstract.tcl
}

model() {
    local status=0
    for corner in SS TT FF; do
        cd $work
        VIEWS_DIR=$views VIEWS_CORNER=$corner run model_$corner sta -no_init -no_splash -exit $here/check_views_model.tcl || status=1
    done
    return $status
}

# Yosys with the cells' Liberty and the sensor's stub, Verilator with the behavioural models.
netlist() {
    local status=0
    local libs=$(cell_libs TT)
    yosys -q -l $work/netlist.log -p "
        $(for lib in $libs; do echo "read_liberty -lib $lib;"; done)
        read_verilog -sv $views/fakeram_256x64_model.sv $views/fakeram7_128x64_model.sv;
        read_verilog $views/td_sensor_stub.v;
        read_verilog $views/pickaxe_mmu.v;
        hierarchy -check -top pickaxe_mmu;
        tee -q -o $work/macros.txt select -count t:fakeram_256x64;
        tee -q -a $work/macros.txt select -count t:fakeram7_128x64;
        tee -q -a $work/macros.txt select -count t:td_sensor" >/dev/null 2>&1 || status=1
    grep '^ERROR' $work/netlist.log | sed 's/^/FAIL: /'
    if grep -q "Resizing cell port" $work/netlist.log; then
        grep "Resizing cell port" $work/netlist.log | head -5 | sed 's/^/FAIL: /'
        status=1
    fi
    if [ $status = 0 ]; then
        read arrays walk sensor <<< $(grep -o '^[0-9]*' $work/macros.txt | tr '\n' ' ')
        echo "netlist: read by Yosys with the cells' Liberty, the arrays' models and the sensor's stub," \
            "$arrays fakeram_256x64, $walk fakeram7_128x64, $sensor td_sensor"
    fi

    # the cells as empty modules with their pins
    yosys -q -p "$(for lib in $libs; do echo "read_liberty -lib $lib;"; done) write_verilog -noattr -blackboxes $work/cells.v" || status=1
    if verilator --lint-only -Wno-lint -Wno-style -Wwarn-WIDTH --top-module pickaxe_mmu \
        $work/cells.v $views/fakeram_256x64_model.sv $views/fakeram7_128x64_model.sv \
        $views/td_sensor_stimulus.sv $views/td_sensor_model.sv $views/pickaxe_mmu.v > $work/lint.log 2>&1; then
        echo "netlist: read by Verilator with the arrays' and the sensor's behavioural models"
    else
        grep '%' $work/lint.log | head -5 | sed 's/^/FAIL: /'
        status=1
    fi
    return $status
}

# each SPEF at its corner, and each mode's constraints at one of them
parasitics() {
    local status=0
    for pair in SS:func TT:shift FF:func; do
        corner=${pair%:*}
        cd $work
        VIEWS_DIR=$views VIEWS_CORNER=$corner VIEWS_MODE=${pair#*:} VIEWS_LIBS="$(cell_libs $corner) $(macro_libs $corner)" \
            run parasitics_$corner sta -no_init -no_splash -exit $here/check_views_parasitics.tcl || status=1
    done
    return $status
}

# Every signal port timed through the models and through the final netlist with its parasitics,
# at SS and FF in both modes. A folder of release 1.0, with one library a corner, is read as such.
compare() {
    local status=0
    local reports=${VIEWS_REPORTS:-$(dirname $views)/views_compare}
    mkdir -p $reports
    for corner in SS FF; do
        local models="$views/pickaxe_mmu_${corner}_early.lib $views/pickaxe_mmu_${corner}_late.lib"
        [ -e $views/pickaxe_mmu_${corner}_early.lib ] || models=$views/pickaxe_mmu_$corner.lib
        for mode in func shift; do
            cd $work
            export VIEWS_DIR=$views VIEWS_CORNER=$corner VIEWS_MODE=$mode VIEWS_WORK=$work \
                VIEWS_MODEL="$models" VIEWS_REPORT=$reports/compare_${corner}_$mode.txt
            VIEWS_SIDE=flat VIEWS_LIBS="$(cell_libs $corner) $(macro_libs $corner)" \
                run compare_flat_${corner}_$mode sta -no_init -no_splash -exit $here/check_views_compare.tcl || status=1
            cp $work/compare_flat_${corner}_$mode.log $reports/
            VIEWS_SIDE=model VIEWS_LIBS=$kit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz \
                run compare_model_${corner}_$mode sta -no_init -no_splash -exit $here/check_views_compare.tcl || status=1
            cp $work/compare_model_${corner}_$mode.log $reports/
        done
    done
    return $status
}

failed=""
for check in $checks; do
    echo "== $check"
    $check || failed="$failed $check"
done
if [ -n "$failed" ]; then
    echo "views: FAILED:$failed"
    exit 1
fi
echo "views: every read-back check passed ($checks)"
