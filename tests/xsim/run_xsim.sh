#!/bin/bash
# ===========================================================================
# run_xsim.sh
# Four-state RTL runs of the benches in tests/xsim with the kit's cells
# ===========================================================================
# Usage: tests/xsim/run_xsim.sh (tx_power_on | tx_reset_launch | taps [--taps N]) [--monitor FILE] [--work DIR]
#   tx_power_on      transmit pins from one power-up state, rst_n low from power-on
#   tx_reset_launch  reset at the falling edge that launches a header word
#   taps             output lines with 1.0 on tap 7, gfr_core built with TAPS = N
# Reads the tree that holds it (design.json, tb/, tests/), from the folder
# that design.json's paths count from. Exits non-zero when the bench does
# not end with PASS.
set -u -o pipefail

tree=$(cd "$(dirname "$0")/../.." && pwd)

bench=""
taps=""
monitor=views/ts_monitor/ts_monitor.v
work=build/xsim_checks

while [ $# -gt 0 ]; do
    case $1 in
        tx_power_on|tx_reset_launch|taps) bench=$1; shift ;;
        --taps)           taps=$2; shift 2 ;;
        --monitor)        monitor=$2; shift 2 ;;
        --work)           work=$2; shift 2 ;;
        *) echo "run_xsim.sh: unknown argument $1" >&2; exit 2 ;;
    esac
done

fail() {
    echo "FAIL: $*"
    exit 1
}

[ -n "$bench" ] || fail "give tx_power_on, tx_reset_launch or taps"
[ -z "$taps" ] || [ "$bench" = taps ] || fail "--taps applies to the taps bench only"

libs=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$libs/sg13g2_stdcell/verilog/sg13g2_stdcell.v
sram=$libs/sg13g2_sram/verilog
models=("$libs/sg13g2_stdcell/verilog/sg13g2_udp.v" "$libs/sg13g2_io/verilog/sg13g2_io.v"
        "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
source_file=$tree/tests/xsim/${bench}_tb.sv
feed=$tree/tb/ts_monitor_feed.sv

for file in "$cells" "${models[@]}" "$monitor" "$feed" "$source_file" "$tree/tests/xsim/echo_lines.svh" \
            "$tree/design.json"; do
    [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$work"

# Flop and latch outputs get 100 ps in a run-time copy of the cell models,
# so that no capture in Icarus depends on the order of delta cycles
cell_models=$work/sg13g2_stdcell_q_delay.v
awk '/^module /   { sequential = ($2 ~ /^sg13g2_(s?df|dl[hl])/) }
     sequential && /^[ \t]*buf \(Q(_N)?,/ { sub(/buf \(/, "buf #0.1 (") }
     { print }' "$cells" > "$cell_models"
[ "$(grep -c 'buf #0.1 (Q' "$cell_models")" -gt 0 ] || fail "no flop output in $cells took the delay"

# RTL list of the tree, the monitor's port stub replaced by its model
mapfile -t design < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
                          "$tree/design.json") \
    || fail "cannot read the file list of design.json"
mapfile -t design < <(printf '%s\n' "${design[@]}" | grep -v '/\?rtl/ts_monitor\.sv$')

defines=()
label=$bench
if [ -n "$taps" ]; then
    defines=(-DGFR_TAPS="$taps")
    label=${bench}_$taps
fi

# The kit's models carry edge-sensitive ifnone paths, which Icarus skips
# with a sorry; only those messages are let by
compile_log=$work/compile_$label.log
iverilog -g2012 "${defines[@]}" -I "$tree/tests/xsim" -o "$work/$label.vvp" -s "${bench}_tb" \
    "$feed" "$source_file" "${design[@]}" "$monitor" "$cell_models" "${models[@]}" \
    > "$compile_log" 2>&1 || { tail -n 20 "$compile_log"; fail "iverilog did not compile $source_file"; }
other=$(grep -v 'sorry: ifnone with an edge-sensitive path is not supported' "$compile_log")
[ -z "$other" ] || { echo "$other" | head -n 20; fail "iverilog reported the above for $source_file"; }

run_log=$work/$label.log
vvp -n "$work/$label.vvp" 2>&1 | tee "$run_log"
status=$?
if [ "$status" -ne 0 ] || ! grep -q '^PASS:' "$run_log"; then
    fail "$label, see $run_log"
fi
