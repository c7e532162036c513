"""Reports power and static IR drop of the final database from its sign-off run.

usage: views_power.py SIGNOFF_DIR
"""
import json
import re
import sys

# the specification's static IR-drop limit, 3% of the SS supply, on each rail
SUPPLY_V = 0.63
LIMIT_PCT = 3.0


def ir_report(path):
    with open(path) as handle:
        text = handle.read()
    fields = dict(re.findall(r"^(Net|Corner|Supply voltage|Worstcase IR drop|Average IR drop|Percentage drop)\s*:\s*(.+?)\s*$",
                             text, re.M))
    if "Worstcase IR drop" not in fields:
        raise ValueError(f"{path}: no IR report")
    return fields


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        return 2
    folder = sys.argv[1]
    try:
        with open(f"{folder}/report.json") as handle:
            report = json.load(handle)
        figures = report["figures"]
        checks = report["checks"]
        rails = {rail: ir_report(f"{folder}/ir/{rail}.log") for rail in ("VDD", "VSS")}
        power = checks["power"]
        ir = checks["ir"]
    except (OSError, ValueError, KeyError) as error:
        print(f"power and IR: FAIL, {error}")
        return 1

    print(f"sign-off run {report.get('name')}, verdict {report.get('verdict')}")
    print()
    print(f"power check: {power['status']}")
    for item in power["items"]:
        print(f"  {item['name']}: {item['text']}")
    for note in power.get("notes", []):
        print(f"  note: {note}")
    print(f"{'power (mW)':<24} {'':>9}")
    for name in ("power", "internal_power", "switching_power", "leakage_power", "clock_power",
                 "sequential_power", "combinational_power", "macro_power"):
        print(f"  {name.replace('_', ' '):<22} {figures[name + '_mw']:9.2f}")
    print(f"  workload energy (nJ)   {figures['workload_energy_nj']:9.1f} over {figures['workload_ns']:.0f} ns")
    print()
    print(f"IR check: {ir['status']}")
    for item in ir["items"]:
        print(f"  {item['name']}: {item['text']}")
    for note in ir.get("notes", []):
        print(f"  note: {note}")
    limit_mv = SUPPLY_V * LIMIT_PCT * 10
    print(f"{'rail':<6} {'worst (mV)':>10} {'average (mV)':>13} {'sign-off':>9} {'of 0.63 V':>10} {'left to the chip (mV)':>22}")
    for rail, fields in rails.items():
        worst = float(fields["Worstcase IR drop"].split()[0]) * 1000
        average = float(fields["Average IR drop"].split()[0]) * 1000
        print(f"{rail:<6} {worst:10.1f} {average:13.1f} {fields['Percentage drop']:>9} {worst / SUPPLY_V / 10:9.2f}% "
              f"{limit_mv - worst:22.1f}")
    print(f"power and IR: the limit is {LIMIT_PCT:g}% of {SUPPLY_V} V ({limit_mv:.1f} mV) a rail, with the block fed "
          f"over its own supply pins;\n"
          f"the sign-off's percentage is of the supply its run used")
    return 0


if __name__ == "__main__":
    sys.exit(main())
