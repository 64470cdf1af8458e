#!/usr/bin/env python3
"""Summarize a nextpnr-ecp5 report as Markdown for a run record."""
import json
import re
import sys

REQUIREMENT_LUTS = {"S": 50000, "D": 49600}
REQUIREMENT_RAMS = {"S": 132, "D": 138}
RESOURCES = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D",
             "EHXPLLL", "TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "ECLKSYNCB", "CLKDIVF", "DCCA"]


def unit_of(name):
    parts = [part for part in re.split(r"[./]", name) if part]
    for part in parts:
        if part.startswith("u_") or part.startswith("g_"):
            return part
    return parts[0] if parts else name


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: pnr_summary.py REPORT_JSON VARIANT EXIT_STATUS")
    report = json.load(open(sys.argv[1]))
    variant = sys.argv[2]
    exit_status = int(sys.argv[3])
    for section in ("fmax", "utilization", "critical_paths"):
        if section not in report:
            sys.exit(f"pnr_summary.py: report has no {section} section")

    print(f"nextpnr exit status {exit_status}\n")
    print("| Resource | Used | Available |")
    print("|---|---|---|")
    for resource in RESOURCES:
        item = report["utilization"].get(resource)
        if item is None:
            sys.exit(f"pnr_summary.py: utilization lacks {resource}")
        print(f"| {resource} | {item['used']} | {item['available']} |")
    print(f"\nRequirements' estimate: {REQUIREMENT_LUTS[variant]} LUTs, "
          f"{REQUIREMENT_RAMS[variant]} RAMs.\n")

    print("| Clock | Achieved MHz | Constraint MHz | Met |")
    print("|---|---|---|---|")
    for clock, item in sorted(report["fmax"].items()):
        met = "yes" if item["achieved"] >= item["constraint"] else "no"
        print(f"| {clock} | {item['achieved']:.2f} | {item['constraint']:.2f} | {met} |")

    print("\nWorst paths:\n")
    for path in report["critical_paths"]:
        steps = path["path"]
        if not steps:
            continue
        delay = sum(step.get("delay", 0.0) for step in steps)
        source = steps[0].get("from", {}).get("cell", "?")
        sink = steps[-1].get("to", {}).get("cell", "?")
        print(f"- {path['from']} -> {path['to']}: {delay:.2f} ns, "
              f"{unit_of(source)} -> {unit_of(sink)}")


if __name__ == "__main__":
    main()
