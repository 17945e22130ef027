#!/usr/bin/env python3
# Hand-off timing models against port timing

import argparse
import os
import re
import sys
import tomllib

CORNERS = ["slow", "typ", "fast"]
DATA_PORT = re.compile(r"^(rx|tx)_|^spi_(cs_n|mosi|miso)$")
SHOWN_PORTS = ("rx_clav", "tx_data[0]", "spi_miso", "rx_data[0]", "spi_mosi")

# Liberty timing types by the report's figure and clock edge
ARC_TYPES = {
    "rising_edge": ("output", "rise"), "falling_edge": ("output", "fall"),
    "setup_rising": ("setup", "rise"), "setup_falling": ("setup", "fall"),
    "hold_rising": ("hold", "rise"), "hold_falling": ("hold", "fall"),
}
TABLES = {"output": ("cell_rise", "cell_fall"), "setup": ("rise_constraint", "fall_constraint"),
          "hold": ("rise_constraint", "fall_constraint")}

# Tolerances
# The report is timed by the same OpenSTA on the same netlist, libraries and scaled SPEF, without the board
# driver and the derates, so the figures agree to the last of the five decimals that both files print
# (10 fs at most on the release 1.1 build). The exception is an output whose latest path enters its pad at
# the enable, at the board load or at the pad's own capacitance alone, as rx_clav's can on its tri-state pad.
# write_timing_model takes the latest arrival without the board load and stretches it along the load axis with
# the pad's first arc, which is the data arc, so that model is off by the two arcs' difference in load
# dependence (0.063 to 0.094 ns on the release 1.1 build).
# Either tolerance rejects a model that carries the board driver (0.3 ns) or another corner's delays.
# An output's tables are indexed by the total output net capacitance, which an STA tool takes as the board
# load plus the model pin's own capacitance (OpenSTA 3.1 on the release-7 model: 10.2505 pF for rx_clav,
# whose tri-state pad has 0.2505 pF on its pad pin), so each output is looked up at that sum.
TOLERANCE_NS = 0.001
PAD_ENABLE_PIN = "c2p_en"
ENABLE_TOLERANCE_NS = 0.12


class InputError(Exception):
    pass


# Read the pins of a timing model: setup and hold of inputs, clock-to-output tables of outputs, and each pin's
# own capacitance
def read_model(path):
    if not os.path.isfile(path):
        raise InputError(f"no timing model {path}")
    with open(path) as stream:
        text = stream.read()
    pins, capacitances = {}, {}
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
        own = body.split("timing()")[0]
        capacitance = re.search(r"^\s*capacitance\s*:\s*([-+0-9.eE]+)\s*;", own, re.M)
        if capacitance is None:
            raise InputError(f"{path}: pin {name} gives no capacitance")
        capacitances[name] = float(capacitance.group(1))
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
    return pins, capacitances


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


# Read the port timing of one corner: loads and, by figure, port, clock and edge, the rise and fall values
# and the pad pins that the output paths enter with and without the board load
def read_timing(path, corner):
    if not os.path.isfile(path):
        raise InputError(f"no port timing {path}")
    loads, arcs, pad_pins, header = {}, {}, {}, None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "corner" and len(fields) == 3:
                    header = fields[1]
                elif fields[0] == "load" and len(fields) == 3:
                    loads[fields[1]] = float(fields[2])
                elif fields[0] in TABLES and len(fields) == (10 if fields[0] == "output" else 6) \
                        and fields[3] in ("rise", "fall"):
                    key = (fields[0], fields[1], fields[2], fields[3])
                    arcs[key] = tuple(None if value == "-" else float(value) for value in fields[4:6])
                    # Pad pins of the latest rise and fall paths, at the board load and without it
                    pad_pins[key] = tuple(zip(fields[6:8], fields[8:10])) if fields[0] == "output" \
                        else ((None, None), (None, None))
                else:
                    raise ValueError
            except ValueError:
                raise InputError(f"{path}:{number}: cannot read '{line.strip()}'") from None
    if header != corner:
        raise InputError(f"{path} is the port timing of corner {header}, not {corner}")
    return loads, arcs, pad_pins


# Put the model's arcs of the data ports in the report's terms, outputs at the report's load plus the pin's own
# capacitance
def model_arcs(model, capacitances, loads, name):
    arcs = {}
    for port, pin_arcs in model.items():
        if not DATA_PORT.match(port):
            continue
        for arc in pin_arcs:
            if arc["type"] not in ARC_TYPES or arc["related"] is None:
                raise InputError(f"{name} {port}: a {arc['type']} arc, which a data port should not have")
            figure, edge = ARC_TYPES[arc["type"]]
            if figure == "output" and port not in loads:
                raise InputError(f"{name} {port}: the port timing gives no load")
            values = []
            for table in TABLES[figure]:
                if table not in arc["tables"]:
                    values.append(None)
                elif figure == "output":
                    values.append(look_up(arc["tables"][table], loads[port] + capacitances[port]))
                else:
                    values.append(arc["tables"][table][1][0])
            arcs[(figure, port, arc["related"], edge)] = tuple(values)
    return arcs


def main():
    parser = argparse.ArgumentParser(description="Port timing of the hand-off Liberty against a timing without the board driver")
    parser.add_argument("--views", default="build/flow/views")
    parser.add_argument("--timing", default="build/flow/views_timing")
    parser.add_argument("--design", default="abr_chip")
    parser.add_argument("--case", help="TOML file whose [libs] table replaces the model of a corner")
    args = parser.parse_args()

    failures = 0
    worst = {}
    try:
        libs = {corner: f"{args.design}_{corner}.lib" for corner in CORNERS}
        if args.case:
            with open(args.case, "rb") as stream:
                libs.update(tomllib.load(stream).get("libs", {}))
            print(f"check_views: case {args.case}: {libs}")
        print(f"check_views: {'corner':<5} {'port':<12} {'figure':<7} {'clock':<12} {'edge':<9} "
              f"{'Liberty':>8} {'timing':>8} {'diff':>7} {'limit':>5}")
        for corner in CORNERS:
            model, capacitances = read_model(os.path.join(args.views, libs[corner]))
            loads, timing, pad_pins = read_timing(os.path.join(args.timing, f"{args.design}_{corner}.tsv"), corner)
            timing = {key: value for key, value in timing.items() if DATA_PORT.match(key[1])}
            liberty = model_arcs(model, capacitances, loads, libs[corner])
            if not liberty:
                raise InputError(f"{libs[corner]} has no arcs on the data ports")
            missing = sorted(set(timing) ^ set(liberty))
            if missing:
                raise InputError(f"{corner}: {len(missing)} arcs in only one of the model and the timing, "
                                 f"first {missing[0]}")

            # Judge every arc, rise and fall apart
            for key in sorted(liberty):
                figure, port, clock, edge = key
                for transition, model_value, timing_value, pad_pin in \
                        zip(("rise", "fall"), liberty[key], timing[key], pad_pins[key]):
                    if (model_value is None) != (timing_value is None):
                        raise InputError(f"{corner} {port} {figure} {clock} {edge}: the {transition} value is "
                                         f"in only one of the model and the timing")
                    if model_value is None:
                        continue
                    tolerance = ENABLE_TOLERANCE_NS if PAD_ENABLE_PIN in pad_pin else TOLERANCE_NS
                    difference = model_value - timing_value
                    verdict = "" if abs(difference) <= tolerance else "  over"
                    failures += bool(verdict)
                    if tolerance not in worst or abs(difference) > abs(worst[tolerance][0]):
                        worst[tolerance] = (difference, f"{corner} {port} {figure} {edge}/{transition}")
                    if verdict or port in SHOWN_PORTS:
                        print(f"check_views: {corner:<5} {port:<12} {figure:<7} {clock:<12} "
                              f"{edge + '/' + transition:<9} {model_value:>8.3f} {timing_value:>8.3f} "
                              f"{difference:>+7.3f} {tolerance:>5.3f}{verdict}")
            outputs = len({key[1] for key in liberty if key[0] == "output"})
            inputs = len({key[1] for key in liberty if key[0] != "output"})
            print(f"check_views: {corner}: {len(liberty)} arcs of {outputs} outputs and {inputs} inputs judged")
    except (InputError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"check_views: FAIL {error}")
        return 1

    if failures:
        print(f"check_views: FAIL {failures} values differ from the port timing by more than their tolerance")
        return 1
    largest = ", ".join(f"{difference:+.5f} ns at {place} within {tolerance} ns"
                        for tolerance, (difference, place) in sorted(worst.items()))
    print(f"check_views: PASS largest differences {largest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
