"""Writes the early timing model: the late one with each clock-to-output arc at the earliest arrival.

usage: views_early.py LATE.lib ARRIVALS.tsv EARLY.lib
"""
import re
import sys


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        return 2
    late, arrivals, early = sys.argv[1:]
    shifts = {}
    try:
        with open(arrivals) as handle:
            for number, line in enumerate(handle, 1):
                port, edge, earliest, latest = line.rstrip("\n").split("\t")
                shifts[(port, edge)] = float(earliest) - float(latest)
        with open(late) as handle:
            lines = handle.read().split("\n")
    except (OSError, ValueError) as error:
        print(f"early model: FAIL, {error}")
        return 1

    pin = None
    clocked = False
    table = None
    moved = 0
    missing = set()
    output = []
    for line in lines:
        text = line.strip()
        match = re.match(r'pin\("(.+)"\) \{$', text)
        if match:
            pin = match.group(1)
        elif re.match(r"library\s*\(", text):
            line = re.sub(r'library\s*\(\s*"?([^")\s]+)"?\s*\)', lambda found: f"library ({found.group(1)}_early)", line)
        elif text == "timing() {":
            clocked = False
        elif text == "timing_type : rising_edge;":
            clocked = True
        elif re.match(r"cell_(rise|fall)\(", text):
            table = text[5:9]
        elif text == "}":
            table = None
        elif clocked and table and text.startswith("values("):
            key = (pin, table)
            if key not in shifts:
                missing.add(key)
            else:
                values = [float(value) + shifts[key] for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", text[7:])]
                indent = line[: len(line) - len(line.lstrip())]
                line = indent + 'values("' + ",".join(f"{value:.5f}" for value in values) + '");'
                moved += 1
        output.append(line)

    if missing:
        for pin, edge in sorted(missing):
            print(f"early model: no earliest arrival for {pin} ({edge})")
        print(f"early model: FAIL, {len(missing)} clock-to-output arcs without an earliest arrival")
        return 1
    if not moved:
        print("early model: FAIL, no clock-to-output arc found")
        return 1
    with open(early, "w") as handle:
        handle.write("\n".join(output))
    worst = min(shifts.values())
    print(f"early model: {moved} clock-to-output tables moved, the most by {worst:.1f} ps, into {early}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
