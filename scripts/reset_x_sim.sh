#!/bin/bash
# ===========================================================================
# reset_x_sim.sh
# Four-state reset simulation of the chip's control outputs
# ===========================================================================
# Usage: reset_x_sim.sh (--rtl | --netlist NETLIST | --odb ODB) [--fault no_reset|short_reset|stray_valid] [--work DIR]
set -u -o pipefail

cd "$(dirname "$0")/.."

mode=""
source_file=""
fault=none
work=build/xsim

while [ $# -gt 0 ]; do
    case $1 in
        --rtl)     mode=rtl;     shift ;;
        --netlist) mode=netlist; source_file=$2; shift 2 ;;
        --odb)     mode=odb;     source_file=$2; shift 2 ;;
        --fault)   fault=$2;     shift 2 ;;
        --work)    work=$2;      shift 2 ;;
        *) echo "reset_x_sim.sh: unknown argument $1" >&2; exit 2 ;;
    esac
done

fail() {
    echo "FAIL: $*"
    exit 1
}

[ -n "$mode" ] || fail "give --rtl, --netlist NETLIST or --odb ODB"
case $fault in
    none|no_reset|short_reset|stray_valid) ;;
    *) fail "unknown fault $fault" ;;
esac

libs=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$libs/sg13g2_stdcell/verilog/sg13g2_stdcell.v
primitives=$libs/sg13g2_stdcell/verilog/sg13g2_udp.v
pads=$libs/sg13g2_io/verilog/sg13g2_io.v
sram=$libs/sg13g2_sram/verilog
bench=tests/xsim/reset_x_tb.sv
monitor=(tb/ts_monitor_feed.sv views/ts_monitor/ts_monitor.v)
models=("$primitives" "$pads" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")

for file in "$cells" "${models[@]}" "${monitor[@]}" "$bench" design.json; do
    [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$work"
start=$SECONDS

# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------

# The kit's models have no delays, and behind a clock tree a flop in Icarus
# can see its edge after its neighbour's Q has already changed. A run-time
# copy gets 100 ps on every flop and latch output, so that no capture
# depends on the order of delta cycles.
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
if [ "$mode" = rtl ]; then
    mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
        || fail "cannot read the file list of design.json"
    grep -qx rtl/ts_monitor.sv < <(printf '%s\n' "${design[@]}") \
        || fail "design.json no longer lists rtl/ts_monitor.sv, check the monitor model"
    mapfile -t design < <(printf '%s\n' "${design[@]}" | grep -vx rtl/ts_monitor.sv)
    label=rtl
fi

# Bond pads have no model and no function
if [ "$mode" = odb ]; then
    [ -f "$source_file" ] || fail "missing $source_file"
    label=$(basename "$source_file" .odb)
    netlist=$work/$label.v
    cat > "$work/write_netlist.tcl" <<EOF
read_db $source_file
write_verilog -remove_cells bondpad_70x70 $netlist
EOF
    openroad -exit -no_init "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
        || fail "write_verilog did not finish, see $work/write_netlist.log"
    source_file=$netlist
    mode=netlist
fi

# Every instance needs a model. Only bond pads, which join nothing but
# their pad net, are dropped. Any other cell without a model stops the run.
if [ "$mode" = netlist ]; then
    [ -f "$source_file" ] || fail "missing $source_file"
    label=${label:-$(basename "$source_file" .v)}
    netlist=$work/${label}_sim.v

    cat "$cells" "${models[@]}" "${monitor[@]}" "$source_file" \
        | awk '$1 == "module" { sub(/\(.*/, "", $2); print $2 }' | sort -u > "$work/$label.modules"
    awk '$1 ~ /^[A-Za-z_][A-Za-z0-9_$]*$/ && $2 ~ /^[A-Za-z_\\]/ && ($3 ~ /^\(/ || $2 ~ /\($/) { print $1 }' \
        "$source_file" | sort -u > "$work/$label.masters"
    missing=$(comm -23 "$work/$label.masters" "$work/$label.modules" \
              | grep -vx -e module -e input -e output -e inout -e wire -e assign -e reg)
    unknown=$(printf '%s\n' "$missing" | grep -vx -e bondpad_70x70 -e '')
    [ -z "$unknown" ] || fail "no Verilog model for: $(echo $unknown)"

    bonds=$(grep -c '^ *bondpad_70x70 ' "$source_file")
    awk '$1 == "bondpad_70x70" && /\);[ \t]*$/ { next } { print }' "$source_file" > "$netlist"
    left=$(grep -c '^ *bondpad_70x70 ' "$netlist")
    [ "$left" -eq 0 ] || fail "$left bond pad instances span several lines in $source_file"
    echo "netlist $source_file: $bonds bond pads dropped, every other master has a model"
    design=("$netlist")
fi

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

# The kit's models carry edge-sensitive ifnone paths, which Icarus skips
# with a sorry. The paths are all zero, so only those messages are let by.
compile_log=$work/compile_$label.log
iverilog -g2012 -o "$work/reset_x_$label.vvp" -s reset_x_tb \
    "$bench" "${design[@]}" "${monitor[@]}" "${models[@]}" \
    > "$compile_log" 2>&1 || { tail -n 20 "$compile_log"; fail "iverilog did not compile the $label design"; }
other=$(grep -v 'sorry: ifnone with an edge-sensitive path is not supported' "$compile_log")
[ -z "$other" ] || { echo "$other" | head -n 20; fail "iverilog reported the above for the $label design"; }
compiled=$((SECONDS - start))

run_log=$work/reset_x_${label}_$fault.log
vvp -n "$work/reset_x_$label.vvp" "+fault=$fault" 2>&1 | tee "$run_log"
status=$?
echo "$label, fault $fault: build ${compiled} s, total $((SECONDS - start)) s"

if [ "$status" -ne 0 ] || ! grep -q '^PASS:' "$run_log"; then
    fail "reset simulation of the $label design with fault $fault, see $run_log"
fi
