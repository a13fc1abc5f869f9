#!/bin/bash
# Formal proofs: run.sh [--selftest] [OUTPUT_DIR]
set -uo pipefail

selftest=0
output=
for argument in "$@"; do
    case $argument in
        --selftest) selftest=1 ;;
        -*) echo "usage: tests/formal/run.sh [--selftest] [OUTPUT_DIR]"; exit 2 ;;
        *) output=$argument ;;
    esac
done

# A given output folder counts from the caller's directory, the default from the repository.
if [ -n "$output" ]; then
    mkdir -p "$output" && output=$(cd "$output" && pwd) || exit 1
fi
cd "$(dirname "$0")"
output=${output:-$(cd ../.. && pwd)/build/formal}
limit=${FORMAL_TIMEOUT:-600}
mkdir -p "$output"
failures=0

for tool in python3 yosys sby yosys-smtbmc yices-smt2 timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "formal: FAIL, $tool is not installed"
        exit 1
    fi
done

# Proofs: mutant, task of its .sby file (- for none), expected outcome.
# Every bad input must fail its proof with a counterexample from reset.
cases=(
    "2 - pass"
    "8 - pass"
    "25 - pass"
    "94 prove pass"
    "96 - pass"
    "99 - pass"
    "20 control pass"
    "20 datapath pass"
    "30 - pass"
    "cordic_zero prove pass"
)
if [ "$selftest" -eq 1 ]; then
    cases=(
        "2-bad - fail"
        "8-bad - fail"
        "25-bad - fail"
        "94-bad selftest fail"
        "96-bad - fail"
        "99-bad - fail"
        "20-bad control fail"
        "20-bad-data datapath fail"
        "30-bad - fail"
        "cordic_zero low_bits fail"
        "cordic_zero release fail"
    )
fi

# Units with their clock gates as load enables, shared by every run
units=$output/units
rm -rf "$units"
if ! python3 mutate.py --units "$units" > "$output/units.log" 2>&1; then
    echo "formal: FAIL, the units could not be written, see $output/units.log"
    exit 1
fi

# Zero test copies
# 1.0's unit is renamed to sit next to the new one. The bad input of the
# low_bits task tests only the low half of x.
cordic_copies() {
    local work=$1
    sed 's/^module rcd_cordic\b/module rcd_cordic_release/' ../../rtl_1.0/rcd_cordic.sv > "$work/release.sv"
    sed "s/assign timing = x == '0 ?/assign timing = x[15:0] == '0 ?/" ../../rtl/rcd_cordic.sv > "$work/low_bits.sv"
    grep -c '^module rcd_cordic_release\b' "$work/release.sv" | grep -qx 1 \
        && grep -c "x\[15:0\] == '0 ?" "$work/low_bits.sv" | grep -qx 1
}

prove() {
    local mutant=$1 task=$2 expect=$3
    local name=$mutant
    [ "$task" = - ] || name=$mutant.$task
    local work=$output/$name
    local outcome seconds status
    rm -rf "$work"
    mkdir -p "$work"

    local script=mutant_${mutant%%-*}.sby
    local generated
    if [ "$mutant" = cordic_zero ]; then
        script=cordic_zero.sby
        cordic_copies "$work" > "$work/generate.log" 2>&1
    else
        python3 mutate.py "$mutant" "$work/mutant.sv" > "$work/generate.log" 2>&1
    fi
    generated=$?
    if [ "$generated" -ne 0 ]; then
        printf '%-22s %-6s %s\n' "$name" - "not run (generator failed, see $work/generate.log)"
        failures=$((failures + 1))
        return
    fi

    local started=$SECONDS
    local arguments=(-f -d "$work/sby" "$script")
    [ "$task" = - ] || arguments+=("$task")
    FORMAL_MUTANT=$work/mutant.sv FORMAL_WORK=$work FORMAL_UNITS=$units timeout "$limit" sby "${arguments[@]}" > "$work/sby.log" 2>&1
    local code=$?
    seconds=$((SECONDS - started))

    # A time-out, an UNKNOWN or an ERROR is never a verdict.
    status=$(awk 'NR == 1 {print $1}' "$work/sby/status" 2>/dev/null)
    if [ "$code" -eq 124 ]; then
        status=TIMEOUT
    fi
    if [ "$expect" = pass ]; then
        if [ "$status" = PASS ] && [ "$code" -eq 0 ]; then
            outcome=proved
        elif [ "$status" = TIMEOUT ] || [ "$status" = UNKNOWN ]; then
            outcome="UNDECIDED ($status, see $work/sby.log)"
        else
            outcome="FAILED (${status:-no status}, see $work/sby.log)"
        fi
    elif [ "$status" = FAIL ] && grep -q 'returned FAIL for basecase' "$work/sby.log" \
            && [ -f "$work/sby/engine_0/trace.vcd" ]; then
        local location
        location=$(grep -m 1 -o 'summary: *failed assertion .* at .*' "$work/sby.log" | sed 's/.* at //')
        outcome="refuted as expected (${location:-no source line})"
    else
        outcome="MISSED (${status:-no status}, see $work/sby.log)"
    fi
    case $outcome in proved|refuted*) ;; *) failures=$((failures + 1)) ;; esac
    printf '%-22s %5ss %s\n' "$name" "$seconds" "$outcome"
}

started=$SECONDS
for entry in "${cases[@]}"; do
    read -r mutant task expect <<< "$entry"
    prove "$mutant" "$task" "$expect"
done

# The pipeline's two fixed latencies (plan, *Sweep and lane pipeline*); latency.sh runs its own planted faults, so the
# self-test leaves it out.
runs=${#cases[@]}
if [ "$selftest" -eq 0 ]; then
    runs=$((runs + 1))
    if ! ./latency.sh "$output/latency"; then
        failures=$((failures + 1))
    fi
fi

if [ "$failures" -eq 0 ]; then
    echo "formal: PASS, $runs runs in $((SECONDS - started)) s"
    exit 0
fi
echo "formal: FAIL, $failures of $runs runs"
exit 1
