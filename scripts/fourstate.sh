#!/bin/bash
# Four-state start-up simulation of an rcd netlist in Icarus: fourstate.sh [NETLIST] [+reset_cycles=N]
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-build/rcd/1_synth.v}
work=${FOURSTATE_WORK:-build/own/fourstate}
shift $(( $# > 0 ? 1 : 0 ))

if [ ! -f "$netlist" ]; then
    echo "fourstate: FAIL, netlist $netlist is missing"
    exit 1
fi
cells=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
    "$cells/sg13g2_udp.v"
    "$cells/sg13g2_stdcell.v"
    "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    "$srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
)
for model in "${models[@]}"; do
    [ -f "$model" ] || { echo "fourstate: FAIL, cell model $model is missing"; exit 1; }
done
mkdir -p "$work"
started=$SECONDS

# Flops go through the delayed-Q wrappers of sim_flops.v.
sed -E 's/^(\s*)(sg13g2_s?dfrbpq?_[12])(\s)/\1sim_\2\3/' "$netlist" > "$work/netlist.v"

if ! iverilog -g2012 -DFUNCTIONAL -s fourstate_tb -o "$work/fourstate.vvp" \
        scripts/fourstate_tb.v scripts/sim_flops.v "${models[@]}" "$work/netlist.v" > "$work/compile.log" 2>&1; then
    grep -v 'sorry:' "$work/compile.log" | tail -20
    echo "fourstate: FAIL, iverilog stopped"
    exit 1
fi

vvp -n "$work/fourstate.vvp" "$@" > "$work/fourstate.log" 2>&1 || true
grep '^FOURSTATE' "$work/fourstate.log" || true
if grep -q '^FOURSTATE pass' "$work/fourstate.log" && ! grep -q '^FOURSTATE \(unknown\|fail\)' "$work/fourstate.log"; then
    echo "fourstate: pass, $netlist, $(( SECONDS - started )) s"
    exit 0
fi
echo "fourstate: FAIL, $netlist, $(( SECONDS - started )) s"
exit 1
