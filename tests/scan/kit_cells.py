#!/usr/bin/env python3
# Cell library for netlist simulation

import argparse
import os
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*_ASAP7_75t_(R|L|SL))\s+\S", re.M)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def kit_models(folder):
    text = ""
    for name in sorted(os.listdir(folder)):
        if name.startswith("asap7sc7p5t_") and name.endswith(".v"):
            with open(os.path.join(folder, name)) as source:
                text += source.read() + "\n"
    modules = {}
    for body, base in re.findall(r"(module\s+(\w+)_ASAP7_75t_R\b.*?endmodule)", text, re.S):
        modules[base] = body
    primitives = {}
    for body, name in re.findall(r"(primitive\s+(\w+).*?endprimitive)", text, re.S):
        primitives.setdefault(name, body)
    return modules, primitives


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--output", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    # collect the cells in use
    used = set()
    for netlist in args.netlists:
        with open(netlist) as source:
            used.update(name for name, _ in CELL.findall(source.read()))
    modules, primitives = kit_models(args.kit)

    # Write a model for each. The PDK has models of its RVT cells only, so an
    # LVT or SLVT cell is written as a renamed copy of its RVT twin, which has
    # the same function.
    missing = []
    written = 0
    with open(args.output, "w") as out:
        out.write("`timescale 1ns/10ps\n\n")
        for body in primitives.values():
            out.write(body + "\n\n")
        for name in sorted(used):
            base, vt = re.match(r"(.*)_ASAP7_75t_(R|L|SL)$", name).groups()
            if base in modules:
                body = re.sub(r"^module\s+\w+", "module " + name, modules[base])
                out.write("`celldefine\n" + body + "\n`endcelldefine\n\n")
            elif PHYSICAL.match(base):
                out.write("module %s;\nendmodule\n\n" % name)
            else:
                missing.append(name)
                continue
            written += 1

    if missing:
        print("cells: no model for " + ", ".join(sorted(missing)))
        return 1
    print("cells: %d models in %s" % (written, args.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
