#!/usr/bin/env python3
# Cell count against the plan

import re
import sys

folder, planned = sys.argv[1], int(sys.argv[2])
text = open(folder + "/synth_stat.txt").read()
cells = {}
for count, area, name in re.findall(r"^\s+(\d+)\s+([\d.]+(?:E[+-]\d+)?|-)\s+(\S+)$", text, re.M):
    if name not in ("cells", "wires", "bits", "ports", "memories", "processes"):
        cells[name] = int(count)
if not cells:
    sys.exit("count_cells: no cells in %s/synth_stat.txt" % folder)

# Split the count as the sign-off does
total = sum(cells.values())
macros = sum(n for name, n in cells.items() if not name.endswith("_ASAP7_75t_L") and not name.endswith("_ASAP7_75t_SL"))
buffers = sum(n for name, n in cells.items() if re.match(r"(BUF|TIE)", name))
flops = sum(n for name, n in cells.items() if re.match(r"(DFF|SDF)", name))
slvt = sum(n for name, n in cells.items() if name.endswith("_SL"))
logic = total - macros - buffers
print("synth: %s %d cells (%d without buffers and ties), %d flops, %d macros, %d SLVT" % (
    folder, total, logic, flops, macros, slvt))
print("synth: %s against the planned %d: %.0f%%" % (folder, planned, 100.0 * total / planned))
