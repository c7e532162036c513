"""Compares a timing model's port timing with the routed block's own, from views_ports.tcl."""
import argparse
import sys

# The block's budgets count from a reference register's clock arrival (at_mean_arrival), the
# model's from its clock pin, so the model's slack is moved by that arrival, with this sign, before
# the two are compared. Port-to-port paths have the reference at both ends and are not moved.
SHIFT = {("input", "setup"): -1, ("input", "hold"): 1, ("output", "setup"): 1, ("output", "hold"): -1}


def read(path, side):
    references = {}
    ports = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "reference" and len(fields) == 5:
                    references[fields[1]] = {"pin": fields[2], "setup": float(fields[3]), "hold": float(fields[4])}
                elif fields[0] == "port" and len(fields) == 8:
                    name, direction, check, kind, slack, clock, other = fields[1:]
                    ports[(name, direction, check, kind)] = (float(slack), clock, other)
                else:
                    raise ValueError
            except ValueError:
                raise ValueError(f"{path}:{number}: unparsed line '{line.strip()}'")
    if not ports:
        raise ValueError(f"{path}: no port timing from the {side}")
    return references, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tolerance", type=float, default=3.0, help="largest difference in ps")
    parser.add_argument("--unjudged", default="", help="ports listed but not judged, separated by spaces")
    parser.add_argument("block")
    parser.add_argument("model")
    arguments = parser.parse_args()
    try:
        references, block = read(arguments.block, "block")
        _, model = read(arguments.model, "model")
    except (OSError, ValueError) as error:
        print(f"views compare: FAIL, {error}")
        return 2
    for clock in sorted({value[1] for value in block.values()} - set(references)):
        print(f"views compare: FAIL, no reference register for clock {clock} in {arguments.block}")
        return 2

    print(f"model {arguments.model} against block {arguments.block}, tolerance {arguments.tolerance:g} ps")
    for clock, reference in sorted(references.items()):
        print(f"reference register of {clock}: {reference['pin']}, clock arrival {reference['setup']:.1f} ps "
              f"late, {reference['hold']:.1f} ps early")
    print(f"{'port':<18} {'dir':<6} {'check':<5} {'kind':<8} {'block':>9} {'model':>9} {'diff':>7}")

    unjudged = set(arguments.unjudged.split())
    failures = []
    worst = {}
    for key in sorted(set(block) | set(model)):
        name, direction, check, kind = key
        if name in unjudged:
            continue
        if key not in model or key not in block:
            side = "model" if key not in model else "block"
            failures.append(f"{name} {check} ({kind}) is not timed in the {side}")
            continue
        slack, clock, _ = block[key]
        shift = SHIFT[(direction, check)] * references[clock][check] if kind == "register" else 0.0
        moved = model[key][0] + shift
        difference = moved - slack
        group = (direction, check)
        if group not in worst or abs(difference) > abs(worst[group][0]):
            worst[group] = (difference, name)
        flag = ""
        if abs(difference) > arguments.tolerance:
            failures.append(f"{name} {check} ({kind}): model {moved:.1f} ps against block {slack:.1f} ps")
            flag = " over"
        print(f"{name:<18} {direction:<6} {check:<5} {kind:<8} {slack:9.1f} {moved:9.1f} {difference:7.1f}{flag}")

    for key in sorted(key for key in set(block) | set(model) if key[0] in unjudged):
        name, direction, check, kind = key
        slack = block.get(key, (float("nan"),))[0]
        moved = model.get(key, (float("nan"),))[0]
        if kind == "register" and key in block:
            moved += SHIFT[(direction, check)] * references[block[key][1]][check]
        print(f"{name:<18} {direction:<6} {check:<5} {kind:<8} {slack:9.1f} {moved:9.1f} {moved - slack:7.1f} not judged")

    print()
    for (direction, check), (difference, name) in sorted(worst.items()):
        print(f"worst {direction} {check}: {difference:+.1f} ps at {name}")
    for failure in failures:
        print(f"views compare: {failure}")
    if failures:
        print(f"views compare: FAIL, {len(failures)} port checks differ by more than {arguments.tolerance:g} ps")
        return 1
    judged = sum(1 for key in block if key[0] not in unjudged)
    print(f"views compare: PASS, {judged} port checks within {arguments.tolerance:g} ps, "
          f"{len(block) - judged} of {' '.join(sorted(unjudged))} not judged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
