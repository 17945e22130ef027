# Layout picture

import os
import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
tech = pya.Technology.create_technology("abr_picture")
tech.load(os.path.join(kit, "libs.tech/klayout/tech/sg13g2.lyt"))

# Read the DEF with its LEF views
options = tech.load_layout_options
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.lef_files = lef_files.split(",")
lefdef.read_lef_with_def = False
lefdef.map_file = os.path.join(kit, "libs.tech/klayout/tech/sg13g2.map")
options.lefdef_config = lefdef

print(f"picture: reading {def_file}")
view = pya.LayoutView()
view.load_layout(def_file, options, "abr_picture")
view.load_layer_props(os.path.join(kit, "libs.tech/klayout/tech/sg13g2.lyp"))

# Mark the spare cells when a list of them is given
if "spares_file" in globals():
    cellview = view.cellview(0)
    layout = cellview.layout()
    top = cellview.cell

    # Mark every spare cell, and draw a frame of 40 um round each cluster so that a cluster shows at the picture's scale
    marks = layout.layer(pya.LayerInfo(1000, 0, "spares"))
    frames = layout.layer(pya.LayerInfo(1001, 0, "clusters"))
    clusters = {}
    count = 0
    with open(spares_file) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            name, master, x, y, width, height = line.split()[:6]
            box = pya.DBox(float(x), float(y), float(x) + float(width), float(y) + float(height))
            top.shapes(marks).insert(box)
            cluster = name.split("_")[1]
            clusters[cluster] = clusters.get(cluster, pya.DBox()) + box
            count += 1
    if count == 0:
        raise RuntimeError(f"picture: no spare cell in {spares_file}")
    for box in clusters.values():
        centre = box.center()
        outer = pya.DBox(centre.x - 20, centre.y - 20, centre.x + 20, centre.y + 20)
        inner = pya.DBox(centre.x - 16, centre.y - 16, centre.x + 16, centre.y + 16)
        top.shapes(frames).insert(pya.Region(outer.to_itype(layout.dbu)) - pya.Region(inner.to_itype(layout.dbu)))
    print(f"picture: {count} spare cells in {len(clusters)} clusters")

    # Show the marks solid red above the layout
    for layer_index, colour in ((marks, 0xff0000), (frames, 0xff0000)):
        info = layout.get_info(layer_index)
        props = pya.LayerPropertiesNode()
        props.source = f"{info.layer}/{info.datatype}@1"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0
        view.insert_layer(view.end_layers(), props)

view.max_hier()
view.zoom_fit()

# Save the picture
image_size = int(png_size) if "png_size" in globals() else 1600
view.save_image(png_file, image_size, image_size)
print(f"picture: wrote {png_file}")
