#!/usr/bin/env -S openroad -no_splash -python -exit
# IR and EM report

import argparse
import csv
import hashlib
import json
import math
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_em  # noqa: E402
from check_em import InputError  # noqa: E402

NETS = ["VDD", "VSS"]
WORST_COUNT = 10
REGION_MARGIN_UM = 50.0
PAD_MASTERS = {"VDD": "sg13g2_IOPadVdd", "VSS": "sg13g2_IOPadVss"}
IR_LIMIT_AT_SCALE_PCT = 2.0
GRID_FLOOR = "Metal4"


def need(condition, message):
    if not condition:
        raise InputError(message)


def read_json(path):
    need(os.path.isfile(path), f"no sign-off report at {path}")
    with open(path) as stream:
        return json.load(stream)


def figure(report, name):
    value = report.get("figures", {}).get(name)
    need(isinstance(value, (int, float)), f"the sign-off report has no figure {name}")
    return float(value)


def read_text(path):
    need(os.path.isfile(path), f"no file {path}")
    with open(path) as stream:
        return stream.read()


def match(pattern, text, what):
    found = re.search(pattern, text, re.MULTILINE)
    need(found is not None, f"{what}: no line matches '{pattern}'")
    return found


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def point_list(where):
    numbers = [float(value) for value in re.findall(r"-?\d+\.\d+", where)]
    need(len(numbers) in (2, 4), f"cannot read a place from '{where}'")
    return numbers


def midpoint(where):
    numbers = point_list(where)
    if len(numbers) == 4:
        return (numbers[0] + numbers[2]) / 2, (numbers[1] + numbers[3]) / 2
    return numbers[0], numbers[1]


def voltage_rows(path):
    need(os.path.isfile(path), f"no pin voltage file {path}")
    rows = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        expected = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
        need(header == expected, f"{path}:1: header is not {','.join(expected)}")
        for number, row in enumerate(reader, 2):
            try:
                need(len(row) == 6, "")
                rows.append((row[0], row[1], float(row[3]), float(row[4]), float(row[5])))
            except (ValueError, InputError):
                raise InputError(f"{path}:{number}: cannot read '{','.join(row)}'") from None
    need(rows, f"{path} holds no pins")
    return rows


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description="IR drop and supply electromigration report in reStructuredText")
    parser.add_argument("--run", default="build/signoff/abr_chip", help="sign-off run folder")
    parser.add_argument("--em", default="build/checks/em.txt", help="report of make check-em")
    parser.add_argument("--layout", default="build/flow/final.odb")
    parser.add_argument("--config", default="signoff/abr_chip.toml")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("PDK_ROOT", ""),
                                                      "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"))
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        text = build(args)
    except (InputError, OSError, ValueError, KeyError) as error:
        print(f"ir_em_report: FAIL {error}")
        return 1
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as stream:
        stream.write(text)
    print(f"ir_em_report: PASS wrote {args.output}")
    return 0


def build(args):
    run = args.run.rstrip("/")
    report = read_json(os.path.join(run, "report.json"))
    checks = report.get("checks", {})

    # Name the workload, its window and its corner
    settings, corners, _ = check_em.power_setting(args.config)
    workload = settings.get("workload")
    need(workload, f"{args.config} names no [power] workload")
    corner = settings.get("corner")
    need(corner, f"{args.config} and its limits name no [power] corner")
    need(corner == corners.get("slow"), f"the power corner {corner} is not the slow corner {corners.get('slow')}")
    print(f"ir_em_report: workload {workload}, corner {corner}")

    activity_log = read_text(os.path.join(run, "activity", "run.log"))
    activity_command = read_text(os.path.join(run, "activity", "run.log.cmd"))
    need(f"+{workload}" in activity_command.split(), f"the activity run is not +{workload}: {activity_command.strip()}")
    need("BENCH PASS" in activity_log, "the activity run did not end with BENCH PASS")
    seed = match(r"\+verilator\+seed\+(\d+)", activity_command, "activity command").group(1)
    connections = match(r"^INFO workload: (\d+) connections at ACR (0x[0-9a-f]+) \(([\d.]+) cells/s\), Nrm (\d+)",
                        activity_log, "activity run")
    backward = match(r"^INFO workload: (\d+) backward RM cells taken, (\d+) cells sent", activity_log, "activity run")
    sent = match(r"^INFO (\d+) tx cells, (\d+) tokens, (\d+) forward RM cells, (\d+) rx cells sent",
                 activity_log, "activity run")
    end_ns = figure(report, "workload_ns")
    window_start = figure(report, "bench_window_start_ns")
    window_end = figure(report, "bench_window_end_ns")
    release_rate = figure(report, "bench_release_rate_mcps")
    offered = int(connections.group(1)) * float(connections.group(3)) / 1e6
    from_ns = settings.get("from_ns")
    to_ns = settings.get("to_ns")
    counted_from = re.search(r"\+so_from_ns=(\S+)", activity_command)
    counted_to = re.search(r"\+so_to_ns=(\S+)", activity_command)
    need(bool(from_ns) == bool(counted_from) and bool(to_ns) == bool(counted_to),
         "the activity command and the [power] window of the configuration differ")
    if counted_from or counted_to:
        window = (f"from {counted_from.group(1) if counted_from else 0} ns to "
                  f"{counted_to.group(1) if counted_to else f'{end_ns:,.0f}'} ns of the run")
    else:
        window = (f"over the whole run, from 0 to {end_ns:,.0f} ns, since the configuration sets no "
                  f"``from_ns`` or ``to_ns``. It therefore includes the reset, the table fill and the warm-up "
                  f"before the measuring window and the checks after it, and the window is "
                  f"{window_end - window_start:,.0f} ns ({(window_end - window_start) / end_ns:.0%}) of the run")

    # Read the power of each group and rail
    total = figure(report, "power_mw")
    pads = figure(report, "pad_power_mw")
    groups = [(name, figure(report, f"{name}_power_mw")) for name in
              ("internal", "switching", "leakage", "clock", "sequential", "combinational", "macro", "pad")]
    rails = {}
    for net in NETS:
        log = read_text(os.path.join(run, "ir", f"{net}.log"))
        watts = float(match(r"^Total power\s*:\s*(\S+) W", log, f"{net}.log").group(1))
        volts = float(match(r"^Supply voltage\s*:\s*(\S+) V", log, f"{net}.log").group(1))
        rails[net] = {"mw": watts * 1e3, "volts": volts}
    supply = rails["VDD"]["volts"]
    need(supply > 0, "VDD.log gives no supply voltage")
    need(abs(rails["VDD"]["mw"] - (total - pads)) <= 0.01 * total,
         f"the grid's {rails['VDD']['mw']:.1f} mW is not the core power {total - pads:.1f} mW")
    core_ma = rails["VDD"]["mw"] / supply
    corner_volts = float(match(r"(\d+)p(\d+)V", corner, "corner name").group(0)[:-1].replace("p", "."))
    temperature = match(r"_(m?\d+)C$", corner, "corner name").group(1).replace("m", "-")
    power_script = read_text(os.path.join(run, "power", "power.tcl"))
    need(re.search(rf"parasitics/{re.escape(corner)}\.spef", power_script) is not None,
         f"the power script reads no parasitics of {corner}")
    need(abs(corner_volts - supply) < 1e-6, f"the grid was solved at {supply} V, not at the corner's {corner_volts} V")
    higher = sorted({float(found.group(1) + "." + found.group(2)) for name in corners.values()
                     for found in [re.search(r"(\d+)p(\d+)V", name)] if found and
                     float(found.group(1) + "." + found.group(2)) > supply})
    need(higher, "no corner of the configuration has a higher supply than the power corner")
    print(f"ir_em_report: {total:.2f} mW in all, {rails['VDD']['mw']:.2f} mW on the core grid at {supply} V")

    # Read the static drop of each rail
    statuses = {name: checks.get(name, {}).get("status") for name in ("power", "ir")}
    need(all(statuses.values()), "the sign-off report has no power or ir check")
    ir_items = {item["name"]: item for item in checks.get("ir", {}).get("items", [])}
    drops = {}
    for net in NETS:
        item = ir_items.get(f"drop/{net}")
        need(item is not None, f"the sign-off report has no ir item drop/{net}")
        found = re.fullmatch(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)",
                             item["text"])
        need(found is not None, f"cannot read the ir item drop/{net}: '{item['text']}'")
        percent, limit, millivolts, where, x, y = found.groups()
        pins = voltage_rows(os.path.join(run, "ir", f"{net}.voltage.csv"))
        worst = max(supply - row[4] if net == "VDD" else row[4] for row in pins)
        need(abs(worst * 1e3 - float(millivolts)) < 0.01,
             f"{net}: the pin voltages give {worst * 1e3:.3f} mV, the sign-off item {millivolts} mV")
        drops[net] = {"percent": float(percent), "limit": float(limit), "mv": float(millivolts), "where": where,
                      "x": float(x), "y": float(y), "status": item["status"], "pins": pins}
        print(f"ir_em_report: {net} drop {percent} % at {where}")

    # Identify the layout and the commit
    need(os.path.isfile(args.layout), f"no layout at {args.layout}")
    layout_hash = sha256(args.layout)
    judged = {path: digest for path, digest in report.get("inputs", {}).items() if path.endswith(".odb")}
    need(judged, "the sign-off report lists no layout among its inputs")
    need(layout_hash in judged.values(),
         f"{args.layout} is not the layout that the sign-off run judged ({', '.join(judged)})")
    commit = None
    for key in ("commit", "git_commit", "revision"):
        if isinstance(report.get(key), str):
            commit = (report[key], f"``{key}`` of the sign-off report")
    for stamp in (os.path.join(run, "commit"), os.path.join(os.path.dirname(os.path.abspath(args.layout)), "commit")):
        if commit is None and os.path.isfile(stamp):
            commit = (read_text(stamp).strip(), f"the stamp {os.path.relpath(stamp)}")

    # Read the verdict of make check-em
    em_text = read_text(args.em)
    verdict = match(r"^check_em: (PASS|FAIL) (.*)$", em_text, args.em)
    found = re.fullmatch(r"worst ratio ([\d.]+) on (\S+) (\S+) at (.*)", verdict.group(2))
    need(verdict.group(1) == "PASS" and found is not None, f"{args.em}: {verdict.group(0)}")

    # Rate every supply segment as make check-em does
    layers, order = check_em.read_limits(args.lef)
    block = check_em.read_layout(args.layout, args.lef)
    dbu = block.getDbUnitsPerMicron()
    results = {}
    for net in NETS:
        path = os.path.join(run, "ir", f"{net}.current.csv")
        segments = check_em.read_segments(path, layers)
        print(f"ir_em_report: rating {len(segments)} segments of {net}")
        results[net] = check_em.judge_net(net, segments, block, layers, order)
        need(results[net], f"{net}: no segment was rated")
        for result in results[net]:
            result["x"], result["y"] = midpoint(result["where"])
    worst_all = max(((net, result) for net in NETS for result in results[net]), key=lambda pair: pair[1]["ratio"])

    # Hold the figures to the report of make check-em
    need(abs(float(found.group(1)) - worst_all[1]["ratio"]) < 0.0005 and found.group(2) == worst_all[0],
         f"{args.em} gives {found.group(1)} on {found.group(2)}, this run {worst_all[1]['ratio']:.3f} on {worst_all[0]}")

    # Find the macros of the northeast quarter and the monitor, and the supply pads
    core = block.getCoreArea()
    middle_x, middle_y = (core.xMin() + core.xMax()) / 2, (core.yMin() + core.yMax()) / 2
    regions = []
    pads_of = defaultdict(list)
    for instance in block.getInsts():
        master = instance.getMaster()
        box = instance.getBBox()
        centre = ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)
        if master.getName() == "pvt_monitor" or (master.isBlock() and centre[0] > middle_x and centre[1] > middle_y):
            regions.append((instance.getName(), master.getName(),
                            [value / dbu for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]))
        for net, pad_master in PAD_MASTERS.items():
            if master.getName() == pad_master:
                pads_of[net].append((instance.getName(), centre[0] / dbu, centre[1] / dbu))
    need(any(region[1] == "pvt_monitor" for region in regions), "the layout has no pvt_monitor instance")
    need(len(regions) > 1, "the layout has no macro in the northeast quarter of the core")
    for net in NETS:
        need(pads_of[net], f"the layout has no {PAD_MASTERS[net]} pad")
    regions.sort(key=lambda region: (region[1] == "pvt_monitor", region[2][1]))

    near = []
    for name, master, (left, bottom, right, top) in regions:
        for net in NETS:
            def inside(x, y):
                return (left - REGION_MARGIN_UM <= x <= right + REGION_MARGIN_UM and
                        bottom - REGION_MARGIN_UM <= y <= top + REGION_MARGIN_UM)
            rated = [result for result in results[net] if inside(result["x"], result["y"])]
            need(rated, f"no {net} segment lies within {REGION_MARGIN_UM:g} um of {name}")
            worst = max(rated, key=lambda result: result["ratio"])
            upper = [result for result in rated if order.index(result["layer"]) > order.index(GRID_FLOOR)]
            need(upper, f"no {net} grid segment above {GRID_FLOOR} lies within {REGION_MARGIN_UM:g} um of {name}")
            grid = max(upper, key=lambda result: result["ratio"])
            pins = [row for row in drops[net]["pins"] if inside(row[2], row[3])]
            need(pins, f"no {net} pin lies within {REGION_MARGIN_UM:g} um of {name}")
            drop = max(supply - row[4] if net == "VDD" else row[4] for row in pins)
            centre = ((left + right) / 2, (bottom + top) / 2)
            pad = min(pads_of[net], key=lambda pad: abs(pad[1] - centre[0]) + abs(pad[2] - centre[1]))
            distance = abs(pad[1] - centre[0]) + abs(pad[2] - centre[1])
            near.append([f"``{name}``", net, f"{worst['ratio']:.3f} ({worst['layer']})",
                         f"{grid['ratio']:.3f} ({grid['layer']})",
                         f"{100 * drop / supply:.3f} %", f"``{pad[0]}``, {distance:,.0f} um"])

    # Write the document
    scale = check_em.LOAD_SCALE
    derating = check_em.DERATING
    lines = [
        ".. Generated by scripts/ir_em_report.py (make ir-em-report). Do not edit; run the target again.",
        "",
        "IR drop and electromigration report",
        "===================================",
        "",
        f"This report is generated by ``scripts/ir_em_report.py`` (``make ir-em-report``) from the sign-off run in "
        f"``{run}`` and the electromigration check ``scripts/check_em.py`` (``make check-em``), whose report "
        f"``{args.em}`` gives the same worst ratio. It covers the core supply VDD and VSS of ``abr_chip``.",
        "",
        "Layout and run",
        "--------------",
        "",
        f"The layout is ``{args.layout}`` (SHA-256 ``{layout_hash[:16]}``), which is the database that the sign-off "
        f"run judged. The run used ``signoff`` {report.get('version', 'of unknown version')} and ended "
        f"``{report.get('verdict', 'without a verdict')}``, with its ``power`` check at ``{statuses['power']}`` "
        f"and its ``ir`` check at ``{statuses['ir']}``.",
        "",
    ]
    if commit:
        lines += [f"The commit of the layout and of the run is ``{commit[0]}``, from {commit[1]}.", ""]
    else:
        lines += ["The commit of the layout and of the run is not recorded: the sign-off report has no commit "
                  "field and neither the run folder nor the layout folder holds a commit stamp. Take it from the "
                  "run records before you hand this report on.", ""]

    lines += [
        "Workload",
        "--------",
        "",
        f"The currents come from the peak workload, the bench run ``{workload}`` of ``tb/abr_tb.sv`` on the final "
        f"netlist, simulated by sign-off's ``power`` check with seed {seed}. The run puts all "
        f"{int(connections.group(1)):,} connections at an ACR of {float(connections.group(3)):,.0f} cells/s "
        f"(code {connections.group(2)}) with Nrm of {connections.group(4)}. Together they ask for "
        f"{offered:.2f} M cells/s, more than the {release_rate:.4f} M/s that the run released in its "
        f"measuring window from {window_start:,.0f} ns to {window_end:,.0f} ns, so the line stays full. A stream "
        f"of backward RM cells keeps the receive port busy: {int(backward.group(2)):,} cells were sent to it, "
        f"{int(backward.group(1)):,} of them backward RM cells. The transmit port sent {int(sent.group(1)):,} "
        f"cells with {int(sent.group(2)):,} tokens and {int(sent.group(3)):,} forward RM cells in all.",
        "",
        f"The activity is counted {window}.",
        "",
        f"Power is computed at the corner ``{corner}`` (the specification's slow corner, {supply:g} V, "
        f"{temperature} C) with parasitics extracted at that corner, in mode ``{settings.get('mode', 'func')}``. "
        f"The first table splits it by component, the second by cell group.",
        "",
    ]
    lines += table(["Component", "Power (mW)"], [[name, f"{value:.2f}"] for name, value in groups[:3]] +
                   [["Total", f"{total:.2f}"]])
    lines += table(["Cell group", "Power (mW)"], [[name, f"{value:.2f}"] for name, value in groups[3:]] +
                   [["Total", f"{total:.2f}"]])
    lines += [
        f"The core grid carries {rails['VDD']['mw']:.2f} mW, which is the total without the pads' own "
        f"{pads:.2f} mW, so VDD and VSS each carry {core_ma:.1f} mA at {supply:g} V. The pads' own current and "
        f"the I/O supply (IOVDD, IOVSS) are not analysed, because they feed no core cell or macro.",
        "",
        "Scaling and derating",
        "--------------------",
        "",
        f"Every current is multiplied by {scale:g} before it is compared, which is {scale * core_ma:.1f} mA on each "
        f"rail. The allowed current is {derating:.0%} of the DC limit (``DCCURRENTDENSITY AVERAGE``) of the "
        f"technology LEF, the specification's derating for 20 years at 125 C. The LEF gives one value a layer, in "
        f"mA per um of width for wires and mA per cut for vias. The current ratio below is {scale:g} times the "
        f"workload current over {derating:.0%} of the LEF limit, and must not exceed 1. The derating is taken as "
        f"stated in the specification (Power grid, Limits) and is not recomputed from the kit's own basis.",
        "",
        f"The currents are those of the slow corner at {supply:g} V. At a higher supply, such as the "
        f"{higher[0]:.2f} V of another corner, the same activity at the same temperature draws more current: the "
        f"switching current grows in proportion to the voltage, internal and leakage power grow faster, and "
        f"every ratio would rise by at least {higher[0] / supply:.2f} times (the worst to about "
        f"{worst_all[1]['ratio'] * higher[0] / supply:.2f}, an estimate that was not simulated).",
        "",
        "Static IR drop",
        "--------------",
        "",
        f"Static drop is linear in current, so {IR_LIMIT_AT_SCALE_PCT:g} % at {scale:g} times the workload is "
        f"{IR_LIMIT_AT_SCALE_PCT / scale:g} % on the workload itself, the limit that sign-off applies.",
        "",
    ]
    lines += table(["Rail", "Worst drop", "At 1.25 times", "Limit at 1.25 times", "Worst place (um)", "Sign-off"],
                   [[net, f"{drops[net]['mv']:.2f} mV, {drops[net]['percent']:.3f} %",
                     f"{drops[net]['percent'] * scale:.3f} %", f"{IR_LIMIT_AT_SCALE_PCT:g} %",
                     f"``{drops[net]['where']}`` ({drops[net]['x']:.1f}, {drops[net]['y']:.1f})",
                     drops[net]["status"]] for net in NETS])

    lines += ["Electromigration by layer", "-------------------------", "",
              f"The worst current ratio of each layer, at {scale:g} times the workload against {derating:.0%} of the "
              f"LEF limit. Via layers are rated by array, with the array's current over the sum of its cuts.", ""]
    by_layer = {net: defaultdict(list) for net in NETS}
    for net in NETS:
        for result in results[net]:
            by_layer[net][result["layer"]].append(result["ratio"])
    rows = []
    for layer in sorted({layer for net in NETS for layer in by_layer[net]}, key=order.index):
        kind = "via" if layers[layer]["type"] == "CUT" else "metal"
        cells = [f"{max(by_layer[net][layer]):.3f}" if by_layer[net][layer] else "none" for net in NETS]
        counts = [str(len(by_layer[net][layer])) for net in NETS]
        rows.append([layer, kind, f"{layers[layer]['limit']:g}", cells[0], counts[0], cells[1], counts[1]])
    lines += table(["Layer", "Kind", "LEF limit (mA/um or mA/cut)", "VDD worst", "VDD rated", "VSS worst",
                    "VSS rated"], rows)

    for net in NETS:
        ranked = sorted(results[net], key=lambda result: -result["ratio"])[:WORST_COUNT]
        title = f"Worst {len(ranked)} segments of {net}"
        lines += [title, "-" * len(title), ""]
        lines += table(["Layer", "Width or cuts", "Current (mA)", f"{scale:g} times (mA)",
                        f"Allowed (mA)", "Ratio", "Place (um)"],
                       [[result["layer"], result["size"], f"{result['current']:.4f}",
                         f"{scale * result['current']:.4f}", f"{derating * result['limit']:.4f}",
                         f"{result['ratio']:.3f}", result["where"]] for result in ranked])

    lines += [
        "Northeast macros and monitor",
        "----------------------------",
        "",
        f"The macros in the northeast quarter of the core and the monitor in the corner draw their current from "
        f"pads on the north and east sides, past the monitor. The table gives the worst ratio and the worst static "
        f"drop of each rail within {REGION_MARGIN_UM:g} um of each outline, the worst ratio of the straps, "
        f"stripes and ring above {GRID_FLOOR} that carry the current there, and the nearest pad of that rail "
        f"(distance from the outline's centre, along x plus y).",
        "",
    ]
    lines += table(["Instance", "Rail", "Worst ratio (layer)", f"Worst above {GRID_FLOOR} (layer)", "Worst drop",
                    "Nearest pad"], near)

    worst_net, worst = worst_all
    lines += [
        "Result",
        "------",
        "",
        f"The worst ratio is {worst['ratio']:.3f} on {worst_net} {worst['layer']} at {worst['where']}, and the "
        f"worst drop at {scale:g} times is {max(drops[net]['percent'] for net in NETS) * scale:.3f} % against "
        f"{IR_LIMIT_AT_SCALE_PCT:g} %.",
        "",
    ]
    return "\n".join(lines)


if __name__ == "__main__":
    sys.exit(main())
