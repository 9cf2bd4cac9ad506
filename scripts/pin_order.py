#!/usr/bin/env python3
"""Print a placed level's signal pins edge by edge, in order along each edge, from its DEF.

Runs of bits of one bus that stand next to each other in ascending or descending order are printed as
one range. The supply pins are counted by layer.
"""
import re
import sys
from collections import Counter, defaultdict


def read_pins(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    body = text[text.index("\nPINS "):text.index("\nEND PINS")]
    signals = []
    supplies = Counter()
    for entry in body.split("\n    - ")[1:]:
        name = entry.split()[0]
        layers = re.findall(r"\+ LAYER (\w+)", entry)
        if "+ USE POWER" in entry or "+ USE GROUND" in entry:
            for layer in layers:
                supplies[(name, layer)] += 1
            continue
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if not placed:
            sys.exit(f"pin {name} is not placed")
        signals.append((name, layers[0], int(placed.group(1)), int(placed.group(2))))
    return units, die, signals, supplies


def edge_of(x, y, die):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def split_bit(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def ranges(pins):
    """Join neighbouring bits of one bus into (label, first pin, last pin, count)."""
    runs = []
    for pin in pins:
        bus, bit = split_bit(pin[0])
        if runs:
            run = runs[-1]
            step = bit - run["last_bit"] if bit is not None and run["last_bit"] is not None else None
            if bus == run["bus"] and step in (1, -1) and run["step"] in (None, step):
                run.update(last_bit=bit, step=step, last=pin)
                run["count"] += 1
                continue
        runs.append({"bus": bus, "first_bit": bit, "last_bit": bit, "step": None, "first": pin, "last": pin,
                     "count": 1})
    for run in runs:
        if run["first_bit"] is None:
            label = run["bus"]
        elif run["count"] == 1:
            label = f"{run['bus']}[{run['first_bit']}]"
        else:
            label = f"{run['bus']}[{run['first_bit']}:{run['last_bit']}]"
        yield label, run["first"], run["last"], run["count"]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: pin_order.py DEF")
    units, die, signals, supplies = read_pins(sys.argv[1])
    print(f"die {(die[2] - die[0]) / units:.3f} x {(die[3] - die[1]) / units:.3f} um, {len(signals)} signal pins")
    by_edge = defaultdict(list)
    for pin in signals:
        by_edge[(edge_of(pin[2], pin[3], die), pin[1])].append(pin)
    # north and south from west to east, west and east from north to south, each layer apart
    for edge in ("north", "west", "east", "south"):
        horizontal = edge in ("north", "south")
        for layer in sorted(layer for side, layer in by_edge if side == edge):
            pins = sorted(by_edge[(edge, layer)], key=lambda pin: pin[2] if horizontal else -pin[3])
            print(f"\n{edge} edge, {layer}, {len(pins)} pins")
            for label, first, last, count in ranges(pins):
                index = 2 if horizontal else 3
                axis = "x" if horizontal else "y"
                print(f"  {label:<28} {count:4d}  {axis} {first[index] / units:9.3f} to {last[index] / units:9.3f}")
    for (name, layer), count in sorted(supplies.items()):
        print(f"\nsupply {name}: {count} shapes on {layer}")


if __name__ == "__main__":
    main()
