# Layout with one Via2 of the top cell deleted

import sys

import klayout.db as kdb

source, target = sys.argv[1], sys.argv[2]
layout = kdb.Layout()
layout.read(source)
top = layout.top_cell()

# Delete the first single-cut Via2 placed in the top cell
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_Via2_") and not instance.is_regular_array():
        break
else:
    print(f"gds_deleted_via: {source} places no single Via2 in {top.name}")
    sys.exit(1)
place = instance.bbox()
instance.delete()

layout.write(target)
print(f"gds_deleted_via: deleted {name} at {place}, wrote {target}")
