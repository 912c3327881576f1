#!/usr/bin/env python3
"""Power tables of a signed-off layout: sign-off's power/instances.tsv and activity/activity.tcl,
with the clock cells and gated registers that scripts/power_groups.tcl found in its database."""
import collections
import csv
import re
import sys


def plain(name):
    return name.replace("\\", "").replace("/", ".")


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as source:
        for line in source:
            match = pattern.match(line.strip())
            # The file ends with the loop that applies the values.
            if not match and (line.startswith(("foreach ", " ", "}")) or not line.strip()):
                continue
            if not match:
                sys.exit(f"power table: unparsed activity line: {line.strip()[:80]}")
            activity[plain(match.group(1))] = (float(match.group(2)), float(match.group(3)))
    return activity


def group_name(instance):
    name = re.sub(r"\$.*", "", instance)
    name = re.sub(r"_reg\b.*", "", name)
    name = re.sub(r"\[\d+\]", "[]", name)
    return name


def unit_name(instance):
    return re.split(r"[./]", instance)[0] if not instance.startswith("_") else "(top logic)"


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: power_table.py instances.tsv groups.tsv activity.tcl frequency_hz")
    instances, groups_file, activity_file, frequency = sys.argv[1:5]
    frequency = float(frequency)
    activity = read_activity(activity_file)
    kinds = {}
    gates = {}
    with open(groups_file) as source:
        for row in csv.DictReader(source, delimiter="\t"):
            kinds[plain(row["instance"])] = (row["clock"], row["kind"])
            gates[plain(row["instance"])] = plain(row["gate"])
    rows = []
    with open(instances) as source:
        for row in csv.DictReader(source, delimiter="\t"):
            row["instance"] = plain(row["instance"])
            row["total"] = float(row["total_w"]) * 1e3
            rows.append(row)
    missing = [kind for kind in kinds if kind not in {row["instance"] for row in rows}]
    if missing:
        sys.exit(f"power table: {len(missing)} clock cells or registers not in the power table, first {missing[0]}")
    total = sum(row["total"] for row in rows)

    # CATEGORIES
    category = collections.defaultdict(lambda: [0, 0.0])
    for row in rows:
        clock, kind = kinds.get(row["instance"], ("", ""))
        if kind == "register":
            key = f"registers, {clock}, " + ("behind a clock gate" if gates[row["instance"]] else "free")
        elif kind == "sram":
            key = "SRAM " + row["cell"].split("_")[3]
        elif kind:
            key = f"clock {kind}, {clock}"
        elif row["cell"].startswith("sg13g2_fill") or row["cell"].startswith("sg13g2_decap"):
            key = "fill"
        else:
            key = "logic"
        category[key][0] += 1
        category[key][1] += row["total"]
    print(f"TOTAL {total:.3f} mW over {len(rows)} instances")
    print(f"{'category':44s} {'cells':>7s} {'mW':>8s} {'share':>6s}")
    for key, (count, power) in sorted(category.items(), key=lambda item: -item[1][1]):
        print(f"{key:44s} {count:7d} {power:8.3f} {100 * power / total:5.1f}%")

    # CLOCK CELLS BY KIND AND SIZE
    print()
    print(f"{'clock cell kind and master':44s} {'cells':>7s} {'mW':>8s}")
    by_master = collections.defaultdict(lambda: [0, 0.0])
    for row in rows:
        clock, kind = kinds.get(row["instance"], ("", ""))
        if kind and kind not in ("register", "sram"):
            key = f"{clock} {kind} {row['cell']}"
            by_master[key][0] += 1
            by_master[key][1] += row["total"]
    for key, (count, power) in sorted(by_master.items(), key=lambda item: -item[1][1]):
        print(f"{key:44s} {count:7d} {power:8.3f}")

    # UNITS
    print()
    print(f"{'unit':28s} {'registers':>9s} {'gated':>6s} {'reg mW':>8s} {'logic':>7s} {'logic mW':>9s}")
    units = collections.defaultdict(lambda: [0, 0, 0.0, 0, 0.0])
    for row in rows:
        clock, kind = kinds.get(row["instance"], ("", ""))
        if kind in ("register",):
            unit = units[unit_name(row["instance"])]
            unit[0] += 1
            unit[1] += 1 if gates[row["instance"]] else 0
            unit[2] += row["total"]
        elif not kind and not row["cell"].startswith(("sg13g2_fill", "sg13g2_decap")):
            unit = units[unit_name(row["instance"])]
            unit[3] += 1
            unit[4] += row["total"]
    for key, (registers, gated, register_power, logic, logic_power) in sorted(units.items(), key=lambda item: -item[1][2] - item[1][4]):
        if register_power + logic_power >= 0.05:
            print(f"{key:28s} {registers:9d} {gated:6d} {register_power:8.3f} {logic:7d} {logic_power:9.3f}")

    # REGISTER GROUPS
    # The duty of a gated group is its gate's enable; a free group's change rate is the mean
    # toggle rate of its outputs per clock cycle.
    print()
    print(f"{'register group':52s} {'regs':>5s} {'gated':>5s} {'mW':>7s} {'enable':>7s} {'change':>7s}")
    register_groups = collections.defaultdict(lambda: [0, 0, 0.0, set(), []])
    for row in rows:
        clock, kind = kinds.get(row["instance"], ("", ""))
        if kind != "register":
            continue
        group = register_groups[group_name(row["instance"])]
        group[0] += 1
        group[2] += row["total"]
        gate = gates[row["instance"]]
        if gate:
            group[1] += 1
            group[3].add(gate)
        output = activity.get(row["instance"] + ".Q")
        if output is not None:
            group[4].append(output[0] / frequency)
    for key, (count, gated, power, group_gates, changes) in sorted(register_groups.items(), key=lambda item: -item[1][2]):
        if count < 8 and power < 0.05:
            continue
        duties = [activity[gate + ".GATE"][1] for gate in group_gates if gate + ".GATE" in activity]
        enable = f"{sum(duties) / len(duties):7.4f}" if duties else "      -"
        change = f"{sum(changes) / len(changes):7.4f}" if changes else "      -"
        print(f"{key[:52]:52s} {count:5d} {gated:5d} {power:7.3f} {enable} {change}")

    # SRAMS
    print()
    print(f"{'SRAM':52s} {'mW':>7s} {'access':>7s} {'write':>7s}")
    for row in rows:
        if kinds.get(row["instance"], ("", ""))[1] != "sram":
            continue
        enable = activity.get(row["instance"] + ".A_MEN")
        write = activity.get(row["instance"] + ".A_WEN")
        if enable is None or write is None:
            sys.exit(f"power table: no activity at the enables of {row['instance']}")
        print(f"{row['instance'][:52]:52s} {row['total']:7.3f} {enable[1]:7.4f} {write[1]:7.4f}")


if __name__ == "__main__":
    main()
