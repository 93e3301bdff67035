#!/bin/bash
# Usage: check_four_state.sh WORK_DIR rtl
#        check_four_state.sh WORK_DIR netlist TOP_NETLIST LANE_NETLIST
# Extra plusargs go in FOUR_STATE_PLUSARGS.
set -euo pipefail

fail() {
    echo "four_state: FAIL $*"
    exit 1
}

[ $# -ge 2 ] || fail "usage: check_four_state.sh WORK_DIR rtl | WORK_DIR netlist TOP_NETLIST LANE_NETLIST"
work=$1
kind=$2
root=$(cd "$(dirname "$0")/.." && pwd)
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell

for tool in iverilog vvp python3; do
    command -v $tool >/dev/null || fail "$tool is not installed"
done
version=$(iverilog -V 2>&1 | head -1 || true)
[[ $version == *"version 13."* ]] || fail "Icarus Verilog 13 is needed, found: $version"
mkdir -p "$work"

# DESIGN FILES
case $kind in
    rtl)
        design=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
            || fail "design.json lists no files"
        sources=$(for file in $design; do echo "$root/$file"; done)
        ;;
    netlist)
        [ $# -eq 4 ] || fail "a netlist run needs TOP_NETLIST and LANE_NETLIST"
        sources="$3 $4"
        ;;
    *)
        fail "unknown kind $kind, expected rtl or netlist"
        ;;
esac
for file in $sources "$root/sim/fakeram7_64x256.v" "$root/sim/fakeram_256x64.v"; do
    [ -f "$file" ] || fail "no file $file"
done

# CELL MODELS
# The kit's models cover RVT only, so the LVT and SLVT cells get renamed
# copies. Flip-flop and latch outputs get 10 ps, so that a flop behind a
# deeper clock branch cannot see its source change in the same step of a
# zero-delay run.
models=""
for flavor in R L SL; do
    for file in "$cells"/asap7sc7p5t_*_RVT_TT_*.v "$cells/empty.v"; do
        [ -f "$file" ] || fail "no cell models in $cells"
        copy="$work/models/${flavor}_$(basename "$file")"
        mkdir -p "$work/models"
        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavor}/g" \
            -e 's/^\tbuf (Q, int_fwire_IQ);/\tbuf #0.01 (Q, int_fwire_IQ);/' \
            -e 's/^\tbuf (QN, int_fwire_IQN);/\tbuf #0.01 (QN, int_fwire_IQN);/' \
            "$file" > "$copy"
        models="$models $copy"
    done
done
[ "$(grep -c 'buf #0.01' "$work"/models/R_asap7sc7p5t_SEQ_*.v)" -eq 23 ] \
    || fail "the sequential models no longer match the Q delay edit"

# SIMULATION
# Models come last, so that their timescale does not carry into the design.
iverilog -g2012 -o "$work/four_state.vvp" -s check_four_state_tb \
    "$root/scripts/check_four_state_tb.v" $sources \
    "$root/sim/fakeram7_64x256.v" "$root/sim/fakeram_256x64.v" $models \
    > "$work/compile.log" 2>&1 || fail "iverilog stopped, see $work/compile.log"
timeout 3600 vvp -n "$work/four_state.vvp" ${FOUR_STATE_PLUSARGS:-} > "$work/run.log" 2>&1 \
    || fail "vvp stopped or timed out, see $work/run.log"
grep '^FOUR_STATE' "$work/run.log" || true

# VERDICT
grep -q '^FOUR_STATE PASS' "$work/run.log" || fail "$kind: a control output was unknown or the run did not finish, see $work/run.log"
echo "four_state: PASS $kind $(grep '^FOUR_STATE PASS' "$work/run.log" | sed 's/^FOUR_STATE PASS: //')"
