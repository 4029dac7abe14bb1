#!/usr/bin/env python3
# ============================================================================
# check_views.py  Read the hand-off views as their users would
# ============================================================================
# Reads the views that 'make views' writes and the sign-off run's timing
# tables of the same database, and checks what chip integration relies on:
#   files    every view is there: GDS, LEF, Liberty at SS, TT and FF, both
#            netlists, SPEF at each corner, SDC of func and shift
#   lef      SIZE is the die; every pin on the edge and layer of specification
#            6.3; the 25 reserved M7 channels free of obstruction; VDD and
#            VSS on M9; M1 to M7 obstructed everywhere else but at the pins
#   liberty  a max and a min model at each corner, named by process, voltage
#            and temperature (the min adds _min); area the die's; a setup and
#            hold arc at each budgeted input and a clock-to-output arc at each
#            budgeted output, late in the max model and early in the min; each
#            arc, with the assumed outside drivers added back, within
#            TOLERANCE of the port's timing in the session that repeats
#            sign-off (whose slacks must equal sign-off's own); each pair read
#            by OpenSTA with -max and -min on a wrapper of the block, its min
#            paths and hold times from the min model, and every figure that
#            it reads, with the outside drivers added back, within TOLERANCE
#            of sign-off's
#   netlist  the same cells as the GDS (taps, fill and decap only in the
#            supply netlist; the GDS's via cells are no instances), the same
#            ports as the LEF and the Liberty
#   spef     one net for each net of the netlist that connects a pin
#   sdc      each mode's clocks, case analysis and port delays as sign-off
#            read them (same values, clocks and reference pins)
# Any file, section or line that cannot be read fails the check.
#
# python3 scripts/check_views.py VIEWS_DIR SIGNOFF_TIMING_DIR
# ============================================================================

import math
import re
import subprocess
import sys
import tempfile
from collections import Counter, defaultdict
from pathlib import Path

DESIGN = "sisteron_lbist"
DIE = (235.44, 117.72)
CORNERS = {"SS": ("ss", 0.63, 100), "TT": ("tt", 0.70, 25), "FF": ("ff", 0.77, 0)}
# Specification 6.3: the edge and layer of each port
PIN_PLAN = [
    (r"chain_so\[\d+\]", "south", "M3"),
    (r"chain_si\[\d+\]", "south", "M5"),
    (r"chain_se|cg_en\[\d+\]", "south", "M5"),
    (r"clk|rst_n|hs_\w+(\[\d+\])?|scan_mode|scan_en|scan_in\[\d+\]|scan_out\[\d+\]", "north", "M5"),
    (r"ring_clk|ring_rst_n|ring_in_\w+(\[\d+\])?", "west", "M4"),
    (r"ring_out_\w+(\[\d+\])?", "east", "M4"),
]
# Specification 6.4: 25 M7 channels, 3.2 um wide, from x = 0.92 um every 9.6 um
CHANNELS = [(round(0.92 + 9.6 * k, 3), round(4.12 + 9.6 * k, 3)) for k in range(25)]
COVERED = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
# The Liberty arcs leave out the drivers that the budgets assume outside the
# block (BUFx2 on data inputs, BUFx8 on clocks), which sign-off counts. Their
# delays are measured at the ports' loads and added back before the arcs are
# compared with sign-off's figures; what is left must be within TOLERANCE.
TOLERANCE = 5.0
ASYNC_INPUTS = {"rst_n", "ring_rst_n"}

failures = []
notes = []


def fail(section, message):
    failures.append(f"{section}: {message}")
    print(f"  FAIL {section}: {message}")


def note(message):
    notes.append(message)
    print(f"  {message}")


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
def union_area(rects):
    """Area of the union of rectangles (x0, y0, x1, y1)"""
    xs = sorted({r[0] for r in rects} | {r[2] for r in rects})
    area = 0.0
    for xa, xb in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in rects if r[0] <= xa and r[2] >= xb)
        y_end, length = -math.inf, 0.0
        for y0, y1 in spans:
            if y1 <= y_end:
                continue
            length += y1 - max(y0, y_end)
            y_end = y1
        area += length * (xb - xa)
    return area


def clip(rects, box):
    x0, y0, x1, y1 = box
    out = []
    for a, b, c, d in rects:
        a, b, c, d = max(a, x0), max(b, y0), min(c, x1), min(d, y1)
        if a < c and b < d:
            out.append((a, b, c, d))
    return out


def read_lef(path):
    text = path.read_text()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        fail("lef", "no SIZE")
        return None
    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        shapes, layer = [], None
        use = re.search(r"USE (\w+)", pin.group(2))
        for line in pin.group(2).splitlines():
            match = re.match(r"\s*LAYER (\S+) ;", line)
            if match:
                layer = match.group(1)
            match = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if match:
                shapes.append((layer, tuple(float(v) for v in match.groups())))
        pins[pin.group(1)] = (use.group(1) if use else None, shapes)
    obs = defaultdict(list)
    section = re.search(r"^  OBS\n(.*?)^  END$", text, re.M | re.S)
    if not section:
        fail("lef", "no OBS section")
        return None
    layer = None
    for line in section.group(1).splitlines():
        match = re.match(r"\s*LAYER (\S+) ;", line)
        if match:
            layer = match.group(1)
            continue
        match = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
        if match:
            obs[layer].append(tuple(float(v) for v in match.groups()))
            continue
        fail("lef", f"cannot read OBS line '{line.strip()}'")
    return (float(size.group(1)), float(size.group(2))), pins, obs


def check_lef(path):
    print(f"lef: {path.name}")
    read = read_lef(path)
    if read is None:
        return None
    (width, height), pins, obs = read
    if abs(width - DIE[0]) > 1e-6 or abs(height - DIE[1]) > 1e-6:
        fail("lef", f"SIZE {width} BY {height}, the die is {DIE[0]} BY {DIE[1]}")
    signal = {name: shapes for name, (use, shapes) in pins.items() if use == "SIGNAL"}
    misplaced = []
    for name, shapes in signal.items():
        plan = [(edge, layer) for pattern, edge, layer in PIN_PLAN if re.fullmatch(pattern, name)]
        if not plan:
            misplaced.append(f"{name} (not in the pin plan)")
            continue
        edge, layer = plan[0]
        touch = {
            "south": lambda r: r[1] <= 1e-6,
            "north": lambda r: r[3] >= height - 1e-6,
            "west": lambda r: r[0] <= 1e-6,
            "east": lambda r: r[2] >= width - 1e-6,
        }[edge]
        if not shapes or any(l != layer for l, _ in shapes) or not any(touch(r) for _, r in shapes):
            misplaced.append(f"{name} ({', '.join(sorted({l for l, _ in shapes}))}, not on the {edge} edge "
                             f"in {layer})" if shapes else f"{name} (no shape)")
    if misplaced:
        fail("lef", f"{len(misplaced)} pins off the pin plan, e.g. {misplaced[:3]}")
    print(f"  {len(signal)} signal pins on the edges and layers of the pin plan" if not misplaced else "")
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if supply not in pins or pins[supply][0] != use:
            fail("lef", f"no {supply} pin of use {use}")
            continue
        layers = {l for l, _ in pins[supply][1]}
        if layers != {"M9"}:
            fail("lef", f"{supply} on {sorted(layers)}, not on M9 alone")
        else:
            print(f"  {supply}: {len(pins[supply][1])} shapes on M9")
    # Channels: no M7 obstruction inside any
    blocked = []
    for x0, x1 in CHANNELS:
        inside = clip(obs.get("M7", []), (x0, 0, x1, height))
        if inside:
            blocked.append(f"{x0}-{x1} um")
    if blocked:
        fail("lef", f"M7 obstruction inside {len(blocked)} reserved channels, e.g. {blocked[:3]}")
    else:
        print(f"  {len(CHANNELS)} M7 channels free of obstruction")
    # Cover: each of M1 to M7 obstructed but at the channels and round the pins
    die = (0.0, 0.0, width, height)
    for layer in COVERED:
        free = width * height - union_area(clip(obs.get(layer, []), die))
        allowed = 0.0
        windows = [r for name, shapes in signal.items() for l, r in shapes if l == layer]
        # a window of up to two track pitches (0.2 um at most) round each pin
        allowed += union_area(clip([(a - 0.2, b - 0.2, c + 0.2, d + 0.2) for a, b, c, d in windows], die))
        if layer == "M7":
            allowed += sum((x1 - x0) * height for x0, x1 in CHANNELS)
        share = free / (width * height)
        if free > allowed + 1e-3:
            fail("lef", f"{layer}: {free:.1f} um2 ({share:.2%}) free of obstruction, "
                        f"{allowed:.1f} um2 allowed for channels and pins")
        else:
            print(f"  {layer}: obstructed but {free:.1f} um2 ({share:.2%}) at the pins"
                  + (" and channels" if layer == "M7" else ""))
    return pins


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


def liberty_groups(text):
    tokens, position = [], 0
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise ValueError(f"cannot read Liberty at offset {position}")
            break
        position = match.end()
        if not match.group(1):
            tokens.append(match.group(2) or match.group(3) or match.group(4))

    def body(i):
        attrs, groups = [], []
        while tokens[i] != "}":
            name = tokens[i]
            i += 1
            if tokens[i] == ":":
                attrs.append((name, tokens[i + 1].strip('"')))
                i += 2
                if tokens[i] == ";":
                    i += 1
            elif tokens[i] == "(":
                i += 1
                args = []
                while tokens[i] != ")":
                    if tokens[i] != ",":
                        args.append(tokens[i].strip('"'))
                    i += 1
                i += 1
                if tokens[i] == "{":
                    sub, i = body(i + 1)
                    groups.append((name, args, sub))
                else:
                    if tokens[i] == ";":
                        i += 1
                    attrs.append((name, args))
            else:
                raise ValueError(f"unexpected '{tokens[i]}'")
        return (attrs, groups), i + 1

    if tokens[:2] != ["library", "("] or tokens[3:5] != [")", "{"]:
        raise ValueError("no library group")
    return tokens[2].strip('"'), body(5)[0]


def table(group):
    attrs = {name: value for name, value in group[2][0]}
    index = [float(v) for v in attrs["index_1"][0].split(",")] if "index_1" in attrs else None
    values = [float(v) for v in attrs["values"][0].split(",")]
    return index, values


def at_load(index, values, load):
    if index is None:
        return values[0]
    i = max(1, min(len(index) - 1, next((k for k, x in enumerate(index) if x >= load), len(index) - 1)))
    x0, x1, y0, y1 = index[i - 1], index[i], values[i - 1], values[i]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def read_liberty(path):
    name, (attrs, groups) = liberty_groups(path.read_text())
    top = dict(a for a in attrs if isinstance(a[1], str))
    cells = [g for g in groups if g[0] == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{len(cells)} cells")
    if cells[0][1] != [DESIGN]:
        raise ValueError(f"cell {cells[0][1]}, not {DESIGN}")
    cell_attrs = dict(a for a in cells[0][2][0] if isinstance(a[1], str))
    arcs = {}

    def walk(groups):
        for kind, args, (sub_attrs, sub_groups) in groups:
            if kind == "pin":
                for timing_kind, _, timing in sub_groups:
                    if timing_kind != "timing":
                        continue
                    timing_attrs = dict(a for a in timing[0] if isinstance(a[1], str))
                    tables = {t[0]: table(t) for t in timing[1]}
                    arcs[(args[0], timing_attrs["timing_type"])] = (timing_attrs.get("related_pin"), tables)
            if kind in ("bus", "pin"):
                walk(sub_groups)

    walk(cells[0][2][1])
    pin_info = {}

    def pins(groups):
        for kind, args, (sub_attrs, sub_groups) in groups:
            if kind == "pin":
                attrs_ = dict(a for a in sub_attrs if isinstance(a[1], str))
                pin_info[args[0]] = (attrs_.get("direction"), float(attrs_.get("capacitance", 0.0)))
            if kind == "bus":
                pins(sub_groups)

    pins(cells[0][2][1])
    return name, top, cell_attrs, arcs, pin_info


def read_port_table(path):
    found = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if fields[0] in ("setup", "hold", "output_late", "output_early") and len(fields) == 7:
            found[(fields[0], fields[1], fields[3])] = (fields[2], float(fields[5]), float(fields[6]))
        elif fields[0] == "load" and len(fields) == 7:
            found[("load", fields[1], fields[3], fields[4])] = (None, None, float(fields[6]))
        elif fields[0] in ("clockport", "insertion"):
            continue
        else:
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
    return found


def read_signoff(path):
    """Budgets, slacks and constraint lines of one sign-off timing table"""
    budgets, slacks_in, slacks_out, sdc = {}, defaultdict(dict), defaultdict(dict), Counter()
    loads, held = {}, set()
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "sdc":
            sdc[tuple(fields[1:])] += 1
            if fields[1] in ("set_input_delay", "set_output_delay"):
                port = fields[-1].split(":", 1)[1]
                budgets[(port, fields[5])] = (fields[1], fields[4].split(":", 1)[1], float(fields[2]) * 1000)
            if fields[1] == "set_load":
                loads[fields[-1].split(":", 1)[1]] = float(fields[3])
            if fields[1] == "set_case_analysis":
                held.add(fields[-1].split(":", 1)[1])
        elif fields[0] == "slack":
            side, role, top, slack, end, start = fields[1:7]
            slack = float(slack) * 1000
            if top == "1":
                slacks_out[end][side] = min(slack, slacks_out[end].get(side, math.inf))
            else:
                slacks_in[start][side] = min(slack, slacks_in[start].get(side, math.inf))
    # A port held by case analysis carries no timing in the mode
    budgets = {key: value for key, value in budgets.items() if key[0] not in held}
    return budgets, slacks_in, slacks_out, sdc, loads


def check_liberty(views, signoff_dir, lef_pins):
    lib_pins = None
    for corner, (code, volts, degrees) in CORNERS.items():
        expected = f"{DESIGN}_{code}_{volts:.2f}".replace(".", "p") + f"v_{degrees}c"
        models = {}
        for side in ("max", "min"):
            library = expected if side == "max" else f"{expected}_min"
            path = views / f"{library}.lib"
            print(f"liberty {corner} {side}: {path.name}")
            if not path.exists():
                fail("liberty", f"{corner}: no {path.name}")
                continue
            try:
                name, top, cell, arcs, pins = read_liberty(path)
            except (ValueError, KeyError, IndexError) as error:
                fail("liberty", f"{path.name}: {error}")
                continue
            if name != library:
                fail("liberty", f"{path.name}: library {name}, not {library}")
            if abs(float(top.get("nom_voltage", "nan")) - volts) > 1e-6 or \
               abs(float(top.get("nom_temperature", "nan")) - degrees) > 1e-6:
                fail("liberty", f"{path.name}: {top.get('nom_voltage')} V, {top.get('nom_temperature')} C")
            area = float(cell.get("area", "nan"))
            if not abs(area - DIE[0] * DIE[1]) < 0.01:
                fail("liberty", f"{path.name}: area {area}, the die is {DIE[0] * DIE[1]:.2f} um2")
            if side == "max":
                lib_pins = set(pins)
            elif "max" in models and set(pins) != set(models["max"][2]):
                fail("liberty", f"{path.name}: pins differ from the max model's: "
                                f"{sorted(set(pins) ^ set(models['max'][2]))[:5]}")
            models[side] = (path, arcs, pins)
        if not models:
            continue
        try:
            model = read_port_table(views / f"{DESIGN}_{corner}_ports.tsv")
            repeat = read_port_table(views / f"{DESIGN}_{corner}_signoff_ports.tsv")
            budgets, slacks_in, slacks_out, _, loads = read_signoff(signoff_dir / corner / "sta.tsv")
        except (OSError, ValueError) as error:
            fail("liberty", f"{corner}: {error}")
            continue
        if not budgets:
            fail("liberty", f"{corner}: sign-off's table holds no port budget")
            continue
        # The repeat of sign-off: its slacks equal sign-off's
        matched, differ = 0, []
        for key_, (clock, slack, value) in repeat.items():
            kind, port, rf = key_[:3]
            if kind == "load":
                continue
            side = "max" if kind in ("setup", "output_late") else "min"
            table_ = slacks_out if kind.startswith("output") else slacks_in
            if port not in table_ or side not in table_[port]:
                continue
            ours = min(v[1] for k, v in repeat.items() if k[1] == port and k[0] != "load" and
                       (("max" if k[0] in ("setup", "output_late") else "min") == side))
            theirs = table_[port][side]
            if abs(ours - theirs) <= 0.5:
                matched += 1
            elif ours < theirs - 0.5 or kind.startswith("output"):
                item = f"{port} {side} {ours:.1f} against {theirs:.1f}"
                if item not in differ:
                    differ.append(item)
        if differ:
            fail("liberty", f"{corner}: {len(differ)} port slacks differ from sign-off's, e.g. {differ[:3]}")
        if matched == 0:
            fail("liberty", f"{corner}: no port slack could be compared with sign-off's")
        else:
            print(f"  {matched} port slacks equal sign-off's within 0.5 ps")

        # Arcs for every budgeted port; with the outside drivers added back,
        # within the tolerance of the repeat of sign-off
        def driver(port, rf, side):
            key = ("load", port, rf, side)
            if key not in repeat or key not in model:
                raise KeyError(f"no load arrival of {port}")
            return repeat[key][2] - model[key][2]

        values, signoff = {}, {}
        for side, (path, arcs, pins) in models.items():
            label = corner if side == "max" else f"{corner} min"
            output_kind = "output_late" if side == "max" else "output_early"
            print(f"liberty {label}: arcs of {path.name}")
            spread = defaultdict(lambda: [0, 0.0, 0.0])
            missing = []
            drivers = {}
            for (port, budget_side), (command, clock, _) in sorted(budgets.items()):
                if budget_side != "-max":
                    continue
                if command == "set_input_delay":
                    wanted = [("setup_rising", "setup"), ("hold_rising", "hold")]
                else:
                    wanted = [("rising_edge", output_kind)]
                for timing_type, kind in wanted:
                    arc = arcs.get((port, timing_type))
                    if arc is None or arc[0] != clock:
                        missing.append(f"{port} {timing_type}")
                        continue
                    related, tables = arc
                    for rf in ("rise", "fall"):
                        if timing_type == "rising_edge":
                            # OpenSTA looks the table up at the load plus the
                            # pin's own capacitance
                            key = "cell_rise" if rf == "rise" else "cell_fall"
                            own = pins.get(port, (None, 0.0))[1]
                            value = at_load(*tables[key], loads.get(port, 5.0) + own)
                        else:
                            key = "rise_constraint" if rf == "rise" else "fall_constraint"
                            value = tables[key][1][0]
                        values[(side, kind, port, rf)] = value
                        if (kind, port, rf) not in repeat or (kind, port, rf) not in model:
                            missing.append(f"{port} {kind} {rf} (not timed)")
                            continue
                        if abs(value - model[(kind, port, rf)][2]) > 0.01:
                            fail("liberty", f"{label}: {port} {timing_type} {rf} {value:.2f} ps, its port "
                                            f"timing {model[(kind, port, rf)][2]:.2f} ps")
                        try:
                            if kind == "setup":
                                added = driver(clock, "rise", "min") - driver(port, rf, "max")
                            elif kind == "hold":
                                added = driver(port, rf, "min") - driver(clock, "rise", "max")
                            else:
                                added = -driver(clock, "rise", side)
                            if not kind.startswith("output"):
                                drivers[port] = max(drivers.get(port, 0.0), driver(port, rf, "max"))
                            drivers[clock] = driver(clock, "rise", "max")
                        except KeyError as error:
                            missing.append(str(error))
                            continue
                        signoff[(side, kind, port, rf)] = (repeat[(kind, port, rf)][2], added)
                        difference = value - repeat[(kind, port, rf)][2]
                        group = re.sub(r"\[\d+\]", "[*]", port) + " " + timing_type
                        entry = spread[group]
                        entry[0] += 1
                        if abs(difference) > abs(entry[1]):
                            entry[1] = difference
                        if abs(difference - added) > abs(entry[2]):
                            entry[2] = difference - added
            for port in ASYNC_INPUTS:
                if (port, "setup_rising") in arcs:
                    fail("liberty", f"{label}: the asynchronous input {port} has a setup arc")
            if missing:
                fail("liberty", f"{label}: {len(missing)} budgeted arcs missing, e.g. {missing[:4]}")
            worst = max((abs(v[2]) for v in spread.values()), default=math.inf)
            raw = max((abs(v[1]) for v in spread.values()), default=math.inf)
            for group, (count, largest, left) in sorted(spread.items()):
                marker = "  " if abs(left) <= TOLERANCE else "> "
                print(f"  {marker}{group:32s} {count:5d} arcs, against sign-off {largest:+6.1f} ps, "
                      f"{left:+5.1f} ps with the drivers added")
            clock_drivers = {c: drivers[c] for c in ("clk", "ring_clk") if c in drivers}
            data_drivers = [v for k, v in drivers.items() if k not in clock_drivers]
            if data_drivers and side == "max":
                note(f"liberty {corner}: outside drivers in sign-off's figures: clocks "
                     + ", ".join(f"{c} {v:.1f} ps" for c, v in clock_drivers.items())
                     + f", data inputs {min(data_drivers):.1f} to {max(data_drivers):.1f} ps")
            if worst > TOLERANCE:
                fail("liberty", f"{label}: an arc differs from sign-off's port timing by {worst:.1f} ps with "
                                f"the outside drivers added (tolerance {TOLERANCE} ps)")
            else:
                note(f"liberty {label}: {sum(v[0] for v in spread.values())} arc values within {worst:.1f} ps "
                     f"of sign-off's port timing with the outside drivers added, {raw:.1f} ps without")
            outputs = [v for k, v in spread.items() if k.endswith(" rising_edge")]
            if outputs:
                note(f"liberty {label}: {'late' if side == 'max' else 'early'} clock to output, "
                     f"{sum(v[0] for v in outputs)} values within {max(abs(v[2]) for v in outputs):.1f} ps "
                     f"of sign-off's with the outside drivers added, {max(abs(v[1]) for v in outputs):.1f} ps without")
        early = [v[2] for k, v in repeat.items() if k[0] == "output_early"]
        late = [v[2] for k, v in repeat.items() if k[0] == "output_late"]
        if early and late:
            note(f"liberty {corner}: clock to output {min(early):.1f} ps earliest, {max(late):.1f} ps latest "
                 f"in sign-off's figures")
        if len(models) == 2:
            read_pair(corner, models, budgets, loads, values, signoff)
    # The chip's timer reads each model
    libs = sorted(views.glob(f"{DESIGN}_*_*v_*c.lib")) + sorted(views.glob(f"{DESIGN}_*_*v_*c_min.lib"))
    script = "".join(f"read_liberty {lib}\n" for lib in libs)
    script += f"puts \"cells [llength [get_lib_cells */{DESIGN}]]\"\n"
    output = run_sta(script)
    if f"cells {len(libs)}" not in output or "Error" in output:
        fail("liberty", f"OpenSTA did not read the models: {output.strip()[-300:]}")
    else:
        print(f"  OpenSTA reads the {len(libs)} models")
    if lib_pins is not None and lef_pins is not None:
        lef_signal = {n for n, (use, _) in lef_pins.items() if use == "SIGNAL"}
        if lef_signal != {p for p in lib_pins if p not in ("VDD", "VSS")}:
            fail("liberty", f"pins differ from the LEF: {sorted(lef_signal ^ lib_pins)[:5]}")


def run_sta(script):
    try:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit"], input=script, text=True,
                                capture_output=True, timeout=300)
        return result.stdout + result.stderr
    except (OSError, subprocess.TimeoutExpired) as error:
        return str(error)


def read_pair(corner, models, budgets, loads, values, signoff):
    """Both models of a corner read by OpenSTA with -max and -min, as a chip timer reads them"""
    print(f"liberty {corner}: OpenSTA with read_liberty -max and -min on a wrapper of the block")
    pins = models["max"][2]
    buses = defaultdict(list)
    for pin, (direction, _) in pins.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        buses[match.group(1) if match else pin].append((int(match.group(2)) if match else None, direction))
    declarations = []
    for name, bits in sorted(buses.items()):
        indices = [bit for bit, _ in bits if bit is not None]
        width = f"[{max(indices)}:{min(indices)}] " if indices else ""
        declarations.append(f"  {bits[0][1]} {width}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name in sorted(buses))
    wrapper = (f"module views_top ({', '.join(sorted(buses))});\n" + "\n".join(declarations)
               + f"\n  {DESIGN} u_block (\n    {connections});\nendmodule\n")

    # Ports delayed by 0 and loaded as the budgets load them, with propagated
    # clocks at the block's clock pins, so that each arrival and margin is an
    # arc of the model that OpenSTA chose for that side
    inputs, outputs = defaultdict(list), defaultdict(list)
    for (port, side), (command, clock, _) in sorted(budgets.items()):
        if side == "-max":
            (inputs if command == "set_input_delay" else outputs)[clock].append(port)
    with tempfile.TemporaryDirectory() as work:
        netlist = Path(work) / "views_top.v"
        netlist.write_text(wrapper)
        script = [f"read_liberty -max {models['max'][0]}", f"read_liberty -min {models['min'][0]}",
                  f"read_verilog {netlist}", "link_design views_top",
                  "create_clock -name clk -period 909 [get_ports clk]",
                  "create_clock -name ring_clk -period 5000 [get_ports ring_clk]",
                  "set_propagated_clock [all_clocks]"]
        for clock, ports in inputs.items():
            script.append(f"set_input_delay 0 -clock {clock} [get_ports {{{' '.join(ports)}}}]")
        for clock, ports in outputs.items():
            script.append(f"set_output_delay 0 -clock {clock} [get_ports {{{' '.join(ports)}}}]")
            for port in ports:
                script.append(f"set_load {loads.get(port, 5.0):.4f} [get_ports {{{port}}}]")
        all_inputs = " ".join(p for ports in inputs.values() for p in ports)
        all_outputs = " ".join(p for ports in outputs.values() for p in ports)
        script += [
            "proc ps { seconds } { format %.3f [expr { $seconds * 1e12 }] }",
            f"set inputs [get_ports {{{all_inputs}}}]",
            f"set outputs [get_ports {{{all_outputs}}}]",
            "foreach side { min max } {",
            "  foreach rf { rise fall } {",
            "    foreach end [find_timing_paths -path_delay $side -${rf}_to $outputs -group_path_count 100000 "
            "-endpoint_path_count 1] {",
            "      puts \"timed $side $rf [get_full_name [$end pin]] [ps [$end data_arrival_time]]\"",
            "    }",
            "    foreach end [find_timing_paths -path_delay $side -${rf}_from $inputs -group_path_count 100000 "
            "-endpoint_path_count 1] {",
            "      puts \"timed $side $rf [get_full_name [$end pin]] [ps [$end margin]]\"",
            "    }",
            "  }",
            "}",
            "puts \"pair timed\"",
        ]
        output = run_sta("\n".join(script) + "\n")
    if "pair timed" not in output or "Error" in output:
        fail("liberty", f"{corner}: OpenSTA did not time the min and max models together: {output.strip()[-300:]}")
        return

    # Min paths and hold margins must come from the min model, max paths and
    # setup margins from the max model
    timed = {}
    for line in output.splitlines():
        fields = line.split()
        if len(fields) != 5 or fields[0] != "timed":
            continue
        _, side, rf, pin, value = fields
        if pin.startswith("u_block/"):
            kind = "hold" if side == "min" else "setup"
            pin = pin[len("u_block/"):]
        else:
            kind = "output_early" if side == "min" else "output_late"
        timed[(side, kind, pin, rf)] = float(value)
    wrong, untimed = [], []
    for key, value in sorted(values.items()):
        side, kind, port, rf = key
        if (side, kind) not in (("max", "setup"), ("min", "hold"), ("max", "output_late"), ("min", "output_early")):
            continue
        if key not in timed:
            untimed.append(f"{port} {kind} {rf}")
        elif abs(timed[key] - value) > 0.05:
            wrong.append(f"{port} {kind} {rf} {timed[key]:.2f} ps, the {side} model's {value:.2f} ps")
    if untimed:
        fail("liberty", f"{corner}: OpenSTA did not time {len(untimed)} arcs of the pair, e.g. {untimed[:3]}")
    if wrong:
        fail("liberty", f"{corner}: OpenSTA with read_liberty -min/-max gives {len(wrong)} arcs not as the "
                        f"models hold them, e.g. {wrong[:3]}")
    if not untimed and not wrong:
        counts = Counter(key[1] for key in timed)
        print(f"  {len(timed)} arcs as the models hold them: early clock to output {counts['output_early']} and "
              f"hold {counts['hold']} from the min model, late clock to output {counts['output_late']} and "
              f"setup {counts['setup']} from the max model")

    # What OpenSTA reads against sign-off's port timing, with the outside
    # drivers added back
    spread = {kind: [0, 0.0, 0.0] for kind in ("output_late", "output_early", "setup", "hold")}
    far = []
    for key, reading in sorted(timed.items()):
        if key not in signoff:
            continue
        figure, added = signoff[key]
        difference = reading - figure
        entry = spread[key[1]]
        entry[0] += 1
        if abs(difference) > abs(entry[1]):
            entry[1] = difference
        if abs(difference - added) > abs(entry[2]):
            entry[2] = difference - added
        if abs(difference - added) > TOLERANCE:
            far.append((abs(difference - added), f"{key[2]} {key[1]} {key[3]} {difference - added:+.1f} ps"))
    names = {"output_late": "late clock to output", "output_early": "early clock to output",
             "setup": "setup", "hold": "hold"}
    for kind, (count, largest, left) in spread.items():
        marker = "  " if abs(left) <= TOLERANCE else "> "
        print(f"  {marker}{names[kind]:32s} {count:5d} read, against sign-off {largest:+6.1f} ps, "
              f"{left:+5.1f} ps with the drivers added")
    if far:
        fail("liberty", f"{corner}: OpenSTA reads {len(far)} figures of the pair more than {TOLERANCE} ps from "
                        f"sign-off's port timing with the outside drivers added, e.g. "
                        f"{[text for _, text in sorted(far, reverse=True)[:3]]}")
    elif any(count == 0 for count, _, _ in spread.values()):
        fail("liberty", f"{corner}: OpenSTA read no figure of the pair to compare with sign-off's for "
                        f"{[names[k] for k, v in spread.items() if v[0] == 0]}")
    else:
        note(f"liberty {corner}: OpenSTA reads the pair within "
             f"{max(abs(v[2]) for v in spread.values()):.1f} ps of sign-off's port timing with the outside drivers "
             f"added (late clock to output {abs(spread['output_late'][2]):.1f} ps, early "
             f"{abs(spread['output_early'][2]):.1f} ps), {max(abs(v[1]) for v in spread.values()):.1f} ps without")


# ----------------------------------------------------------------------------
# Netlists, GDS and SPEF
# ----------------------------------------------------------------------------
INSTANCE = re.compile(r"^ (\w+) (\\\S+|\S+)\s+\(", re.M)


def read_netlist(path):
    text = path.read_text()
    module = re.search(r"^module (\w+) \((.*?)\);", text, re.M | re.S)
    if not module:
        raise ValueError(f"{path.name}: no module header")
    ports = [p.strip() for p in module.group(2).split(",")]
    cells = Counter(master for master, _ in INSTANCE.findall(text))
    names = {name.lstrip("\\") for _, name in INSTANCE.findall(text)}
    declared = []
    for kind, body in re.findall(r"^ (input|output|inout|wire) (.*?);", text, re.M | re.S):
        bus = re.match(r"\[(\d+):(\d+)\] (.*)", body.strip())
        if bus:
            high, low, name = int(bus.group(1)), int(bus.group(2)), bus.group(3).strip()
            declared += [f"{name}[{k}]" for k in range(min(high, low), max(high, low) + 1)]
        else:
            declared.append(body.strip().lstrip("\\"))
    return module.group(1), ports, cells, names, declared


def gds_cells(path):
    script = (
        "import klayout.db as db, sys\n"
        "layout = db.Layout(); layout.read(sys.argv[1])\n"
        "tops = layout.top_cells()\n"
        "print('tops', ' '.join(c.name for c in tops))\n"
        "top = tops[0]\n"
        "box = top.dbbox(); print('box', box.left, box.bottom, box.right, box.top)\n"
        "from collections import Counter\n"
        "count = Counter()\n"
        "for inst in top.each_inst():\n"
        "    name = layout.cell(inst.cell_index).name\n"
        "    if not name.startswith('VIA'): count[name] += inst.size()\n"
        "for name, n in sorted(count.items()): print('cell', name, n)\n"
    )
    python = __import__("os").environ.get("PYTHON_EXE", "python3")
    result = subprocess.run([python, "-c", script, str(path)], capture_output=True, text=True, timeout=600)
    if result.returncode != 0:
        raise ValueError(f"klayout could not read {path.name}: {result.stderr.strip()[-300:]}")
    tops, box, cells = [], None, Counter()
    for line in result.stdout.splitlines():
        fields = line.split()
        if fields[0] == "tops":
            tops = fields[1:]
        elif fields[0] == "box":
            box = tuple(float(v) for v in fields[1:])
        elif fields[0] == "cell":
            cells[fields[1]] = int(fields[2])
    return tops, box, cells


def check_netlists(views, lef_pins):
    print("netlist, GDS and SPEF")
    try:
        name, ports, cells, names, declared = read_netlist(views / f"{DESIGN}.v")
        pg_name, pg_ports, pg_cells, pg_names, _ = read_netlist(views / f"{DESIGN}_pg.v")
        tops, box, gds = gds_cells(views / f"{DESIGN}.gds")
    except (OSError, ValueError, subprocess.TimeoutExpired) as error:
        fail("netlist", str(error))
        return
    if name != DESIGN or pg_name != DESIGN or tops != [DESIGN]:
        fail("netlist", f"module {name}, supply netlist {pg_name}, GDS top cells {tops}")
    if box is None or abs(box[2] - box[0] - DIE[0]) > 0.01 or abs(box[3] - box[1] - DIE[1]) > 0.01:
        note(f"GDS extent {box} (drawn shapes, the die is {DIE[0]} x {DIE[1]})")
    if set(pg_ports) - set(ports) != {"VDD", "VSS"}:
        fail("netlist", f"supply netlist ports differ beyond VDD and VSS: {sorted(set(pg_ports) ^ set(ports))[:5]}")
    if pg_cells != gds:
        diff = {k: (pg_cells.get(k, 0), gds.get(k, 0)) for k in set(pg_cells) | set(gds)
                if pg_cells.get(k, 0) != gds.get(k, 0)}
        fail("netlist", f"supply netlist and GDS differ in {len(diff)} cells, e.g. {sorted(diff.items())[:4]}")
    else:
        print(f"  supply netlist and GDS: the same {sum(gds.values())} instances of {len(gds)} cells")
    logical = Counter({k: v for k, v in pg_cells.items() if not PHYSICAL.match(k)})
    if cells != logical:
        fail("netlist", "the netlist's cells are not the supply netlist's less taps, fill and decap")
    else:
        physical = sum(v for k, v in pg_cells.items() if PHYSICAL.match(k))
        print(f"  netlist: {sum(cells.values())} instances; {physical} taps, fill and decap only in the "
              f"supply netlist")
    if not names <= pg_names:
        fail("netlist", "instance names differ between the netlists")
    if lef_pins is not None:
        expanded = set()
        for port in ports:
            matches = [d for d in declared if d == port or d.startswith(port + "[")]
            expanded |= set(matches) if matches else {port}
        lef_signal = {n for n, (use, _) in lef_pins.items() if use == "SIGNAL"}
        if expanded != lef_signal:
            fail("netlist", f"ports differ from the LEF pins: {sorted(expanded ^ lef_signal)[:5]}")
        else:
            print(f"  {len(expanded)} port bits, the LEF's signal pins")
    # SPEF: the nets of each corner, the same names
    nets = None
    for corner in CORNERS:
        path = views / f"{DESIGN}_{corner}.spef"
        try:
            text = path.read_text()
        except OSError as error:
            fail("spef", str(error))
            continue
        design = re.search(r'^\*DESIGN "(\S+)"', text, re.M)
        name_map = dict(re.findall(r"^(\*\d+) (\S+)$", text, re.M))
        d_nets = [name_map.get(n, n) for n in re.findall(r"^\*D_NET (\S+) ", text, re.M)]
        instances = {name_map.get(i, i) for i in re.findall(r"^\*I (\*?\w+):", text, re.M)}
        instances = {i.replace("\\", "") for i in instances}
        if not design or design.group(1) != DESIGN or not d_nets:
            fail("spef", f"{path.name}: no design {DESIGN} or no nets")
            continue
        unknown = {i for i in instances if i not in names}
        if unknown:
            fail("spef", f"{path.name}: {len(unknown)} instances not in the netlist, e.g. {sorted(unknown)[:3]}")
        if nets is None:
            nets = Counter(d_nets)
        elif Counter(d_nets) != nets:
            fail("spef", f"{path.name}: other nets than the first corner's")
        print(f"  {path.name}: {len(d_nets)} nets, {len(instances)} instances, all in the netlist")


# ----------------------------------------------------------------------------
# SDC
# ----------------------------------------------------------------------------
def check_sdc(views, signoff_root):
    for mode, periods, held in (("func", {"clk": 909, "ring_clk": 5000}, "0"),
                                ("shift", {"clk": 10000, "ring_clk": 10000}, "1")):
        path = views / f"{DESIGN}_{mode}.sdc"
        print(f"sdc {mode}: {path.name}")
        try:
            text = path.read_text()
            _, _, _, sdc, _ = read_signoff(signoff_root / mode / "SS" / "sta.tsv")
        except OSError as error:
            fail("sdc", str(error))
            continue
        for clock, period in periods.items():
            if not re.search(rf"create_clock -name {clock} -period {period:.4f} \[get_ports {{?{clock}}}?\]", text):
                fail("sdc", f"{mode}: no clock {clock} of {period} ps")
        for port in ("scan_mode", "scan_en"):
            if not re.search(rf"set_case_analysis {held} \[get_ports {{?{port}}}?\]", text):
                fail("sdc", f"{mode}: {port} not held at {held}")
        ours = Counter()
        for match in re.finditer(r"^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] (-min|-max) "
                                 r"-add_delay -reference_pin \[get_pins \{(\S+)\}\] \[get_ports \{(\S+)\}\]", text, re.M):
            kind, value, clock, side, pin, port = match.groups()
            ours[(kind, f"{float(value) / 1000:.6f}", clock, side, pin, port)] += 1
        theirs = Counter()
        for key, count in sdc.items():
            if key[0] in ("set_input_delay", "set_output_delay") and "-reference_pin" in key:
                pin = key[key.index("-reference_pin") + 1].split(":", 1)[1]
                theirs[(key[0][4:-6], key[1], key[3].split(":", 1)[1], key[4], pin,
                        key[-1].split(":", 1)[1])] += count
        if not theirs:
            fail("sdc", f"{mode}: sign-off's table holds no port delay")
        elif ours != theirs:
            fail("sdc", f"{mode}: {len(ours - theirs)} port delays not as sign-off read them, "
                        f"{len(theirs - ours)} of sign-off's missing, e.g. {sorted((ours - theirs) or (theirs - ours))[:2]}")
        else:
            print(f"  {sum(ours.values())} port delays as sign-off read them (values, clocks, reference pins)")


def main():
    if len(sys.argv) != 3:
        print("usage: check_views.py VIEWS_DIR SIGNOFF_TIMING_DIR", file=sys.stderr)
        sys.exit(2)
    views, signoff_root = Path(sys.argv[1]), Path(sys.argv[2])
    print("files")
    wanted = [f"{DESIGN}.gds", f"{DESIGN}.lef", f"{DESIGN}.v", f"{DESIGN}_pg.v",
              f"{DESIGN}_func.sdc", f"{DESIGN}_shift.sdc"] + [f"{DESIGN}_{c}.spef" for c in CORNERS]
    for name in wanted:
        if not (views / name).is_file() or (views / name).stat().st_size == 0:
            fail("files", f"no {name}")
    lef_pins = check_lef(views / f"{DESIGN}.lef") if (views / f"{DESIGN}.lef").is_file() else None
    check_liberty(views, signoff_root / "func", lef_pins)
    check_netlists(views, lef_pins)
    check_sdc(views, signoff_root)
    print()
    if failures:
        print(f"check_views: FAIL, {len(failures)} findings")
        for item in failures:
            print(f"  {item}")
        sys.exit(1)
    print("check_views: PASS")


if __name__ == "__main__":
    main()
