#!/bin/bash
# Planted faults for our own checks: run.sh [--with-good] [INPUT_DIR]
set -uo pipefail

with_good=0
input=${OWN_CHECKS_INPUT:-}
for argument in "$@"; do
    case $argument in
        --with-good) with_good=1 ;;
        -*) echo "usage: tests/own_checks/run.sh [--with-good] [INPUT_DIR]"; exit 2 ;;
        *) input=$argument ;;
    esac
done

# A given input folder counts from the caller's directory, the default from the repository.
if [ -n "$input" ]; then
    [ -d "$input" ] || { echo "own checks: FAIL, input folder $input is missing"; exit 1; }
    input=$(cd "$input" && pwd)
fi
cd "$(dirname "$0")/../.."
input=${input:-$PWD/build/rcd}
# The GDS base-layer compare serves a metal ECO only, so its cases run when an ECO layout has been built.
eco=${OWN_CHECKS_ECO:-build/rcd_eco}
work=${OWN_CHECKS_WORK:-build/own_checks}
threads=${OWN_CHECKS_THREADS:-2}
mkdir -p "$work"
work=$(cd "$work" && pwd)
here=tests/own_checks
started=$SECONDS
failures=0

openroad_run() {
    FLOW_THREADS=$threads openroad -no_init -exit -threads "$threads" "$@"
}

# One line per case. A script that prints no result line has not run, whatever its exit code.
verdict() {
    local script=$1 fault=$2 expect=$3 result=$4 status=$5 log=$6
    local outcome
    if ! grep -Eq "$result" "$log"; then
        outcome="not run (exit $status, no result line, see $log)"
    elif [ "$expect" = pass ]; then
        if [ "$status" -eq 0 ]; then outcome=passed; else outcome="FAILED on the good input (see $log)"; fi
    elif [ "$status" -ne 0 ] && grep -Eq "$expect" "$log"; then
        outcome=caught
    else
        outcome="missed (exit $status, see $log)"
    fi
    case $outcome in caught|passed) ;; *) failures=$((failures + 1)) ;; esac
    printf '%-20s %-50s %s\n' "$script" "$fault" "$outcome"
}

generator_failed() {
    printf '%-20s %-50s %s\n' "$1" "$2" "not run (generator failed, see $3)"
    failures=$((failures + 1))
}

# Floorplan check on a placed database with one pin off the pitch
fault="tone_valid 0.48 um off the 2 um pin pitch"
case_dir=$work/floorplan
mkdir -p "$case_dir"
ln -sf "$input/1_synth.v" "$case_dir/1_synth.v"
if FAULT_SOURCE=$input/6_scan_stitch.odb FAULT_TARGET=$case_dir/6_scan_stitch.odb \
        openroad_run $here/pin_off_pitch.tcl > "$case_dir/generate.log" 2>&1 && [ -f "$case_dir/6_scan_stitch.odb" ]; then
    FLOW_BUILD=$case_dir CHECK_STAGE=6_scan_stitch openroad_run scripts/check_floorplan.tcl > "$case_dir/check.log" 2>&1
    verdict check_floorplan.tcl "$fault" '^FAIL +pin_placement +tone_valid 2\.48 um after' \
        'checks failed$' $? "$case_dir/check.log"
else
    generator_failed check_floorplan.tcl "$fault" "$case_dir/generate.log"
fi

# Floorplan check on the routed database with one spare cell removed
fault="spare_0_0_cell_3 removed from the routed database"
case_dir=$work/spare
mkdir -p "$case_dir"
ln -sf "$input/1_synth.v" "$case_dir/1_synth.v"
if FAULT_SOURCE=$input/final.odb FAULT_TARGET=$case_dir/final.odb \
        openroad_run $here/spare_removed.tcl > "$case_dir/generate.log" 2>&1 && [ -f "$case_dir/final.odb" ]; then
    SPARES_USED= FLOW_BUILD=$case_dir CHECK_STAGE=final openroad_run scripts/check_floorplan.tcl > "$case_dir/check.log" 2>&1
    verdict check_floorplan.tcl "$fault" '^FAIL +spare_count +539 spare cells' \
        'checks failed$' $? "$case_dir/check.log"
else
    generator_failed check_floorplan.tcl "$fault" "$case_dir/generate.log"
fi

# Clock report on a routed database with delay cells before one clock pin
fault="two delay cells before u_ingest.tone_ready CLK"
case_dir=$work/clock
mkdir -p "$case_dir"
if FAULT_SOURCE=$input/final.odb FAULT_TARGET=$case_dir/final.odb \
        openroad_run $here/clock_delay_cell.tcl > "$case_dir/generate.log" 2>&1 && [ -f "$case_dir/final.odb" ]; then
    FLOW_BUILD=$case_dir CHECK_STAGE=final openroad_run scripts/clock_report.tcl > "$case_dir/check.log" 2>&1
    status=$?
    verdict clock_report.tcl "$fault (skew)" '^FAIL +clock_fast_skew ' \
        '^(PASS|FAIL) +clock_(slow|fast)_(insertion|skew) ' $status "$case_dir/check.log"
    verdict clock_report.tcl "$fault (insertion)" '^FAIL +clock_slow_insertion ' \
        '^(PASS|FAIL) +clock_(slow|fast)_(insertion|skew) ' $status "$case_dir/check.log"
else
    generator_failed clock_report.tcl "$fault" "$case_dir/generate.log"
fi

# Gate report on a routed database with delay cells before one clock gate
fault="two delay cells before u_report's head gate CLK"
case_dir=$work/gate
mkdir -p "$case_dir"
if FAULT_SOURCE=$input/final.odb FAULT_TARGET=$case_dir/final.odb \
        openroad_run $here/gate_delay_cell.tcl > "$case_dir/generate.log" 2>&1 && [ -f "$case_dir/final.odb" ]; then
    FLOW_BUILD=$case_dir CHECK_STAGE=final openroad_run scripts/gate_report.tcl > "$case_dir/check.log" 2>&1
    verdict gate_report.tcl "$fault" '^FAIL +fast register skew' \
        '^(PASS|FAIL) +(slow|fast) register skew' $? "$case_dir/check.log"
else
    generator_failed gate_report.tcl "$fault" "$case_dir/generate.log"
fi

# Gate report's shift-hold part, one corner, on a routed database with delay cells before one gated register's clock
fault="four delay cells before u_cancel.product[22] CLK (fast)"
case_dir=$work/gate_hold
mkdir -p "$case_dir"
if FAULT_SOURCE=$input/final.odb FAULT_TARGET=$case_dir/final.odb \
        openroad_run $here/gate_hold_delay.tcl > "$case_dir/generate.log" 2>&1 && [ -f "$case_dir/final.odb" ] \
        && cp "$input/final.spef" "$case_dir/final.spef"; then
    FLOW_BUILD=$case_dir CHECK_STAGE=final FLOW_SDC=constraints/shift.sdc GATE_CORNER=fast \
        openroad_run scripts/gate_report.tcl > "$case_dir/check.log" 2>&1
    verdict gate_report.tcl "$fault" '^FAIL +shift hold of the gated registers at fast' \
        '^(PASS|FAIL) +shift hold of the gated registers at fast' $? "$case_dir/check.log"
else
    generator_failed gate_report.tcl "$fault" "$case_dir/generate.log"
fi

# Scan shift on a netlist with two SCD nets swapped
fault="SCD of two neighbouring flops swapped"
case_dir=$work/scan_shift
mkdir -p "$case_dir"
if python3 $here/scan_swap.py "$input/final.v" "$case_dir/final.v" > "$case_dir/generate.log" 2>&1; then
    # The first flop of the pair is left looping on its own Q, so the script must name it.
    flop=$(sed -n 's/^scan_swap: SCD of \(.*\) and .* swapped$/\1/p' "$case_dir/generate.log" | sed 's/[][\.*^$()+?{}|]/\\&/g')
    python3 scripts/scan_shift.py "$case_dir/final.v" --work "$case_dir/bad" > "$case_dir/check.log" 2>&1
    verdict scan_shift.py "$fault" "^scan shift: FAIL, 1 scan flops on no chain, for example ${flop:-unknown}\$" \
        '^scan shift: (pass|FAIL), .* chains' $? "$case_dir/check.log"
else
    generator_failed scan_shift.py "$fault" "$case_dir/generate.log"
fi

# Four-state start-up on a netlist whose skid queue counter has no reset
fault="u_ingest.beats flops without reset"
case_dir=$work/fourstate
mkdir -p "$case_dir"
if $here/reset_lost.sh "$input/1_synth.v" "$case_dir/1_synth.v" > "$case_dir/generate.log" 2>&1; then
    FOURSTATE_WORK=$case_dir/bad scripts/fourstate.sh "$case_dir/1_synth.v" > "$case_dir/check.log" 2>&1
    verdict fourstate.sh "$fault" '^FOURSTATE unknown tone_ready = x' \
        '^fourstate: (pass|FAIL), .*, [0-9]+ s$' $? "$case_dir/check.log"
else
    generator_failed fourstate.sh "$fault" "$case_dir/generate.log"
fi

# Liberty check on a slow model whose tone_valid has lost its setup arc
fault="setup arc of tone_valid removed from rcd_slow.lib"
case_dir=$work/liberty
mkdir -p "$case_dir/views"
for view in rcd.v rcd_slow.spef rcd_func.sdc; do ln -sf "$input/views/$view" "$case_dir/views/$view"; done
if python3 - "$input/views/rcd_slow.lib" "$case_dir/views/rcd_slow.lib" > "$case_dir/generate.log" 2>&1 <<'PLANT'
import sys
text = open(sys.argv[1]).read()
pin = text.index('pin("tone_valid") {')
arc = text.rindex("timing() {", pin, text.index("timing_type : setup_rising;", pin))
depth = 0
for end in range(arc, len(text)):
    depth += {"{": 1, "}": -1}.get(text[end], 0)
    if text[end] == "}" and depth == 0:
        break
open(sys.argv[2], "w").write(text[:arc] + text[end + 1:])
print("liberty fault: setup_rising arc of tone_valid removed")
PLANT
then
    python3 scripts/check_liberty.py --views "$case_dir/views" --work "$case_dir/check" --corners slow \
        --threads "$threads" > "$case_dir/check.log" 2>&1
    verdict check_liberty.py "$fault" '^FAIL +arcs +slow +tone_valid has no setup_rising arc' \
        '^check liberty: (pass|FAIL), ' $? "$case_dir/check.log"
else
    generator_failed check_liberty.py "$fault" "$case_dir/generate.log"
fi

# GDS base layer compare on a layout with one logic cell moved
fault="one logic cell of final.gds moved 3 um east"
case_dir=$work/gds_base
mkdir -p "$case_dir"
if [ ! -f "$eco/final.gds" ]; then
    printf '%-20s %-50s %s\n' gds_base_compare.py "$fault" "not in this set (no metal ECO in $eco)"
elif ${PYTHON_EXE:-python3} $here/gds_cell_moved.py "$input/final.gds" "$case_dir/final.gds" > "$case_dir/generate.log" 2>&1
then
    ${PYTHON_EXE:-python3} scripts/gds_base_compare.py "$input/final.gds" "$case_dir/final.gds" --threads "$threads" \
        --report "$case_dir/check.rpt" > "$case_dir/check.log" 2>&1
    verdict gds_base_compare.py "$fault" '^FAIL +Activ\.drawing +1/0 .* XOR within ' \
        '^GDS BASE LAYERS: (SAME|DIFFER)$' $? "$case_dir/check.log"
else
    generator_failed gds_base_compare.py "$fault" "$case_dir/generate.log"
fi

# Good inputs: the netlist checks always, the OpenROAD checks on request
python3 scripts/scan_shift.py "$input/final.v" --work "$work/scan_shift/good" > "$work/scan_shift/good.log" 2>&1
verdict scan_shift.py "good input final.v" pass '^scan shift: (pass|FAIL), .* chains' $? "$work/scan_shift/good.log"
FOURSTATE_WORK=$work/fourstate/good scripts/fourstate.sh "$input/1_synth.v" > "$work/fourstate/good.log" 2>&1
verdict fourstate.sh "good input 1_synth.v" pass '^fourstate: (pass|FAIL), .*, [0-9]+ s$' $? "$work/fourstate/good.log"
if [ -f "$eco/final.gds" ]; then
    ${PYTHON_EXE:-python3} scripts/gds_base_compare.py "$input/final.gds" "$input/final.gds" --threads "$threads" \
        > "$work/gds_base/good.log" 2>&1
    verdict gds_base_compare.py "good input final.gds against itself" pass '^GDS BASE LAYERS: (SAME|DIFFER)$' $? \
        "$work/gds_base/good.log"
fi
if [ "$with_good" -eq 1 ]; then
    FLOW_BUILD=$input CHECK_STAGE=6_scan_stitch openroad_run scripts/check_floorplan.tcl > "$work/floorplan/good.log" 2>&1
    verdict check_floorplan.tcl "good input 6_scan_stitch.odb" pass 'checks failed$' $? "$work/floorplan/good.log"
    FLOW_BUILD=$input CHECK_STAGE=final openroad_run scripts/clock_report.tcl > "$work/clock/good.log" 2>&1
    verdict clock_report.tcl "good input final.odb" pass '^(PASS|FAIL) +clock_(slow|fast)_(insertion|skew) ' $? \
        "$work/clock/good.log"
    FLOW_BUILD=$input CHECK_STAGE=final openroad_run scripts/gate_report.tcl > "$work/gate/good.log" 2>&1
    verdict gate_report.tcl "good input final.odb" pass '^(PASS|FAIL) +(slow|fast) register skew' $? "$work/gate/good.log"
    for corner in slow fast; do
        FLOW_BUILD=$input CHECK_STAGE=final FLOW_SDC=constraints/shift.sdc GATE_CORNER=$corner \
            openroad_run scripts/gate_report.tcl > "$work/gate_hold/good_$corner.log" 2>&1
        verdict gate_report.tcl "good input final.odb, shift hold at $corner" pass \
            "^(PASS|FAIL) +shift hold of the gated registers at $corner" $? "$work/gate_hold/good_$corner.log"
    done
fi

echo "own checks: $failures cases failed, $(( SECONDS - started )) s, logs in $work"
[ "$failures" -eq 0 ]
