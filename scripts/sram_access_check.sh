#!/bin/bash
# ===========================================================================
# sram_access_check.sh
# SRAM read rule and enable levels in four-state RTL
# ===========================================================================
# Usage: sram_access_check.sh [--mutant request_first|read_enable] [--work DIR]
set -u -o pipefail

cd "$(dirname "$0")/.."

mutant=none
work=build/sram_check

while [ $# -gt 0 ]; do
    case $1 in
        --mutant) mutant=$2; shift 2 ;;
        --work)   work=$2;   shift 2 ;;
        *) echo "sram_access_check.sh: unknown argument $1" >&2; exit 2 ;;
    esac
done

fail() {
    echo "FAIL: $*"
    exit 1
}

case $mutant in
    none|request_first|read_enable) ;;
    *) fail "unknown mutant $mutant" ;;
esac

libs=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$libs/sg13g2_stdcell/verilog/sg13g2_stdcell.v
primitives=$libs/sg13g2_stdcell/verilog/sg13g2_udp.v
pads=$libs/sg13g2_io/verilog/sg13g2_io.v
sram=$libs/sg13g2_sram/verilog
bench=tests/xsim/sram_access_check.sv
monitor=(tb/ts_monitor_feed.sv views/ts_monitor/ts_monitor.v)
models=("$primitives" "$pads" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")

for file in "$cells" "${models[@]}" "${monitor[@]}" "$bench" design.json \
            tests/cases/gapmiss.rx.hex tests/cases/gapmiss.tx.hex; do
    [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$work"
start=$SECONDS

# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------

# The reset synchronizers are kit flops. A run-time copy of the models gives
# every flop and latch output 100 ps, so that core_rst_n never changes in
# the same delta cycles as the core_clk edge that releases it.
cell_models=$work/sg13g2_stdcell_q_delay.v
awk '/^module /   { sequential = ($2 ~ /^sg13g2_(s?df|dl[hl])/) }
     sequential && /^[ \t]*buf \(Q(_N)?,/ { sub(/buf \(/, "buf #0.1 (") }
     { print }' "$cells" > "$cell_models"
[ "$(grep -c 'buf #0.1 (Q' "$cell_models")" -gt 0 ] || fail "no flop output in $cells took the delay"
models+=("$cell_models")

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

# The RTL list is the project's, with the monitor's port stub replaced by
# its behavioural model.
mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
    || fail "cannot read the file list of design.json"
grep -qx rtl/ts_monitor.sv < <(printf '%s\n' "${design[@]}") \
    || fail "design.json no longer lists rtl/ts_monitor.sv, check the monitor model"
mapfile -t design < <(printf '%s\n' "${design[@]}" | grep -vx rtl/ts_monitor.sv)

# Mutants are made in a copy of rtl/, which is left untouched
label=rtl
if [ "$mutant" != none ]; then
    label=$mutant
    copy=$work/rtl_$mutant
    rm -rf "$copy"
    cp -r rtl "$copy" || fail "cannot copy rtl/ to $copy"

    # A flip-flop without reset takes read_request at every edge, also in
    # reset, so the reset branch is made to load it too.
    case $mutant in
        request_first)
            file=weight_store.sv
            sed -i 's/request_first <= bin_first;/request_first <= 1'\''b1;/' "$copy/$file" ;;
        read_enable)
            file=line_slice.sv
            sed -i 's/read_enable  <= 1'\''b0;/read_enable  <= read_request;/' "$copy/$file" ;;
    esac
    ! cmp -s "rtl/$file" "$copy/$file" || fail "the $mutant mutant changed nothing in rtl/$file"
    diff "rtl/$file" "$copy/$file"
    design=("${design[@]/#rtl\//$copy/}")
fi

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

# The kit's models carry edge-sensitive ifnone paths, which Icarus skips
# with a sorry. The paths are all zero, so only those messages are let by.
compile_log=$work/compile_$label.log
iverilog -g2012 -o "$work/sram_access_$label.vvp" -s sram_access_tb \
    "$bench" "${design[@]}" "${monitor[@]}" "${models[@]}" \
    > "$compile_log" 2>&1 || { tail -n 20 "$compile_log"; fail "iverilog did not compile the $label design"; }
other=$(grep -v 'sorry: ifnone with an edge-sensitive path is not supported' "$compile_log")
[ -z "$other" ] || { echo "$other" | head -n 20; fail "iverilog reported the above for the $label design"; }
compiled=$((SECONDS - start))

# $readmemh warns that a case file is shorter than its buffer, which the
# bench expects, so those two lines are dropped from the log.
run_log=$work/sram_access_$label.log
vvp -n "$work/sram_access_$label.vvp" +cases=tests/cases 2>&1 \
    | grep -v 'readmemh(tests/cases/.*Not enough words in the file' | tee "$run_log"
status=$?
echo "$label: build ${compiled} s, total $((SECONDS - start)) s"

if [ "$status" -ne 0 ] || grep -q '^FAIL' "$run_log" || ! grep -q '^PASS sram_access:' "$run_log"; then
    fail "SRAM access check of the $label design, see $run_log"
fi
