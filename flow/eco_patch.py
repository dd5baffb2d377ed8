#!/usr/bin/env python3
# Functional ECO patch

"""Write the patch that turns a routed netlist into a new synthesis.

Both netlists hold the same registers under the same names. Every net of
both is simulated with random values on the register outputs and the input
ports, so that a net's signature is its function. A register whose data
input differs between the two is changed. Its new fan-in is copied from the
new synthesis, back to the first nets whose function the routed netlist
already has, which the patch then reuses. The patch is a Tcl file that the
ECO stage reads.
"""

import argparse
import gzip
import random
import re
import sys

WORDS = 4
BITS = 64 * WORDS
MASK = (1 << BITS) - 1

SEQUENTIAL = re.compile(r"DFF|SDF|ICG|DLL|DHL|fakeregfile|fakeram")
FILL = re.compile(r"FILLER|TAPCELL|DECAP")
CELL_LINE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN_LINE = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def layout_name(name):
    """The layout's name of a netlist name: an escaped identifier keeps its
    brackets escaped, a bus bit does not."""
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


def log(text):
    print(f"eco_patch: {text}", flush=True)


# Liberty functions of every combinational output
def read_functions(paths):
    functions = {}
    directions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = cell.group(1)
            end = text.find("\n  cell", cell.end())
            body = text[cell.end(): end if end > 0 else len(text)]
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                stop = body.find("\n    pin", pin.end())
                pin_body = body[pin.end(): stop if stop > 0 else len(body)]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                directions[(name, pin.group(1))] = direction.group(1) if direction else "input"
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if function and directions[(name, pin.group(1))] == "output":
                    functions[(name, pin.group(1))] = function.group(1)
    return functions, directions


def compile_function(text):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    expression = re.sub(r"(?<![\w'])1(?![\w'])", "MASK", expression)
    expression = re.sub(r"(?<![\w'])0(?![\w'])", "0", expression)
    return eval(f"lambda v: ({expression}) & MASK", {"MASK": MASK})


# Structural netlist: instances with their pins, and each net's driver
def read_netlist(path, directions):
    with open(path) as handle:
        text = handle.read()
    module = re.search(r"\bmodule\b.*?;(.*)\bendmodule\b", text, re.S).group(1)
    inputs = set()
    for match in re.finditer(r"^\s*input\s+(\[\d+:\d+\]\s*)?([^;]+);", module, re.M):
        width = match.group(1)
        for name in match.group(2).split(","):
            name = name.strip()
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                inputs.update(f"{name}[{bit}]" for bit in range(low, high + 1))
            else:
                inputs.add(name)
    instances = {}
    driver = {}
    for match in CELL_LINE.finditer(module):
        master, name, body = match.groups()
        if master in ("input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN_LINE.findall(body) if net.strip()}
        instances[name.strip()] = (master, pins)
        for pin, net in pins.items():
            if directions.get((master, pin)) == "output":
                driver[net] = (name.strip(), pin)
    return instances, driver, inputs


class Simulation:
    """Random-pattern values of every net, keyed by register and port."""

    def __init__(self, instances, driver, inputs, functions, seed):
        self.instances = instances
        self.driver = driver
        self.inputs = inputs
        self.functions = functions
        self.seed = seed
        self.cache = {}
        self.compiled = {}

    def source(self, key):
        generator = random.Random(f"{self.seed}:{key}")
        return generator.getrandbits(BITS)

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.cache:
                stack.pop()
                continue
            if current in self.inputs or current not in self.driver:
                self.cache[current] = self.source(f"port:{current}")
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.instances[name]
            if SEQUENTIAL.search(master):
                state = self.source(f"reg:{name}")
                self.cache[current] = state if pin in ("Q", "IQ") else (~state & MASK) if pin in ("QN", "IQN") \
                    else self.source(f"reg:{name}.{pin}")
                stack.pop()
                continue
            function = self.functions.get((master, pin))
            if function is None:
                self.cache[current] = self.source(f"out:{name}.{pin}")
                stack.pop()
                continue
            missing = [pins[p] for p in self.pin_names(function) if pins.get(p) is not None and pins[p] not in self.cache]
            if missing:
                stack.extend(missing)
                continue
            values = {p: self.cache[pins[p]] if p in pins else 0 for p in self.pin_names(function)}
            self.cache[current] = self.evaluate(master, pin, function, values)
            stack.pop()
        return self.cache[net]

    def pin_names(self, function):
        return set(re.findall(r"\b([A-Za-z_]\w*)\b", function))

    def evaluate(self, master, pin, function, values):
        key = (master, pin)
        if key not in self.compiled:
            self.compiled[key] = compile_function(function)
        return self.compiled[key](values)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", required=True, help="netlist of the routed layout")
    parser.add_argument("--new", required=True, help="synthesis of the new RTL")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files with the cell functions")
    parser.add_argument("--prefix", default="eco", help="prefix of new cell and net names")
    parser.add_argument("--seed", default="1", help="seed of the random patterns")
    parser.add_argument("--out", required=True, help="Tcl patch to write")
    arguments = parser.parse_args()

    functions, directions = read_functions(arguments.lib)
    log(f"{len(functions)} cell functions from {len(arguments.lib)} Liberty files")
    routed = read_netlist(arguments.routed, directions)
    new = read_netlist(arguments.new, directions)
    log(f"routed netlist {len(routed[0])} instances, new synthesis {len(new[0])} instances")
    routed_sim = Simulation(*routed, functions, arguments.seed)
    new_sim = Simulation(*new, functions, arguments.seed)

    # Registers of both, by name
    def registers(instances):
        return {name: data for name, data in instances.items() if SEQUENTIAL.search(data[0]) and "D" in data[1]}

    routed_registers = registers(routed[0])
    new_registers = registers(new[0])
    missing = sorted(set(new_registers) - set(routed_registers))
    if missing:
        log(f"FAIL {len(missing)} registers of the new synthesis are not in the routed netlist, first {missing[:5]}")
        return 1

    # Signatures of every routed net that is not fill or clock
    by_signature = {}
    for net in routed[1]:
        name, _ = routed[1][net]
        if FILL.search(routed[0][name][0]) or SEQUENTIAL.search(routed[0][name][0]) and "GCLK" in routed[0][name][1]:
            continue
        by_signature.setdefault(routed_sim.value(net), []).append(net)
    for port in routed[2]:
        by_signature.setdefault(routed_sim.value(port), []).append(port)
    log(f"{len(by_signature)} distinct functions among the routed nets")

    # Changed registers
    changed = []
    for name, (master, pins) in sorted(new_registers.items()):
        if new_sim.value(pins["D"]) != routed_sim.value(routed_registers[name][1]["D"]):
            changed.append(name)
    log(f"{len(changed)} registers with a new data function: {' '.join(changed)}")
    if not changed:
        log("FAIL no register changed")
        return 1

    # Copy the new fan-in back to nets that the routed netlist has
    new_cells = {}
    new_nets = {}
    reused = {}

    def reference(net):
        signature = new_sim.value(net)
        if signature in by_signature:
            reused[net] = by_signature[signature]
            return ("base", by_signature[signature])
        if net in new[2]:
            raise SystemExit(f"eco_patch: FAIL input {net} has no routed net")
        name, pin = new[1][net]
        master, pins = new[0][name]
        if SEQUENTIAL.search(master):
            raise SystemExit(f"eco_patch: FAIL register output {name}.{pin} has no routed net")
        if net not in new_nets:
            new_nets[net] = f"{arguments.prefix}_net{len(new_nets)}"
            connections = {}
            for other_pin, other_net in pins.items():
                if directions.get((master, other_pin)) == "output":
                    connections[other_pin] = ("new", new_nets[net]) if other_net == net else None
                else:
                    connections[other_pin] = reference(other_net)
            new_cells[name] = (master, connections)
        return ("new", new_nets[net])

    register_inputs = {}
    for name in changed:
        register_inputs[name] = reference(new_registers[name][1]["D"])

    # Write the patch
    def tcl_reference(item):
        kind, value = item
        if kind == "new":
            return f"{{new {value}}}"
        return "{base {" + " ".join("{" + layout_name(net) + "}" for net in sorted(value)) + "}}"

    with open(arguments.out, "w") as out:
        out.write("# Functional ECO patch\n")
        out.write(f"# Written by flow/eco_patch.py from {arguments.new} against {arguments.routed}.\n")
        out.write("# A new net is {new NAME}; a routed one is {base {NAME ...}}, any of the listed copies.\n\n")
        out.write("set eco_registers {\n")
        for name in changed:
            out.write(f"  {{{{{layout_name(name)}}} {tcl_reference(register_inputs[name])}}}\n")
        out.write("}\n\nset eco_cells {\n")
        for index, (name, (master, connections)) in enumerate(sorted(new_cells.items())):
            pins = " ".join(f"{pin} {tcl_reference(item)}" for pin, item in sorted(connections.items()) if item)
            out.write(f"  {{{arguments.prefix}_cell{index} {master} {{{pins}}}}}\n")
        out.write("}\n")
    log(f"{len(new_cells)} new cells, {len(new_nets)} new nets, {len(reused)} routed nets reused; wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
