#!/usr/bin/env python3
# GDS comparison by layer

import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

LAYER_FILE = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"

started = time.time()
report_file = None


def say(text):
    print(f"compare_gds: {text} ({time.time() - started:.0f} s)", flush=True)


def write_report(lines):
    if report_file:
        os.makedirs(os.path.dirname(os.path.abspath(report_file)), exist_ok=True)
        with open(report_file, "w") as stream:
            stream.write("\n".join(lines) + "\n")


def fail(message):
    verdict = f"compare_gds: FAIL {message}"
    write_report(["GDS comparison by layer", "", verdict])
    print(verdict, flush=True)
    sys.exit(2)


def kit_layer_names():
    path = os.path.join(os.environ.get("PDK_ROOT", ""), LAYER_FILE)
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the kit's layer names from {path}: {error}")
    names = {}
    for entry in tree.iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        name = (entry.findtext("name") or "").strip()
        if source and name:
            names[(int(source[1]), int(source[2]))] = name.replace(".", " ")
    if not names:
        fail(f"no layer names in {path}")
    return names


class Side:
    def __init__(self, path):
        if not os.path.isfile(path):
            fail(f"no GDS file at {path}")
        self.layout = kdb.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            fail(f"cannot read {path}: {str(error).strip()}")
        if not self.layout.top_cells():
            fail(f"{path} holds no cells")
        self.names = {cell.cell_index(): cell.name for cell in self.layout.each_cell()}
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index
        self.tops = sorted(cell.name for cell in self.layout.top_cells())
        self.transforms = {}

    def cell(self, name):
        return self.layout.cell(name)

    # Collect the transformations from a cell to the top, taking only the corner elements of an array,
    # which bound the others
    def to_top(self, index):
        if index in self.transforms:
            return self.transforms[index]
        result = []
        parents = list(self.layout.cell(index).each_parent_inst())
        if not parents:
            result.append(kdb.ICplxTrans())
        for parent in parents:
            array = parent.child_inst().cell_inst
            corners = {(0, 0)}
            if array.is_regular_array():
                corners = {(array.a.x * i + array.b.x * j, array.a.y * i + array.b.y * j)
                           for i in (0, array.na - 1) for j in (0, array.nb - 1)}
            for outer in self.to_top(parent.parent_cell_index()):
                for x, y in corners:
                    result.append(outer * kdb.ICplxTrans(kdb.Vector(x, y)) * array.cplx_trans)
        self.transforms[index] = result
        return result

    def top_box(self, index, box):
        total = kdb.Box()
        for trans in self.to_top(index):
            total += trans * box
        return total


def shape_counts(shapes, where):
    polygons = collections.Counter(shape.polygon for shape in shapes.each(kdb.Shapes.SRegions))
    texts = collections.Counter()
    for shape in shapes.each(kdb.Shapes.STexts):
        text = shape.text
        texts[(text.string, text.trans, text.size, text.font, text.halign, text.valign)] += 1
    if sum(polygons.values()) + sum(texts.values()) != shapes.size():
        fail(f"{where} holds shapes other than polygons, boxes, paths and texts")
    return polygons, texts


def instance_key(instance, names):
    # The array's own text is exact for orthogonal placements, but it rounds the angle and
    # magnification of a complex one, so those are written out in full.
    array = instance.cell_inst
    text = array.to_s()
    index, placement = text[1:].split(" ", 1)
    if " *" in text:
        trans = array.cplx_trans
        _, bracket, lattice = placement.partition(" [")
        placement = f"{trans.mag!r} {trans.angle!r} {trans.is_mirror()} {trans.disp}{bracket}{lattice}"
    return names[int(index)], placement


def instance_counts(cell, names):
    return collections.Counter(instance_key(instance, names) for instance in cell.each_inst())


class LayerResult:
    def __init__(self):
        self.cells_seen = 0
        self.shapes_compared = 0
        self.removed = 0
        self.added = 0
        self.instances_removed = 0
        self.instances_added = 0
        self.box = kdb.Box()

    def changed(self):
        return bool(self.removed or self.added or self.instances_removed or self.instances_added)


def parse_layer_list(text, names):
    wanted = set()
    for token in re.split(r"[,\s]+", text.strip()):
        if not token:
            continue
        number = re.fullmatch(r"(\d+)/(\d+)", token)
        if number:
            wanted.add((int(number[1]), int(number[2])))
            continue
        label = token.replace(".", " ")
        matches = {key for key, name in names.items() if name == label or name.split(" ")[0] == label}
        if not matches:
            fail(f"--expect-unchanged names {token}, which is no layer of the kit")
        wanted |= matches
    return wanted


def main():
    global report_file
    parser = argparse.ArgumentParser(description="Layer-by-layer comparison of two GDS files")
    parser.add_argument("old", help="reference GDS, such as the released layout")
    parser.add_argument("new", help="GDS to compare with it")
    parser.add_argument("--report", help="report file")
    parser.add_argument("--expect-unchanged", metavar="LAYERS",
                        help="layers that must not change: kit names (Activ, GatPoly.drawing) or numbers (1/0)")
    parser.add_argument("--list", type=int, default=40, help="changed cells and layers listed in the report")
    args = parser.parse_args()
    report_file = args.report

    names = kit_layer_names()
    expected = parse_layer_list(args.expect_unchanged, names) if args.expect_unchanged else set()

    def label(key):
        return f"{names.get(key, 'unnamed')} {key[0]}/{key[1]}"

    # Read both layouts
    old = Side(args.old)
    say(f"read {args.old}: {len(old.names)} cells, {len(old.layers)} layers, top {', '.join(old.tops)}")
    new = Side(args.new)
    say(f"read {args.new}: {len(new.names)} cells, {len(new.layers)} layers, top {', '.join(new.tops)}")
    if old.layout.dbu != new.layout.dbu:
        fail(f"database units differ: {old.layout.dbu:g} um and {new.layout.dbu:g} um")
    dbu = old.layout.dbu

    # Pair the cells by name
    old_cells = set(old.names.values())
    new_cells = set(new.names.values())
    cell_names = sorted(old_cells | new_cells)
    only_old = sorted(old_cells - new_cells)
    only_new = sorted(new_cells - old_cells)
    say(f"{len(old_cells & new_cells)} cells in both, {len(only_old)} only in the old file, "
        f"{len(only_new)} only in the new one")

    layer_keys = sorted(set(old.layers) | set(new.layers))
    results = {key: LayerResult() for key in layer_keys}
    cell_changes = []

    # Compare each cell's own shapes layer by layer
    for name in cell_names:
        old_cell, new_cell = old.cell(name), new.cell(name)
        for key in layer_keys:
            result = results[key]
            result.cells_seen += 1
            old_index, new_index = old.layers.get(key), new.layers.get(key)
            old_shapes = old_cell.shapes(old_index) if old_cell and old_index is not None else None
            new_shapes = new_cell.shapes(new_index) if new_cell and new_index is not None else None
            old_size = old_shapes.size() if old_shapes is not None else 0
            new_size = new_shapes.size() if new_shapes is not None else 0
            if old_size == 0 and new_size == 0:
                continue
            where = f"cell {name} layer {key[0]}/{key[1]}"
            nothing = (collections.Counter(), collections.Counter())
            old_polygons, old_texts = shape_counts(old_shapes, where) if old_size else nothing
            new_polygons, new_texts = shape_counts(new_shapes, where) if new_size else nothing
            result.shapes_compared += old_size + new_size
            if old_polygons == new_polygons and old_texts == new_texts:
                continue

            # Count the surplus on each side and locate it in the top cell
            removed = (old_polygons - new_polygons) + (old_texts - new_texts)
            added = (new_polygons - old_polygons) + (new_texts - old_texts)
            for side, surplus in ((old, removed), (new, added)):
                local = kdb.Box()
                for shape in surplus:
                    if isinstance(shape, kdb.Polygon):
                        local += shape.bbox()
                    else:
                        spot = shape[1].disp
                        local += kdb.Box(spot.x, spot.y, spot.x, spot.y)
                if not local.empty():
                    result.box += side.top_box(side.cell(name).cell_index(), local)
            result.removed += sum(removed.values())
            result.added += sum(added.values())
            cell_changes.append((name, label(key), sum(removed.values()), sum(added.values()), 0, 0))

    say(f"compared the shapes of {len(cell_names)} cells on {len(layer_keys)} layers")

    # Compare each cell's placements of other cells
    placements = [0, 0]
    for name in cell_names:
        old_cell, new_cell = old.cell(name), new.cell(name)
        old_counts = instance_counts(old_cell, old.names) if old_cell else collections.Counter()
        new_counts = instance_counts(new_cell, new.names) if new_cell else collections.Counter()
        placements[0] += sum(old_counts.values())
        placements[1] += sum(new_counts.values())
        if old_counts == new_counts:
            continue

        # Mark every layer of a child whose placement changed, within the placed area
        for side, cell, surplus, removing in ((old, old_cell, old_counts - new_counts, True),
                                              (new, new_cell, new_counts - old_counts, False)):
            if not surplus:
                continue
            per_layer = collections.defaultdict(lambda: [0, kdb.Box()])
            for instance in cell.each_inst():
                key = instance_key(instance, side.names)
                if surplus[key] <= 0:
                    continue
                surplus[key] -= 1
                child = side.layout.cell(instance.cell_index)
                for layer_key, index in side.layers.items():
                    if child.bbox(index).empty():
                        continue
                    per_layer[layer_key][0] += 1
                    per_layer[layer_key][1] += instance.bbox(index)
            for layer_key, (count, local) in sorted(per_layer.items()):
                result = results[layer_key]
                if removing:
                    result.instances_removed += count
                else:
                    result.instances_added += count
                result.box += side.top_box(cell.cell_index(), local)
                placed = (count, 0) if removing else (0, count)
                cell_changes.append((name, label(layer_key), 0, 0, *placed))

    say(f"compared {placements[0]} placements with {placements[1]}")

    # Judge each layer, and only after every cell was compared on it
    lines = [
        "GDS comparison by layer",
        "",
        f"Old: {os.path.abspath(args.old)} ({os.path.getsize(args.old) / 1e6:.1f} MB), top {', '.join(old.tops)}",
        f"New: {os.path.abspath(args.new)} ({os.path.getsize(args.new) / 1e6:.1f} MB), top {', '.join(new.tops)}",
        f"Database unit: {dbu * 1000:g} nm",
        f"Cells: {len(old_cells & new_cells)} in both, {len(only_old)} only in the old file, "
        f"{len(only_new)} only in the new one",
    ]
    for title, listed in (("Only in the old file", only_old), ("Only in the new file", only_new)):
        if listed:
            more = f" and {len(listed) - args.list} more" if len(listed) > args.list else ""
            lines.append(f"{title}: {', '.join(listed[:args.list])}{more}")
    lines += [
        "",
        "Shapes are compared exactly, each cell's own by layer, and placements by child cell and transformation.",
        "Compared counts the shapes of both files on the layer, in every cell.",
        "A changed placement counts on every layer of the placed cell. Areas are in um in the top cell.",
        "",
        f"{'Layer':<28} {'Result':<9} {'Compared':>9} {'Shapes -':>9} {'Shapes +':>9} {'Places -':>9} "
        f"{'Places +':>9}  Changed area (um)",
    ]
    changed = []
    for key in layer_keys:
        result = results[key]
        if result.cells_seen != len(cell_names):
            fail(f"layer {label(key)} was compared in {result.cells_seen} of {len(cell_names)} cells")
        area = ""
        if result.changed():
            changed.append(key)
            box = result.box
            area = f"{box.left * dbu:.3f},{box.bottom * dbu:.3f} {box.right * dbu:.3f},{box.top * dbu:.3f}"
        status = "changed" if result.changed() else "identical"
        lines.append(f"{label(key):<28} {status:<9} {result.shapes_compared:>9} {result.removed:>9} {result.added:>9} "
                     f"{result.instances_removed:>9} {result.instances_added:>9}  {area}")

    if cell_changes:
        lines += ["", f"{'Cell':<40} {'Layer':<28} {'Shapes -':>9} {'Shapes +':>9} {'Places -':>9} {'Places +':>9}"]
        for name, layer, removed, added, gone, placed in cell_changes[:args.list]:
            lines.append(f"{name:<40} {layer:<28} {removed:>9} {added:>9} {gone:>9} {placed:>9}")
        if len(cell_changes) > args.list:
            lines.append(f"... {len(cell_changes) - args.list} more")

    if changed:
        summary = (f"compare_gds: {len(changed)} of {len(layer_keys)} layers changed: "
                   f"{', '.join(label(key) for key in changed)}")
    else:
        summary = f"compare_gds: all {len(layer_keys)} layers identical"
    lines += ["", summary]
    status = 0

    # Hold the named layers to no change
    if args.expect_unchanged:
        broken = sorted(set(changed) & expected)
        present = len(expected & set(layer_keys))
        if broken:
            verdict = (f"compare_gds: FAIL layers expected unchanged have changed: "
                       f"{', '.join(label(key) for key in broken)}")
            status = 1
        else:
            verdict = f"compare_gds: PASS no layer expected unchanged has changed ({present} of them present)"
        lines.append(verdict)

    write_report(lines)
    if report_file:
        say(f"report in {report_file}")
    print(summary)
    if args.expect_unchanged:
        print(lines[-1])
    return status


if __name__ == "__main__":
    sys.exit(main())
