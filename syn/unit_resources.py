#!/usr/bin/env python3
# Unit resources against the requirements' estimates
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Estimates per unit from the requirements: LUTs, RAMs, multipliers
ESTIMATES = {
    "link": ("1 LVDS receiver and deskew (2)", 1400, 4, 0),
    "frontend": ("2 shift, CP removal, gain (8 paths)", 7200, 0, 24),
    "fft": ("3 FFT (2)", 11000, 64, 32),
    "combiner": ("4 column combiner (2)", 2000, 4, 8),
    "fronthaul": ("8 compression, framing, MAC (2)", 5600, 12, 0),
    "control": ("9 control", 3500, 6, 0),
    "variant_a": ("5 to 7 variant A", 14000, 42, 44),
    "variant_b": ("B second beam and reorder", None, 22, 8),
    "timer": ("radio timer", 0, 0, 0),
}
# Instances of each unit netlist in an image
INSTANCES = {"frontend": 2, "fft": 2, "fronthaul": 2}


def counts(path):
    text = open(path).read()
    found = {}
    for cell in ("LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD", "MULT18X18D"):
        match = re.search(rf"^\s+(\d+)\s+{cell}\s*$", text, re.MULTILINE)
        found[cell] = int(match.group(1)) if match else 0
    return found


build = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "build", "syn", "units")
print("| Unit | LUT4 + 2 x CCU2C + 4 x DPR16X4 | Estimate | FF | EBR | Estimate | Multipliers | Estimate |")
print("|---|---|---|---|---|---|---|---|")
for unit, (label, luts, rams, mults) in ESTIMATES.items():
    stat = os.path.join(build, f"{unit}.stat")
    if not os.path.exists(stat):
        sys.exit(f"unit_resources: missing {stat}")
    found = counts(stat)
    copies = INSTANCES.get(unit, 1)
    lut = copies * (found["LUT4"] + 2 * found["CCU2C"] + 4 * found["TRELLIS_DPR16X4"])
    estimate = "not estimated" if luts is None else f"{luts:,}"
    print(f"| {label} | {lut:,} | {estimate} | {copies * found['TRELLIS_FF']:,} | "
          f"{copies * found['DP16KD']} | {rams} | {copies * found['MULT18X18D']} | {mults} |")
