#!/usr/bin/env python3
# Hand-off timing models against sign-off

import argparse
import os
import re
import sys
import tomllib
from collections import defaultdict

CORNERS = ["slow", "typ", "fast"]
PORT_PATTERN = re.compile(r"^(rx|tx)_")

# The models carry no OCV, so their clock-to-output delay is compared with
# sign-off's after sign-off's late derate is applied to it. What is left is
# the pad's input slew and rounding, well under 0.1 ns.
TOLERANCE_NS = 0.1


class InputError(Exception):
    pass


# Read the pins of a timing model: setup and hold of inputs, clock-to-output tables of outputs
def read_model(path):
    if not os.path.isfile(path):
        raise InputError(f"no timing model {path}")
    with open(path) as stream:
        text = stream.read()
    pins = {}
    for found in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        name = found.group(1)
        depth, position = 1, found.end()
        while depth:
            opening, closing = text.find("{", position), text.find("}", position)
            if closing < 0:
                raise InputError(f"{path}: pin {name} is not closed")
            if 0 <= opening < closing:
                depth, position = depth + 1, opening + 1
            else:
                depth, position = depth - 1, closing + 1
        body = text[found.end():position]
        arcs = []
        for timing in re.finditer(r"timing\(\)\s*\{(.*?)\n      \}", body, re.S):
            block = timing.group(1)
            kind = re.search(r"timing_type\s*:\s*(\w+)", block)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', block)
            tables = {}
            for table in re.finditer(r"(\w+)\((\w+)\)\s*\{(.*?)\}", block, re.S):
                index = re.search(r'index_1\("([^"]+)"\)', table.group(3))
                values = re.search(r'values\("([^"]+)"\)', table.group(3))
                if values is None:
                    raise InputError(f"{path}: {name} {table.group(1)} has no values")
                tables[table.group(1)] = ([float(value) for value in index.group(1).split(",")] if index else None,
                                          [float(value) for value in values.group(1).split(",")])
            arcs.append({"type": kind.group(1) if kind else None, "related": related.group(1) if related else None,
                         "tables": tables})
        pins[name] = arcs
    if not pins:
        raise InputError(f"{path} holds no pins")
    return pins


# Look a load up in a one-dimensional table, straight-line beyond its ends
def look_up(table, load):
    index, values = table
    if index is None:
        return values[0]
    if len(index) != len(values) or len(index) < 2:
        raise InputError("a table's index and values differ in length")
    below = max([position for position in range(len(index) - 1) if index[position] <= load] or [0])
    low, high = index[below], index[below + 1]
    return values[below] + (values[below + 1] - values[below]) * (load - low) / (high - low)


# Read sign-off's constraints and port slacks of one corner
def read_signoff(path):
    if not os.path.isfile(path):
        raise InputError(f"no sign-off timing facts {path}")
    periods, uncertainty, input_delay, output_delay, loads, derate = {}, {}, {}, {}, {}, {}
    setup, output = defaultdict(list), {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "sdc" and fields[1] == "create_clock":
                    periods[fields[3]] = float(fields[5])
                elif fields[0] == "sdc" and fields[1] == "set_clock_uncertainty" and fields[2] == "-setup":
                    for clock in fields[4].split(":", 1)[-1].split():
                        uncertainty[clock] = float(fields[3])
                elif fields[0] == "sdc" and fields[1] in ("set_input_delay", "set_output_delay") and "-max" in fields:
                    target = input_delay if fields[1] == "set_input_delay" else output_delay
                    clock = fields[fields.index("-clock") + 1].split(":", 1)[1]
                    for port in fields[-1].split(":", 1)[1].split():
                        target[port] = (clock, float(fields[2]))
                elif fields[0] == "sdc" and fields[1] == "set_timing_derate":
                    derate[fields[2]] = float(fields[3])
                elif fields[0] == "sdc" and fields[1] == "set_load":
                    for port in fields[-1].split(":", 1)[1].split():
                        loads[port] = float(fields[3]) / 1000.0
                elif fields[0] == "slack" and fields[2] == "setup":
                    setup[fields[6]].append(float(fields[4]))
                elif fields[0] == "slack" and fields[2] == "output setup":
                    output[fields[5]] = float(fields[4])
            except (IndexError, ValueError):
                raise InputError(f"{path}:{number}: cannot read '{line.strip()}'") from None
    if "-late" not in derate:
        raise InputError(f"{path} has no late timing derate")
    return periods, uncertainty, input_delay, output_delay, loads, derate["-late"], setup, output


def main():
    parser = argparse.ArgumentParser(description="Port timing of the hand-off Liberty against sign-off")
    parser.add_argument("--views", default="build/flow/views")
    parser.add_argument("--timing", default="build/signoff/abr_chip/timing/func")
    parser.add_argument("--design", default="abr_chip")
    parser.add_argument("--case", help="TOML file whose [libs] table replaces the model of a corner")
    args = parser.parse_args()

    failures = 0
    worst = None
    try:
        libs = {corner: f"{args.design}_{corner}.lib" for corner in CORNERS}
        if args.case:
            with open(args.case, "rb") as stream:
                libs.update(tomllib.load(stream).get("libs", {}))
            print(f"check_views: case {args.case}: {libs}")
        if not os.path.isdir(args.timing):
            raise InputError(f"no sign-off timing folder {args.timing}")
        folders = os.listdir(args.timing)
        print(f"check_views: {'corner':<5} {'port':<12} {'figure':<16} {'Liberty':>8} {'derated':>8} "
              f"{'sign-off':>8} {'diff':>7}")
        for corner in CORNERS:
            matches = [folder for folder in folders if folder.startswith(corner + "_")]
            if len(matches) != 1:
                raise InputError(f"{args.timing} has {len(matches)} folders of the {corner} corner")
            model = read_model(os.path.join(args.views, libs[corner]))
            periods, uncertainty, input_delay, output_delay, loads, late, setup, output = \
                read_signoff(os.path.join(args.timing, matches[0], "sta.tsv"))
            ports = sorted(port for port in model if PORT_PATTERN.match(port))
            outputs = [port for port in ports if port in output_delay]
            inputs = [port for port in ports if port in input_delay]
            if not outputs or not inputs or len(outputs) + len(inputs) != len(ports):
                raise InputError(f"{libs[corner]}: {len(outputs)} outputs and {len(inputs)} inputs of "
                                 f"{len(ports)} UTOPIA ports have sign-off port delays")

            # Judge the clock-to-output delay of every output
            for port in outputs:
                clock, budget = output_delay[port]
                edges = [arc for arc in model[port] if arc["type"] == "rising_edge" and arc["related"] == clock]
                if not edges or port not in output or port not in loads:
                    raise InputError(f"{corner} {port}: no clock-to-output arc or no sign-off slack")
                liberty = max(look_up(arc["tables"][name], loads[port]) for arc in edges
                              for name in ("cell_rise", "cell_fall") if name in arc["tables"])
                signoff = periods[clock] - uncertainty[clock] - budget - output[port]
                difference = signoff - late * liberty
                verdict = "" if abs(difference) <= TOLERANCE_NS else "  over"
                failures += bool(verdict)
                if worst is None or abs(difference) > abs(worst[0]):
                    worst = (difference, corner, port)
                if verdict or port in ("tx_data[0]", "tx_soc", "rx_clav"):
                    print(f"check_views: {corner:<5} {port:<12} {'clock to output':<16} {liberty:>8.3f} "
                          f"{late * liberty:>8.3f} {signoff:>8.3f} {difference:>+7.3f}{verdict}")

            # Show the setup of the inputs that start a path sign-off lists. That path is the worst
            # of its endpoint, not always the worst of the input, so the figure is not judged.
            listed = [port for port in inputs if port in setup]
            for port in listed:
                clock, budget = input_delay[port]
                checks = [arc for arc in model[port] if arc["type"] == "setup_rising" and arc["related"] == clock]
                if not checks:
                    raise InputError(f"{corner} {port}: no setup arc")
                liberty = max(table[1][0] for arc in checks for table in arc["tables"].values())
                signoff = periods[clock] - uncertainty[clock] - budget - min(setup[port])
                if port in ("rx_data[0]", "rx_soc", "rx_enb_n"):
                    print(f"check_views: {corner:<5} {port:<12} {'setup':<16} {liberty:>8.3f} {'':>8} "
                          f"{signoff:>8.3f} {signoff - liberty:>+7.3f}  shown only")
            print(f"check_views: {corner}: {len(outputs)} outputs judged, {len(listed)} of {len(inputs)} "
                  f"inputs shown")
    except (InputError, OSError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"check_views: FAIL {error}")
        return 1

    if failures:
        print(f"check_views: FAIL {failures} ports differ from sign-off by more than {TOLERANCE_NS} ns")
        return 1
    print(f"check_views: PASS largest difference {worst[0]:+.3f} ns at {worst[1]} {worst[2]}, "
          f"within {TOLERANCE_NS} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
