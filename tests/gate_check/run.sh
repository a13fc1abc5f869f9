#!/bin/bash
# The clock gate check at power-up in a four-state simulation: run.sh OUT_DIR
# It must stay quiet while the enables are unknown, and must fire once the check loses its guard.
set -uo pipefail

[ $# -eq 1 ] || { echo "usage: tests/gate_check/run.sh OUT_DIR"; exit 2; }
mkdir -p "$1" || exit 1
out=$(cd "$1" && pwd)
cd "$(dirname "$0")/../.."
here=tests/gate_check

stop() {
    echo "gate check: FAIL, $1"
    exit 1
}

command -v iverilog > /dev/null || stop "iverilog is not installed"
model=tests/mutants/clock_gate_cell.sv
[ -f "$model" ] || stop "gate model $model is missing"
guarded="assert (enable !== 1'b0 || test_enable !== 1'b0)"
plain="assert (enable || test_enable)"
grep -qF "$guarded" rtl/rcd_clock_gate.sv || stop "rtl/rcd_clock_gate.sv has no check that skips unknown enables"

# One run of the bench with the given wrapper
run() {
    local name=$1 wrapper=$2
    mkdir -p "$out/$name"
    iverilog -g2012 -o "$out/$name/sim.vvp" "$model" "$wrapper" rtl/rcd_report.sv "$here/gate_check_tb.sv" \
        > "$out/$name/build.log" 2>&1 || stop "$name did not build, see $out/$name/build.log"
    vvp -n "$out/$name/sim.vvp" > "$out/$name/run.log" 2>&1
    grep -q '^gate check run: done' "$out/$name/run.log" || stop "$name did not finish, see $out/$name/run.log"
}

# The wrapper as it is
run good rtl/rcd_clock_gate.sv
if grep -q 'clock edge while the gate enable is low' "$out/good/run.log"; then
    grep -m 3 'gate enable' "$out/good/run.log"
    stop "the check fired on unknown enables"
fi
echo "gate check: quiet from power-up"

# Without the guard the unknown enable must fire the check
python3 -c 'import sys; text = open(sys.argv[1]).read(); sys.stdout.write(text.replace(sys.argv[2], sys.argv[3]))' \
    rtl/rcd_clock_gate.sv "$guarded" "$plain" > "$out/unguarded.sv"
cmp -s rtl/rcd_clock_gate.sv "$out/unguarded.sv" && stop "the guard could not be taken out"
run unguarded "$out/unguarded.sv"
grep -q 'clock edge while the gate enable is low' "$out/unguarded/run.log" \
    || stop "the check without its guard stayed quiet, see $out/unguarded/run.log"
echo "gate check: fires without the guard, as it must"
echo "gate check: PASS"
