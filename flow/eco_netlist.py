#!/usr/bin/env python3
# Netlist of record of a functional ECO

"""Apply a functional ECO patch to the frozen synthesized netlist.

The ECO stage (flow/func_eco.tcl) applies the patch that flow/eco_patch.py
writes to the routed layout. This script applies the same patch to the
synthesized netlist that the routed layout was built from, and so writes the
netlist of record of the ECO: the frozen synthesis with the ECO's cells
added, the changed registers' data inputs reconnected and the cells that
then drive nothing removed, as the ECO stage does in the layout.

The patch names each routed net that a new cell reads by all the routed
nets with the same random-pattern signature, and the ECO stage connects the
nearest of them. Equal signatures are no proof: two such nets can differ on
rare patterns. So the script takes the net that the layout connected (the
ECO's routed netlist) and follows it back through the buffers and inverters
that the layout added to the output of a cell that the synthesis has under
the same name. An odd number of inverters on the way is kept as a copy of
the routed inverter nearest that output, one for each output. Equivalence then proves the
routed netlist against this one.

With --layout-log, the cells that the ECO stage placed and removed (its
log) must be those that this script adds and removes, or it fails.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_patch import SEQUENTIAL, read_functions, read_netlist  # noqa: E402


def log(text):
    print(f"eco_netlist: {text}", flush=True)


def fail(text):
    log(f"FAIL {text}")
    sys.exit(1)


# Tcl lists, as the patch writes them: words, and braces that nest
def tcl_list(text):
    items = []
    index = 0
    length = len(text)
    while index < length:
        while index < length and text[index].isspace():
            index += 1
        if index >= length:
            break
        if text[index] == "{":
            depth = 1
            start = index + 1
            index += 1
            while index < length and depth:
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                index += 1
            if depth:
                raise ValueError("unbalanced braces in the patch")
            items.append(text[start:index - 1])
        else:
            start = index
            while index < length and not text[index].isspace():
                index += 1
            items.append(text[start:index])
    return items


def read_patch(path):
    with open(path) as handle:
        text = handle.read()
    sets = dict(re.findall(r"^set (eco_\w+) \{\n(.*?)^\}", text, re.S | re.M))
    for name in ("eco_registers", "eco_cells"):
        if name not in sets:
            fail(f"{path} has no {name}")
    registers = []
    for entry in tcl_list(sets["eco_registers"]):
        name, reference = tcl_list(entry)
        registers.append((name, tcl_list(reference)))
    cells = []
    for entry in tcl_list(sets["eco_cells"]):
        name, master, pins = tcl_list(entry)
        pin_list = tcl_list(pins)
        cells.append((name, master, [(pin_list[i], tcl_list(pin_list[i + 1])) for i in range(0, len(pin_list), 2)]))
    return registers, cells


def netlist_name(name):
    """The netlist's name of a layout name: escaped brackets mark an escaped
    identifier."""
    if "\\" in name:
        return "\\" + name.replace("\\", "")
    return name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--synth", required=True, help="synthesized netlist that the routed layout was built from")
    parser.add_argument("--routed", required=True, help="netlist of the ECO's routed layout")
    parser.add_argument("--patch", required=True, help="Tcl patch of flow/eco_patch.py")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files with the cell functions")
    parser.add_argument("--change", required=True, help="change request that the patch makes")
    parser.add_argument("--layout-log", help="log of the ECO stage, whose placed and removed cells must match")
    parser.add_argument("--out", required=True, help="netlist of record to write")
    arguments = parser.parse_args()

    functions, directions = read_functions(arguments.lib)
    registers, cells = read_patch(arguments.patch)
    log(f"patch {arguments.patch}: {len(registers)} registers, {len(cells)} cells")
    synth = read_netlist(arguments.synth, directions)
    routed = read_netlist(arguments.routed, directions)
    log(f"synthesized netlist {len(synth[0])} instances, routed netlist {len(routed[0])} instances")
    synth_instances, synth_driver, synth_inputs = synth

    # A pin of a patch cell as a synthesized net. The net is the one that
    # the ECO stage connected in the layout, one of the patch's copies, and
    # it is followed back through the buffers and inverters that the layout
    # added (cells that the synthesis does not have) to the output of a cell
    # that both netlists have, under the same name. An odd number of
    # inverters on the way is kept as a copy of the routed inverter nearest
    # the synthesized net, under its routed name, one for each such net.
    routed_instances, routed_driver, routed_inputs = routed
    copied = []
    inverted = {}

    def trace(net):
        chain = []
        current = net
        while True:
            if current in routed_inputs:
                if current not in synth_inputs:
                    fail(f"the routed input {current} is not an input of the synthesized netlist")
                break
            if current not in routed_driver:
                fail(f"the routed net {current} has no driver")
            instance, pin = routed_driver[current]
            if instance in synth_instances:
                if synth_driver.get(current) != (instance, pin):
                    fail(f"the routed net {current} is driven by {instance}.{pin}, which drives another net in the synthesis")
                break
            master = routed_instances[instance][0]
            function = functions.get((master, pin), "").replace("(", "").replace(")", "").strip()
            if function not in ("A", "!A"):
                fail(f"the routed net {current} is driven by {instance} ({master}), which is neither a buffer "
                     "nor an inverter and not in the synthesis")
            chain.append((instance, master, function == "!A", current))
            current = routed_instances[instance][1]["A"]
        inverters = [link for link in chain if link[2]]
        path = " <- ".join([net] + [f"{link[0]} <- {routed_instances[link[0]][1]['A']}" for link in chain])
        if len(inverters) % 2 == 0:
            log(f"routed {net} is synthesized net {current} ({path})")
            return current
        if current in inverted:
            instance, output = inverted[current]
            log(f"routed {net} is the inverse of synthesized net {current}: the copied inverter {instance} ({path})")
            return output
        instance, master, _, output = inverters[-1]
        if output in synth_driver or output in synth_inputs or instance in synth_instances:
            fail(f"the routed inverter {instance} or its net {output} has a name that the synthesized netlist uses")
        copied.append((instance, master, [("A", current), ("Y", output)]))
        inverted[current] = (instance, output)
        log(f"routed {net} is the inverse of synthesized net {current}: copies the routed inverter {instance} ({path})")
        return output

    def resolve(cell, pin, reference):
        kind, names = reference
        if kind == "new":
            return names
        copies = {netlist_name(name) for name in tcl_list(names)}
        if cell not in routed_instances:
            fail(f"cell {cell} of the patch is not in the ECO's routed netlist")
        net = routed_instances[cell][1].get(pin)
        if net not in copies:
            fail(f"the layout connects {cell}.{pin} to {net}, which is not one of the patch's copies")
        return trace(net)

    # The edits, in netlist terms
    new_cells = []
    new_nets = []
    loads = {}
    for name, master, pins in cells:
        if name in synth_instances:
            fail(f"cell {name} of the patch is in the synthesized netlist already")
        connections = []
        for pin, reference in pins:
            net = resolve(name, pin, reference)
            connections.append((pin, net))
            if reference[0] == "new" and net not in new_nets:
                new_nets.append(net)
        new_cells.append((name, master, connections))
    register_inputs = {}
    for name, reference in registers:
        instance = netlist_name(name)
        if instance not in synth_instances or "D" not in synth_instances[instance][1]:
            fail(f"register {instance} of the patch is not in the synthesized netlist")
        register_inputs[instance] = resolve(name, "D", reference)
        if reference[0] == "new" and register_inputs[instance] not in new_nets:
            new_nets.append(register_inputs[instance])

    patch_cells = len(new_cells)
    for instance, master, connections in copied:
        new_cells.append((instance, master, connections))
        new_nets.extend(net for pin, net in connections if directions.get((master, pin)) == "output")

    # Loads of every net after the edits
    for instance, (master, pins) in synth_instances.items():
        for pin, net in pins.items():
            if directions.get((master, pin)) == "output":
                continue
            if instance in register_inputs and pin == "D":
                net = register_inputs[instance]
            loads[net] = loads.get(net, 0) + 1
    for _, master, connections in new_cells:
        for pin, net in connections:
            if directions.get((master, pin)) != "output":
                loads[net] = loads.get(net, 0) + 1
    outputs = set()
    with open(arguments.synth) as handle:
        text = handle.read()
    for match in re.finditer(r"^\s*output\s+(\[(\d+):(\d+)\]\s*)?([^;]+);", text, re.M):
        for name in match.group(4).split(","):
            name = name.strip()
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                outputs.update(f"{name}[{bit}]" for bit in range(min(low, high), max(low, high) + 1))
            else:
                outputs.add(name)

    # Sweep the cells that drive nothing now, as the ECO stage does
    removed = []
    removed_nets = []
    queue = [synth_instances[instance][1]["D"] for instance in register_inputs]
    while queue:
        net = queue.pop(0)
        if net in outputs or net in synth_inputs or loads.get(net, 0) > 0 or net not in synth_driver:
            continue
        instance, _ = synth_driver[net]
        if instance in removed:
            continue
        master, pins = synth_instances[instance]
        if re.search(r"DFF|SDF|ICG", master) or SEQUENTIAL.search(master):
            continue
        for pin, other in pins.items():
            if directions.get((master, pin)) != "output":
                loads[other] -= 1
                queue.append(other)
        removed.append(instance)
        removed_nets.append(net)
    log(f"adds {patch_cells} cells of the patch ({' '.join(n for n, _, _ in new_cells[:patch_cells])}) and "
        f"{len(copied)} copies of routed cells ({' '.join(n for n, _, _ in copied)}), "
        f"reconnects {len(register_inputs)} registers, removes {len(removed)} cells that drive nothing ({' '.join(removed)})")

    # The ECO stage must have made the same change in the layout
    if arguments.layout_log:
        with open(arguments.layout_log) as handle:
            stage = handle.read()
        placed = re.search(r"^func_eco: placed (\d+) cells", stage, re.M)
        swept = re.search(r"^func_eco: removed (\d+) cells that drive nothing:(.*)$", stage, re.M)
        if not placed or not swept:
            fail(f"{arguments.layout_log} has no line of placed or removed cells")
        layout_removed = sorted(re.findall(r"\{(\S+) \S+\}", swept.group(2)))
        if int(swept.group(1)) != len(layout_removed):
            fail(f"{arguments.layout_log}: the removed cells could not be read")
        if int(placed.group(1)) != patch_cells:
            fail(f"the ECO stage placed {placed.group(1)} cells, the patch has {patch_cells}")
        if layout_removed != sorted(removed):
            fail(f"the ECO stage removed {' '.join(layout_removed)}, the netlist removes {' '.join(sorted(removed))}")
        log(f"the ECO stage's log {arguments.layout_log} places and removes the same cells")

    # Write the netlist: edit the register pins, drop the removed cells and
    # their nets, declare the new nets and add the new cells
    cell_start = re.compile(r"^  (\S+) (\\\S+ |[A-Za-z_][\w$]*) ?\($")
    out_lines = [
        "// Netlist of record of an ECO: generated by flow/eco_netlist.py; do not edit.",
        f"// Change request {arguments.change}: {arguments.patch} applied to {arguments.synth}",
        f"// (nets as the ECO's routed netlist {arguments.routed} connects them).",
        f"// Adds {', '.join(n for n, _, _ in new_cells[:patch_cells])} of the patch"
        f"{' and the routed cells ' + ', '.join(n for n, _, _ in copied) + ' that its inputs need' if copied else ''};"
        f" reconnects {', '.join(register_inputs)};"
        f" removes {', '.join(removed) or 'nothing'}.",
    ]
    removed_set = set(removed)
    removed_net_set = set(removed_nets)
    lines = text.split("\n")
    current = None
    skipping = False
    module_seen = False
    wrote_nets = False
    edits = 0
    for line in lines:
        match = cell_start.match(line)
        if match and match.group(1) not in ("input", "output", "wire", "inout", "assign"):
            current = match.group(2).strip()
            skipping = current in removed_set
        if skipping:
            if line.strip() == ");":
                skipping = False
                current = None
            continue
        wire = re.match(r"^  wire (\S+);$", line)
        if wire and wire.group(1) in removed_net_set:
            continue
        if wire and not wrote_nets:
            for net in new_nets:
                out_lines.append(f"  wire {net};")
            wrote_nets = True
        if current in register_inputs and re.match(r"^\s*\.D\(", line):
            line = re.sub(r"\.D\([^()]*\)", f".D({register_inputs[current]})", line)
            edits += 1
        if line.strip() == ");":
            current = None
        if line.strip() == "endmodule":
            if module_seen:
                fail("the synthesized netlist holds more than one module")
            module_seen = True
            for name, master, connections in new_cells:
                out_lines.append(f"  {master} {name} (")
                out_lines.append(",\n".join(f"    .{pin}({net})" for pin, net in connections))
                out_lines.append("  );")
        out_lines.append(line)
    if edits != len(register_inputs):
        fail(f"{edits} register data pins edited, {len(register_inputs)} expected")
    if not wrote_nets or not module_seen:
        fail("the synthesized netlist has no wire declarations or no endmodule")
    with open(arguments.out + ".new", "w") as handle:
        handle.write("\n".join(out_lines))
    os.replace(arguments.out + ".new", arguments.out)
    log(f"wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
