#!/usr/bin/env python3
# ==========================================================================
# eco_patch.py: fan-in cones of new and changed registers as a patch list
# ==========================================================================

import argparse
import collections
import re
import sys

SCAN_TWIN = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
             "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1", "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2"}
FANOUT_LIMIT = 8


def fail(message):
    print(f"ECO PATCH FAIL: {message}")
    sys.exit(1)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def base_name(register):
    return register.split("$", 1)[0]


def pattern_regex(pattern):
    return re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")


def quoted(word):
    return "{" + word + "}"


# ==========================================================================
# Liberty
# ==========================================================================

def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            body = group_body(text, match.end())
            kind = "logic"
            if re.search(r"\bclock_gating_integrated_cell\b", body):
                kind = "gate"
            elif re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body):
                kind = "register"
            elif re.search(r"\bis_macro_cell\s*:\s*true|\bmemory\s*\(", body):
                kind = "macro"
            directions = {}
            for pin in re.finditer(r'\b(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
                pin_body = group_body(body, pin.end())
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                if direction:
                    directions.setdefault(pin.group(2), direction.group(1))
            functions = re.findall(r'\bfunction\s*:\s*"([^"]*)"', body)
            if kind == "logic" and functions and all(f.strip() in ("0", "1") for f in functions):
                kind = "tie"
            cells[match.group(1)] = (kind, directions)
    return cells


def group_body(text, start):
    depth = 1
    position = start
    while depth and position < len(text):
        brace = text.find("{", position)
        close = text.find("}", position)
        if close < 0:
            break
        if 0 <= brace < close:
            depth += 1
            position = brace + 1
        else:
            depth -= 1
            position = close + 1
    return text[start:position - 1]


# ==========================================================================
# Netlist
# ==========================================================================

NAME = r"\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?"


class Netlist:
    def __init__(self, path, cells):
        with open(path) as stream:
            text = re.sub(r"/\*.*?\*/", "", stream.read(), flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = re.search(r"\bmodule\s+\w+\s*\(.*?\);(.*)\bendmodule", text, re.S)
        if not body:
            fail(f"no module in {path}")
        self.ports = {}
        self.insts = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for statement in statements(body.group(1)):
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output", "inout"):
                self.declare_ports(words[0], words[1])
            elif words[0] in ("wire", "assign", "supply0", "supply1"):
                continue
            else:
                self.add_inst(statement, cells, path)

    def declare_ports(self, direction, rest):
        width = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", rest, re.S)
        names = width.group(3) if width else rest
        for name in names.split(","):
            name = plain(name)
            if width:
                high, low = int(width.group(1)), int(width.group(2))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction
            if direction == "input":
                for bit_name in self.port_bits(name, width):
                    self.drivers[bit_name] = ("port", bit_name)

    @staticmethod
    def port_bits(name, width):
        if not width:
            return [name]
        high, low = int(width.group(1)), int(width.group(2))
        return [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]

    def add_inst(self, statement, cells, path):
        match = re.match(r"\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            fail(f"unparsed statement in {path}: {statement[:80]}")
        master, name, connections = match.group(1), plain(match.group(2)), match.group(3)
        if master not in cells:
            fail(f"{path}: cell {master} of {name} is in no Liberty file")
        kind, directions = cells[master]
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(((?:[^()]|\\\S+\s)*)\)", connections):
            value = value.strip()
            if not value:
                continue
            if value.startswith("{"):
                nets = [plain(n) for n in re.findall(NAME, value[1:-1])]
                for index, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - index}]"] = net
            else:
                pins[pin] = plain(value)
        self.insts[name] = (master, kind, pins)
        for pin, net in pins.items():
            direction = directions.get(pin, directions.get(pin.split("[")[0]))
            if direction is None:
                fail(f"{path}: pin {pin} of {master} has no direction")
            if direction == "output":
                self.drivers[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))


def statements(body):
    statement = []
    for part in re.split(r"(\\\S+\s|;)", body):
        if part == ";":
            yield "".join(statement)
            statement = []
        elif part:
            statement.append(part)


# ==========================================================================
# Cones
# ==========================================================================

class Patch:
    def __init__(self, new, old, changed, lines):
        self.new = new
        self.old = old
        self.changed = changed
        self.lines = lines
        self.copies = {}
        self.nets = {}
        self.counter = collections.Counter()
        self.masters = collections.Counter()
        self.boundaries = collections.Counter()
        self.net_count = 0
        self.reset_nets = {}

    def reuse_resets(self, excluded):
        """Reset roots of the new netlist that registers of the old one share."""
        for name, (master, kind, pins) in sorted(self.new.insts.items()):
            if kind == "register" and name in self.old.insts and name not in excluded and "RESET_B" in pins:
                self.reset_nets.setdefault(self.reset_root(pins["RESET_B"]), []).append(name)

    def new_net(self, source):
        if source not in self.nets:
            self.net_count += 1
            self.nets[source] = f"eco_net_{self.net_count}"
        return self.nets[source]

    def cell_name(self, source):
        unit = source.split(".", 1)[0] if "." in source else "top"
        unit = unit[2:] if unit.startswith("u_") else unit
        self.counter[unit] += 1
        return f"eco_{unit}_{self.counter[unit]}"

    def source_of(self, net, pin_owner):
        """Reference of the net that feeds a pin of the patch."""
        driver = self.new.drivers.get(net)
        if driver is None:
            fail(f"net {net} has no driver in the 1.1 netlist")

        # A reset is taken from a register of the same unit where one has
        # it, so the patch joins the layout's reset tree near by.
        if self.reset_nets:
            registers = self.reset_nets.get(self.reset_root(net))
            if registers:
                unit = pin_owner.split(".", 1)[0]
                local = [register for register in registers if register.split(".", 1)[0] == unit]
                self.boundaries["reset"] += 1
                return ["register", (local or registers)[0], "RESET_B"]

        inst, pin = driver
        if inst == "port":
            self.boundaries["port"] += 1
            return ["port", pin]
        master, kind, _ = self.new.insts[inst]
        if kind == "register":
            if inst in self.old.insts:
                self.boundaries["register"] += 1
                return ["register", inst, pin]
            self.boundaries["new register"] += 1
            return ["new", self.new_net(net)]
        if kind == "macro":
            if inst not in self.old.insts:
                fail(f"macro {inst} is not in the 1.0 netlist")
            self.boundaries["macro"] += 1
            return ["macro", inst, pin]
        if kind == "gate":
            fail(f"the cone of {pin_owner} reaches the clock gate {inst}")
        if kind == "tie":
            # Each tie pin gets a tie of its own, placed beside it.
            name = self.cell_name(inst)
            self.lines.append(["cell", name, master, inst])
            self.masters[master] += 1
            output = self.new_net((inst, pin_owner))
            self.lines.append(["pin", name, pin, "new", output])
            self.boundaries["tie"] += 1
            return ["new", output]
        self.copy(inst)
        return ["new", self.new_net(net)]

    def copy(self, inst):
        if inst in self.copies:
            return
        master, kind, pins = self.new.insts[inst]
        name = self.cell_name(inst)
        self.copies[inst] = name
        self.masters[master] += 1
        self.lines.append(["cell", name, master, inst])
        for pin, net in sorted(pins.items()):
            if (inst, pin) in self.new.loads.get(net, []):
                self.lines.append(["pin", name, pin] + self.source_of(net, f"{inst}/{pin}"))
            else:
                self.lines.append(["pin", name, pin, "new", self.new_net(net)])

    def reset_source(self, register, net):
        """An existing register on the same reset, after buffers."""
        root = self.reset_root(net)
        for name, (master, kind, pins) in sorted(self.new.insts.items()):
            if kind == "register" and name in self.old.insts and "RESET_B" in pins \
                    and self.reset_root(pins["RESET_B"]) == root:
                return name
        fail(f"no 1.0 register shares the reset of {register}")

    def reset_root(self, net):
        for _ in range(32):
            driver = self.new.drivers.get(net)
            if driver is None or driver[0] == "port":
                return net
            master, kind, pins = self.new.insts[driver[0]]
            if not master.startswith("sg13g2_buf_") or "A" not in pins:
                return net
            net = pins["A"]
        fail(f"reset net {net} runs through more than 32 buffers")

    def clock_root(self, register, net):
        driver = self.new.drivers.get(net)
        for _ in range(32):
            if driver is None:
                fail(f"clock net {net} of {register} has no driver")
            if driver[0] == "port":
                return ["port", driver[1]]
            master, kind, pins = self.new.insts[driver[0]]
            if kind == "gate":
                return ["gate", driver[0]]
            if not master.startswith(("sg13g2_buf_", "sg13g2_clkbuf_")):
                fail(f"clock of {register} comes from {master} {driver[0]}")
            driver = self.new.drivers.get(pins["A"])
        fail(f"clock of {register} runs through more than 32 buffers")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="synthesized netlist of the new release (1.1)")
    parser.add_argument("--old", required=True, help="final netlist of the layout that the ECO starts from (1.0)")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--changed", action="append", default=[],
                        help="1.0 register whose next state changes, by name without the $ suffix; * matches any text")
    parser.add_argument("--changed-reset", action="append", default=[],
                        help="1.0 register whose asynchronous reset changes, by name without the $ suffix; "
                             "* matches any text")
    parser.add_argument("--reuse-resets", action="store_true",
                        help="take a net that resets registers of the old netlist from one of them, "
                             "rather than copying the logic before it")
    parser.add_argument("--changed-gate", action="append", default=[],
                        help="clock gate whose enable changes, by instance name; * matches any text. The tree's "
                             "copies of the gate take the same enable")
    parser.add_argument("--release", default="1.1", help="release of the new netlist, for the messages")
    parser.add_argument("--spare", default="", help="name pattern of the layout's spare cells")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    new = Netlist(args.new, cells)
    old = Netlist(args.old, cells)

    new_registers = {name for name, inst in new.insts.items() if inst[1] == "register"}
    old_registers = {name for name, inst in old.insts.items() if inst[1] == "register"}
    # Spare flops are placed by the layout and have no part in the netlist.
    spare = pattern_regex(args.spare) if args.spare else None
    gone = sorted(name for name in old_registers - new_registers if not (spare and spare.match(name)))
    if gone:
        fail(f"{len(gone)} registers of 1.0 are not in 1.1, such as {gone[0]}")
    added = sorted(new_registers - old_registers)

    changed = []
    for pattern in args.changed:
        regex = pattern_regex(pattern)
        matched = sorted(name for name in old_registers if regex.match(base_name(name)))
        if not matched:
            fail(f"--changed {pattern} matches no 1.0 register")
        changed += matched
    changed = sorted(set(changed))

    changed_resets = []
    for pattern in args.changed_reset:
        regex = pattern_regex(pattern)
        matched = sorted(name for name in old_registers if regex.match(base_name(name)))
        if not matched:
            fail(f"--changed-reset {pattern} matches no 1.0 register")
        changed_resets += matched
    changed_resets = sorted(set(changed_resets))

    lines = []
    patch = Patch(new, old, changed, lines)
    if args.reuse_resets:
        patch.reuse_resets(set(changed_resets))

    # New flops are placed as the scan twin of their 1.1 type.
    for register in added:
        master, kind, pins = new.insts[register]
        if master not in SCAN_TWIN:
            fail(f"new register {register} is a {master}, which has no scan twin")
        lines.append(["flop", register, SCAN_TWIN[master], master])
        patch.masters[SCAN_TWIN[master]] += 1
        lines.append(["pin", register, "Q", "new", patch.new_net(pins["Q"])])
        lines.append(["clock", register] + patch.clock_root(register, pins["CLK"]))
        driver = new.drivers.get(pins["RESET_B"])
        if driver and driver[0] != "port" and new.insts[driver[0]][1] == "tie":
            lines.append(["pin", register, "RESET_B"] + patch.source_of(pins["RESET_B"], f"{register}/RESET_B"))
        else:
            lines.append(["reset", register, patch.reset_source(register, pins["RESET_B"])])

    for register in added:
        pins = new.insts[register][2]
        lines.append(["pin", register, "D"] + patch.source_of(pins["D"], f"{register}/D"))
    for register in changed:
        if register not in new.insts:
            fail(f"changed register {register} is not in the 1.1 netlist")
        pins = new.insts[register][2]
        lines.append(["rewire", register, "D"] + patch.source_of(pins["D"], f"{register}/D"))

    # A new flop that shares a changed reset refers to one of these
    # registers, and takes its net once the rewire is done.
    for register in changed_resets:
        if register not in new.insts or "RESET_B" not in new.insts[register][2]:
            fail(f"register {register} with a changed reset has no reset in the {args.release} netlist")
        pins = new.insts[register][2]
        lines.append(["rewire", register, "RESET_B"] + patch.source_of(pins["RESET_B"], f"{register}/RESET_B"))

    # A gate's enable cone is copied once, and the gate and each of its
    # copies in the layout take it.
    gates = 0
    for pattern in args.changed_gate:
        regex = pattern_regex(pattern)
        matched = sorted(name for name, inst in new.insts.items() if inst[1] == "gate" and regex.match(name))
        if not matched:
            fail(f"--changed-gate {pattern} matches no clock gate of the new netlist")
        for gate in matched:
            copies = sorted(name for name, inst in old.insts.items()
                            if inst[1] == "gate" and (name == gate or re.fullmatch(re.escape(gate) + r"_copy\d+", name)))
            if gate not in copies:
                fail(f"changed gate {gate} is not in the old netlist")
            source = patch.source_of(new.insts[gate][2]["GATE"], f"{gate}/GATE")
            for name in copies:
                lines.append(["rewire", name, "GATE"] + source)
            gates += 1

    loads = collections.Counter()
    for line in lines:
        if line[0] in ("pin", "rewire") and line[3] in ("register", "port", "macro"):
            loads[tuple(line[3:])] += 1

    with open(args.out, "w") as stream:
        stream.write(f"# Patch of release {args.release}, generated by scripts/eco_patch.py from {args.new} and {args.old}\n")
        for line in lines:
            stream.write(" ".join(quoted(word) for word in line) + "\n")

    print(f"ECO patch: {len(added)} new registers, {len(changed)} changed registers, "
          f"{len(changed_resets)} changed resets, {gates} changed clock gates")
    print(f"ECO patch: {sum(patch.masters.values())} new cells, {patch.net_count} new nets")
    for master, count in sorted(patch.masters.items()):
        print(f"ECO patch: {count:5d} {master}")
    for kind, count in sorted(patch.boundaries.items()):
        print(f"ECO patch: {count:5d} pins on a boundary of kind {kind}")
    print(f"ECO patch: {len(loads)} existing nets feed the patch, the most {max(loads.values(), default=0)} pins")
    print(f"ECO PATCH WRITTEN {args.out}")


if __name__ == "__main__":
    main()
