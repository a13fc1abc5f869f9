#!/bin/bash
# Indexed part-select write after read_slang, in Verilator and Icarus: run.sh WORK_DIR
set -uo pipefail

if [ $# -ne 1 ]; then
    echo "usage: tests/mutants/verilator_slang/run.sh WORK_DIR"
    exit 2
fi
mkdir -p "$1" || exit 2
work=$(cd "$1" && pwd)
cd "$(dirname "$0")"
here=$PWD

stop() {
    echo "verilator_slang: not run, $1"
    exit 2
}

for tool in yosys verilator iverilog vvp; do
    command -v $tool > /dev/null || stop "$tool is not installed"
done

# Yosys netlists, written the way the mutant simulation writes its own
for frontend in slang verilog; do
    case $frontend in
        slang) read="read_slang $here/code_list.sv" ;;
        verilog) read="read_verilog -sv $here/code_list.sv" ;;
    esac
    yosys -q -l "$work/$frontend.yosys.log" \
        -p "$read; proc; pmuxtree; bwmuxmap; write_verilog -noattr $work/$frontend.v" > /dev/null 2>&1 \
        || stop "yosys $frontend failed, see $work/$frontend.yosys.log"
done

verilator_result() {
    local name=$1 source=$2
    rm -rf "$work/$name"
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        --x-initial unique --x-assign unique --top-module code_list_tb --Mdir "$work/$name" -o sim \
        "$source" "$here/code_list_tb.sv" > "$work/$name.log" 2>&1 \
        || stop "verilator failed on $source, see $work/$name.log"
    "$work/$name/sim" +verilator+seed+1 | grep '^codes '
}

icarus_result() {
    local name=$1 source=$2
    iverilog -g2012 -s code_list_tb -o "$work/$name.vvp" "$source" "$here/code_list_tb.sv" \
        > "$work/$name.log" 2>&1 || stop "iverilog failed on $source, see $work/$name.log"
    vvp -n "$work/$name.vvp" | grep '^codes '
}

slang_verilator=$(verilator_result slang_verilator "$work/slang.v")
slang_icarus=$(icarus_result slang_icarus "$work/slang.v")
verilog_verilator=$(verilator_result verilog_verilator "$work/verilog.v")
rtl_verilator=$(verilator_result rtl_verilator "$here/code_list.sv")
for result in "$slang_verilator" "$slang_icarus" "$verilog_verilator" "$rtl_verilator"; do
    [ -n "$result" ] || stop "a simulation printed no result, see the logs in $work"
done

printf '%-34s %s\n' "read_slang netlist in Verilator:" "$slang_verilator"
printf '%-34s %s\n' "read_slang netlist in Icarus:" "$slang_icarus"
printf '%-34s %s\n' "read_verilog netlist in Verilator:" "$verilog_verilator"
printf '%-34s %s\n' "RTL in Verilator:" "$rtl_verilator"
grep -n '+:' "$work/slang.v" | sed 's/^/slang.v:/'

if [ "$slang_verilator" != "$slang_icarus" ]; then
    echo "verilator_slang: defect reproduced, Verilator and Icarus differ on the same read_slang netlist"
    exit 0
fi
echo "verilator_slang: not reproduced, both simulators agree"
exit 1
