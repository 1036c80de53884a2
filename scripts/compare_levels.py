#!/usr/bin/env python3
# ============================================================================
# compare_levels.py
# Sign-off figures of two levels side by side
# ============================================================================
#
# Usage: scripts/compare_levels.py BEFORE/report.json AFTER/report.json

import json
import sys


def flatten(value, prefix=""):
    """Figures as name: value, nested tables joined by slashes."""
    if isinstance(value, dict):
        items = {}
        for key, inner in value.items():
            items.update(flatten(inner, f"{prefix}/{key}" if prefix else str(key)))
        return items
    return {prefix: value}


def checks(report):
    result = {}
    entries = report.get("checks", [])
    if isinstance(entries, dict):
        entries = [dict(entry, name=name) for name, entry in entries.items()]
    for entry in entries:
        name = entry.get("name") or entry.get("check")
        result[name] = entry.get("status") or entry.get("result") or entry.get("verdict")
    return result


if len(sys.argv) != 3:
    sys.exit(__doc__ or "usage: compare_levels.py BEFORE AFTER")
reports = []
for path in sys.argv[1:]:
    try:
        with open(path) as handle:
            reports.append(json.load(handle))
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL compare_levels: cannot read {path}: {error}")

before, after = (flatten(report.get("figures", {})) for report in reports)
if not before or not after:
    sys.exit("FAIL compare_levels: a report has no figures")
print(f"{'Figure':60s} {'Release 1.2':>14s} {'Release 1.3':>14s} {'Change':>10s}")
for name in sorted(set(before) | set(after)):
    old, new = before.get(name, "--"), after.get(name, "--")
    change = ""
    if isinstance(old, (int, float)) and isinstance(new, (int, float)) and not isinstance(old, bool):
        change = f"{new - old:+.4g}"
    print(f"{name:60s} {str(old):>14s} {str(new):>14s} {change:>10s}")
print()
old_checks, new_checks = checks(reports[0]), checks(reports[1])
print(f"{'Check':40s} {'Release 1.2':>14s} {'Release 1.3':>14s}")
for name in sorted(set(old_checks) | set(new_checks), key=str):
    print(f"{str(name):40s} {str(old_checks.get(name, '--')):>14s} {str(new_checks.get(name, '--')):>14s}")
print(f"\nVerdicts: {reports[0].get('verdict')} and {reports[1].get('verdict')}")
