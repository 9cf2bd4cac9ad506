#!/usr/bin/env python3
"""Cut a block abstract's obstructions back around its signal pins.

usage: open_pin_access.py TECH_LEF IN_LEF OUT_LEF [BAND_LAYER...]

An abstract written with whole-layer obstructions covers its own pins, so the router of the level above
finds no way into them. On every layer that has signal pins, each pin and the spacing to wide metal around
it is taken out of the obstruction. On each BAND_LAYER the whole band that the pins span is opened, for the
vias that reach the pins from above. The block must keep its own wires out of that band on those layers.
"""
import re
import sys


# the largest spacing of each layer, which an obstruction counts as wide metal
def layer_spacing(tech_lef):
    spacing = {}
    layer = None
    for line in open(tech_lef):
        words = line.replace(";", " ").split()
        if line.startswith("LAYER ") and len(words) == 2:
            layer = words[1]
        elif line.startswith("END ") and len(words) == 2 and words[1] == layer:
            layer = None
        elif layer and words[:1] == ["SPACING"] and len(words) >= 2:
            spacing[layer] = max(spacing.get(layer, 0.0), float(words[1]))
        elif layer and words[:1] == ["WIDTH"]:
            numbers = [float(value) for value in words[1:] if re.fullmatch(r"[0-9.]+", value)]
            if len(numbers) >= 2:
                spacing[layer] = max(spacing.get(layer, 0.0), *numbers[1:])
    return spacing


def subtract(rect, cut):
    x0, y0, x1, y1 = rect
    a0, b0, a1, b1 = cut
    if a0 >= x1 or a1 <= x0 or b0 >= y1 or b1 <= y0:
        return [rect]
    pieces = []
    if b0 > y0:
        pieces.append((x0, y0, x1, b0))
    if b1 < y1:
        pieces.append((x0, b1, x1, y1))
    low, high = max(y0, b0), min(y1, b1)
    if a0 > x0:
        pieces.append((x0, low, a0, high))
    if a1 < x1:
        pieces.append((a1, low, x1, high))
    return pieces


def main(tech_lef, in_lef, out_lef, *band_layers):
    spacing = layer_spacing(tech_lef)
    lines = open(in_lef).read().split("\n")

    # signal pin shapes by layer
    pins = {}
    use = None
    layer = None
    section = None
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            section = "pin"
            use = "SIGNAL"
        elif words[:1] == ["OBS"]:
            section = "obs"
        elif words[:1] == ["USE"] and section == "pin":
            use = words[1]
        elif words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and section == "pin" and use == "SIGNAL":
            pins.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))

    shapes = [rect for rects in pins.values() for rect in rects]
    band = (min(r[0] for r in shapes), min(r[1] for r in shapes), max(r[2] for r in shapes), max(r[3] for r in shapes))

    output = []
    section = None
    layer = None
    cut_count = 0
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            section = "obs"
        elif words[:1] == ["END"] and section == "obs":
            section = None
        elif words[:1] == ["LAYER"]:
            layer = words[1]
        if section == "obs" and words[:1] == ["RECT"] and (layer in pins or layer in band_layers):
            gap = spacing.get(layer, 0.0)
            cuts = [(x0 - gap, y0 - gap, x1 + gap, y1 + gap) for x0, y0, x1, y1 in pins.get(layer, [])]
            if layer in band_layers:
                cuts.append((band[0] - gap, band[1] - gap, band[2] + gap, band[3] + gap))
            rects = [tuple(float(value) for value in words[1:5])]
            for cut in cuts:
                rects = [piece for rect in rects for piece in subtract(rect, cut)]
                cut_count += 1
            indent = re.match(r"\s*", line).group(0)
            output.extend(f"{indent}RECT {x0:.4f} {y0:.4f} {x1:.4f} {y1:.4f} ;" for x0, y0, x1, y1 in rects)
            continue
        output.append(line)

    open(out_lef, "w").write("\n".join(output))
    print(f"pin access: {cut_count} cuts on layers {' '.join(sorted(set(pins) | set(band_layers)))}")


if __name__ == "__main__":
    main(*sys.argv[1:])
