#!/usr/bin/env python3
# ==========================================================================
# bad_netlist.py: stitched netlist copy with one scan fault
# ==========================================================================

import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)(\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
OUTPUTS = {"X", "Y", "Q", "GCLK", "L_HI", "L_LO"}


def instances(text):
    found = []
    for match in INSTANCE.finditer(text):
        pins = dict(PIN.findall(match.group(4)))
        found.append({"match": match, "master": match.group(2), "name": match.group(3).strip(), "pins": pins})
    return found


def drivers(cells):
    driven = {}
    for cell in cells:
        for pin, net in cell["pins"].items():
            if pin in OUTPUTS:
                driven[net] = cell
    return driven


# An escaped name ends at the next blank, so one is written after it.
def reconnect(text, cell, pin, net):
    if net.startswith("\\"):
        net += " "
    body = cell["match"].group(4)
    old = re.search(r"\." + pin + r"\(\s*[^()]*?\s*\)", body)
    body = body[:old.start()] + f".{pin}({net})" + body[old.end():]
    start, end = cell["match"].span(4)
    return text[:start] + body + text[end:]


# The named flop's scan input is tied back to its own output, as it was
# before stitching, so the rest of its chain never sees the pattern.
def cut_link(text, flop):
    for cell in instances(text):
        if cell["name"] == flop:
            if "SCD" not in cell["pins"]:
                sys.exit(f"{flop} is not a scan flop")
            print(f"{flop}: SCD {cell['pins']['SCD']} -> {cell['pins']['Q']}")
            return reconnect(text, cell, "SCD", cell["pins"]["Q"])
    sys.exit(f"no instance {flop}")


# The gate that holds A_MEN low in test mode is found behind the macro's
# buffers, and its test_mode input gets the level that test_mode = 0 gives.
def open_enable(text, macro):
    cells = instances(text)
    driven = drivers(cells)
    target = next((cell for cell in cells if cell["name"] == macro), None)
    if target is None:
        sys.exit(f"no instance {macro}")
    gate = driven.get(target["pins"]["A_MEN"])
    while gate is not None and gate["master"].startswith("sg13g2_buf_"):
        gate = driven.get(gate["pins"]["A"])
    if gate is None:
        sys.exit(f"no gate drives A_MEN of {macro}")

    for pin, net in gate["pins"].items():
        if pin in OUTPUTS:
            continue
        inverted = False
        source = net
        for _ in range(32):
            if source == "test_mode":
                level = "1'b1" if inverted else "1'b0"
                print(f"{gate['name']} ({gate['master']}): {pin} {net} -> {level}")
                return reconnect(text, gate, pin, level)
            cell = driven.get(source)
            if cell is None or not re.match(r"sg13g2_(buf|inv)_", cell["master"]):
                break
            inverted ^= cell["master"].startswith("sg13g2_inv_")
            source = cell["pins"]["A"]
    sys.exit(f"no input of {gate['name']} follows test_mode")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cut-link", metavar="FLOP", help="escaped name of a scan flop")
    parser.add_argument("--open-enable", metavar="MACRO", help="escaped name of an SRAM instance")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    if args.cut_link:
        text = cut_link(text, args.cut_link)
    if args.open_enable:
        text = open_enable(text, args.open_enable)
    if not (args.cut_link or args.open_enable):
        sys.exit("no fault given")
    with open(args.out, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
