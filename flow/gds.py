# GDS assembly

import collections
import os
import re
import sys
import time

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fill

started = time.time()


def report(text):
    print(f"gds: {text} ({time.time() - started:.0f} s)", flush=True)


kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
kit_ref = os.path.join(kit, "libs.ref")
kit_tech = os.path.join(kit, "libs.tech/klayout/tech")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2")
build_dir = os.path.dirname(os.path.abspath(gds_file))
settings_file = os.path.join(os.path.dirname(os.path.abspath(__file__)), "settings.tcl")
settings = dict(re.findall(r"^set (\w+) ([-\d.]+)\s*$", open(settings_file).read(), re.M))
sram_names = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"]

# Draw the monitor's pins, labels and boundary from its LEF
monitor_lef = os.path.abspath("views/pvt_monitor.lef")
monitor_gds = os.path.join(build_dir, "pvt_monitor.gds")
lef_text = open(monitor_lef).read()
metal_numbers = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}

monitor_layout = db.Layout()
monitor_layout.dbu = 0.001
monitor_cell = monitor_layout.create_cell("pvt_monitor")
width, height = map(float, re.search(r"^\s*SIZE (\S+) BY (\S+) ;", lef_text, re.M).groups())
monitor_cell.shapes(monitor_layout.layer(189, 4)).insert(db.DBox(0, 0, width, height))
pin_count = 0
for pin, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\n", lef_text, re.M | re.S):
    pin_count += 1
    for layer, rects in re.findall(r"LAYER (\w+) ;\s*((?:RECT [^;]*;\s*)+)", body):
        number = metal_numbers[layer]
        for rect in re.findall(r"RECT ([^;]*);", rects):
            box = db.DBox(*map(float, rect.split()))
            monitor_cell.shapes(monitor_layout.layer(number, 0)).insert(box)
            monitor_cell.shapes(monitor_layout.layer(number, 2)).insert(box)
            monitor_cell.shapes(monitor_layout.layer(number, 25)).insert(db.DText(pin, box.center().x, box.center().y))

# Write zero dates in the library and cell headers, because KLayout stamps them with the time of writing
# and two writes of the same layout would otherwise differ
write_options = db.SaveLayoutOptions()
write_options.gds2_write_timestamps = False
monitor_layout.write(monitor_gds, write_options)
report(f"pvt_monitor cell with {pin_count} pins written to {monitor_gds}")

# Read the layouts of the kit's cells, the bond pad and the monitor
cell_gds = [
    os.path.join(kit_ref, "sg13g2_stdcell/gds/sg13g2_stdcell.gds"),
    os.path.join(kit_ref, "sg13g2_io/gds/sg13g2_io.gds"),
    *(os.path.join(kit_ref, f"sg13g2_sram/gds/{name}.gds") for name in sram_names),
    os.path.join(platform, "gds/bondpad_70x70.gds"),
    monitor_gds,
]
cell_layouts = []
for path in cell_gds:
    layout = db.Layout()
    layout.read(path)
    cell_layouts.append(layout)

# Stream the DEF with the kit's LEF/DEF settings
# Every LEF path is absolute, because KLayout resolves relative ones from the DEF's folder
# and drops the vias of a technology LEF that it cannot find with only a warning.
lef_files = [
    os.path.join(kit_ref, "sg13g2_stdcell/lef/sg13g2_tech.lef"),
    os.path.join(kit_ref, "sg13g2_stdcell/lef/sg13g2_stdcell.lef"),
    os.path.join(kit_ref, "sg13g2_io/lef/sg13g2_io.lef"),
    os.path.join(platform, "lef/bondpad_70x70.lef"),
    *(os.path.join(kit_ref, f"sg13g2_sram/lef/{name}.lef") for name in sram_names),
    monitor_lef,
]
tech = db.Technology()
tech.load(os.path.join(kit_tech, "sg13g2.lyt"))
options = tech.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.map_file = os.path.join(kit_tech, "sg13g2.map")
lefdef.macro_layouts = cell_layouts

# Leave out the instance outlines, which the map file puts on prBoundary and the density deck would take for the die
lefdef.produce_cell_outlines = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(os.path.abspath(def_file), options)
top = layout.top_cell()
report(f"streamed {def_file}: top cell {top.name}, {layout.cells()} cells")

# Check that every placed master has a layout
empty = [layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).bbox().empty()]
if empty:
    raise RuntimeError(f"cells without layout: {', '.join(sorted(empty)[:10])}")

# Count the vias of every routed net, whether the DEF or the technology LEF defines them
def_text = open(def_file).read()
keywords = {"NEW", "RECT", "VIRTUAL", "MASK", "TAPER"}
def_vias = collections.Counter()
for section in ("SPECIALNETS", "NETS"):
    body = def_text.partition(f"\n{section} ")[2].partition(f"\nEND {section}")[0]
    for name in re.findall(r"\)\s+([A-Za-z_]\S*)", body):
        if name not in keywords:
            def_vias[name] += 1
gds_vias = collections.Counter()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_"):
        gds_vias[name[4:]] += instance.size()
missing = {name: count - gds_vias[name] for name, count in def_vias.items() if gds_vias[name] < count}
report(f"vias: {sum(def_vias.values())} in the DEF, {sum(gds_vias.values())} in the GDS, {len(def_vias)} kinds")
if missing or not def_vias:
    raise RuntimeError(f"vias missing from the GDS: {dict(list(missing.items())[:10])}")

# Add the kit's seal ring, built to the die by its own script
die = db.DBox(*[int(value) / 1000 for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", def_text).groups()])
seal_layout = db.Layout()
seal_layout.read(sealring_file)
seal_source = seal_layout.top_cell()
if seal_source.dbbox() != die:
    raise RuntimeError(f"seal ring {seal_source.dbbox()} does not match the die {die}")
seal_cell = layout.create_cell(f"{top.name}_sealring")
seal_cell.copy_tree(seal_source)
top.insert(db.CellInstArray(seal_cell.cell_index(), db.Trans()))
report(f"seal ring from {sealring_file} fits the die {die}")

# Draw the die on prBoundary, as the density deck expects one boundary polygon
top.shapes(layout.layer(189, 0)).insert(die)

# Fill every layer that has a density rule
# Bring fill to 3 um of the monitor rather than its 10 um placement halo, since the density windows
# that hold the monitor are short of Metal2 and its keep-out ends at its own edge.
halos = {name: float(settings["macro_halo"]) for name in sram_names} | {"pvt_monitor": 3.0}
row_origin = min(int(y) for y in re.findall(r"^ROW \S+ \S+ \S+ (\S+)", def_text, re.M)) / 1000
fill.add_fill(layout, top, seal_cell, halos, (row_origin, float(settings["row_height"])), report)

# Write the GDS
layout.write(gds_file, write_options)
report(f"wrote {gds_file}, {os.path.getsize(gds_file) / 1e6:.0f} MB")
