#!/usr/bin/env -S openroad -no_splash -python -exit
# Supply electromigration

import argparse
import csv
import json
import math
import os
import re
import sys
import tomllib
from collections import defaultdict

import odb

LOAD_SCALE = 1.25
DERATING = 0.6

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET_UM = 20.0

# The solver merges nodes closer than half its node pitch (at most 10 um), so a via's node can lie
# up to 5 um outside the array that it stands for.
NODE_REACH_UM = 5.0


class InputError(Exception):
    pass


# Read the DC current limits and the layer order of a technology LEF
def read_limits(path):
    if not os.path.isfile(path):
        raise InputError(f"no technology LEF at {path}")
    layers, order, name = {}, [], None
    with open(path) as stream:
        text = [line.split("#", 1)[0] for line in stream]
    statement = ""
    for number, line in enumerate(text, 1):
        words = line.split()
        if name is None:
            if len(words) == 2 and words[0] == "LAYER":
                name = words[1]
                layers[name] = {"type": None, "limit": None}
                order.append(name)
            continue
        if words[:2] == ["END", name]:
            name = None
            continue
        if words[:1] == ["TYPE"]:
            layers[name]["type"] = words[1]
        if words[:1] == ["DCCURRENTDENSITY"] or statement:
            statement += " " + line.strip()
            if ";" not in line:
                continue
            match = re.fullmatch(r"\s*DCCURRENTDENSITY\s+AVERAGE\s+([\d.eE+-]+)\s*;.*", statement)
            if not match:
                raise InputError(f"{path}:{number}: only a single DCCURRENTDENSITY AVERAGE value is read, "
                                 f"not '{statement.strip()}'")
            layers[name]["limit"] = float(match.group(1))
            statement = ""
    routing = [layer for layer in order if layers[layer]["type"] == "ROUTING"]
    if not routing:
        raise InputError(f"{path} defines no routing layer")
    return layers, order


# Find the cut layer that joins two adjacent routing layers
def cut_between(layers, order, lower, upper):
    first, last = sorted((order.index(lower), order.index(upper)))
    between = order[first + 1:last]
    cuts = [layer for layer in between if layers[layer]["type"] == "CUT"]
    if len(cuts) != 1 or any(layers[layer]["type"] == "ROUTING" for layer in between):
        return None
    return cuts[0]


# Read a segment current file, in um and amperes
def read_segments(path, layers):
    if not os.path.isfile(path):
        raise InputError(f"no segment current file {path}")
    rows = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != HEADER:
            raise InputError(f"{path}:1: header is not the solver's ({','.join(HEADER)})")
        for number, row in enumerate(reader, 2):
            try:
                if len(row) != 7 or row[0] not in layers or row[3] not in layers:
                    raise ValueError
                points = [float(value) for value in (row[1], row[2], row[4], row[5])]
                current = float(row[6])
                if not all(math.isfinite(value) for value in points + [current]):
                    raise ValueError
            except ValueError:
                raise InputError(f"{path}:{number}: cannot read '{','.join(row)}'") from None
            rows.append((row[0], points[0], points[1], row[3], points[2], points[3], abs(current)))
    if not rows:
        raise InputError(f"{path} holds no segments")
    return rows


# Find the workload, corner and database of the sign-off power analysis
def power_setting(config_path):
    settings, corners, variables, layout, files = {}, {}, {}, None, [config_path]
    while files:
        path = files.pop()
        if not os.path.isfile(path):
            raise InputError(f"no sign-off configuration at {path}")
        with open(path, "rb") as stream:
            data = tomllib.load(stream)
        settings.update(data.get("power", {}))
        variables.update(data.get("vars", {}))
        layout = data.get("files", {}).get("odb", layout)
        for corner in data.get("corner", []):
            if "role" in corner:
                corners[corner["role"]] = corner["name"]
        included = data.get("include", [])
        files += [included] if isinstance(included, str) else included
    if layout:
        layout = re.sub(r"\$(\w+)", lambda match: str(variables.get(match[1], os.environ.get(match[1], match[0]))),
                        layout)
    return settings, corners, layout


# Supply shapes of one net by layer, and its via arrays
class Geometry:
    def __init__(self, block, net):
        self.dbu = block.getDbUnitsPerMicron()
        self.bucket = round(BUCKET_UM * self.dbu)
        self.rects = defaultdict(lambda: defaultdict(list))
        self.vias = defaultdict(lambda: defaultdict(list))
        self.shape_count = 0
        self.via_count = 0

        # Collect special wires and via arrays
        for wire in net.getSWires():
            for box in wire.getWires():
                if not box.isVia():
                    self.add_rect(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                    continue
                via = box.getTechVia() or box.getBlockVia()
                cuts = 0
                for shape in box.getViaBoxes([]):
                    layer = shape.getTechLayer()
                    if layer.getType() == "CUT":
                        cuts += 1
                    else:
                        self.add_rect(layer, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                pair = (via.getBottomLayer().getName(), via.getTopLayer().getName())
                entry = {"box": (box.xMin(), box.yMin(), box.xMax(), box.yMax()), "cuts": cuts,
                         "name": via.getName(), "current": 0.0, "rows": 0}
                self.add_via(pair, entry)

        # Collect pins of cells, macros and pads
        for iterm in net.getITerms():
            instance = iterm.getInst()
            if not instance.isPlaced():
                continue
            transform = instance.getTransform()
            for pin in iterm.getMTerm().getMPins():
                for box in pin.getGeometry():
                    if box.isVia() or box.getTechLayer() is None:
                        continue
                    # Move both corners, since this binding applies a transform to points only
                    corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
                    for corner in corners:
                        transform.apply(corner)
                    xs = sorted(corner.x() for corner in corners)
                    ys = sorted(corner.y() for corner in corners)
                    self.add_rect(box.getTechLayer(), xs[0], ys[0], xs[1], ys[1])

        # Collect block pins
        for bterm in net.getBTerms():
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    if box.getTechLayer() is not None:
                        self.add_rect(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())

    def add_rect(self, layer, left, bottom, right, top):
        if layer.getType() != "ROUTING":
            return
        rect = (left, bottom, right, top)
        grid = self.rects[layer.getName()]
        for column in range(left // self.bucket, right // self.bucket + 1):
            for row in range(bottom // self.bucket, top // self.bucket + 1):
                grid[(column, row)].append(rect)
        self.shape_count += 1

    def add_via(self, pair, entry):
        left, bottom, right, top = entry["box"]
        grid = self.vias[pair]
        for column in range(left // self.bucket, right // self.bucket + 1):
            for row in range(bottom // self.bucket, top // self.bucket + 1):
                grid[(column, row)].append(entry)
        self.via_count += 1

    # Measure the run of metal through a point, along y or along x
    def extent(self, layer, x, y, across_y):
        grid = self.rects.get(layer)
        if not grid:
            return None
        fixed = x if across_y else y
        low = high = None
        bucket = grid.get((x // self.bucket, y // self.bucket), [])
        for rect in bucket:
            if rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]:
                start, end = (rect[1], rect[3]) if across_y else (rect[0], rect[2])
                low = start if low is None else min(low, start)
                high = end if high is None else max(high, end)
        if low is None:
            return None

        # Grow the run through touching shapes
        grown = True
        while grown:
            grown = False
            for step in range(low // self.bucket, high // self.bucket + 1):
                key = (fixed // self.bucket, step) if across_y else (step, fixed // self.bucket)
                for rect in grid.get(key, []):
                    if across_y:
                        inside = rect[0] <= fixed <= rect[2]
                        start, end = rect[1], rect[3]
                    else:
                        inside = rect[1] <= fixed <= rect[3]
                        start, end = rect[0], rect[2]
                    if inside and start <= high and end >= low and (start < low or end > high):
                        low, high = min(low, start), max(high, end)
                        grown = True
        return high - low

    # Take the narrowest cross-section at either node or the midpoint, across the main direction.
    # The solver puts some Metal1 nodes in cell pin fingers beside the rail, where this is pessimistic.
    def width(self, layer, x0, y0, x1, y1):
        across_y = abs(x1 - x0) > abs(y1 - y0)
        samples = [(x0, y0), ((x0 + x1) // 2, (y0 + y1) // 2), (x1, y1)]
        widths = [self.extent(layer, x, y, across_y) for x, y in samples]
        widths = [width for width in widths if width]
        return min(widths) if widths else None

    # Find the via array under either node of a segment, else the nearest one in reach
    def via_at(self, pair, points):
        grid = self.vias.get(pair)
        if not grid:
            return None
        reach = round(NODE_REACH_UM * self.dbu)
        best = None
        for x, y in points:
            for column in range((x - reach) // self.bucket, (x + reach) // self.bucket + 1):
                for row in range((y - reach) // self.bucket, (y + reach) // self.bucket + 1):
                    for entry in grid.get((column, row), []):
                        left, bottom, right, top = entry["box"]
                        distance = max(left - x, 0, x - right) + max(bottom - y, 0, y - top)
                        if distance <= reach and (best is None or distance < best[0]):
                            best = (distance, entry)
        return best[1] if best else None


def read_layout(path, lef):
    database = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(database, path)
    else:
        odb.read_lef(database, lef)
        odb.read_def(database.getTech(), path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise InputError(f"no design in {path}")
    return chip.getBlock()


# Rate every wire segment and via array of one net
def judge_net(net_name, rows, block, layers, order):
    net = block.findNet(net_name)
    if net is None:
        raise InputError(f"the layout has no net {net_name}")
    geometry = Geometry(block, net)
    dbu = geometry.dbu
    print(f"check_em: {net_name}: {len(rows)} segments, {geometry.shape_count} shapes, "
          f"{geometry.via_count} via arrays in the layout")

    results = []
    lost = []
    for layer0, x0, y0, layer1, x1, y1, current in rows:
        points = [round(value * dbu) for value in (x0, y0, x1, y1)]

        # Rate a wire segment by its width
        if layer0 == layer1:
            if layers[layer0]["type"] != "ROUTING" or layers[layer0]["limit"] is None:
                raise InputError(f"{net_name}: {layer0} has no DC current limit in the technology LEF")
            width = geometry.width(layer0, *points)
            if width is None:
                lost.append(f"{layer0} ({x0:g}, {y0:g}) to ({x1:g}, {y1:g})")
                continue
            limit = layers[layer0]["limit"] * width / dbu
            results.append({"layer": layer0, "where": f"({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f})",
                            "size": f"{width / dbu:.2f} um", "current": current * 1e3, "limit": limit})
            continue

        # Add a via segment to its array
        # The solver merges the cuts of an array into a few connections, so their sum is the array's current.
        cut = cut_between(layers, order, layer0, layer1)
        if cut is None:
            raise InputError(f"{net_name}: no single cut layer joins {layer0} and {layer1}")
        if layers[cut]["limit"] is None:
            raise InputError(f"{net_name}: {cut} has no DC current limit in the technology LEF")
        lower, upper = sorted((layer0, layer1), key=order.index)
        via = geometry.via_at((lower, upper), [points[:2], points[2:]])
        if via is None:
            lost.append(f"{cut} at ({x0:g}, {y0:g})")
            continue
        via["current"] += current
        via["rows"] += 1
        via["cut"] = cut

    # Rate each via array by its cuts
    for pair, grid in geometry.vias.items():
        seen = set()
        for entries in grid.values():
            for via in entries:
                if id(via) in seen or not via["rows"]:
                    continue
                seen.add(id(via))
                box = [value / dbu for value in via["box"]]
                results.append({"layer": via["cut"],
                                "where": f"({(box[0] + box[2]) / 2:.2f}, {(box[1] + box[3]) / 2:.2f}) {via['name']}",
                                "size": f"{via['cuts']} cuts", "current": via["current"] * 1e3,
                                "limit": layers[via["cut"]]["limit"] * via["cuts"]})

    if lost:
        raise InputError(f"{net_name}: {len(lost)} segments lie on no shape of the net, first {lost[0]}")
    for result in results:
        result["ratio"] = LOAD_SCALE * result["current"] / (DERATING * result["limit"]) if result["limit"] else math.inf
    return results


def main():
    parser = argparse.ArgumentParser(description="Supply wire and via currents against the derated LEF limits")
    parser.add_argument("--ir", default="build/signoff/abr_chip/ir", help="sign-off's ir folder")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--layout", help=".odb, or .def read on the technology LEF; default the sign-off database")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("PDK_ROOT", ""),
                                                      "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"))
    parser.add_argument("--config", default="signoff/abr_chip.toml")
    parser.add_argument("--report", required=True)
    parser.add_argument("--worst", type=int, default=5, help="segments listed per net and layer")
    args = parser.parse_args()

    lines = ["Supply electromigration at the peak workload", ""]
    problems = []
    results = {}
    try:
        # Name the workload and the corner
        settings, corners, signoff_layout = power_setting(args.config)
        layout = args.layout or signoff_layout
        if not layout:
            raise InputError(f"no layout given and none in {args.config}")
        workload = settings.get("workload", "the bench run named *workload*")
        corner = settings.get("corner", corners.get("typical", "the typical corner"))
        lines.append(f"Workload: bench run {workload}, mode {settings.get('mode', 'func')}, corner {corner} "
                     f"(sign-off power settings in {args.config})")
        if corner != corners.get("slow"):
            problems.append(f"the currents are at corner {corner}, not at the slow corner {corners.get('slow')}")
        lines.append(f"Load: every current is scaled by {LOAD_SCALE:g} and compared with {DERATING:g} "
                     f"times the DC limit of the technology LEF")
        lines.append(f"Limits: DCCURRENTDENSITY AVERAGE of {args.lef}, one value a layer, in mA per um of width "
                     f"for wires and mA per cut for vias")

        # Read limits and segment currents
        layers, order = read_limits(args.lef)
        limited = [f"{name} {layers[name]['limit']:g}" for name in order if layers[name]["limit"] is not None]
        print(f"check_em: limits of {len(limited)} layers: {', '.join(limited)}")
        segments = {}
        for net in args.nets:
            path = os.path.join(args.ir, f"{net}.current.csv")
            segments[net] = read_segments(path, layers)
            print(f"check_em: read {len(segments[net])} segments of {net} from {path}")
        lines.append(f"Currents: {', '.join(os.path.join(args.ir, net + '.current.csv') for net in args.nets)}")

        # Add sign-off's power figure when its report is there
        summary = os.path.join(os.path.dirname(os.path.abspath(args.ir)), "report.json")
        if os.path.isfile(summary):
            with open(summary) as stream:
                figures = json.load(stream).get("figures", {})
            if "power_mw" in figures:
                lines.append(f"Sign-off power at the workload: {figures['power_mw']:.1f} mW")

        # Rate every net on its layout
        print(f"check_em: reading {layout}")
        lines.append(f"Layout: {layout}")
        if not os.path.isfile(layout):
            raise InputError(f"no layout at {layout}")
        block = read_layout(layout, args.lef)
        for net in args.nets:
            results[net] = judge_net(net, segments[net], block, layers, order)
    except (InputError, OSError, tomllib.TOMLDecodeError) as error:
        problems.append(str(error))

    # Report the worst segments of each net and layer
    over = 0
    worst = None
    for net, rated in results.items():
        lines += ["", f"Net {net}", ""]
        lines.append(f"{'Layer':<10} {'Count':>8} {'Worst':>7}")
        by_layer = defaultdict(list)
        for result in rated:
            by_layer[result["layer"]].append(result)
        for layer in sorted(by_layer, key=order.index):
            ranked = sorted(by_layer[layer], key=lambda result: -result["ratio"])
            lines.append(f"{layer:<10} {len(ranked):>8} {ranked[0]['ratio']:>7.3f}")
        for layer in sorted(by_layer, key=order.index):
            ranked = sorted(by_layer[layer], key=lambda result: -result["ratio"])
            lines += ["", f"{net} {layer}, worst {min(args.worst, len(ranked))} of {len(ranked)}"]
            lines.append(f"{'Size':>12} {'I (mA)':>10} {f'{LOAD_SCALE:g} I':>10} {'LEF (mA)':>10} "
                         f"{f'{DERATING:g} LEF':>10} {'Ratio':>7}  Place (um)")
            for result in ranked[:args.worst]:
                lines.append(f"{result['size']:>12} {result['current']:>10.4f} "
                             f"{LOAD_SCALE * result['current']:>10.4f} {result['limit']:>10.4f} "
                             f"{DERATING * result['limit']:>10.4f} {result['ratio']:>7.3f}  {result['where']}")
        for result in rated:
            if result["ratio"] > 1.0:
                over += 1
            if worst is None or result["ratio"] > worst[1]["ratio"]:
                worst = (net, result)
    if results:
        lines += ["", f"Ratio is {LOAD_SCALE:g} times the workload current over {DERATING:g} times the LEF limit, "
                      "and must not exceed 1.", ""]

    # Give the verdict
    if over:
        problems.append(f"{over} segments or via arrays exceed the derated limit")
    for problem in problems[:-1]:
        lines.append(f"check_em: error: {problem}")
    if problems:
        verdict = f"check_em: FAIL {problems[-1]}"
    else:
        net, result = worst
        verdict = (f"check_em: PASS worst ratio {result['ratio']:.3f} on {net} {result['layer']} "
                   f"at {result['where']}")
    lines.append(verdict)
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    for problem in problems[:-1]:
        print(f"check_em: error: {problem}")
    print(f"check_em: report in {args.report}")
    print(verdict)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
