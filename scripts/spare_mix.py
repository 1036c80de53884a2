#!/usr/bin/env python3
# ============================================================================
# spare_mix.py
# Cell use of the control units, by spare type
# ============================================================================

import argparse
import collections
import os
import pathlib
import re
import subprocess
import sys
import tempfile

CONTROL_UNITS = ["cfg_regs", "sensor_if", "framer", "window_control", "gap_pattern"]

# Families of the kit's cells, each served by one spare type
FAMILIES = [
    ("flip-flop",      r"^sg13g2_s?dfrbpq?_\d$",                "sg13g2_sdfrbpq_1"),
    ("NAND",           r"^sg13g2_(nand\d+b?|and\d+)_\d$",       "sg13g2_nand2_1"),
    ("NOR",            r"^sg13g2_(nor\d+b?|or\d+)_\d$",         "sg13g2_nor2_1"),
    ("inverter",       r"^sg13g2_inv_\d+$",                     "sg13g2_inv_1"),
    ("buffer",         r"^sg13g2_buf_\d+$",                     "sg13g2_buf_1"),
    ("AND-OR-invert",  r"^sg13g2_a\d+o(i)?_\d$",                "sg13g2_a21oi_1"),
    ("OR-AND-invert",  r"^sg13g2_o\d+a(i)?_\d$",                "sg13g2_o21ai_1"),
    ("multiplexer",    r"^sg13g2_mux\d_\d$",                    "sg13g2_mux2_1"),
    ("XOR",            r"^sg13g2_x(n)?or\d_\d$",                "sg13g2_xor2_1"),
]


def synthesize(module, sources, liberty, work):
    report = work / f"{module}.stat"
    script = (f"read_liberty -lib {liberty}; read_slang {' '.join(sources)} --top {module}; "
              f"synth -top {module} -flatten; dfflibmap -liberty {liberty}; abc -liberty {liberty}; "
              f"opt_clean; tee -q -o {report} stat")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"FAIL spare_mix: synthesis of {module}\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    counts = collections.Counter()
    for line in report.read_text().splitlines():
        match = re.match(r"^\s+(\d+)\s+(sg13g2_\w+)\s*$", line)
        if match:
            counts[match.group(2)] += int(match.group(1))
    if not counts:
        sys.exit(f"FAIL spare_mix: no cell counts read for {module}")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", default=os.path.expandvars(
        "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"))
    args = parser.parse_args()

    # Files that instantiate the kit's cells other than the synchronizer and
    # clock gate are left out, since no control unit uses them
    sources = [str(path) for path in sorted(pathlib.Path("rtl").glob("*.sv"))
               if "sg13g2_" not in path.read_text() and "RM_IHPSG13" not in path.read_text()]
    sources += ["rtl/synchronizer.sv", "rtl/clock_gate.sv"]

    totals = collections.Counter()
    by_unit = {}
    with tempfile.TemporaryDirectory() as folder:
        for module in CONTROL_UNITS:
            counts = synthesize(module, sources, args.liberty, pathlib.Path(folder))
            by_unit[module] = counts
            totals.update(counts)

    family_counts = collections.Counter()
    unmatched = collections.Counter()
    for cell, number in totals.items():
        for family, pattern, _ in FAMILIES:
            if re.match(pattern, cell):
                family_counts[family] += number
                break
        else:
            unmatched[cell] += number

    total = sum(family_counts.values())
    print(f"{'Unit':16s} {'Cells':>6s}")
    for module in CONTROL_UNITS:
        print(f"{module:16s} {sum(by_unit[module].values()):6d}")
    print()
    print(f"{'Family':16s} {'Cells':>6s} {'Share':>6s}  Spare type")
    for family, _, spare in FAMILIES:
        print(f"{family:16s} {family_counts[family]:6d} {100.0 * family_counts[family] / total:5.1f}%  {spare}")
    print(f"{'other':16s} {sum(unmatched.values()):6d}  " +
          ", ".join(f"{cell} {number}" for cell, number in sorted(unmatched.items())))


if __name__ == "__main__":
    main()
