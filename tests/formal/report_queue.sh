#!/bin/bash
# 2.0's report queue against 1.1's at the ports: report_queue.sh OUT_DIR
# The proof must pass, and the self-test, which also compares rpt_data while rpt_valid is low, must fail.
set -uo pipefail

[ $# -eq 1 ] || { echo "usage: tests/formal/report_queue.sh OUT_DIR"; exit 2; }
mkdir -p "$1" || exit 1
out=$(cd "$1" && pwd)
cd "$(dirname "$0")/../.."
started=$SECONDS

stop() {
    echo "report queue proof: FAIL, $1 ($(( SECONDS - started )) s)"
    exit 1
}

for tool in sby yosys-abc git; do
    command -v $tool > /dev/null || stop "$tool is not installed"
done

# Sources, with 1.1's unit taken from its release commit
rm -rf "$out/src"
mkdir -p "$out/src"
git show ac03d93:rtl/rcd_report.sv > "$out/src/rcd_report_v11.sv" 2> "$out/git.log" \
    || stop "release 1.1's rcd_report.sv could not be read from git, see $out/git.log"
sed -i 's/^module rcd_report (/module rcd_report_v11 (/' "$out/src/rcd_report_v11.sv"
grep -q '^module rcd_report_v11 (' "$out/src/rcd_report_v11.sv" || stop "1.1's unit could not be renamed"
cp tests/mutants/clock_gate_cell.sv rtl/rcd_clock_gate.sv rtl/rcd_report.sv tests/formal/report_queue_miter.sv \
    tests/formal/report_queue.sby "$out/src/" || stop "sources could not be copied"

(cd "$out/src" && sby -f report_queue.sby prove) > "$out/prove.log" 2>&1
grep -q 'DONE (PASS, rc=0)' "$out/prove.log" || { tail -5 "$out/prove.log"; stop "the proof did not pass, see $out/prove.log"; }
echo "report queue: ports equal to 1.1's while rpt_valid is high, proved ($(( SECONDS - started )) s)"

(cd "$out/src" && sby -f report_queue.sby selftest) > "$out/selftest.log" 2>&1
grep -q 'DONE (FAIL, rc=2)' "$out/selftest.log" \
    || { tail -5 "$out/selftest.log"; stop "the self-test was not refuted, see $out/selftest.log"; }
echo "report queue: rpt_data while rpt_valid is low differs from 1.1's, refuted as expected ($(( SECONDS - started )) s)"
echo "report queue proof: PASS"
