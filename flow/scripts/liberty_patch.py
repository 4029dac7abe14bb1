#!/usr/bin/env python3
# ============================================================================
# liberty_patch.py  Port timing into the block's timing model, one corner
# ============================================================================
# OpenSTA's write_timing_model gives the block's arcs, but its setup, hold and
# clock-to-output figures differ from the block's own port timing by up to
# tens of picoseconds. views.tcl times every port from the block's pins at the
# corner (ports.tsv); this script writes those figures into the raw model:
#   setup_rising, hold_rising  scalar constraints, rising and falling data
#   rising_edge                cell_rise and cell_fall tables, shifted so that
#                              at the budgets' load plus the pin's own
#                              capacitance they equal the clock-to-output;
#                              slopes and transitions kept
#   min/max_clock_tree_path    clock insertion to the register clock pins
# Two models are written for each corner. The max model carries the late
# clock-to-output and the min model the early one, so that a chip timer reads
# them with read_liberty -max and -min. OpenSTA takes the hold time at an
# input from the min model and the setup time from the max model, so both
# carry the same setup and hold arcs. Arcs of ports that no register check
# times (the asynchronous resets) are removed. The max library is named by
# process, voltage and temperature, the min library adds _min, and the cell's
# area is the die's.
#
# python3 liberty_patch.py RAW.lib PORTS.tsv --lef RAW.lef --out-dir DIR
# ============================================================================

import argparse
import bisect
import re
import sys
from pathlib import Path

CORNERS = {"SS": "ss", "TT": "tt", "FF": "ff"}


def fail(message):
    print(f"liberty_patch: {message}", file=sys.stderr)
    sys.exit(1)


def read_ports(path):
    """(kind, port, transition) -> value in ps; insertion (clock, transition) -> (low, high)"""
    timing, insertion = {}, {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if fields[0] in ("clockport", "load"):
            continue
        if fields[0] == "insertion" and len(fields) == 8:
            insertion[(fields[1], fields[3])] = (float(fields[6]), float(fields[7]))
        elif fields[0] in ("setup", "hold", "output_late", "output_early") and len(fields) == 7:
            timing[(fields[0], fields[1], fields[3])] = float(fields[6])
        else:
            fail(f"{path}:{number}: cannot read '{line}'")
    if not timing or not insertion:
        fail(f"{path}: no port timing")
    return timing, insertion


def die_area(lef):
    match = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", Path(lef).read_text(), re.M)
    if not match:
        fail(f"{lef}: no SIZE")
    return float(match.group(1)) * float(match.group(2))


def interpolate(index, values, x):
    i = max(1, min(len(index) - 1, bisect.bisect_left(index, x)))
    x0, x1, y0, y1 = index[i - 1], index[i], values[i - 1], values[i]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def number_list(text):
    return [float(value) for value in text.split(",")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("raw")
    parser.add_argument("ports")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out-dir", required=True)
    parser.add_argument("--load", type=float, default=5.0, help="the budgets' output load, fF")
    args = parser.parse_args()

    text = Path(args.raw).read_text()
    timing, insertion = read_ports(args.ports)
    area = die_area(args.lef)

    header = re.match(r"library \((\w+)_(SS|TT|FF)\) \{", text)
    voltage = re.search(r"^\s*nom_voltage\s*:\s*([\d.]+);", text, re.M)
    temperature = re.search(r"^\s*nom_temperature\s*:\s*(-?[\d.]+);", text, re.M)
    if not (header and voltage and temperature):
        fail(f"{args.raw}: no library name, nominal voltage or temperature")
    design, corner = header.group(1), header.group(2)
    volts = f"{float(voltage.group(1)):.2f}".replace(".", "p")
    degrees = f"{float(temperature.group(1)):.0f}".replace("-", "m")
    name = f"{design}_{CORNERS[corner]}_{volts}v_{degrees}c"

    for side in ("max", "min"):
        library = name if side == "max" else f"{name}_min"
        out, stats, removed = patch_model(text, side, library, design, corner, timing, insertion, area, args.load)
        target = Path(args.out_dir) / f"{library}.lib"
        target.write_text("\n".join(out) + "\n")
        print(f"liberty_patch: {target.name}: library {library}, area {area:.1f} um2")
        for kind, (count, largest) in sorted(stats.items()):
            print(f"  {kind:22s} {count:5d} values replaced, largest change {largest:6.1f} ps")
        for item in removed:
            print(f"  removed: {item} (no register check times it)")


def patch_model(text, side, library, design, corner, timing, insertion, area, load):
    """Lines of one model (max: late clock-to-output, min: early), its statistics and removed arcs"""
    figure = "late" if side == "max" else "early"
    lines = text.splitlines()
    out = []
    pin = None
    stats = {}
    removed = []
    used = set()
    capacitance = {}
    i = 0
    while i < len(lines):
        line = lines[i]
        if line.startswith("library ("):
            out.append(f"library ({library}) {{")
            i += 1
            continue
        if re.match(r"\s*comment\s*:", line) and pin is None:
            out.append(f'  comment : "{design} at {corner}, {side} model: generated by make views '
                       f'(flow/scripts/views.tcl, liberty_patch.py) from the routed block; port arcs from the '
                       f'block\'s own port timing, {figure} clock-to-output";')
            i += 1
            continue
        match = re.match(r"(\s*)area\s*:", line)
        if match and pin is None:
            out.append(f"{match.group(1)}area : {area:.4f};")
            i += 1
            continue
        match = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
        if match:
            pin = match.group(1)
            out.append(line)
            i += 1
            continue
        match = re.match(r"\s*capacitance\s*:\s*([\d.]+);", line)
        if match and pin is not None and pin not in capacitance:
            capacitance[pin] = float(match.group(1))
        if re.match(r"\s*timing\(\)\s*\{", line):
            # Gather the group to its closing brace
            depth, j = 0, i
            while True:
                depth += lines[j].count("{") - lines[j].count("}")
                j += 1
                if depth == 0:
                    break
            group = lines[i:j]
            i = j
            body = "\n".join(group)
            kind = re.search(r"timing_type\s*:\s*(\w+);", body).group(1)
            # OpenSTA adds an output pin's own capacitance (the block's wire
            # to the port) to the load that it looks the table up at, so
            # both models are shifted at that sum to read the port's figure
            # with the budgets' load.
            total = load + capacitance.get(pin, 0.0)
            patched = patch_group(group, kind, side, pin, timing, insertion, total, stats, used)
            if patched is None:
                removed.append(f"{pin} {kind}")
                continue
            out.extend(patched)
            continue
        out.append(line)
        i += 1

    missing = sorted(set(timing) - used)
    if missing:
        fail(f"{side} model: port timing with no arc: {missing[:5]} ({len(missing)} in all)")
    return out, stats, removed


def patch_group(group, kind, side, pin, timing, insertion, load, stats, used):
    """The group with its figures replaced, or None to drop it"""
    out = []
    table = None
    index = None
    for line in group:
        match = re.match(r"\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(", line)
        if match:
            table, index = match.group(1), None
        match = re.match(r'(\s*)index_1\("([^"]+)"\);', line)
        if match:
            index = number_list(match.group(2))
        match = re.match(r'(\s*)values\("([^"]+)"\);', line)
        if match and table:
            values = number_list(match.group(2))
            new = replace(kind, table, side, pin, values, index, timing, insertion, load, used)
            if new is False:
                return None
            if new is not None:
                change = max(abs(a - b) for a, b in zip(values, new))
                count, largest = stats.get(f"{kind}/{table}", (0, 0.0))
                stats[f"{kind}/{table}"] = (count + 1, max(largest, change))
                line = f'{match.group(1)}values("{",".join(f"{v:.5f}" for v in new)}");'
        out.append(line)
    return out


def replace(kind, table, side, pin, values, index, timing, insertion, load, used):
    """New values, None to keep them, False to drop the group"""
    rf = "rise" if table in ("rise_constraint", "cell_rise") else "fall"
    if kind in ("setup_rising", "hold_rising"):
        key = ("setup" if kind == "setup_rising" else "hold", pin, rf)
        if key not in timing:
            return False
        used.add(key)
        return [timing[key]]
    if kind == "rising_edge":
        if table not in ("cell_rise", "cell_fall"):
            return None
        key = ("output_late" if side == "max" else "output_early", pin, rf)
        if key not in timing:
            return False
        used.add(("output_late", pin, rf))
        used.add(("output_early", pin, rf))
        if index is None:
            fail(f"{pin}: clock-to-output table without an index")
        shift = timing[key] - interpolate(index, values, load)
        return [value + shift for value in values]
    if kind in ("min_clock_tree_path", "max_clock_tree_path"):
        if (pin, rf) not in insertion:
            fail(f"{pin}: no clock insertion at {rf}")
        low, high = insertion[(pin, rf)]
        return [low if kind.startswith("min") else high]
    fail(f"{pin}: timing type {kind} not handled")


if __name__ == "__main__":
    main()
