"""Pin shapes of the abstract as OpenROAD reads it back."""
import json
import os
import sys

import odb

env = os.environ
design = env["DESIGN_TOP"]
tech_lef = env["TECH_LEF"]
abstract = env["ABSTRACT"]
output = env["OUTPUT"]

for path in (tech_lef, abstract):
    if not os.path.isfile(path):
        sys.exit(f"no file {path}")

# Technology and abstract into a fresh database
database = odb.dbDatabase.create()
odb.read_lef(database, tech_lef)
tech = database.getTech()
if tech is None or not tech.getLayers():
    sys.exit(f"{tech_lef} gave no technology")
library = odb.read_lef(database, abstract)
if library is None:
    sys.exit(f"{abstract} gave no library")
macros = [master.getName() for master in library.getMasters()]
if macros != [design]:
    sys.exit(f"{abstract} holds the macros {macros}, not {design} alone")
master = library.findMaster(design)

# Pins and their shapes
pins = []
unread = []
for mterm in master.getMTerms():
    shapes = []
    for mpin in mterm.getMPins():
        if mpin.getPolygonGeometry():
            unread.append(f"{mterm.getName()}: polygon")
        for box in mpin.getGeometry():
            if box.isVia():
                unread.append(f"{mterm.getName()}: via")
                continue
            shapes.append({"layer": box.getTechLayer().getName(),
                           "rect": [box.xMin(), box.yMin(), box.xMax(), box.yMax()]})
    pins.append({"name": mterm.getName(), "use": mterm.getSigType(), "direction": mterm.getIoType(),
                 "shapes": shapes})
if unread:
    sys.exit(f"{abstract}: pin geometry this read-back does not compare: {', '.join(unread[:10])}")
if master.getOrigin() != [0, 0]:
    sys.exit(f"{abstract}: ORIGIN {master.getOrigin()}, the GDS cell's origin is 0 0")

# Pins, outline and routing layers for the comparison with the GDS
result = {
    "macro": design,
    "abstract": abstract,
    "tech_lef": tech_lef,
    "dbu_per_micron": tech.getDbUnitsPerMicron(),
    "outline": [0, 0, master.getWidth(), master.getHeight()],
    "routing_layers": [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"],
    "pins": pins,
}
with open(output + ".tmp", "w") as channel:
    json.dump(result, channel)
os.replace(output + ".tmp", output)
shapes = sum(len(pin["shapes"]) for pin in pins)
print(f"{abstract}: {design}, {len(pins)} pins, {shapes} shapes into {output}")
