import re
import sys

import pya

passed = 0
failed = 0


def result(good, item, text):
    global passed, failed
    print(("PASS" if good else "FAIL") + f" {item}: {text}")
    if good:
        passed += 1
    else:
        failed += 1


def finish():
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed or not passed else 0)


def um2(region):
    return region.area() * layout.dbu * layout.dbu


# READ
layout = pya.Layout()
try:
    layout.read(gds)
except Exception as error:
    result(False, "gds", f"{gds} can't be read: {error}")
    finish()
top = layout.top_cell()
metal_layer = layout.find_layer(70, 0)
metal = pya.Region() if metal_layer is None else pya.Region(top.begin_shapes_rec(metal_layer))
result(not metal.is_empty(), "gds", f"{metal.count()} merged M7 shapes in {top.name}")

# Reserved bands, from the DEF's M7 blockages
bands = pya.Region()
units = None
try:
    with open(def_file) as source:
        for line in source:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"\s*- LAYER M7 RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found and units:
                x0, y0, x1, y1 = (int(value) / units for value in found.groups())
                bands.insert(pya.DBox(x0, y0, x1, y1).to_itype(layout.dbu))
except OSError as error:
    result(False, "def", f"{def_file} can't be read: {error}")
    finish()
result(bands.count() > 0, "bands", f"{bands.count()} reserved M7 bands, {um2(bands):.1f} um2, in {def_file}")

# Obstructions of the abstract on M7
obstruction = pya.Region()
size = None
layer = None
in_obs = False
try:
    with open(lef) as source:
        for line in source:
            words = line.split()
            if words[:1] == ["SIZE"] and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
            if words[:1] == ["OBS"]:
                in_obs = True
            elif in_obs and words[:1] == ["END"]:
                in_obs = False
            elif in_obs and words[:1] == ["LAYER"]:
                layer = words[1]
            elif in_obs and layer == "M7" and words[:1] == ["RECT"]:
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                obstruction.insert(pya.DBox(x0, y0, x1, y1).to_itype(layout.dbu))
except (OSError, ValueError) as error:
    result(False, "lef", f"{lef} can't be read: {error}")
    finish()
if size is None:
    result(False, "lef", f"{lef} gives no SIZE")
    finish()
die = pya.Region(pya.DBox(0, 0, size[0], size[1]).to_itype(layout.dbu))

# CHECKS
# The bands must be open in the abstract, and every M7 shape of the layout
# must lie under the abstract's obstruction.
closed = obstruction & bands
result(closed.is_empty(), "abstract/m7_open",
       f"{um2(closed):.1f} um2 of the reserved bands obstructed in the abstract")
uncovered = metal - obstruction
where = ""
if not uncovered.is_empty():
    where = " (within " + str(uncovered.bbox().to_dtype(layout.dbu)) + ")"
result(uncovered.is_empty(), "abstract/m7_covered",
       f"{um2(uncovered):.3f} um2 of the layout's M7 outside the abstract's M7 obstruction{where}")
rest = die - bands - obstruction
result(rest.is_empty(), "abstract/m7_rest",
       f"{um2(rest):.1f} um2 of M7 outside the bands left unobstructed")
finish()
