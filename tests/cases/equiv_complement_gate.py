#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(
    description="Copy a flat netlist with the gate in front of one output register replaced by its complement.")
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--port", action="append", required=True, help="output ports to try, in order")
args = parser.parse_args()

with open(args.netlist) as source:
    text = source.read()

# INSTANCES
NET = r"\\\S+|[^\s(){},]+"
instance_pattern = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(" + NET + r")\s*\)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}

driver = {}
instances = {}
for match in instance_pattern.finditer(text):
    cell, name, body = match.groups()
    pins = {pin: net.strip() for pin, net in pin_pattern.findall(body)}
    instances[name] = (cell, pins, match)
    for pin, net in pins.items():
        if pin in OUTPUT_PINS:
            driver[net] = name

# COMPLEMENTS
# Each pair has the same inputs and opposite outputs, so only the cell name and the output pin change.
PAIRS = [("nand2", "and2"), ("nand3", "and3"), ("nand4", "and4"), ("nor2", "or2"), ("nor3", "or3"),
         ("nor4", "or4"), ("a21oi", "a21o"), ("xnor2", "xor2"), ("inv", "buf")]
INVERTING = {inverting for inverting, _ in PAIRS}
CELLS = {"nand2_1", "nand2_2", "and2_1", "and2_2", "nand3_1", "and3_1", "and3_2", "nand4_1", "and4_1", "and4_2",
         "nor2_1", "nor2_2", "or2_1", "or2_2", "nor3_1", "nor3_2", "or3_1", "or3_2", "nor4_1", "nor4_2", "or4_1",
         "or4_2", "a21oi_1", "a21oi_2", "a21o_1", "a21o_2", "xnor2_1", "xor2_1", "inv_1", "inv_2", "inv_4",
         "inv_8", "inv_16", "buf_1", "buf_2", "buf_4", "buf_8", "buf_16"}
partner = {}
for first, second in PAIRS:
    partner[first], partner[second] = second, first


def complement(cell):
    function, _, drive = cell.removeprefix("sg13g2_").rpartition("_")
    if function not in partner:
        return None
    other = partner[function]
    drive = drive if f"{other}_{drive}" in CELLS else "1"
    old_pin, new_pin = ("Y", "X") if function in INVERTING else ("X", "Y")
    return f"sg13g2_{other}_{drive}", old_pin, new_pin


def register_behind(net):
    for _ in range(16):
        name = driver.get(net)
        if name is None:
            return None
        cell, pins, _ = instances[name]
        if re.match(r"sg13g2_s?dfr", cell):
            return name
        if not re.match(r"sg13g2_(buf|inv)_", cell):
            return None
        net = pins["A"]
    return None


# MUTATION
for port in args.port:
    register = register_behind(port)
    if register is None:
        continue
    gate = driver.get(instances[register][1]["D"])
    # Prefer a logic gate to a buffer or inverter in front of it: either way the register takes the complement.
    while gate is not None and re.match(r"sg13g2_(buf|inv)_", instances[gate][0]):
        ahead = driver.get(instances[gate][1]["A"])
        if ahead is None or complement(instances[ahead][0]) is None:
            break
        gate = ahead
    if gate is None or complement(instances[gate][0]) is None:
        continue
    cell, pins, match = instances[gate]
    new_cell, old_pin, new_pin = complement(cell)
    statement = match.group(0)
    changed = statement.replace(cell, new_cell, 1).replace(f".{old_pin}(", f".{new_pin}(", 1)
    text = text[:match.start()] + changed + text[match.end():]
    print(f"{port}: register {register.strip()}, gate {gate.strip()} changed from {cell} to {new_cell}")
    break
else:
    sys.exit(f"{args.netlist}: no output register behind {', '.join(args.port)} has a gate that can be complemented")

with open(args.output, "w") as target:
    target.write(text)
