#!/usr/bin/env bash
# Lane write case: the mutant reader's output against its source
set -u
here=$(cd "$(dirname "$0")" && pwd)
out=${CASE_OUT:-$here/../../../build/cases/reader_part_select}
mkdir -p "$out"
cd "$out"
status=0

# Run one form of the write: its name and the define that selects it
run_form() {
    local form=$1 define=$2
    mkdir -p "$form"
    cd "$form"

    # Read the source as the mutant reader does and write it back as Verilog
    echo "case $form: reading lane_write.sv"
    yosys -q -p "read_slang $define $here/lane_write.sv; proc; bwmuxmap; write_verilog -noattr read.v" || exit 2
    sed 's/^module lane_write(/module lane_write_read(/' read.v > lane_write_read.v
    grep -n '+:' lane_write_read.v

    # Simulate the source and the output side by side
    echo "case $form: Verilator"
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style $define --Mdir verilator -o case \
        --top-module lane_write_tb "$here/lane_write_tb.sv" "$here/lane_write.sv" lane_write_read.v > verilator.log 2>&1 \
        || { tail -n 20 verilator.log; exit 2; }
    grep '%Warning-SELRANGE' verilator.log
    verilator/case | grep -v '^- ' | tee verilator.out
    grep -q 'CASE PASS' verilator.out || status=1

    # Simulate the same files in Icarus where it is installed
    if command -v iverilog > /dev/null; then
        echo "case $form: Icarus"
        iverilog -g2012 $define -o icarus.vvp "$here/lane_write_tb.sv" "$here/lane_write.sv" lane_write_read.v || exit 2
        vvp -n icarus.vvp | grep -v 'finish called' | tee icarus.out
    fi
    cd ..
}

run_form variable ""
run_form constant "-DCONSTANT_OFFSET"
echo "case: exit $status"
exit $status
