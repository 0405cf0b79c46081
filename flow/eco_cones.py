#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

# LIBERTY
# Only what the comparison needs: the direction of each pin, and whether a cell holds state. Flops, latches,
# clock gates and memories are boundaries of the cones.


def read_liberty(paths):
    cells = {}
    header = re.compile(r"^\s*(cell|pin|bus|ff|latch|statetable|memory)\s*\(([^)]*)\)\s*\{")
    direction = re.compile(r"^\s*direction\s*:\s*\"?(\w+)\"?")
    function = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"")
    for path in paths:
        cell = None
        depth = 0
        cell_depth = 0
        pin_stack = []
        with open(path) as file:
            for line in file:
                match = header.match(line)
                if match:
                    kind, name = match.groups()
                    name = name.strip().strip('"')
                    if kind == "cell":
                        cell = cells.setdefault(name, {"pins": {}, "state": False})
                        cell_depth = depth
                    elif cell is not None and kind in ("pin", "bus"):
                        pin_stack.append((depth, re.sub(r"\[.*$", "", name)))
                    elif cell is not None:
                        cell["state"] = True
                elif cell is not None and pin_stack:
                    found = direction.match(line)
                    if found and found.group(1) in ("input", "output", "inout"):
                        cell["pins"][pin_stack[-1][1]] = found.group(1)
                    logic = function.match(line)
                    if logic:
                        cell.setdefault("functions", {})[pin_stack[-1][1]] = logic.group(1)
                depth += line.count("{") - line.count("}")
                while pin_stack and depth <= pin_stack[-1][0]:
                    pin_stack.pop()
                if cell is not None and depth <= cell_depth:
                    cell = None
    return cells


# NETLIST
# A flat gate netlist as synthesis writes it: one module, named pin connections, buses of macros as
# concatenations. Escaped names lose their backslash and trailing blank.


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def split_items(text):
    text = text.strip()
    if text.startswith("{"):
        return [plain(item) for item in re.findall(r"\\\S+\s|[^,{}\s]+", text[1:-1])]
    return [plain(text)] if text else []


class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.read(path)

    def read(self, path):
        with open(path) as file:
            text = file.read()
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in names.split(","):
                name = plain(name)
                if width:
                    high, low = (int(bound) for bound in width[1:-1].split(":"))
                    bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                (self.inputs if kind == "input" else self.outputs).extend(bits)
        for port in self.inputs:
            self.driver[port] = ("port", port)
        instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
        connection = re.compile(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", re.S)
        for master, name, pins in instance.findall(body):
            if master in ("input", "output", "wire", "assign"):
                continue
            name = plain(name)
            if master not in self.library:
                sys.exit(f"{path}: cell {master} of {name} is in no library")
            cell = self.library[master]
            connections = {}
            for pin, nets in connection.findall(pins):
                items = split_items(nets)
                if len(items) == 1 and not nets.strip().startswith("{"):
                    connections[pin] = items[0]
                else:
                    for index, net in enumerate(items):
                        connections[f"{pin}[{len(items) - 1 - index}]"] = net
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                kind = cell["pins"].get(re.sub(r"\[.*$", "", pin))
                if kind == "output":
                    if net in self.driver:
                        sys.exit(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif kind == "input":
                    self.loads[net].append((name, pin))
                else:
                    sys.exit(f"{path}: pin {pin} of {master} has no direction")

    def master(self, name):
        return self.cells[name][0]

    def is_boundary(self, name):
        return self.library[self.master(name)]["state"]

    def pin_kind(self, name, pin):
        return self.library[self.master(name)]["pins"].get(re.sub(r"\[.*$", "", pin))

    def input_pins(self, name):
        return {pin: net for pin, net in self.cells[name][1].items() if self.pin_kind(name, pin) == "input"}


# STRUCTURAL KEYS
# A net's key is its driving gate with the keys of the gate's inputs, down to register, clock gate and macro
# outputs, input ports and undriven nets, which are keyed by name. Both netlists share one table, so equal
# numbers mean equal structure.


class Keys:
    def __init__(self):
        self.table = {}

    def number(self, key):
        return self.table.setdefault(key, len(self.table))

    def of_netlist(self, netlist):
        numbers = {}
        for start in list(netlist.driver) + [net for net in netlist.loads if net not in netlist.driver]:
            if start in numbers:
                continue
            stack = [start]
            while stack:
                net = stack[-1]
                if net in numbers:
                    stack.pop()
                    continue
                source = netlist.driver.get(net)
                if source is None:
                    numbers[net] = self.number(("open", net))
                    stack.pop()
                    continue
                cell, pin = source
                if cell == "port":
                    numbers[net] = self.number(("port", net))
                    stack.pop()
                    continue
                if netlist.is_boundary(cell):
                    numbers[net] = self.number(("state", cell, pin))
                    stack.pop()
                    continue
                inputs = netlist.input_pins(cell)
                waiting = [source_net for source_net in inputs.values() if source_net not in numbers]
                if waiting:
                    if len(stack) > 200000:
                        sys.exit(f"{netlist.path}: combinational loop through {cell}")
                    stack.extend(waiting)
                    continue
                key = ("gate", netlist.master(cell), pin,
                       tuple(sorted((input_pin, numbers[source_net]) for input_pin, source_net in inputs.items())))
                numbers[net] = self.number(key)
                stack.pop()
        return numbers


def endpoints(netlist, numbers):
    found = {}
    for name, (master, connections) in netlist.cells.items():
        if not netlist.is_boundary(name):
            continue
        for pin, net in netlist.input_pins(name).items():
            found[(name, pin)] = numbers[net]
    for port in netlist.outputs:
        found[("port", port)] = numbers.get(port, -1)
    return found


# Synthesis sizes registers by timing, so only the cell family has to match.
def family(master):
    return re.sub(r"_[0-9]+$", "", master)


def module_of(endpoint, modules):
    name, pin = endpoint
    if name == "port":
        return "ports"
    for module in sorted(modules, key=len, reverse=True):
        if name.startswith(module + "."):
            return module
    return name.split(".")[0] if "." in name else "top"


def endpoint_name(endpoint):
    name, pin = endpoint
    return pin if name == "port" else f"{name}/{pin}"


def parse_endpoint(text):
    if "/" in text:
        name, pin = text.rsplit("/", 1)
        return (name, pin)
    return ("port", text)


UNKNOWN = "1'bx"


# CONES
def cone(netlist, nets, stop=None):
    """Combinational cells behind the nets, and the boundary nets where the walk stopped."""
    cells = set()
    leaves = set()
    seen = set()
    waiting = list(nets)
    while waiting:
        net = waiting.pop()
        if net in seen:
            continue
        seen.add(net)
        source = netlist.driver.get(net)
        if source is None or source[0] == "port" or netlist.is_boundary(source[0]) \
                or (stop is not None and stop(net)):
            leaves.add(net)
            continue
        cells.add(source[0])
        waiting.extend(netlist.input_pins(source[0]).values())
    return cells, leaves


def leaf_key(netlist, net):
    source = netlist.driver.get(net)
    if source is None:
        return ("open", net)
    if source[0] == "port":
        return ("port", net)
    return ("state",) + source


def is_combinational(netlist, net):
    source = netlist.driver.get(net)
    return source is not None and source[0] != "port" and not netlist.is_boundary(source[0])


def write_proof_cones(out, label, sides, compared):
    """Cones of the compared endpoints on each side, as one module of the same ports."""
    inputs = {}
    written = []
    for side, netlist in sides:
        roots = {}
        for index, endpoint in enumerate(compared):
            name, pin = endpoint
            if name == "port":
                roots[index] = pin if pin in netlist.outputs else None
            elif name in netlist.cells:
                roots[index] = netlist.cells[name][1].get(pin)
        cells, leaves = cone(netlist, [net for net in roots.values() if net])
        for leaf in sorted(leaves):
            inputs.setdefault(leaf_key(netlist, leaf), f"i{len(inputs)}")
        written.append((side, netlist, roots, cells, leaves))
    for side, netlist, roots, cells, leaves in written:
        write_cones(f"{out}/{label}_{side}.v", netlist, roots, cells, leaves, inputs, len(compared))


# COMPARE
def compare(arguments):
    library = read_liberty(arguments.lib)
    old = Netlist(arguments.old, library)
    new = Netlist(arguments.new, library)
    keys = Keys()
    old_endpoints = endpoints(old, keys.of_netlist(old))
    new_endpoints = endpoints(new, keys.of_netlist(new))

    old_state = {name for name in old.cells if old.is_boundary(name)}
    new_state = {name for name in new.cells if new.is_boundary(name)}
    removed = sorted(old_state - new_state)
    added = sorted(new_state - old_state)
    retyped = sorted(name for name in old_state & new_state if family(old.master(name)) != family(new.master(name)))

    changed = sorted(endpoint for endpoint, number in new_endpoints.items()
                     if endpoint[0] not in added and old_endpoints.get(endpoint) != number)

    # CONES FOR THE PROOF
    # Each changed endpoint of a cell that both netlists hold is compared as a combinational function of the
    # register, macro and port nets, which are named alike on both sides.
    with open(f"{arguments.out}/endpoints.tsv", "w") as file:
        for index, endpoint in enumerate(changed):
            file.write(f"o{index}\t{endpoint_name(endpoint)}\t{module_of(endpoint, arguments.modules)}\n")
    write_proof_cones(arguments.out, "cones", [("old", old), ("new", new)], changed)

    with open(f"{arguments.out}/registers.tsv", "w") as file:
        for name in removed:
            file.write(f"removed\t{name}\t{old.master(name)}\t{module_of((name, ''), arguments.modules)}\n")
        for name in added:
            file.write(f"added\t{name}\t{new.master(name)}\t{module_of((name, ''), arguments.modules)}\n")
        for name in retyped:
            file.write(f"retyped\t{name}\t{old.master(name)} {new.master(name)}\t{module_of((name, ''), arguments.modules)}\n")

    # REPORT
    by_module = defaultdict(int)
    for endpoint in changed:
        by_module[module_of(endpoint, arguments.modules)] += 1
    with open(f"{arguments.out}/compare.rpt", "w") as file:
        file.write(f"{len(old_endpoints)} endpoints before, {len(new_endpoints)} after\n")
        file.write(f"{len(changed)} endpoints of kept cells and ports differ in structure\n")
        for module, count in sorted(by_module.items()):
            file.write(f"  {module:32s} {count:6d}\n")
        file.write(f"{len(removed)} registers removed, {len(added)} added, {len(retyped)} of another cell\n")
        for kind, names, netlist in (("removed", removed, old), ("added", added, new), ("retyped", retyped, new)):
            for name in names:
                file.write(f"  {kind:8s} {name} ({netlist.master(name)})\n")
    print(open(f"{arguments.out}/compare.rpt").read(), end="")


# VERIFY
# The patched layout's netlist against the patched synthesis: every endpoint of the synthesized netlist, down to
# registers, clock gates, macros and ports, is written for the proof, which must find all of them equal. The scan
# outputs are left out, because only the layout's chains drive them.
def verify(arguments):
    library = read_liberty(arguments.lib)
    reference = Netlist(arguments.old, library)
    patched = Netlist(arguments.new, library)
    keys = Keys()
    reference_endpoints = endpoints(reference, keys.of_netlist(reference))
    patched_endpoints = endpoints(patched, keys.of_netlist(patched))
    compared = sorted(endpoint for endpoint in reference_endpoints
                      if not (endpoint[0] == "port" and re.fullmatch(arguments.scan_outputs, endpoint[1])))
    missing = [endpoint_name(endpoint) for endpoint in compared if endpoint not in patched_endpoints]
    if missing:
        sys.exit(f"{arguments.new}: endpoints missing: {' '.join(missing[:20])}")
    with open(f"{arguments.out}/verify.tsv", "w") as file:
        for index, endpoint in enumerate(compared):
            file.write(f"o{index}\t{endpoint_name(endpoint)}\t{module_of(endpoint, arguments.modules)}\n")
    write_proof_cones(arguments.out, "verify", [("synthesis", reference), ("layout", patched)], compared)
    print(f"{len(compared)} endpoints written for the proof")


def write_cones(path, netlist, roots, cells, leaves, inputs, count):
    names = {leaf: inputs[leaf_key(netlist, leaf)] for leaf in leaves}
    lines = []
    for index, cell in enumerate(sorted(cells)):
        master, connections = netlist.cells[cell]
        for cell_net in connections.values():
            names.setdefault(cell_net, f"n{len(names)}")
        pins = ", ".join(f".{pin}({names[cell_net]})" for pin, cell_net in connections.items())
        lines.append(f"  {master} c{index} ({pins});")
    for index in range(count):
        net = roots.get(index)
        lines.append(f"  assign o{index} = {names[net] if net else UNKNOWN};")
    wires = [name for name in names.values() if name.startswith("n")]
    ordered_inputs = sorted(inputs.values(), key=lambda name: int(name[1:]))
    outputs = [f"o{index}" for index in range(count)]
    with open(path, "w") as file:
        file.write(f"module eco_cones({', '.join(ordered_inputs + outputs)});\n")
        file.writelines(f"  input {name};\n" for name in ordered_inputs)
        file.writelines(f"  output {name};\n" for name in outputs)
        file.writelines(f"  wire {name};\n" for name in wires)
        file.write("\n".join(lines) + "\nendmodule\n")


# MATCHES
# The new cones are simulated beside the release's netlist on the same random register, macro and port values, and
# a new net whose values a net of the release repeats is a candidate for reuse. Candidates are proved twice: the new
# net against the release's synthesized net, and that against the routed net of the same name. The copy then stops
# at every proved net and reads the routed one.
WIDTH = 4096


def compile_function(text):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    expression = re.sub(r"\b([01])\b(?!'\])", r"v['\1']", expression)
    return compile(expression.strip(), text, "eval")


def simulate(netlist, leaf_values):
    mask = (1 << WIDTH) - 1
    compiled = {}
    values = {}

    def evaluate(start):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            source = netlist.driver.get(net)
            if source is None or source[0] == "port" or netlist.is_boundary(source[0]):
                values[net] = leaf_values(netlist, net)
                stack.pop()
                continue
            cell, pin = source
            inputs = netlist.input_pins(cell)
            waiting = [source_net for source_net in inputs.values() if source_net not in values]
            if waiting:
                stack.extend(waiting)
                continue
            text = netlist.library[netlist.master(cell)].get("functions", {}).get(re.sub(r"\[.*$", "", pin))
            if text is None:
                values[net] = leaf_values(netlist, net)
            else:
                if text not in compiled:
                    compiled[text] = compile_function(text)
                v = {input_pin: values[source_net] for input_pin, source_net in inputs.items()}
                v.update({"0": 0, "1": mask})
                values[net] = eval(compiled[text], {}, {"v": v}) & mask
            stack.pop()
        return values[start]
    return evaluate


# Wide ANDs and ORs are rarely 1 or 0 under even odds, so a quarter of the patterns draw each leaf at a 1 in 8 chance
# of 1 and another quarter at 7 in 8.
def random_leaves(seed):
    import random
    drawn = {}
    quarter = WIDTH // 4
    low = (1 << quarter) - 1

    def leaf_values(netlist, net):
        key = repr(leaf_key(netlist, net))
        if key not in drawn:
            draw = random.Random(f"{seed}:{key}").getrandbits
            rare = draw(quarter) & draw(quarter) & draw(quarter)
            common = draw(quarter) | draw(quarter) | draw(quarter)
            drawn[key] = draw(2 * quarter) | (rare << 2 * quarter) | (common << 3 * quarter)
        return drawn[key]
    return leaf_values


def patched_endpoints(arguments, new):
    verdicts = {}
    with open(arguments.proof) as file:
        for line in file:
            output, verdict = line.split()
            verdicts[output] = verdict
    found = []
    with open(f"{arguments.out}/endpoints.tsv") as file:
        for line in file:
            output, name, module = line.rstrip("\n").split("\t")
            if verdicts.get(output, "undecided") != "equal":
                found.append(parse_endpoint(name))
    with open(f"{arguments.out}/registers.tsv") as file:
        for line in file:
            kind, name = line.split("\t")[:2]
            if kind == "added":
                found.extend((name, pin) for pin in new.input_pins(name) if pin != "CLK")
    return found


def match(arguments):
    library = read_liberty(arguments.lib)
    old = Netlist(arguments.old, library)
    new = Netlist(arguments.new, library)
    routed = Netlist(arguments.routed, library)
    roots = [new.cells[name][1][pin] for name, pin in patched_endpoints(arguments, new)
             if name in new.cells and new.cells[name][1].get(pin)]
    cells, leaves = cone(new, roots)
    new_nets = sorted({connections[pin] for cell in cells for pin, connections in [(pin, new.cells[cell][1])
                       for pin in new.cells[cell][1] if new.pin_kind(cell, pin) == "output"]})

    leaf_values = random_leaves(1)
    old_values = simulate(old, leaf_values)
    new_values = simulate(new, leaf_values)
    mask = (1 << WIDTH) - 1
    by_value = {}
    for net in sorted(old.driver):
        if is_combinational(old, net) and is_combinational(routed, net) and not net.startswith("eco_"):
            by_value.setdefault(old_values(net), net)
    pairs = []
    for net in new_nets:
        value = new_values(net)
        if value in (0, mask):
            continue
        if value in by_value:
            pairs.append((net, by_value[value]))
    with open(f"{arguments.out}/matches.tsv", "w") as file:
        for index, (net, old_net) in enumerate(pairs):
            file.write(f"o{index}\t{net}\t{old_net}\n")
    write_pair_cones(arguments.out, "match_new", "match_old", new, old, [net for net, _ in pairs],
                     [old_net for _, old_net in pairs])
    write_pair_cones(arguments.out, "match_old_release", "match_routed", old, routed, [old_net for _, old_net in pairs],
                     [old_net for _, old_net in pairs])
    print(f"{len(new_nets)} nets in the new cones, {len(pairs)} of them repeat a net of the release in simulation")


def write_pair_cones(out, first_label, second_label, first, second, first_nets, second_nets):
    inputs = {}
    written = []
    for label, netlist, nets in ((first_label, first, first_nets), (second_label, second, second_nets)):
        cells, leaves = cone(netlist, nets)
        for leaf in sorted(leaves):
            inputs.setdefault(leaf_key(netlist, leaf), f"i{len(inputs)}")
        written.append((label, netlist, dict(enumerate(nets)), cells, leaves))
    for label, netlist, roots, cells, leaves in written:
        write_cones(f"{out}/{label}.v", netlist, roots, cells, leaves, inputs, len(first_nets))


def read_matches(out):
    verdicts = {}
    for name in ("match_proof.tsv", "match_routed_proof.tsv"):
        with open(f"{out}/{name}") as file:
            for line in file:
                output, verdict = line.split()
                verdicts.setdefault(output, []).append(verdict)
    found = {}
    with open(f"{out}/matches.tsv") as file:
        for line in file:
            output, net, old_net = line.rstrip("\n").split("\t")
            if verdicts.get(output) == ["equal", "equal"]:
                found[net] = old_net
    return found


# PLAN
# The endpoints that the proof did not find equal get the cones of the patched netlist, copied gate for gate down to
# register, clock gate and macro outputs, input ports, ties and the nets that the matches prove. A net of the layout
# is read again only where both proofs of the match hold: of 9,671 names, 269 carried another function in the
# routed netlist than in the synthesized one, because timing repair rebuffers through inverters.


def clock_root(netlist, net):
    """The first clock gate or group clock mux behind a clock pin, and the number of the group."""
    root = None
    for _ in range(64):
        source = netlist.driver.get(net)
        if source is None or source[0] == "port":
            return root, None
        cell = source[0]
        found = re.fullmatch(r"u_clock_mux(\d+)\.u_cell", cell)
        if found:
            return root or cell, int(found.group(1))
        inputs = netlist.input_pins(cell)
        if netlist.is_boundary(cell):
            root = root or cell
            net = inputs.get("CLK")
        elif len(inputs) == 1:
            net = next(iter(inputs.values()))
        else:
            return root, None
        if net is None:
            return root, None
    return root, None


def routed_removals(routed, changed_pins, removed_registers, reused_nets):
    """Cells of the routed netlist that only the changed endpoints read, with the removed registers."""
    def fan_in(roots):
        cells = set()
        waiting = list(roots)
        seen = set()
        while waiting:
            net = waiting.pop()
            if net in seen:
                continue
            seen.add(net)
            source = routed.driver.get(net)
            if source is None or source[0] == "port" or routed.is_boundary(source[0]):
                continue
            cells.add(source[0])
            waiting.extend(routed.input_pins(source[0]).values())
        return cells

    changed_nets = []
    kept_nets = []
    for name, (master, connections) in routed.cells.items():
        if not routed.is_boundary(name):
            continue
        for pin, net in routed.input_pins(name).items():
            if (name, pin) in changed_pins or (name in removed_registers and pin in ("D", "RESET_B")):
                changed_nets.append(net)
            else:
                kept_nets.append(net)
    kept_nets.extend(port for port in routed.outputs if ("port", port) not in changed_pins)
    kept_nets.extend(reused_nets)
    changed_nets.extend(port for port in routed.outputs if ("port", port) in changed_pins)
    return sorted(fan_in(changed_nets) - fan_in(kept_nets)), len(changed_nets)


def plan(arguments):
    library = read_liberty(arguments.lib)
    new = Netlist(arguments.new, library)
    routed = Netlist(arguments.routed, library)

    outcome = {}
    with open(arguments.proof) as file:
        for line in file:
            output, verdict = line.split()
            outcome[output] = verdict
    proved = {}
    modules = {}
    with open(f"{arguments.out}/endpoints.tsv") as file:
        for line in file:
            output, name, module = line.rstrip("\n").split("\t")
            if output not in outcome:
                sys.exit(f"{arguments.proof}: no verdict for {name}")
            proved[parse_endpoint(name)] = outcome[output]
            modules[parse_endpoint(name)] = module
    registers = defaultdict(list)
    with open(f"{arguments.out}/registers.tsv") as file:
        for line in file:
            kind, name, master, module = line.rstrip("\n").split("\t")
            registers[kind].append(name)
    if registers["retyped"]:
        sys.exit(f"registers change their cell, which the patch does not handle: {' '.join(registers['retyped'])}")

    # ENDPOINTS TO PATCH
    # A clock pin keeps the tree of the released layout, and an added register joins it at a leaf, so a changed
    # clock cone is an error here. Output ports leave registers or port buffers, and are not patched either.
    # WHOLE MODULES
    # Every register input of the changed modules is patched, not only those whose function changes: the new cones
    # then replace the old ones whole and take the room that these leave. Patching the changed endpoints alone
    # left released logic of 4 to 6 ns in front of the new walk logic, which the ECO may not resize, and added
    # 2,683 cells; whole modules add about 600, since the old cones go with the repair's buffers in them.
    whole = 0
    if arguments.whole_modules:
        prefixes = tuple(module + "." for module in arguments.modules)
        for name in sorted(new.cells):
            if not (name.startswith(prefixes) and new.is_boundary(name) and name in routed.cells):
                continue
            for pin in sorted(new.input_pins(name)):
                if pin != "CLK" and proved.get((name, pin), "equal") == "equal":
                    proved[(name, pin)] = "whole"
                    modules[(name, pin)] = next(module for module in sorted(arguments.modules, key=len, reverse=True)
                                                if name.startswith(module + "."))
                    whole += 1
    endpoints_to_patch = [endpoint for endpoint, verdict in proved.items() if verdict != "equal"]
    unsupported = [endpoint for endpoint in endpoints_to_patch
                   if endpoint[0] == "port" or endpoint[1] == "CLK" or endpoint[0] not in routed.cells]
    if unsupported:
        sys.exit("endpoints that the patch cannot take: " + " ".join(endpoint_name(endpoint) for endpoint in unsupported))
    for name in registers["added"]:
        for pin in new.input_pins(name):
            if pin != "CLK":
                endpoints_to_patch.append((name, pin))

    # Ties are copied with their cone, one for each pin, since a tie cell far away would cost a long wire.
    # CELLS TO COPY
    nets = {}
    copied = {}
    ties = {"sg13g2_tiehi": "1", "sg13g2_tielo": "0"}

    reuse = read_matches(arguments.out)
    # A net of the layout is read again only where it settles early enough in the released timing to leave the new
    # logic behind it its share of the cycle. Late ones are copied with their cones, which the repair may then size
    # for the new paths; the released cells stay as they are for their own loads.
    late = set()
    if arguments.arrivals:
        arrivals = {}
        with open(arguments.arrivals) as file:
            for line in file:
                name, value = line.rstrip("\n").split("\t")
                arrivals[name] = float(value) if value != "none" else None
        for net, old_net in reuse.items():
            if old_net not in arrivals:
                sys.exit(f"{arguments.arrivals}: no arrival for {old_net}")
            if arrivals[old_net] is None or arrivals[old_net] > arguments.reuse_before:
                late.add(net)
        reuse = {net: old_net for net, old_net in reuse.items() if net not in late}
    reused = set()

    def reference(net):
        source = new.driver.get(net)
        if source is None:
            sys.exit(f"{arguments.new}: net {net} has no driver")
        if net in reuse:
            reused.add(net)
            return ["reuse", reuse[net]]
        if source[0] == "port":
            return ["port", net]
        if new.is_boundary(source[0]):
            return ["pin", source[0], source[1]]
        if new.master(source[0]) in ties:
            return ["tie", ties[new.master(source[0])]]
        if net not in nets:
            nets[net] = f"{arguments.prefix}net_{len(nets)}"
        return ["new", nets[net]]

    waiting = [new.cells[name][1][pin] for name, pin in endpoints_to_patch if new.cells[name][1].get(pin)]
    while waiting:
        net = waiting.pop()
        if reference(net)[0] != "new":
            continue
        cell = new.driver[net][0]
        if cell in copied:
            continue
        copied[cell] = f"{arguments.prefix}{len(copied)}"
        waiting.extend(new.input_pins(cell).values())

    lines = [["net", name] for name in nets.values()]
    for cell, name in copied.items():
        master, connections = new.cells[cell]
        lines.append(["cell", name, master, cell])
        for pin, net in connections.items():
            lines.append(["connect", name, pin] + reference(net))
    for name in registers["added"]:
        master, connections = new.cells[name]
        root, group = clock_root(new, connections.get("CLK"))
        if root is None or group is None:
            sys.exit(f"{name}: no clock gate or group clock mux found behind its clock")
        lines.append(["register", name, master, root, str(group)])
        for pin, net in connections.items():
            if new.pin_kind(name, pin) == "output":
                lines.append(["output", name, pin, nets.get(net, "")])
    for name, pin in endpoints_to_patch:
        net = new.cells[name][1].get(pin)
        lines.append(["connect", name, pin] + (reference(net) if net else ["tie", "0"]))

    # CELLS TO REMOVE
    # The old cones are traced in the routed netlist, which holds the repair's buffers and resized gates, from the
    # changed endpoints down to registers, ports and macros. A cell that also reaches a kept endpoint stays.
    changed_pins = {endpoint for endpoint, verdict in proved.items() if verdict != "equal"}
    removed_registers = set(registers["removed"])
    missing = sorted(removed_registers - set(routed.cells))
    if missing:
        sys.exit(f"{arguments.routed}: removed registers not found: {' '.join(missing)}")
    removals, changed_count = routed_removals(routed, changed_pins, removed_registers, sorted(set(reuse.values())))
    for name in removals:
        lines.append(["remove", name, routed.master(name)])
    for name in sorted(removed_registers):
        lines.append(["unregister", name, routed.master(name)])

    # The plan is rewritten only when it changes, so that the layout stages after it do not run again for a
    # new report alone.
    text = "".join("\t".join(line) + "\n" for line in lines)
    path = f"{arguments.out}/plan.tsv"
    try:
        same = open(path).read() == text
    except FileNotFoundError:
        same = False
    if not same:
        with open(path, "w") as file:
            file.write(text)

    if arguments.composed:
        compose(arguments, library, new, lines, changed_pins, removed_registers, sorted(set(reuse.values())))

    # REPORT
    by_module = defaultdict(lambda: defaultdict(int))
    for endpoint, verdict in proved.items():
        by_module[modules[endpoint]][verdict] += 1
    changed_by_module = defaultdict(int)
    for endpoint in changed_pins:
        changed_by_module[modules[endpoint]] += 1
    outside = sorted(endpoint_name(endpoint) for endpoint in changed_pins if modules[endpoint] not in arguments.modules)

    # An endpoint outside the changed modules is explained when its new cone reads a register of one of them,
    # through the combinational outputs of that module.
    prefixes = tuple(module + "." for module in arguments.modules)
    unexplained = []
    for name in outside:
        cell, pin = parse_endpoint(name)
        _, leaves = cone(new, [new.cells[cell][1][pin]])
        if not any(new.driver.get(leaf, ("",))[0].startswith(prefixes) for leaf in leaves):
            unexplained.append(name)
    with open(f"{arguments.out}/plan.rpt", "w") as file:
        file.write("endpoints whose structure differs, by module and verdict of the proof\n")
        for module, verdicts in sorted(by_module.items()):
            file.write(f"  {module:32s} " + ", ".join(f"{count} {verdict}" for verdict, count in sorted(verdicts.items())) + "\n")
        file.write(f"{len(changed_pins) - whole} endpoints of kept cells change in function or are undecided, and "
                   f"{whole} more of the changed modules are patched with them\n")
        for module, count in sorted(changed_by_module.items()):
            file.write(f"  {module:32s} {count:6d}\n")
        file.write(f"{len(outside)} of them outside {', '.join(arguments.modules)}, {len(outside) - len(unexplained)} "
                   f"of which read registers of those modules through their combinational outputs\n")
        for name in outside:
            file.write(f"  {name}{'  (reads no register of the changed modules)' if name in unexplained else ''}\n")
        file.write(f"{len(registers['added'])} registers added, {len(registers['removed'])} removed\n")
        file.write(f"{len(endpoints_to_patch)} endpoints patched, {len(copied)} gates copied, {len(nets)} nets created, "
                   f"{len(reused)} nets of the layout read again in place of their copies, "
                   f"{len(late)} candidates left out as late\n")
        file.write(f"{len(removals)} cells of the routed layout removed with the old cones\n")
    print(open(f"{arguments.out}/plan.rpt").read(), end="")


# PATCHED SYNTHESIS NETLIST
# The plan applied to the release's synthesized netlist: the same cones come out, counted again in that netlist, and
# the same copies of the patched synthesis go in. Logic that the change leaves alone thus keeps the structure that
# the released layout has, and the netlist is proved equal to the patched synthesis at every endpoint.

def verilog_name(name, ports):
    if name in ports or re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def compose(arguments, library, new, lines, changed_pins, removed_registers, reused_nets):
    old = Netlist(arguments.old, library)
    removals, _ = routed_removals(old, changed_pins, removed_registers, reused_nets)
    cells = {name: (master, dict(connections)) for name, (master, connections) in old.cells.items()
             if name not in set(removals) and name not in removed_registers}
    ties = {"0": "sg13g2_tielo", "1": "sg13g2_tiehi"}
    counter = [0]

    def fresh(kind):
        counter[0] += 1
        return f"{arguments.prefix}{kind}_{counter[0]}"

    def output_pin(master):
        return next(pin for pin, kind in library[master]["pins"].items() if kind == "output")

    added_outputs = {}
    for line in lines:
        if line[0] == "output":
            added_outputs[(line[1], line[2])] = line[3]

    def resolve(reference):
        kind = reference[0]
        if kind in ("reuse", "port", "new"):
            return reference[1]
        if kind == "tie":
            net = fresh("tie")
            master = ties[reference[1]]
            cells[fresh("tie_cell")] = (master, {output_pin(master): net})
            return net
        if kind == "pin":
            cell, pin = reference[1], reference[2]
            if (cell, pin) in added_outputs and added_outputs[(cell, pin)]:
                net = added_outputs[(cell, pin)]
            elif cell in cells and pin in cells[cell][1]:
                return cells[cell][1][pin]
            else:
                net = fresh("pin")
                added_outputs[(cell, pin)] = net
            if cell in cells:
                cells[cell][1][pin] = net
            return net
        sys.exit(f"plan: unknown reference {reference}")

    # Added registers first, so that references to their outputs find them; their clocks come from the clock
    # gate or group mux that drives them in the patched synthesis.
    for line in lines:
        if line[0] == "register":
            name, master = line[1], line[2]
            connections = {}
            clock = new.cells[name][1].get("CLK")
            if clock is not None:
                source = new.driver.get(clock)
                if source is None or source[0] not in old.cells or source[1] not in old.cells[source[0]][1]:
                    sys.exit(f"{name}: the driver of its clock is not in {arguments.old}")
                connections["CLK"] = old.cells[source[0]][1][source[1]]
            cells[name] = (master, connections)
    for line in lines:
        if line[0] == "output" and line[3]:
            cells[line[1]][1][line[2]] = line[3]
    for line in lines:
        if line[0] == "cell":
            cells[line[1]] = (line[2], {})
    for line in lines:
        if line[0] == "connect":
            name, pin = line[1], line[2]
            if name not in cells:
                sys.exit(f"plan: {name} is not in the composed netlist")
            cells[name][1][pin] = resolve(line[3:])

    # Cells whose loads the patch took away are swept, as the layout stage sweeps them.
    while True:
        loads = defaultdict(int)
        for name, (master, connections) in cells.items():
            for pin, net in connections.items():
                if library[master]["pins"].get(re.sub(r"\[.*$", "", pin)) == "input":
                    loads[net] += 1
        outputs = set(old.outputs)
        dead = [name for name, (master, connections) in cells.items()
                if not library[master]["state"] and connections
                and all(library[master]["pins"].get(re.sub(r"\[.*$", "", pin)) != "output"
                        or (loads[net] == 0 and net not in outputs) for pin, net in connections.items())]
        if not dead:
            break
        for name in dead:
            del cells[name]

    ports = set(old.inputs) | set(old.outputs)
    with open(arguments.old) as file:
        text = file.read()
    module = text.index("module")
    header_end = text.index(";", module) + 1
    declarations = re.findall(r"^\s*(?:input|output)\b[^;]*;", text[header_end:], re.M)
    nets = set()
    for master, connections in cells.values():
        nets.update(connections.values())
    body = [text[:header_end]] + declarations
    body += [f"  wire {verilog_name(net, ports)};" for net in sorted(nets - ports)]
    for name in sorted(cells):
        master, connections = cells[name]
        groups = defaultdict(dict)
        for pin, net in connections.items():
            found = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
            if found:
                groups[found.group(1)][int(found.group(2))] = net
            else:
                groups[pin][None] = net
        items = []
        for pin in sorted(groups):
            bits = groups[pin]
            if None in bits:
                items.append(f".{pin}({verilog_name(bits[None], ports)})")
            else:
                width = max(bits) + 1
                nets_text = ", ".join(verilog_name(bits[index], ports) if index in bits else "1'b0"
                                      for index in range(width - 1, -1, -1))
                items.append(f".{pin}({{{nets_text}}})")
        body.append(f"  {master} {verilog_name(name, set())} (" + ", ".join(items) + ");")
    body.append("endmodule")
    with open(arguments.composed + ".new", "w") as file:
        file.write("// Written by flow/eco_cones.py: the release's synthesized netlist with the functional ECO's plan\n")
        file.write("\n".join(body) + "\n")
    os.replace(arguments.composed + ".new", arguments.composed)
    print(f"composed: {len(removals)} cells of the synthesized release removed, {len(cells)} cells written")


def main():
    parser = argparse.ArgumentParser(description="Compare two synthesized netlists endpoint by endpoint.")
    parser.add_argument("step", choices=["compare", "match", "plan", "verify"])
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("out")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--modules", nargs="+", default=[])
    parser.add_argument("--proof", help="verdict of each compared output (plan)")
    parser.add_argument("--routed", help="netlist of the released layout (match, plan)")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--composed", help="writes the plan applied to the old netlist here (plan)")
    parser.add_argument("--whole-modules", action="store_true",
                        help="patches every register input of the changed modules (plan)")
    parser.add_argument("--arrivals", help="latest arrival of each net of the released layout, in ns (plan)")
    parser.add_argument("--reuse-before", type=float, default=0.0,
                        help="latest released arrival, in ns, of a net that the plan reads again (plan)")
    parser.add_argument("--scan-outputs", default=r"scan_out\[\d+\]",
                        help="output ports that the layout's scan chains drive, left out of the proof (verify)")
    arguments = parser.parse_args()
    if arguments.step == "compare":
        compare(arguments)
    elif arguments.step == "match":
        match(arguments)
    elif arguments.step == "verify":
        verify(arguments)
    else:
        if not arguments.proof or not arguments.routed:
            sys.exit("plan needs --proof and --routed")
        plan(arguments)


if __name__ == "__main__":
    main()
