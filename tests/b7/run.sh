#!/bin/bash
# Timing word 0 for V = 0 (review B7): zero_slope on the RTL and on the 1.0 CORDIC, run.sh OUT_DIR
set -uo pipefail

if [ $# -ne 1 ]; then
    echo "usage: tests/b7/run.sh OUT_DIR"
    exit 2
fi
mkdir -p "$1" || exit 1
out=$(cd "$1" && pwd)
cd "$(dirname "$0")/../.."
threads=${B7_THREADS:-2}
old_cordic=${B7_OLD_CORDIC:-rtl_1.0/rcd_cordic.sv}
started=$SECONDS

stop() {
    echo "b7: FAIL, $1 ($(( SECONDS - started )) s)"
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
    tests/mutants/clock_gate_cell.sv
)
for model in "${models[@]}"; do
    [ -f "$model" ] || stop "model $model is missing"
done
[ -f "$old_cordic" ] || stop "the old CORDIC $old_cordic is missing"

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
grep -qx rtl/rcd_cordic.sv < <(printf '%s\n' "${sources[@]}") || stop "design.json does not list rtl/rcd_cordic.sv"
grep -q '"+test=zero_slope"' design.json || stop "design.json's bench does not run zero_slope"

# The case in tests/cases must be the one that the model writes now
rm -rf "$out/cases"
python3 model/gen_cases.py --out "$out/cases" zero_slope > "$out/case.log" 2>&1 \
    || stop "the case generator stopped, see $out/case.log"
for suffix in stim expect; do
    cmp -s "$out/cases/zero_slope.$suffix" "tests/cases/zero_slope.$suffix" \
        || stop "tests/cases/zero_slope.$suffix differs from the model's, regenerate it"
done
grep -q 'code 201: V = (0, 0), timing 0$' "$out/case.log" || stop "the case has no user with V = 0, see $out/case.log"

# Bench build, as the sign-off bench is built
build() {
    local name=$1 cordic=$2
    local files=()
    for source in "${sources[@]}"; do
        if [ "$source" = rtl/rcd_cordic.sv ]; then files+=("$cordic"); else files+=("$source"); fi
    done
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

run_case() {
    timeout 120 "$out/$1/obj/bench" +verilator+seed+1 +test=zero_slope +period_ns="$period" > "$out/$1/run.log" 2>&1
}

# RTL must pass
build rtl rtl/rcd_cordic.sv || stop "the RTL bench did not build, see $out/rtl/build.log"
run_case rtl
status=$?
last=$(grep '^BENCH ' "$out/rtl/run.log" | tail -1)
if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q '^BENCH FAIL' "$out/rtl/run.log"; then
    grep '^BENCH ' "$out/rtl/run.log" | head -6
    stop "the RTL did not pass zero_slope (exit $status), see $out/rtl/run.log"
fi
echo "RTL: BENCH PASS ($(( SECONDS - started )) s)"

# Old CORDIC must fail, and only on the timing field of V = 0 reports
build old "$old_cordic" || stop "the bench with $old_cordic did not build, see $out/old/build.log"
run_case old
status=$?
grep -q '^BENCH PASS' "$out/old/run.log" && stop "$old_cordic passed zero_slope, see $out/old/run.log"
grep -q '^BENCH FAIL' "$out/old/run.log" \
    || stop "the run with $old_cordic ended without a result line (exit $status), see $out/old/run.log"
python3 - "$out/old/run.log" <<'EOF' || stop "the run with $old_cordic failed in another way, see $out/old/run.log"
import re
import sys

# Bits [23:8] of a user report hold the timing word, and 1.0 gives 0x4706 for V = 0.
mismatch = re.compile(r"BENCH FAIL cycle \d+: report \d+: expected ([0-9a-f]{16}) .*, seen ([0-9a-f]{16}) ")
field = 0xFFFF << 8
found = 0
for line in open(sys.argv[1]):
    if not line.startswith("BENCH FAIL cycle"):
        continue
    match = mismatch.match(line)
    if not match:
        print("  not a report mismatch: " + line.strip())
        sys.exit(1)
    expected, seen = (int(word, 16) for word in match.groups())
    if expected >> 63 or (expected ^ seen) & ~field or (expected & field) >> 8 != 0 or (seen & field) >> 8 != 0x4706:
        print("  not timing 0 against 0x4706: " + line.strip())
        sys.exit(1)
    found += 1
if not found:
    print("  no report mismatch")
    sys.exit(1)
EOF
echo "$old_cordic:"
grep '^BENCH FAIL' "$out/old/run.log" | head -6
echo "b7: pass, the RTL passes and $old_cordic gives 18182 (0x4706) where 0 is expected, $(( SECONDS - started )) s, logs in $out"
