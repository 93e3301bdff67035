#!/bin/bash
# Usage: top_scan_sim.sh WORK_DIR TOP_NETLIST LANE_NETLIST
# SCAN_SIM_BREAK="tie INSTANCE" ties the SI pin of one scan flop low, and
# SCAN_SIM_BREAK="skip INSTANCE" takes one flop off its chain behind a buffer,
# both in a copy of the netlist that holds INSTANCE.
set -euo pipefail

fail() {
    echo "top_scan_sim: FAIL $*"
    exit 1
}

[ $# -eq 3 ] || fail "usage: top_scan_sim.sh WORK_DIR TOP_NETLIST LANE_NETLIST"
work=$1
top_netlist=$2
lane_netlist=$3
root=$(cd "$(dirname "$0")/.." && pwd)
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell

for tool in iverilog vvp python3; do
    command -v $tool >/dev/null || fail "$tool is not installed"
done
version=$(iverilog -V 2>&1 | head -1 || true)
[[ $version == *"version 13."* ]] || fail "Icarus Verilog 13 is needed, found: $version"
for file in "$top_netlist" "$lane_netlist" "$root/sim/fakeram7_64x256.v" "$root/sim/fakeram_256x64.v"; do
    [ -f "$file" ] || fail "no file $file"
done
mkdir -p "$work"
rm -f "$work/scan.log" "$work/top_broken.v" "$work/lane_broken.v"

# FLOP COUNTS
# Taken from the netlists as given, so that a broken copy is held to them.
count_flops() {
    grep -cE '^\s*SDFH[a-z0-9]*_ASAP7_75t_[A-Z]+ ' "$1" || true
}
top_flops=$(count_flops "$top_netlist")
lane_flops=$(count_flops "$lane_netlist")
[ "$top_flops" -gt 0 ] || fail "no scan flops in $top_netlist"
[ "$lane_flops" -gt 0 ] || fail "no scan flops in $lane_netlist"
grep -qE '^\s*brc_lane\s' "$top_netlist" || fail "$top_netlist instantiates no brc_lane"
grep -qE '^module brc_lane\b' "$lane_netlist" || fail "$lane_netlist does not define brc_lane"

# BROKEN CHAIN
if [ -n "${SCAN_SIM_BREAK:-}" ]; then
    read -r how instance <<< "$SCAN_SIM_BREAK"
    [ "$how" = tie ] || [ "$how" = skip ] || fail "SCAN_SIM_BREAK must be 'tie INSTANCE' or 'skip INSTANCE'"
    broke=""
    for level in top lane; do
        source_file=$top_netlist
        [ $level = top ] || source_file=$lane_netlist
        if python3 - "$how" "$instance" "$source_file" "$work/${level}_broken.v" <<'EDIT'
import re
import sys

how, name, source, copy = sys.argv[1:]
text = open(source).read()
flop = re.compile(r'^( *)(SDFH\w+) +\\?' + re.escape(name) + r' *\((.*?)\);\n', re.M | re.S)
found = list(flop.finditer(text))
if len(found) != 1:
    sys.exit(1)
match = found[0]
pins = dict(re.findall(r'\.(\w+)\(([^()]*)\)', match.group(3)))
indent = match.group(1)
if how == 'tie':
    replacement = re.sub(r'\.SI\([^()]*\)', ".SI(1'b0)", match.group(0))
else:
    # The flop keeps its place and drives a net of its own, and a buffer
    # carries its SI on to the rest of the chain.
    replacement = (indent + 'wire scan_skip_qn;\n'
                   + re.sub(r'\.QN\([^()]*\)', '.QN(scan_skip_qn)', match.group(0))
                   + indent + 'BUFx2_ASAP7_75t_L scan_skip_buffer (.A(%s), .Y(%s));\n' % (pins['SI'], pins['QN']))
open(copy, 'w').write(text[:match.start()] + replacement + text[match.end():])
EDIT
        then
            broke=$level
            break
        fi
    done
    [ -n "$broke" ] || fail "no single scan flop named $instance in either netlist"
    [ $broke = top ] && top_netlist=$work/top_broken.v || lane_netlist=$work/lane_broken.v
    echo "top_scan_sim: $how $instance in a copy of the $broke netlist"
fi

# CELL MODELS
# The kit's models cover RVT only, so the LVT and SLVT cells get renamed
# copies. Flip-flop and latch outputs get 10 ps, so that a flop behind a
# deeper clock branch cannot see its source change in the same step of a
# zero-delay run.
mkdir -p "$work/models"
models=""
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

# SIMULATION
# Models come last, so that their timescale does not carry into the design.
iverilog -g2012 -o "$work/scan.vvp" -s top_scan_tb \
    "$root/scripts/top_scan_tb.v" "$top_netlist" "$lane_netlist" \
    "$root/sim/fakeram7_64x256.v" "$root/sim/fakeram_256x64.v" $models \
    > "$work/compile.log" 2>&1 || fail "iverilog stopped, see $work/compile.log"
timeout 3600 vvp -n "$work/scan.vvp" +lane_flops=$lane_flops +top_flops=$top_flops > "$work/scan.log" 2>&1 \
    || fail "vvp stopped or timed out, see $work/scan.log"
grep '^SCAN' "$work/scan.log" || true

# VERDICT
[ "$(grep -c '^SCAN chain' "$work/scan.log")" -eq 20 ] || fail "expected 20 chain lines, see $work/scan.log"
grep -q '^SCAN PASS' "$work/scan.log" || fail "a chain failed or lost flops, see $work/scan.log"
echo "top_scan_sim: PASS $(basename "$top_netlist") with $(basename "$lane_netlist"), 20 chains, $top_flops top and 4 x $lane_flops lane scan flops"
