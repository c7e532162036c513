"""Checks the block's abstract against the pins that views_abstract.tcl lists from its database.

usage: check_views_lef.py ABSTRACT.lef PINS.tsv
"""
import re
import sys
from collections import Counter

LOW_LAYERS = {"M1", "M2", "M3", "M4"}
HIGH_LAYERS = ("M5", "M6", "M7", "M8", "M9")
SUPPLY_LAYERS = {"VDD": ("POWER", {"M8", "M9"}), "VSS": ("GROUND", {"M8", "M9"})}


def read_pins(path):
    with open(path) as handle:
        header = handle.readline().split()
        if len(header) != 9 or header[:2] != ["#", "die"] or header[4] != "keepout":
            raise ValueError(f"{path}: header is not '# die W H keepout X1 Y1 X2 Y2'")
        die = (float(header[2]), float(header[3]))
        keepout = tuple(float(value) for value in header[5:9])
        pins = {}
        for number, line in enumerate(handle, 2):
            fields = line.split()
            if len(fields) != 5:
                raise ValueError(f"{path}:{number}: expected five fields, got '{line.strip()}'")
            pins.setdefault(fields[0], set()).add(fields[1])
    return die, keepout, pins


def read_lef(path):
    size = None
    pins = {}
    obstructions = {}
    pin = None
    in_obs = False
    layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"use": None, "rects": []}
                pins[words[1]] = pin
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "END" and pin is not None and len(words) == 2 and words[1] in pins:
                pin = None
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                match = re.fullmatch(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line.strip())
                if not match:
                    raise ValueError(f"{path}:{number}: unparsed rectangle '{line.strip()}'")
                rect = tuple(float(value) for value in match.groups())
                if in_obs:
                    obstructions.setdefault(layer, []).append(rect)
                elif pin is not None:
                    pin["rects"].append((layer, rect))
                else:
                    raise ValueError(f"{path}:{number}: rectangle outside a pin or the obstructions")
            elif words[0] == "END" and in_obs and len(words) == 1:
                in_obs = False
    if size is None:
        raise ValueError(f"{path}: no SIZE")
    return size, pins, obstructions


def edge_of(rect, die):
    x = (rect[0] + rect[2]) / 2
    y = (rect[1] + rect[3]) / 2
    distances = {"west": x, "east": die[0] - x, "south": y, "north": die[1] - y}
    return min(distances, key=distances.get)


def overlaps(rect, area):
    return rect[0] < area[2] and rect[2] > area[0] and rect[1] < area[3] and rect[3] > area[1]


def covers(rects, area):
    return any(r[0] <= area[0] and r[1] <= area[1] and r[2] >= area[2] and r[3] >= area[3] for r in rects)


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    try:
        die, keepout, database_pins = read_pins(sys.argv[2])
        size, lef_pins, obstructions = read_lef(sys.argv[1])
    except (OSError, ValueError, IndexError) as error:
        print(f"abstract check: FAIL, {error}")
        return 2

    failures = []
    if abs(size[0] - die[0]) > 0.001 or abs(size[1] - die[1]) > 0.001:
        failures.append(f"SIZE {size[0]} x {size[1]} against the database's {die[0]} x {die[1]}")

    # signal pins by edge
    lef_signals = {name: pin for name, pin in lef_pins.items() if name not in SUPPLY_LAYERS}
    for name in sorted(set(database_pins) - set(lef_signals)):
        failures.append(f"pin {name} of the database is missing")
    for name in sorted(set(lef_signals) - set(database_pins)):
        failures.append(f"pin {name} is not in the database")
    database_edges = Counter()
    lef_edges = Counter()
    for name in sorted(set(database_pins) & set(lef_signals)):
        edges = {edge_of(rect, size) for layer, rect in lef_signals[name]["rects"]}
        if not edges:
            failures.append(f"pin {name} has no shape")
        elif edges != database_pins[name]:
            failures.append(f"pin {name} on the {', '.join(sorted(edges))} edge, in the database on the "
                            f"{', '.join(sorted(database_pins[name]))}")
        for layer, rect in lef_signals[name]["rects"]:
            if overlaps(rect, keepout):
                failures.append(f"pin {name} lies in the keep-out")
        database_edges.update(database_pins[name])
        lef_edges.update(edges)

    # keep-out free below M5, obstructed from M5 up
    for layer, rects in sorted(obstructions.items()):
        if layer in LOW_LAYERS or not re.fullmatch(r"M\d+|V\d+|Pad", layer):
            for rect in rects:
                if overlaps(rect, keepout):
                    failures.append(f"{layer} obstruction {rect} reaches into the keep-out")
    for layer in sorted(LOW_LAYERS):
        if layer not in obstructions:
            failures.append(f"no {layer} obstruction over the block")
    for layer in HIGH_LAYERS:
        if not covers(obstructions.get(layer, []), keepout):
            failures.append(f"{layer} is not obstructed over the keep-out")

    # supply pins
    for name, (use, layers) in SUPPLY_LAYERS.items():
        pin = lef_pins.get(name)
        if pin is None:
            failures.append(f"no supply pin {name}")
            continue
        if pin["use"] != use:
            failures.append(f"{name} has USE {pin['use']}, not {use}")
        missing = layers - {layer for layer, rect in pin["rects"]}
        if missing:
            failures.append(f"{name} has no shape on {', '.join(sorted(missing))}")

    print(f"{'edge':<6} {'database':>9} {'abstract':>9}")
    for edge in ("west", "north", "east", "south"):
        print(f"{edge:<6} {database_edges[edge]:>9} {lef_edges[edge]:>9}")
    for failure in failures:
        print(f"abstract check: {failure}")
    if failures:
        print(f"abstract check: FAIL, {len(failures)} findings in {sys.argv[1]}")
        return 1
    print(f"abstract check: PASS, {sum(lef_edges.values())} signal pins on their edges, keep-out free "
          f"below M5, VDD and VSS on M8 and M9")
    return 0


if __name__ == "__main__":
    sys.exit(main())
