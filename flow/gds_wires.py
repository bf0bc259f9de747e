# Adds to a streamed GDS the parts of the database's wires that the DEF reader left out, and rewrites it.
# Run by flow/finish.tcl as: klayout -zz -rd gds=GDS -rd wires=TSV -rd dbu=DEF_UNITS -r flow/gds_wires.py
#
# The database draws every segment of a routed path with its own extensions. The router ends some pin
# accesses with a short step of zero extension, in a path of its own. Once a path joins such a step to the
# segment before it, as '( 190380 * ) ( 190377 * 0 )', KLayout's DEF reader draws the two as one path with
# no extension at its end, and the GDS lacks the few nm that the database's segment reaches past the step.
# Run C7's GDS lacked 26 such pieces on M2, all over scan-flop pins (sign-off check lvs): its ECO had let
# the extractor reorder and join the wires (flow/eco_extract.tcl now keeps that out of the database). This
# step holds the GDS to the database whatever paths reach it.
#
# The wires file has one line per wire segment of the database: layer, then x and y of two corners, in the
# DEF's database units. Each layer's missing area, the merged segments less the top cell's own shapes
# there, goes into the top cell. The script prints one line per layer and a total.
import klayout.db as kdb

gds = gds  # noqa: F821 (set by -rd)
wires = wires  # noqa: F821
def_units = int(dbu)  # noqa: F821


def fail(message):
    # klayout -r ends with status 0 on SystemExit, so an error is raised instead
    raise RuntimeError(message)


# Metal layers of the ASAP7 GDS, as the platform's layer map gives them
GDS_LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}

layout = kdb.Layout()
layout.read(gds)
top = layout.top_cell()
scale = 1.0 / (layout.dbu * def_units)

boxes = {}
with open(wires) as file:
    for number, line in enumerate(file, 1):
        fields = line.split()
        if len(fields) != 5 or fields[0] not in GDS_LAYERS:
            fail(f"gds_wires: {wires}:{number}: cannot read '{line.strip()}'")
        x1, y1, x2, y2 = (round(int(value) * scale) for value in fields[1:])
        boxes.setdefault(fields[0], []).append(kdb.Box(x1, y1, x2, y2))
if not boxes:
    fail(f"gds_wires: {wires} holds no wire")

total = 0
for name in sorted(boxes):
    index = layout.find_layer(GDS_LAYERS[name], 0)
    if index is None:
        fail(f"gds_wires: the GDS has no layer {GDS_LAYERS[name]}/0 for {name}")
    wanted = kdb.Region(boxes[name])
    wanted.merge()
    missing = wanted - kdb.Region(top.shapes(index))
    top.shapes(index).insert(missing)
    print(f"gds_wires {name} segments {len(boxes[name])} pieces_added {missing.count()}")
    total += missing.count()
layout.write(gds)
print(f"gds_wires pieces_added {total}")
