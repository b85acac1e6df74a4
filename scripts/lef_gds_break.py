# ----------------------------------------------------------------------------
# lef_gds_break.py  Known-bad abstract with one pin moved
# ----------------------------------------------------------------------------
# Usage: python3 scripts/lef_gds_break.py LEF BROKEN_LEF
# Moves the first signal pin's shape 2 um along its edge, so that
# lef_gds_check.py can be seen to fail on it.

import re
import sys

source, target = sys.argv[1:3]
lines = open(source).read().split("\n")

pin = None
moved = None
for number, line in enumerate(lines):
    start = re.match(r"\s*PIN (\S+)", line)
    if start:
        pin = start.group(1)
    rect = re.match(r"(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(.*)", line)
    if rect and pin and pin not in ("VDD", "VSS"):
        x0, y0, x1, y1 = (float(value) for value in rect.group(2, 3, 4, 5))
        lines[number] = "%s%.3f %.3f %.3f %.3f%s" % (rect.group(1), x0 + 2.0, y0, x1 + 2.0, y1, rect.group(6))
        moved = pin
        break

if moved is None:
    sys.exit("lef_gds_break: no signal pin found in " + source)
open(target, "w").write("\n".join(lines))
print("lef_gds_break: moved pin %s by 2 um" % moved)
