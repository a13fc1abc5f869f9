#!/bin/bash
# Mutant 93, the held-open clock gates on the RTL, and the seed-0 region on a netlist: run.sh OUT_DIR [NETLIST]
set -uo pipefail

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
    echo "usage: tests/mutants/run.sh OUT_DIR [NETLIST]"
    exit 2
fi
mkdir -p "$1" || exit 1
out=$(cd "$1" && pwd)
netlist=${2:-${NETLIST:-}}
if [ -n "$netlist" ]; then
    [ -f "$netlist" ] || { echo "mutant tests: FAIL, netlist $netlist is missing"; exit 1; }
    netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
fi
cd "$(dirname "$0")/../.."
here=tests/mutants
threads=${MUTANTS_THREADS:-2}
started=$SECONDS

stop() {
    echo "mutant tests: FAIL, $1 ($(( SECONDS - started )) s)"
    exit 1
}

# Tools and kit models
for tool in python3 verilator make; do
    command -v $tool > /dev/null || stop "$tool is not installed"
done
[ -n "${PDK_ROOT:-}" ] || stop "PDK_ROOT is not set"
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
    "$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    "$srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
    "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$here/clock_gate_cell.sv"
)
for model in "${models[@]}"; do
    [ -f "$model" ] || stop "model $model is missing"
done

# Design files and clock
mapfile -t design < <(python3 -c '
import json
design = json.load(open("design.json"))
print(design["clocks"][0]["period_ns"])
print(design["bench"]["top"])
for name in design["files"] + design["bench"]["files"]:
    print(name)
')
[ ${#design[@]} -gt 3 ] || stop "design.json could not be read"
period=${design[0]}
bench_top=${design[1]}
sources=("${design[@]:2}")
for source in rtl/rcd_peak.sv rtl/rcd.sv; do
    grep -qx $source < <(printf '%s\n' "${sources[@]}") || stop "design.json does not list $source"
done

# Seed-0 case
root=$out/root
rm -rf "$root"
mkdir -p "$root/tests/cases"
python3 model/gen_cases.py --out "$root/tests/cases" seed_zero > "$out/case.log" 2>&1 \
    || stop "the case generator stopped, see $out/case.log"
[ -s "$root/tests/cases/seed_zero.stim" ] && [ -s "$root/tests/cases/seed_zero.expect" ] \
    || stop "the case generator wrote no seed_zero files"
ordinary=one_user
cp "tests/cases/$ordinary.stim" "tests/cases/$ordinary.expect" "$root/tests/cases/" \
    || stop "tests/cases has no $ordinary case"

# Mutant 93: the skip of the third reported code (n = 2) is stuck at 0
original="if (n < int'(skip_count) && index == skip_code\[n\]) begin"
mutated="if (n != 2 \&\& n < int'(skip_count) \&\& index == skip_code[n]) begin"
mkdir -p "$out/mutant_rtl"
sed "s/$original/$mutated/" rtl/rcd_peak.sv > "$out/mutant_rtl/rcd_peak.sv"
changed=$(diff rtl/rcd_peak.sv "$out/mutant_rtl/rcd_peak.sv" | grep -c '^>')
[ "$changed" -eq 1 ] || stop "the mutant patch changed $changed lines of rcd_peak.sv instead of one"
diff rtl/rcd_peak.sv "$out/mutant_rtl/rcd_peak.sv" > "$out/mutant_rtl/rcd_peak.diff"

# Mutant 15: the enable of the cancel unit's clock gate is stuck at 1. Sign-off
# places the stuck-at on the GATE pin of u_clock_gate_cancel.u_cell, and tying
# the enable port of that instance to 1 drives the same pin.
gate_enable='^\( *\.enable *\)(cancel_clock_on),$'
found=$(grep -c "$gate_enable" rtl/rcd.sv)
[ "$found" -eq 1 ] || stop "rcd.sv connects cancel_clock_on to an enable on $found lines instead of one"
mkdir -p "$out/mutant_15_rtl"
sed "/rcd_clock_gate u_clock_gate_cancel (/,/);/s/$gate_enable/\1(1'b1),/" rtl/rcd.sv > "$out/mutant_15_rtl/rcd.sv"
changed=$(diff rtl/rcd.sv "$out/mutant_15_rtl/rcd.sv" | grep -c '^>')
[ "$changed" -eq 1 ] || stop "the mutant 15 patch changed $changed lines of rcd.sv instead of one"
diff rtl/rcd.sv "$out/mutant_15_rtl/rcd.sv" > "$out/mutant_15_rtl/rcd.diff"

# Bench build, as the sign-off bench is built
build() {
    local name=$1 original=${2:-} copy=${3:-}
    local files=()
    for source in "${sources[@]}"; do
        if [ "$source" = "$original" ]; then files+=("$copy"); else files+=("$source"); fi
    done
    build_files "$name" "${files[@]}"
}

build_files() {
    local name=$1
    shift
    local files=("$@")
    rm -rf "$out/$name"
    mkdir -p "$out/$name"
    verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
        -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$out/$name/obj" --cc --main --exe \
        --prefix Vbench --top-module "$bench_top" -o bench --x-initial unique --x-assign unique \
        --output-groups "$threads" --output-split-cfuncs 1000 -Itb -Irtl -I. \
        "${models[@]}" "${files[@]}" > "$out/$name/build.log" 2>&1 \
        && make -s -C "$out/$name/obj" -f Vbench.mk -j "$threads" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
            >> "$out/$name/build.log" 2>&1 \
        && [ -x "$out/$name/obj/bench" ]
}

# One run of the case, from the folder that holds tests/cases
run_case() {
    local name=$1 test=${2:-seed_zero} log=${3:-run.log}
    (cd "$root" && timeout 120 "$out/$name/obj/bench" +verilator+seed+1 +test="$test" +period_ns="$period") \
        > "$out/$name/$log" 2>&1
}

# Clean RTL must pass
build clean || stop "the clean bench did not build, see $out/clean/build.log"
run_case clean
status=$?
last=$(grep '^BENCH ' "$out/clean/run.log" | tail -1)
if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q '^BENCH FAIL' "$out/clean/run.log"; then
    grep '^BENCH ' "$out/clean/run.log" | head -6
    stop "the clean RTL did not pass (exit $status), see $out/clean/run.log"
fi
echo "clean RTL: BENCH PASS ($(( SECONDS - started )) s)"
run_case clean $ordinary $ordinary.log
status=$?
last=$(grep '^BENCH ' "$out/clean/$ordinary.log" | tail -1)
if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q '^BENCH FAIL\|%Error' "$out/clean/$ordinary.log"; then
    grep '^BENCH \|%Error' "$out/clean/$ordinary.log" | head -6
    stop "the clean RTL did not pass $ordinary (exit $status), see $out/clean/$ordinary.log"
fi
echo "clean RTL, $ordinary: BENCH PASS ($(( SECONDS - started )) s)"

# Mutated RTL must fail on a report
build mutant rtl/rcd_peak.sv "$out/mutant_rtl/rcd_peak.sv" || stop "the mutant bench did not build, see $out/mutant/build.log"
run_case mutant
status=$?
if grep -q '^BENCH PASS' "$out/mutant/run.log"; then
    stop "the mutant passed the seed-0 case, see $out/mutant/run.log"
fi
grep -q '^BENCH FAIL' "$out/mutant/run.log" \
    || stop "the mutant run ended without a result line (exit $status), see $out/mutant/run.log"
echo "mutant 93:"
grep '^BENCH FAIL' "$out/mutant/run.log" | head -6
echo "mutant 93: killed ($(( SECONDS - started )) s)"

# Mutant 15 must stop at the cancel gate check, the one in rcd.sv or the
# wrapper's own, whichever the simulator runs first
message="rcd: cancel clock edge while the gate enable is low"
gate_message="rcd_clock_gate: clock edge while the gate enable is low"
build mutant_15 rtl/rcd.sv "$out/mutant_15_rtl/rcd.sv" \
    || stop "the mutant 15 bench did not build, see $out/mutant_15/build.log"
run_case mutant_15 $ordinary
status=$?
if grep -q '^BENCH PASS' "$out/mutant_15/run.log"; then
    stop "mutant 15 was not caught, it passed $ordinary, see $out/mutant_15/run.log"
fi
first=$(grep -m 1 '^BENCH FAIL\|%Error\|%Fatal\|Assertion' "$out/mutant_15/run.log")
if [ $status -eq 0 ] || { [[ "$first" != *"$message"* ]] && [[ "$first" != *"$gate_message"* ]]; }; then
    grep '^BENCH \|%Error\|%Fatal' "$out/mutant_15/run.log" | head -6
    stop "mutant 15 was not caught by the cancel gate check (exit $status), see $out/mutant_15/run.log"
fi
echo "mutant 15:"
grep "$message\|$gate_message" "$out/mutant_15/run.log" | head -3
echo "mutant 15: killed ($(( SECONDS - started )) s)"

# Held-open gates
# One build serves every gate. Its wrapper ORs the enable of the instance
# named by +held_open with 1, which is the stuck-at on that cell's GATE pin,
# and +gate_check_off turns the wrapper's check off. Each gate runs twice:
# with the check it must fail, and without it the bench alone shows whether
# the gate is functional (BENCH FAIL) or transparent (BENCH PASS).
gates=(
    "u_ingest.gen_beat[0].u_clock_gate one_user"
    "u_ingest.gen_beat[1].u_clock_gate one_user"
    "u_ingest.u_clock_gate_config one_user"
    "u_ingest.u_clock_gate_framing one_user"
    "u_ingest.gen_queue[0].u_clock_gate one_user"
    "u_ingest.gen_queue[1].u_clock_gate one_user"
    "u_ingest.gen_queue[2].u_clock_gate one_user"
    "u_ingest.gen_queue[3].u_clock_gate one_user"
    "u_slots.gen_slot[0].u_clock_gate one_user"
    "u_slots.gen_slot[1].u_clock_gate one_user"
    "u_slots.gen_slot[2].u_clock_gate one_user"
    "u_bank_0.u_clock_gate one_user"
    "u_bank_1.u_clock_gate one_user"
    "u_bank_2.u_clock_gate one_user"
    "u_bank_3.u_clock_gate one_user"
    "u_sweep.u_clock_gate_seed one_user"
    "u_sweep.u_clock_gate_hold one_user"
    "u_clock_gate_broadcast one_user"
    "u_peak.u_clock_gate one_user"
    "u_metric.u_clock_gate one_user"
    "u_report.u_clock_gate_head backpressure"
    "u_report.gen_entry[0].u_clock_gate backpressure"
    "u_report.gen_entry[1].u_clock_gate backpressure"
    "u_report.gen_entry[2].u_clock_gate backpressure"
)
for entry in "${gates[@]}"; do
    case=${entry#* }
    [ -f "$root/tests/cases/$case.stim" ] && continue
    cp "tests/cases/$case.stim" "tests/cases/$case.expect" "$root/tests/cases/" \
        || stop "tests/cases has no $case case"
done

mkdir -p "$out/held_open_rtl"
wrapper=$out/held_open_rtl/rcd_clock_gate.sv
python3 - rtl/rcd_clock_gate.sv "$wrapper" <<'PYTHON' || stop "the held-open wrapper could not be written"
import sys

text = open(sys.argv[1]).read()
steps = [
    ("    .GATE (enable),\n", "    .GATE (enable | held_open),\n"),
    ("  sg13g2_slgcp_1 u_cell (\n",
     "  logic held_open;\n"
     "  logic gate_check;\n"
     "  string path;\n"
     "  string name;\n"
     "\n"
     "  initial begin\n"
     "    name = $sformatf(\"%m\");\n"
     "    held_open = 1'b0;\n"
     "    gate_check = !$test$plusargs(\"gate_check_off\");\n"
     "    if ($value$plusargs(\"held_open=%s\", path) && name.len() > path.len()\n"
     "        && name.substr(name.len() - path.len() - 1, name.len() - 1) == {\".\", path}) begin\n"
     "      held_open = 1'b1;\n"
     "      $display(\"held open: %m\");\n"
     "    end\n"
     "  end\n"
     "\n"
     "  sg13g2_slgcp_1 u_cell (\n"),
    ("    assert (", "    if (gate_check) assert ("),
]
for old, new in steps:
    if text.count(old) != 1:
        sys.exit(f"{old.strip()!r} occurs {text.count(old)} times in rcd_clock_gate.sv")
    text = text.replace(old, new)
open(sys.argv[2], "w").write(text)
PYTHON
build held_open rtl/rcd_clock_gate.sv "$wrapper" \
    || stop "the held-open bench did not build, see $out/held_open/build.log"

# No gate held open: both cases pass, with and without the check
for case in one_user backpressure; do
    run_case held_open $case none.$case.log
    status=$?
    if [ $status -ne 0 ] || [ "$(grep '^BENCH ' "$out/held_open/none.$case.log" | tail -1)" != "BENCH PASS" ] \
            || grep -q '^BENCH FAIL\|%Error\|held open:' "$out/held_open/none.$case.log"; then
        stop "the held-open build with no gate held open did not pass $case, see $out/held_open/none.$case.log"
    fi
done

gate_run() {
    local gate=$1 case=$2 log=$3
    shift 3
    (cd "$root" && timeout 120 "$out/held_open/obj/bench" +verilator+seed+1 +test="$case" +period_ns="$period" \
        +held_open="$gate" "$@") > "$out/held_open/$log" 2>&1
}

# Runs of one gate go out together, up to the thread count at a time
for entry in "${gates[@]}"; do
    read -r gate case <<< "$entry"
    gate_run "$gate" "$case" "$gate.check.log" &
    gate_run "$gate" "$case" "$gate.bench.log" +gate_check_off &
    while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do
        wait -n
    done
done
wait

# The run must name the gate that it held open
held() {
    awk -v gate=".$1" '/^held open: / && substr($0, length($0) - length(gate) + 1) == gate {found = 1}
        END {exit !found}' "$2"
}

held_failures=0
printf '%-36s %-13s %-24s %s\n' "gate" "case" "with the gate check" "bench alone"
for entry in "${gates[@]}"; do
    read -r gate case <<< "$entry"
    check_log=$out/held_open/$gate.check.log
    bench_log=$out/held_open/$gate.bench.log
    if ! held "$gate" "$check_log" || ! held "$gate" "$bench_log"; then
        printf '%-36s %-13s %s\n' "$gate" "$case" "FAIL, the instance was not found"
        held_failures=$((held_failures + 1))
        continue
    fi
    first=$(grep -m 1 '^BENCH FAIL\|%Error\|%Fatal' "$check_log")
    if grep -q '^BENCH PASS' "$check_log" || [ -z "$first" ]; then
        caught="FAIL, not caught"
        held_failures=$((held_failures + 1))
    elif [[ "$first" == *"$gate_message"* ]]; then
        caught="gate check at $(grep -m 1 -o '^\[[0-9]*\]' <<< "$first" | tr -d '[]') ps"
    elif [[ "$first" == BENCH\ FAIL* ]]; then
        caught="bench, $(cut -c1-30 <<< "$first")"
    else
        caught="FAIL, $(cut -c1-40 <<< "$first")"
        held_failures=$((held_failures + 1))
    fi
    if grep -q '^BENCH FAIL' "$bench_log"; then
        alone="functional, BENCH FAIL"
    elif grep -q 'Assertion failed' "$bench_log"; then
        alone="functional, $(grep -m 1 -o 'rcd_[a-z_]*: .*' "$bench_log")"
    elif [ "$(grep '^BENCH ' "$bench_log" | tail -1)" = "BENCH PASS" ] && ! grep -q '%Error\|%Fatal' "$bench_log"; then
        alone="transparent, BENCH PASS"
    else
        alone="no result line, see $bench_log"
        held_failures=$((held_failures + 1))
    fi
    printf '%-36s %-13s %-24s %s\n' "$gate" "$case" "$caught" "$alone"
done
[ "$held_failures" -eq 0 ] || stop "$held_failures held-open gates were not caught or gave no result"
echo "held-open gates: ${#gates[@]} caught ($(( SECONDS - started )) s)"

if [ -z "$netlist" ]; then
    echo "netlist: none given (second argument or NETLIST=path), so the seed-0 case ran on the RTL only"
    echo "mutant tests: pass on the RTL, logs in $out"
    exit 0
fi

# Cell models from the typical Liberty. The latch clock gate has no function
# there, so clock_gate_cell.sv stands in for it.
command -v yosys > /dev/null || stop "yosys is not installed"
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
[ -f "$liberty" ] || stop "Liberty $liberty is missing"
mkdir -p "$out/cells"
yosys -q -l "$out/cells/yosys.log" -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/cells/cells.v" \
    > /dev/null 2>&1 || stop "yosys could not read $liberty, see $out/cells/yosys.log"
grep -q '^module sg13g2_sdfrbpq_1(' "$out/cells/cells.v" || stop "no flop model in $out/cells/cells.v"
grep -q '^module sg13g2_slgcp_1(' "$out/cells/cells.v" && stop "Liberty now models sg13g2_slgcp_1 as well"

# Netlist must pass
mapfile -t bench_files < <(python3 -c '
import json
print("\n".join(json.load(open("design.json"))["bench"]["files"]))
')
[ ${#bench_files[@]} -gt 0 ] || stop "design.json names no bench file"
build_files netlist "$out/cells/cells.v" "$netlist" "${bench_files[@]}" \
    || stop "the netlist bench did not build, see $out/netlist/build.log"
run_case netlist
status=$?
last=$(grep '^BENCH ' "$out/netlist/run.log" | tail -1)
if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q '^BENCH FAIL' "$out/netlist/run.log"; then
    echo "netlist $netlist:"
    grep '^BENCH ' "$out/netlist/run.log" | head -6
    stop "the netlist did not pass the seed-0 case (exit $status), see $out/netlist/run.log"
fi
echo "netlist $netlist: BENCH PASS"
echo "mutant tests: pass on the RTL and the netlist, $(( SECONDS - started )) s, logs in $out"
