# Metal and active fill

import collections

import klayout.db as db

# Fill passes in order: drawn layer, shapes of one tile in um, tile pitch, clearance to drawn shapes
# and to earlier fill, and whether the tiles follow the standard cell rows.
# Active fill carries a poly bar across it with 0.2 um end caps, so that GatPoly reaches its own
# density minimum from the same tiles.
# Metal2 tiles are denser than the upper metals because the windows around the monitor, which
# has no Metal2 of its own, otherwise stay under the 25% local minimum: they stand 0.42 um apart,
# the fill's least spacing. At 0.5 um apart the density deck's window from (2000, 2000) to
# (2800, 2800) um, which holds the whole 428 um monitor, had 24.87%; at 0.42, 25.39% on the same
# layout. They keep 1.0 um from the wires, since a tile squeezed in among them takes more room from
# the gap pass than it fills (0.8 um gave that window 25.37%).
# The second Metal1 pass puts one 2 um tile between the rails of each row, since the standard cells
# leave Metal1 under its minimum density and the first pass finds no room inside the rows.
PASSES = [
    ("active", (1, 0), {(1, 22): (0.0, 0.0, 3.8, 3.6), (5, 22): (-0.2, 0.5, 4.0, 3.1)}, (5.2, 4.6), 1.2, False),
    ("metal1", (8, 0), {(8, 22): (0.0, 0.0, 2.6, 2.6)}, (3.4, 3.4), 0.6, False),
    ("metal1_rows", (8, 0), {(8, 22): (0.0, 0.0, 2.0, 2.0)}, (2.6, 3.78), 0.6, True),
    ("metal2", (10, 0), {(10, 22): (0.0, 0.0, 3.0, 3.0)}, (3.42, 3.42), 1.0, False),
    ("metal3", (30, 0), {(30, 22): (0.0, 0.0, 2.6, 2.6)}, (3.4, 3.4), 1.0, False),
    ("metal4", (50, 0), {(50, 22): (0.0, 0.0, 2.6, 2.6)}, (3.4, 3.4), 1.0, False),
    ("metal5", (67, 0), {(67, 22): (0.0, 0.0, 2.6, 2.6)}, (3.4, 3.4), 1.0, False),
    ("topmetal1", (126, 0), {(126, 22): (0.0, 0.0, 6.0, 6.0)}, (9.4, 9.4), 3.4, False),
    ("topmetal2", (134, 0), {(134, 22): (0.0, 0.0, 6.0, 6.0)}, (9.4, 9.4), 3.4, False),
]

# Gap passes after the tiles: drawn layer, its routing direction, clearance to drawn shapes and all
# earlier fill, least width, and the largest piece. Routing leaves most of the core too narrow for a
# tile on Metal2 to Metal4, so these passes fill what is left with polygons cut from the free space.
GAP_PASSES = [
    ("metal2_gaps", (10, 0), "vertical", 0.45, 1.0, 5.0),
    ("metal3_gaps", (30, 0), "horizontal", 0.45, 1.0, 5.0),
    ("metal4_gaps", (50, 0), "vertical", 0.45, 1.0, 5.0),
]

# Cut the free space with lanes this wide, above the 0.42 um fill spacing
LANE = 0.45

# Keep this far inside the seal ring, above the 4.9 um that active needs from it
SEAL_MARGIN = 6.0


def region_of(cell, layer, skipped):
    shapes = cell.begin_shapes_rec(layer)
    shapes.unselect_cells(skipped)
    region = db.Region(shapes)
    region.merged_semantics = False
    return region


def add_fill(layout, top, seal_cell, halos, rows, report):
    dbu = layout.dbu

    def um(value):
        return int(round(value / dbu))

    # Find the area inside the seal ring
    inner = db.Region(seal_cell.begin_shapes_rec(layout.layer(39, 0))).merged().holes()
    frame = inner.sized(-um(SEAL_MARGIN))

    # Sort the instances into macros and pads, which no fill enters, and standard cells
    closed, outlines, cells, skipped = db.Region(), db.Region(), db.Region(), set()
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("VIA_") or instance.cell_index == seal_cell.cell_index():
            continue
        box = instance.bbox()
        if name in halos:
            closed.insert(box.enlarged(um(halos[name]), um(halos[name])))
            outlines.insert(box)
            skipped.add(instance.cell_index)
        elif name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad_")):
            closed.insert(box)
            outlines.insert(box)
            skipped.add(instance.cell_index)
        else:
            cells.insert(box)
    closed.merged_semantics = False
    outlines.merged_semantics = False
    cells.merged_semantics = False
    report(f"fill: {closed.count()} closed areas, {cells.count()} cell areas")

    row_origin, row_height = rows
    for name, drawn, shapes, (pitch_x, pitch_y), clearance, in_rows in PASSES:
        tile = layout.create_cell(f"{top.name}_fill_{name}")
        for (number, datatype), box in shapes.items():
            tile.shapes(layout.layer(number, datatype)).insert(db.DBox(*box))
        footprint = tile.bbox()

        # Block the macros and pads and the drawn layer and earlier fill outside them
        # Active fill may enter the macro halos, because the central windows between the SRAM
        # strips stay just under the 25% local minimum of active without it.
        if name == "active":
            blocked = outlines.sized(um(clearance)) + cells.sized(um(clearance))
        else:
            blocked = closed.sized(um(clearance))
            blocked += region_of(top, layout.layer(*drawn), list(skipped)).sized(um(clearance))
            blocked += region_of(top, layout.layer(drawn[0], 22), list(skipped)).sized(um(clearance))

        # Lay tiles on a grid over the frame and keep those that touch nothing blocked
        step_x, step_y = um(pitch_x), um(pitch_y)
        area = frame.bbox()
        columns = (area.width() - footprint.width()) // step_x + 1
        rows = (area.height() - footprint.height()) // step_y + 1
        start = db.Vector(area.left - footprint.left, area.bottom - footprint.bottom)
        if in_rows:
            row_y = um(row_origin + (row_height - footprint.height() * dbu) / 2) - footprint.bottom
            start.y = row_y - (row_y - start.y) // step_y * step_y
        grid = db.Layout()
        grid.dbu = dbu
        unit = grid.create_cell("unit")
        unit.shapes(grid.layer(0, 0)).insert(footprint)
        holder = grid.create_cell("grid")
        holder.insert(db.CellInstArray(unit.cell_index(), db.Trans(start), db.Vector(step_x, 0), db.Vector(0, step_y), columns, rows))
        candidates = db.Region(holder.begin_shapes_rec(grid.layer(0, 0)))
        candidates.merged_semantics = False
        kept = candidates.inside(frame).not_interacting(blocked)

        # Place the kept tiles as one array for each run along a row
        by_row = collections.defaultdict(list)
        for polygon in kept.each():
            corner = polygon.bbox().p1 - footprint.p1
            by_row[corner.y].append(corner.x)
        for y, xs in by_row.items():
            xs.sort()
            first = previous = xs[0]
            for x in xs[1:] + [None]:
                if x is not None and x == previous + step_x:
                    previous = x
                    continue
                count = (previous - first) // step_x + 1
                top.insert(db.CellInstArray(tile.cell_index(), db.Trans(db.Vector(first, y)),
                                            db.Vector(step_x, 0), db.Vector(0, step_y), count, 1))
                if x is not None:
                    first = previous = x
        report(f"fill: {name} {kept.count()} tiles of {candidates.count()} on the grid")

    for name, drawn, direction, clearance, width, piece in GAP_PASSES:
        fill_layer = layout.layer(drawn[0], 22)
        blocked = closed.sized(um(clearance))
        blocked += region_of(top, layout.layer(*drawn), list(skipped)).sized(um(clearance))
        blocked += region_of(top, fill_layer, list(skipped)).sized(um(clearance))
        free = frame - blocked

        # Draw lanes from the die origin, so that every cut lies on the 5 nm drawing grid
        area = frame.bbox()
        pitch, lane = um(piece + LANE), um(LANE)
        rows, columns = db.Region(), db.Region()
        for k in range(area.bottom // pitch, area.top // pitch + 2):
            rows.insert(db.Box(area.left, k * pitch - lane, area.right, k * pitch))
        for k in range(area.left // pitch, area.right // pitch + 2):
            columns.insert(db.Box(k * pitch - lane, area.bottom, k * pitch, area.top))

        # Cut across the routing channels, then along them only where a piece is still too wide
        # A lane along a channel would leave two halves too narrow to keep. The selections name both
        # bounds and the inverse flag, because with two numbers KLayout takes the second as that flag.
        half = um(width / 2)
        limit = um(piece) + 1
        if direction == "vertical":
            pieces = (free - rows).sized(-half).sized(half)
            narrow, wide = pieces.with_bbox_width(0, limit, False), pieces.with_bbox_width(0, limit, True)
            shapes = narrow + (wide - columns).sized(-half).sized(half)
        else:
            pieces = (free - columns).sized(-half).sized(half)
            narrow, wide = pieces.with_bbox_height(0, limit, False), pieces.with_bbox_height(0, limit, True)
            shapes = narrow + (wide - rows).sized(-half).sized(half)

        # Drop every shape with a width, spacing or grid marker
        markers = shapes.width_check(um(width)).polygons(1)
        markers += shapes.space_check(um(0.42)).polygons(1)
        markers += shapes.grid_check(5, 5).polygons(1)
        good = shapes.not_interacting(markers)

        cell = layout.create_cell(f"{top.name}_fill_{name}")
        cell.shapes(fill_layer).insert(good)
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans()))
        report(f"fill: {name} {good.count()} shapes, {shapes.count() - good.count()} dropped, {good.area() * dbu * dbu / 1e6:.3f} mm2")
