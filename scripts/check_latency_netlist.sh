#!/bin/bash
# Usage: check_latency_netlist.sh WORK_DIR TOP_NETLIST LANE_NETLIST
# Bounds in LATENCY_TRIG_LIMIT and LATENCY_ACQ_LIMIT (clk_s cycles), time-outs
# in LATENCY_BUILD_TIMEOUT and LATENCY_RUN_TIMEOUT (seconds).
set -euo pipefail

fail() {
    echo "latency: FAIL $*"
    exit 1
}

[ $# -eq 3 ] || fail "usage: check_latency_netlist.sh WORK_DIR TOP_NETLIST LANE_NETLIST"
work=$1
top_netlist=$2
lane_netlist=$3
root=$(cd "$(dirname "$0")/.." && pwd)
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
trig_limit=${LATENCY_TRIG_LIMIT:-20}
acq_limit=${LATENCY_ACQ_LIMIT:-24}
build_timeout=${LATENCY_BUILD_TIMEOUT:-5400}
run_timeout=${LATENCY_RUN_TIMEOUT:-3600}
seed=${LATENCY_SEED:-1}

for tool in verilator make c++ python3 timeout; do
    command -v $tool >/dev/null || fail "$tool is not installed"
done
version=$(verilator --version 2>&1 || true)
[[ $version == "Verilator 5."* ]] || fail "Verilator 5 is needed, found: $version"
for limit in "$trig_limit" "$acq_limit" "$build_timeout" "$run_timeout" "$seed"; do
    [[ $limit =~ ^[0-9]+$ ]] || fail "limits, time-outs and seed must be whole numbers, found: $limit"
done
mkdir -p "$work"

# DESIGN FILES
rtl=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
    || fail "design.json lists no files"
rtl_sources=$(for file in $rtl; do echo "$root/$file"; done)
rams="$root/sim/fakeram7_64x256.v $root/sim/fakeram_256x64.v"
for file in $rtl_sources $rams "$root/tb/brc_tb.sv" "$top_netlist" "$lane_netlist"; do
    [ -f "$file" ] || fail "no file $file"
done
grep -q '^module metope_brc\b' "$top_netlist" || fail "$top_netlist holds no module metope_brc"
grep -q '^module brc_lane\b' "$lane_netlist" || fail "$lane_netlist holds no module brc_lane"
grep -q '^module brc_lane\b' "$top_netlist" && fail "$top_netlist holds a module brc_lane of its own"
lanes=$(grep -cE '^ *brc_lane u_lane[0-3] ' "$top_netlist" || true)
[ "$lanes" -eq 4 ] || fail "$top_netlist instantiates brc_lane $lanes times, not as u_lane0 to u_lane3"
md5sum "$top_netlist" "$lane_netlist" | sed 's/^/latency: netlist /'

# CELL MODELS
# The same preparation as the four-state run: the kit's models cover RVT
# only, so the LVT and SLVT cells get renamed copies, and flip-flop and latch
# outputs get 10 ps so that a flop behind a deeper clock branch cannot see its
# source change in the same step of a zero-delay run.
models=""
mkdir -p "$work/models"
for flavor in R L SL; do
    for file in "$cells"/asap7sc7p5t_*_RVT_TT_*.v "$cells/empty.v"; do
        [ -f "$file" ] || fail "no cell models in $cells"
        copy="$work/models/${flavor}_$(basename "$file")"
        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavor}/g" \
            -e 's/^\tbuf (Q, int_fwire_IQ);/\tbuf #0.01 (Q, int_fwire_IQ);/' \
            -e 's/^\tbuf (QN, int_fwire_IQN);/\tbuf #0.01 (QN, int_fwire_IQN);/' \
            "$file" > "$copy"
        models="$models $copy"
    done
done
[ "$(grep -c 'buf #0.01' "$work"/models/R_asap7sc7p5t_SEQ_*.v)" -eq 23 ] \
    || fail "the sequential models no longer match the Q delay edit"

# BUILDS
# Icarus Verilog cannot parse the bench (unpacked structs, array patterns),
# so both builds use Verilator with its timing support, which runs the
# kit's primitives and the 10 ps Q delay.
build() {
    local name=$1
    shift
    local start=$SECONDS
    rm -rf "$work/$name"
    mkdir -p "$work/$name"
    timeout "$build_timeout" verilator --binary --timing --timescale 1ns/100fs -j 2 \
        -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
        --x-initial unique --x-assign unique --output-split 20000 --output-split-cfuncs 2000 \
        --top-module brc_tb -Mdir "$work/$name" -o bench \
        "$root/tb/brc_tb.sv" "$@" \
        > "$work/$name/build.log" 2>&1 || fail "$name: Verilator stopped or timed out, see $work/$name/build.log"
    [ -x "$work/$name/bench" ] || fail "$name: no bench built, see $work/$name/build.log"
    echo "latency: $name built in $((SECONDS - start)) s"
}

build rtl $rtl_sources $rams $models
build netlist "$top_netlist" "$lane_netlist" $rams $models

# RUNS
# The latency run has three resets in mid-traffic and a switch to set 5, each
# followed by sixteen impulses (every band at every word position), and
# checks the phase markers' edges after the boot and each reset.
# Registers and SRAM words start from random values, not zero.
declare -A status
run() {
    local name=$1
    local start=$SECONDS
    status[$name]=0
    (cd "$root" && timeout "$run_timeout" "$work/$name/bench" +test=latency +period_ns=0.88889 \
        +verilator+rand+reset+2 +verilator+seed+$seed) > "$work/$name/latency.log" 2>&1 || status[$name]=$?
    echo "latency: $name ran in $((SECONDS - start)) s, exit status ${status[$name]}"
    [ "${status[$name]}" -ne 124 ] || fail "$name: timed out after $run_timeout s, see $work/$name/latency.log"
}

run rtl
run netlist

# VERDICT
verdict=0
rows=""
for name in rtl netlist; do
    log=$work/$name/latency.log
    result=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1 | sed 's/^BENCH \([A-Z]*\).*/\1/' || true)
    trig=$(sed -n 's/^FIGURE latency_trig_cycles \([0-9][0-9]*\)$/\1/p' "$log")
    acq=$(sed -n 's/^FIGURE latency_acq_cycles \([0-9][0-9]*\)$/\1/p' "$log")
    rounds=$(grep -cE '^(reset [123]|after switch to set 5): 16 impulses' "$log" || true)
    markers=$(grep -cE '^markers after release [0-9]+ at edge [0-9]+: trig_phase first high at R\+34, acq_phase at R\+36$' \
        "$log" || true)
    grep -E '^(reset [123]|after switch to set 5): ' "$log" | sed "s/^/$name: /" || true
    grep -E '^markers after release ' "$log" | sed "s/^/$name: /" || true
    grep '^ERROR' "$log" | head -5 | sed "s/^/$name: /" || true
    if [ -z "$result" ]; then
        result="no verdict"
        verdict=1
    elif [ "$result" != PASS ] || [ "${status[$name]}" -ne 0 ]; then
        verdict=1
    fi
    if [ "$rounds" -ne 4 ]; then
        echo "latency: $name: $rounds of the 4 impulse rounds (three resets, one switch) reported"
        verdict=1
    fi
    # boot and three resets, each with trig_phase first high at R+34 and acq_phase at R+36
    if [ "$markers" -ne 4 ]; then
        echo "latency: $name: markers at R+34 and R+36 after $markers of the 4 releases"
        verdict=1
    fi
    if [[ ! $trig =~ ^[0-9]+$ ]] || [[ ! $acq =~ ^[0-9]+$ ]]; then
        echo "latency: $name: FIGURE latency_trig_cycles or latency_acq_cycles missing from $log"
        verdict=1
    else
        [ "$trig" -le "$trig_limit" ] || { echo "latency: $name: trigger latency $trig above $trig_limit"; verdict=1; }
        [ "$acq" -le "$acq_limit" ] || { echo "latency: $name: acquisition latency $acq above $acq_limit"; verdict=1; }
    fi
    rows="$rows$(printf '%-9s %-9s %-11s %-8s %-12s %s' "$name" latency "$result" "${trig:--}" "${acq:--}" "$trig_limit / $acq_limit")"$'\n'
done

printf '%-9s %-9s %-11s %-8s %-12s %s\n' design run result trigger acquisition bound
printf '%s' "$rows"
[ $verdict -eq 0 ] || fail "see the lines above and $work/*/latency.log"
echo "latency: PASS trigger $trig, acquisition $acq clk_s cycles on the netlists (bounds $trig_limit and $acq_limit)"
