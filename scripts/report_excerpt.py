#!/usr/bin/env python3
"""Write a short excerpt of a sign-off report for runs/.

Usage: report_excerpt.py REPORT_JSON RUN_NAME COMMIT > runs/LEVEL_signoff.txt

The excerpt gives the verdict, the status of every check, and the items of the
checks that carry the closing figures (slack, clocks, electrical, ir, power,
routing, drc, mutants), each as the sign-off command wrote it. A report without
one of those checks, or a check without items, fails the script: the excerpt
never leaves out a section in silence.
"""

import json
import sys

SECTIONS = ("slack", "clocks", "electrical", "ir", "power", "routing", "drc", "mutants")
FIGURES = ("synth_cells", "placed_cells", "die_width_um", "die_height_um", "utilisation_pct", "power_mw",
           "ir_drop_pct", "router_violations", "drc_violations", "clock_latency_ns", "clock_skew_ns")


def main(argv):
    if len(argv) != 4:
        print(__doc__.strip().splitlines()[2], file=sys.stderr)
        return 2
    path, run, commit = argv[1:]
    with open(path) as handle:
        report = json.load(handle)
    checks = report.get("checks")
    if not isinstance(checks, dict) or "verdict" not in report:
        print(f"report_excerpt: FAIL, {path} has no checks or no verdict", file=sys.stderr)
        return 1
    missing = [name for name in SECTIONS if not checks.get(name, {}).get("items")]
    if missing:
        print(f"report_excerpt: FAIL, {path} has no items for {', '.join(missing)}", file=sys.stderr)
        return 1

    out = []
    out.append(f"Excerpt of the sign-off report of {report.get('name', '?')}, run {run} (commit {commit}).")
    out.append(f"Written by scripts/report_excerpt.py from {path}; the full report is not committed.")
    out.append("")
    out.append(f"verdict: {report['verdict']}")
    out.append("")
    out.append("checks:")
    for name, check in checks.items():
        out.append(f"  {check.get('status', '?'):5} {name}")
    out.append("")
    figures = report.get("figures", {})
    out.append("figures:")
    for name in FIGURES:
        out.append(f"  {name} = {figures.get(name, 'not in the report')}")
    for name in SECTIONS:
        out.append("")
        out.append(f"{name}:")
        for item in checks[name]["items"]:
            out.append(f"  {item.get('status', '?'):5} {item.get('name', '?')}: {item.get('text', '')}")
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
