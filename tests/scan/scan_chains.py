#!/usr/bin/env python3
# Scan chain trace

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[(){}\[\],;:.=#]")


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        yield match.group(0)


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, text, top):
        self.ports = {}
        self.widths = {}
        self.cells = {}
        self.pins = {}
        self.aliases = {}
        body = text[text.index("module " + top):]
        body = body[:body.index("endmodule")]
        statements = []
        current = []
        for token in tokens(body):
            if token == ";":
                statements.append(current)
                current = []
            else:
                current.append(token)
        for statement in statements[1:]:
            self.statement(statement)

    def statement(self, words):
        if not words:
            return
        head = words[0]
        if head in ("input", "output", "inout", "wire"):
            width = None
            rest = words[1:]
            if rest and rest[0] == "[":
                width = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for name in rest:
                if name == ",":
                    continue
                self.widths[plain(name)] = width
                if head != "wire":
                    self.ports[plain(name)] = head
            return
        if head == "assign":
            target, position = self.reference(words, 1)
            source, _ = self.reference(words, position + 1)
            for bit_target, bit_source in zip(target, source):
                self.aliases[bit_target] = bit_source
            return
        cell = head
        position = 1
        if words[position] == "#":
            depth = 0
            position += 1
            while True:
                depth += words[position] == "("
                depth -= words[position] == ")"
                position += 1
                if depth == 0:
                    break
        instance = plain(words[position])
        self.cells[instance] = cell
        pins = {}
        position += 2
        while words[position] == ".":
            pin = plain(words[position + 1])
            bits, position = self.reference(words, position + 3)
            position += 1
            pins[pin] = bits
            if words[position] == ",":
                position += 1
        self.pins[instance] = pins

    # Bits of one connection, most significant first, and the position after it
    def reference(self, words, position):
        word = words[position]
        if word == ")":
            return [], position
        if word == "{":
            bits = []
            position += 1
            while words[position] != "}":
                part, position = self.reference(words, position)
                bits.extend(part)
                if words[position] == ",":
                    position += 1
            return bits, position + 1
        if "'" in word:
            size, value = word.split("'")
            value = value.lstrip("sS")
            number = int(value[1:].replace("_", ""), {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()])
            return ["1'b%d" % ((number >> bit) & 1) for bit in reversed(range(int(size)))], position + 1
        name = plain(word)
        if position + 1 < len(words) and words[position + 1] == "[":
            high = int(words[position + 2])
            if words[position + 3] == ":":
                low = int(words[position + 4])
                step = -1 if high >= low else 1
                return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)], position + 6
            return ["%s[%d]" % (name, high)], position + 4
        width = self.widths.get(name)
        if width:
            step = -1 if width[0] >= width[1] else 1
            return ["%s[%d]" % (name, bit) for bit in range(width[0], width[1] + step, step)], position + 1
        return [name], position + 1


def model_outputs(files):
    outputs = {}
    for path in files:
        with open(path) as source:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", source.read(), flags=re.S)
        for name, header, body in re.findall(r"module\s+(\w+)\s*(?:\((.*?)\))?\s*;(.*?)endmodule", text, re.S):
            found = set()
            declarations = [header.split(",")] if header else []
            declarations += [item.split(",") for item in re.findall(r"\b((?:input|output|inout)\b[^;]*);", body)]
            for items in declarations:
                direction = None
                for item in items:
                    words = re.sub(r"\[[^\]]*\]", " ", item).split()
                    if words and words[0] in ("input", "output", "inout"):
                        direction = words[0]
                    if words and direction == "output":
                        found.add(words[-1])
            outputs[name] = found
    return outputs


def find_drivers(netlist, outputs):
    drivers = {}
    for instance, pins in netlist.pins.items():
        cell = netlist.cells[instance]
        for pin, bits in pins.items():
            if pin in outputs.get(cell, ()):
                for index, bit in enumerate(reversed(bits)):
                    drivers[bit] = (instance, pin, index)
    return drivers


def netlist_bits(netlist, port):
    width = netlist.widths.get(port)
    return list(range(min(width), max(width) + 1)) if width else [0]


# Follow a chain from its scan output back to its scan input. Each scan flop
# inverts, since it has only QN, and so does each inverter on the way.
def trace_chain(netlist, drivers, chain, boxes, box_chains, box_length, on_chain):
    net = "scan_out[%d]" % chain
    flops = []
    length = 0
    inversions = 0
    fault = None
    seen = set()
    while fault is None:
        if net in seen:
            fault = "loops at net %s" % net
            break
        seen.add(net)
        if net in netlist.aliases:
            net = netlist.aliases[net]
            continue
        if netlist.ports.get(net.split("[")[0]) == "input":
            if net != "scan_in[%d]" % chain:
                fault = "reaches input %s" % net
            break
        if net not in drivers:
            fault = "reaches undriven net %s" % net
            break
        instance, pin, index = drivers[net]
        cell = netlist.cells[instance]
        inputs = netlist.pins[instance]
        if re.match(r"(BUF|HB)", cell) and pin == "Y":
            net = inputs["A"][0]
        elif cell.startswith("INV") and pin == "Y":
            inversions += 1
            net = inputs["A"][0]
        elif cell.startswith("SDFH") and pin == "QN":
            if instance in on_chain:
                fault = "joins chain %d at %s" % (on_chain[instance], instance)
                break
            on_chain[instance] = chain
            flops.append(instance)
            length += 1
            inversions += 1
            net = inputs["SI"][0]
        elif instance in boxes and pin == "scan_out":
            slice_index = boxes.index(instance)
            if slice_index * box_chains + index != chain:
                fault = "reaches %s scan_out[%d], which belongs to chain %d" % (
                    instance, index, slice_index * box_chains + index)
                break
            length += box_length
            flops.append(instance)
            net = list(reversed(inputs["scan_in"]))[index]
        else:
            fault = "reaches %s %s/%s" % (cell, instance, pin)
    if fault is None and any(name in boxes for name in flops) and len(flops) > 1:
        fault = "passes %d flops of its own besides %s" % (
            len(flops) - 1, ", ".join(name for name in flops if name in boxes))
    return length, inversions, fault, list(reversed(flops))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--chains", type=int, default=0)
    parser.add_argument("--boxes", default="")
    parser.add_argument("--box-chains", type=int, default=4)
    parser.add_argument("--box-length", type=int, default=1)
    parser.add_argument("--plusargs", required=True)
    args = parser.parse_args()

    print("scan: reading %s" % args.netlist)
    with open(args.netlist) as source:
        netlist = Netlist(source.read(), args.top)
    outputs = model_outputs(args.models)
    boxes = [name for name in args.boxes.split(",") if name]

    drivers = find_drivers(netlist, outputs)
    scan_flops = {name for name, cell in netlist.cells.items() if cell.startswith("SDFH")}
    print("scan: %d cells, %d scan flops" % (len(netlist.cells), len(scan_flops)))
    chains = args.chains or len(netlist_bits(netlist, "scan_out"))

    # Walk each chain back from its scan output
    results = []
    on_chain = {}
    for chain in range(chains):
        length, inversions, fault, flops = trace_chain(netlist, drivers, chain, boxes, args.box_chains,
                                                       args.box_length, on_chain)
        results.append((chain, length, inversions % 2 == 1, fault, flops))

    # Report and write the bench arguments
    failures = 0
    print("scan: %-6s %-8s %-9s %s" % ("chain", "length", "polarity", "path"))
    for chain, length, inverted, fault, flops in results:
        if fault:
            failures += 1
            print("scan: %-6d %-8s %-9s FAIL %s, %d flops from scan_out" % (chain, "-", "-", fault, length))
        else:
            boxed = [name for name in flops if name in boxes]
            path = "through %s, no flops of its own" % boxed[0] if boxed else "%d flops" % len(flops)
            print("scan: %-6d %-8d %-9s %s" % (chain, length, "inverted" if inverted else "direct", path))
    stray = sorted(scan_flops - set(on_chain))
    if stray:
        failures += 1
        print("scan: FAIL %d scan flops on no chain, first %s" % (len(stray), ", ".join(stray[:3])))
    lengths = [length for _, length, _, fault, _ in results if not fault]
    cycles = max(lengths + [len(scan_flops) // chains]) + 256
    with open(args.plusargs, "w") as out:
        out.write("+chains=%d\n+cycles=%d\n" % (chains, cycles))
        for chain, length, inverted, fault, _ in results:
            out.write("+length%d=%d\n+inverted%d=%d\n" % (chain, -1 if fault else length, chain, inverted))
    print("scan: %d of %d chains traced, %d flops on chains" % (
        len(lengths), chains, len(on_chain)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
