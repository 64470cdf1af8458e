#!/usr/bin/env python3
"""Out-of-context figures of the update engine against its clock target and size estimate."""
import argparse
import re
import sys

LUT_ESTIMATE = 6000
RAM_ESTIMATE = 16


def yosys_cells(path):
    cells = {}
    with open(path) as report:
        for line in report:
            match = re.match(r"\s+(\d+)\s+(\S+)\s*$", line)
            if match:
                cells[match.group(2)] = int(match.group(1))
    for name in ("LUT4", "DP16KD", "TRELLIS_FF"):
        if name not in cells:
            raise ValueError(f"{path}: no {name} count in the statistics")
    return cells


def nextpnr_figures(path):
    text = open(path).read()
    fmax = re.findall(r"Max frequency for clock '[^']*': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)", text)
    comb = re.findall(r"TRELLIS_COMB:\s+(\d+)/", text)
    ram = re.findall(r"DP16KD:\s+(\d+)/", text)
    if not fmax or not comb or not ram:
        raise ValueError(f"{path}: no routed timing or utilisation found (place and route did not finish)")
    return float(fmax[-1][0]), float(fmax[-1][2]), int(comb[-1]), int(ram[-1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--target", type=float, required=True)
    parser.add_argument("runs", nargs="+", help="VARIANT UTILIZATION PNR_LOG, repeated")
    args = parser.parse_args()
    if len(args.runs) % 3:
        parser.error("runs come in threes: variant, utilization report, nextpnr log")

    failed = False
    print(f"{'Variant':8}{'Fmax MHz':>10}{'Target':>8}{'LUT4':>8}{'CCU2C':>7}{'COMB':>7}{'FF':>7}"
          f"{'DP16KD':>8}  Result")
    for i in range(0, len(args.runs), 3):
        variant, utilization, log = args.runs[i:i + 3]
        try:
            cells = yosys_cells(utilization)
            fmax, target, comb, ram = nextpnr_figures(log)
        except (OSError, ValueError) as problem:
            print(f"{variant:8}error: {problem}")
            failed = True
            continue
        if abs(target - args.target) > 0.01:
            print(f"{variant:8}error: routed against {target} MHz, not {args.target} MHz")
            failed = True
            continue
        met = fmax >= args.target
        failed = failed or not met
        print(f"{variant:8}{fmax:>10.2f}{target:>8.0f}{cells['LUT4']:>8}{cells.get('CCU2C', 0):>7}{comb:>7}"
              f"{cells['TRELLIS_FF']:>7}{ram:>8}  {'met' if met else 'MISSED'}")
        print(f"{'':8}against the estimate of {LUT_ESTIMATE} LUTs and {RAM_ESTIMATE} RAMs: "
              f"{comb / LUT_ESTIMATE:.2f} x LUTs (placed LUT4 and carry cells), {ram - RAM_ESTIMATE:+d} RAMs")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
