# Layout with one Metal3 wire of the top cell moved

import sys

import klayout.db as kdb

source, target = sys.argv[1], sys.argv[2]
layout = kdb.Layout()
layout.read(source)
top = layout.top_cell()

# Move the first Metal3 shape of the top cell 1 um east
index = layout.find_layer(30, 0)
shape = next(iter(top.shapes(index).each()), None) if index is not None else None
if shape is None:
    print(f"gds_moved_metal3: {source} has no Metal3 in {top.name}")
    sys.exit(1)
before = shape.bbox()
shape.transform(kdb.Trans(kdb.Vector(round(1 / layout.dbu), 0)))

layout.write(target)
print(f"gds_moved_metal3: moved the Metal3 shape at {before} 1 um east, wrote {target}")
