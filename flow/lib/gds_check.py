import re
import sys
from collections import Counter

import klayout.db as db

# A GDS streamed without the technology LEF loses the signal vias with only a warning
# from KLayout. Each LEF via that the DEF's signal nets use must come out as a cell with
# a cut shape, placed as often as the DEF names it.
CUT_LAYERS = {"VIA12": (21, 0), "VIA23": (25, 0), "VIA34": (35, 0), "VIA45": (45, 0),
              "VIA56": (55, 0), "VIA67": (65, 0), "VIA78": (75, 0), "VIA89": (85, 0)}

gds, def_file, top_name, report = sys.argv[1:5]

in_nets = False
used = Counter()
with open(def_file) as handle:
    for line in handle:
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            break
        elif in_nets:
            for name in re.findall(r"\b(VIA\d\d)\b", line):
                used[name] += 1

layout = db.Layout()
layout.read(gds)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"{gds}: no cell {top_name}")

placed = Counter()
for instance in top.each_inst():
    placed[instance.cell.name] += instance.size()

failures = []
with open(report, "w") as handle:
    handle.write("# via, signal vias in the DEF, instances in the GDS, cut shapes in the via cell\n")
    for name in sorted(used):
        cell = layout.cell(f"VIA_{name}")
        cuts = 0
        if cell is not None:
            index = layout.find_layer(*CUT_LAYERS[name])
            if index is not None:
                cuts = cell.shapes(index).size()
        count = placed[f"VIA_{name}"]
        handle.write(f"{name} {used[name]} {count} {cuts}\n")
        if cuts == 0 or count < used[name]:
            failures.append(name)
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    handle.write("empty_cells " + " ".join(empty) + "\n")

if not used:
    sys.exit(f"{def_file}: no signal vias found")
if failures:
    sys.exit(f"{gds}: signal vias missing or without cuts: {', '.join(failures)}")
print(f"{gds}: signal vias {dict(used)} all present; empty cells: {', '.join(empty) or 'none'}")
