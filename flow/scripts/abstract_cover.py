#!/usr/bin/env python3
# ============================================================================
# abstract_cover.py  Cover the block's abstract on the layers that it uses
# ============================================================================
# write_abstract_lef gives the pins and the drawn shapes, which leave gaps
# between wires where a chip router could pass. The block uses M1 to M7 and
# their cuts, except for the reserved M7 channels, so the obstruction of each
# of those layers becomes the whole die less the channels (on M7) and less a
# window of one track pitch round each pin (on the pin's layer), through which
# the pin is reached from the die edge. The other layers (M8, M9, their cuts
# and the implants) keep their drawn shapes.
#
# python3 abstract_cover.py RAW.lef TECH.lef CHANNELS.txt OUT.lef
# ============================================================================

import re
import sys
from pathlib import Path

COVERED = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7"]


def fail(message):
    print(f"abstract_cover: {message}", file=sys.stderr)
    sys.exit(1)


def nm(value):
    return int(round(float(value) * 1000))


def tech_pitches(tech):
    pitches = {}
    for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", Path(tech).read_text(), re.M | re.S):
        pitch = re.search(r"^\s*PITCH\s+([\d.]+)", match.group(2), re.M)
        if pitch:
            pitches[match.group(1)] = nm(pitch.group(1))
    return pitches


def read_raw(path):
    text = Path(path).read_text()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    head, sep, tail = text.partition("\n  OBS\n")
    if not size or not sep:
        fail(f"{path}: no SIZE or no OBS section")
    pins = []
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", head, re.M | re.S):
        layer = None
        for line in pin.group(2).splitlines():
            match = re.match(r"\s*LAYER (\S+) ;", line)
            if match:
                layer = match.group(1)
            match = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if match:
                pins.append((pin.group(1), layer, tuple(nm(v) for v in match.groups())))
    kept = []
    layer = None
    for line in tail.splitlines():
        match = re.match(r"\s*LAYER (\S+) ;", line)
        if match:
            layer = match.group(1)
            continue
        match = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
        if match:
            if layer not in COVERED:
                kept.append((layer, line.strip()))
            continue
        if line.strip() in ("END", "END LIBRARY", "") or line.startswith("END "):
            continue
        fail(f"{path}: cannot read OBS line '{line}'")
    return head, nm(size.group(1)), nm(size.group(2)), pins, kept


def cover(width, height, holes):
    """The die less the holes, as rectangles (x0, y0, x1, y1) in nm"""
    holes = [(max(0, a), max(0, b), min(width, c), min(height, d)) for a, b, c, d in holes]
    holes = [h for h in holes if h[0] < h[2] and h[1] < h[3]]
    xs = sorted({0, width} | {h[0] for h in holes} | {h[2] for h in holes})
    rects, open_rects = [], {}
    for xa, xb in zip(xs, xs[1:]):
        spans = sorted((h[1], h[3]) for h in holes if h[0] <= xa and h[2] >= xb)
        free, y = [], 0
        for y0, y1 in spans:
            if y0 > y:
                free.append((y, y0))
            y = max(y, y1)
        if y < height:
            free.append((y, height))
        still = {}
        for span in free:
            start = open_rects.pop(span, xa)
            still[span] = start
        for (y0, y1), start in open_rects.items():
            rects.append((start, y0, xa, y1))
        open_rects = still
    for (y0, y1), start in open_rects.items():
        rects.append((start, y0, width, y1))
    return sorted(rects)


def main():
    if len(sys.argv) != 5:
        fail("usage: abstract_cover.py RAW.lef TECH.lef CHANNELS.txt OUT.lef")
    raw, tech, channels_file, out = sys.argv[1:]
    pitches = tech_pitches(tech)
    head, width, height, pins, kept = read_raw(raw)
    channels = []
    for line in Path(channels_file).read_text().splitlines():
        if line.strip():
            channels.append(tuple(nm(v) for v in line.split()))
    if not channels:
        fail(f"{channels_file}: no M7 channels")

    lines = [head, "  OBS"]
    total = 0
    for layer in COVERED:
        holes = []
        if layer.startswith("M"):
            pitch = pitches.get(layer)
            if pitch is None:
                fail(f"{tech}: no pitch for {layer}")
            holes = [(a - pitch, b - pitch, c + pitch, d + pitch) for _, pin_layer, (a, b, c, d) in pins
                     if pin_layer == layer]
        if layer == "M7":
            holes += channels
        rects = cover(width, height, holes)
        total += len(rects)
        lines.append(f"    LAYER {layer} ;")
        lines.extend(f"      RECT {a / 1000:.3f} {b / 1000:.3f} {c / 1000:.3f} {d / 1000:.3f} ;" for a, b, c, d in rects)
    layer = None
    for kept_layer, rect in kept:
        if kept_layer != layer:
            lines.append(f"    LAYER {kept_layer} ;")
            layer = kept_layer
        lines.append(f"      {rect}")
    design = re.search(r"^MACRO (\S+)", head, re.M).group(1)
    lines += ["  END", f"END {design}", "", "END LIBRARY", ""]
    Path(out).write_text("\n".join(lines))
    print(f"abstract_cover: {out}: {total} rectangles over {len(COVERED)} layers, "
          f"{len(channels)} M7 channels open, {len(pins)} pin shapes, {len(kept)} drawn shapes kept")


if __name__ == "__main__":
    main()
