#!/usr/bin/env python3
# Source lists for lint and simulation
import glob
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from units import COMMON, IMAGES, ROOT, UNITS  # noqa: E402

variant = sys.argv[1] if len(sys.argv) > 1 else "all"
names = [variant] if variant != "all" else sorted(IMAGES)

files = [os.path.relpath(path, ROOT) for path in sorted(glob.glob(os.path.join(ROOT, "rtl", "sim", "*.sv")))]
files += COMMON
for image in (IMAGES[name] for name in names):
    for unit in image["units"]:
        files += [path for path in UNITS[unit]["files"] if path not in files]
    files += [path for path in image["glue"] if path not in files]
waivers = sorted(os.path.relpath(path, ROOT) for path in glob.glob(os.path.join(ROOT, "rtl", "**", "*.vlt"), recursive=True))
print(" ".join(waivers + files))
