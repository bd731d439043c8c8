#!/usr/bin/env python3
# ==========================================================================
# power_table.py: power by group, unit and register group
# ==========================================================================

"""Tables the power of a sign-off run from its instance table, its workload
activity, its layout netlist and the register split of power_split.tcl.
Exits 1 when an input is missing, empty or cannot be parsed, or when the
groups do not add up to the run's total within 0.1%."""

import argparse
import collections
import csv
import re
import sys

OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "A_DOUT"}
GATE = re.compile(r"^sg13g2_s?lgcp_")
REGISTER = re.compile(r"^sg13g2_(s?df|dll)")
BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate)")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna|tie)")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^)]*?)\s*\)")
HOLD_LIMIT = 0.05


def fail(message):
    print(f"POWER TABLE FAIL: {message}")
    sys.exit(1)


def clean(name):
    return name.replace("\\", "").strip()


def read_tsv(path, columns):
    try:
        with open(path) as file:
            rows = list(csv.DictReader(file, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows or any(column not in rows[0] for column in columns):
        fail(f"{path} has no rows or lacks the columns {columns}")
    return rows


def read_activity(path):
    activity = {}
    with open(path) as file:
        for line in file:
            match = ACTIVITY.match(line.rstrip("\n"))
            if match:
                activity[clean(match.group(1))] = float(match.group(2))
            elif line.startswith("set \"::so::activity"):
                fail(f"unparsed activity line: {line[:80]}")
    for clock in ("clk", "hclk"):
        if not activity.get(clock):
            fail(f"no activity of {clock} in {path}")
    return activity


def read_netlist(path):
    text = open(path).read()
    drivers = {}
    inputs = {}
    cells = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.group(1), clean(match.group(2)), match.group(3)
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        cells[name] = cell
        for pin, net in PIN.findall(body):
            net = clean(net)
            if pin in OUTPUTS:
                drivers[net] = (name, pin)
            else:
                inputs[(name, pin)] = net
    if not cells:
        fail(f"no instances parsed from {path}")
    return cells, drivers, inputs


def trace_clock(name, pin, cells, drivers, inputs, tree):
    """Follows a clock pin back through buffers and gates to a port."""
    gated = False
    net = inputs.get((name, pin))
    for _ in range(64):
        if net in ("clk", "hclk"):
            return net, gated
        driver = drivers.get(net)
        if driver is None:
            return None, gated
        inst, _pin = driver
        cell = cells[inst]
        if GATE.match(cell):
            gated = True
            net = inputs.get((inst, "CLK"))
        elif BUFFER.match(cell):
            tree.add(inst)
            net = inputs.get((inst, "A"))
        else:
            return None, gated
    return None, gated


def register_group(name):
    name = re.sub(r"\$_.*$", "", name)
    name = re.sub(r"(\[\d+\])+$", "", name)
    name = re.sub(r"_\d+$", "", name) if name.startswith("spare_") else name
    return re.sub(r"\[\d+\]", "[*]", name)


def unit_of(name, category):
    if category == "clock tree":
        return "clock tree"
    if name.startswith("spare_"):
        return "spare cells"
    if "." not in name:
        return "top-level buffers"
    return name.split(".")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True)
    parser.add_argument("--split", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--groups", type=int, default=40)
    args = parser.parse_args()

    rows = read_tsv(args.instances, ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"])
    split = {row["instance"]: row for row in read_tsv(args.split, ["instance", "workload_w", "clock_pin_w"])}
    activity = read_activity(args.activity)
    cells, drivers, inputs = read_netlist(args.netlist)
    rates = {clock: activity[clock] / 2 for clock in ("clk", "hclk")}

    # Registers and their clocks
    tree = set()
    clocks = {}
    for name, cell in cells.items():
        if REGISTER.match(cell):
            clocks[name] = trace_clock(name, "CLK", cells, drivers, inputs, tree)
        elif GATE.match(cell):
            trace_clock(name, "CLK", cells, drivers, inputs, tree)
        elif cell.startswith("RM_"):
            trace_clock(name, "A_CLK", cells, drivers, inputs, tree)
    untraced = [name for name, (root, _gated) in clocks.items() if root is None]
    if untraced:
        fail(f"{len(untraced)} registers without a traced clock, first {untraced[0]}")

    groups = collections.Counter()
    units = collections.defaultdict(collections.Counter)
    registers = collections.defaultdict(lambda: {"flops": 0, "power": 0.0, "clock_pin": 0.0, "rate": 0.0,
                                                 "bit_max": 0.0, "bit_sum": 0.0, "clocks": set(), "gated": set()})
    total = 0.0
    for row in rows:
        name, cell = row["instance"], row["cell"]
        internal, switching = float(row["internal_w"]), float(row["switching_w"])
        leakage, power = float(row["leakage_w"]), float(row["total_w"])
        total += power
        groups["leakage"] += leakage
        dynamic = internal + switching
        if cell.startswith("RM_"):
            category = "SRAMs"
        elif GATE.match(cell):
            category = "clock gates"
        elif name in tree:
            category = "clock tree buffers and wires"
        elif REGISTER.match(cell):
            if name not in split:
                fail(f"register {name} is not in {args.split}")
            clock_pin = float(split[name]["clock_pin_w"]) - leakage
            groups["register clock pins"] += clock_pin
            groups["register internal and data"] += dynamic - clock_pin
            unit = unit_of(name, "register")
            units[unit]["register clock pins"] += clock_pin
            units[unit]["register internal and data"] += dynamic - clock_pin
            units[unit]["leakage"] += leakage
            root, gated = clocks[name]
            entry = registers[register_group(name)]
            changes = activity.get(f"{name}.Q", 0.0) / 2 / rates[root]
            entry["flops"] += 1
            entry["power"] += power
            entry["clock_pin"] += clock_pin
            entry["rate"] += activity.get(f"{name}.CLK", 0.0) / 2
            entry["bit_max"] = max(entry["bit_max"], changes)
            entry["bit_sum"] += changes
            entry["clocks"].add(root)
            entry["gated"].add(gated)
            continue
        elif PHYSICAL.match(cell):
            category = "physical cells"
        else:
            category = "combinational"
        groups[category] += dynamic
        unit = unit_of(name, "clock tree" if category == "clock tree buffers and wires" else category)
        units[unit][category] += dynamic
        units[unit]["leakage"] += leakage

    accounted = sum(groups.values())
    if abs(accounted - total) > 1e-3 * total:
        fail(f"groups add up to {accounted * 1e3:.3f} mW, the run to {total * 1e3:.3f} mW")

    order = ["clock tree buffers and wires", "clock gates", "register clock pins",
             "register internal and data", "combinational", "SRAMs", "leakage"]
    if groups["physical cells"] > 1e-9:
        order.insert(6, "physical cells")

    def mw(value):
        return f"{value * 1e3:.3f}"

    print(f"{args.title}\n")
    print(f"Total {mw(total)} mW, clk {rates['clk'] / 1e6:.2f} MHz, hclk {rates['hclk'] / 1e6:.2f} MHz\n")
    print("By group\n")
    print(f"{'group':32s} {'mW':>8s} {'share':>6s}")
    for group in order:
        print(f"{group:32s} {mw(groups[group]):>8s} {100 * groups[group] / total:5.1f}%")
    print(f"{'clock tree buffers, count':32s} {len(tree):8d}")

    print("\nBy unit (mW)\n")
    columns = ["clock tree buffers and wires", "clock gates", "register clock pins",
               "register internal and data", "combinational", "SRAMs", "leakage"]
    heads = ["tree", "gates", "reg clk", "reg data", "comb", "SRAMs", "leak", "total"]
    print(f"{'unit':20s} " + " ".join(f"{head:>8s}" for head in heads))
    for unit in sorted(units, key=lambda key: -sum(units[key].values())):
        values = [units[unit][column] for column in columns]
        print(f"{unit:20s} " + " ".join(f"{mw(value):>8s}" for value in values) + f" {mw(sum(values)):>8s}")

    print("\nRegister groups, by power\n")
    print("Changes: fraction of the clock's cycles in which a bit of the group takes a new value, the")
    print("busiest bit's (a lower bound for the group) and the sum over bits, capped at 1 (an upper bound).")
    print("Holding: the flops are clocked at the full rate and no bit changes in 5% of cycles.\n")
    print(f"{'register group':48s} {'flops':>5s} {'clock':>5s} {'gated':>5s} {'MHz':>7s} "
          f"{'mW':>7s} {'clk mW':>7s} {'max':>6s} {'sum':>6s} {'holding':>7s}")
    holding = collections.Counter()
    holding_power = collections.Counter()
    listed = sorted(registers.items(), key=lambda item: -item[1]["power"])
    for index, (group, entry) in enumerate(listed):
        root = "/".join(sorted(entry["clocks"]))
        gated = "/".join("yes" if value else "no" for value in sorted(entry["gated"]))
        rate = entry["rate"] / entry["flops"]
        full = rate > 0.95 * rates[sorted(entry["clocks"])[0]]
        hold = full and entry["bit_max"] < HOLD_LIMIT
        if hold:
            holding[root] += entry["flops"]
            holding_power[root] += entry["power"]
        if index < args.groups or hold:
            print(f"{group:48s} {entry['flops']:5d} {root:>5s} {gated:>5s} {rate / 1e6:7.2f} "
                  f"{mw(entry['power']):>7s} {mw(entry['clock_pin']):>7s} {entry['bit_max']:6.4f} "
                  f"{min(entry['bit_sum'], 1.0):6.4f} {'yes' if hold else '':>7s}")
    print(f"\n{len(registers)} register groups, {sum(entry['flops'] for entry in registers.values())} flops")
    for root in sorted(holding):
        print(f"Holding on {root}: {holding[root]} flops, {mw(holding_power[root])} mW")
    print("POWER TABLE DONE")


if __name__ == "__main__":
    main()
