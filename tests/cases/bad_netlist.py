#!/usr/bin/env python3
# Faulty copies of the placed slice netlist

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))
import scan_chains  # noqa: E402


def reconnect(text, instance, pin, net):
    escaped = re.escape(instance)
    pattern = re.compile(r"(\s\\?%s\s*\((?:[^;])*?\.%s\()([^)]*)(\))" % (escaped, pin), re.S)
    edited, count = pattern.subn(lambda match: match.group(1) + net + match.group(3), text, count=1)
    if count != 1:
        sys.exit("cases: no pin %s on %s" % (pin, instance))
    return edited


def escaped(net):
    return net if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?", net) else "\\" + net + " "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=["broken", "unclocked", "held"])
    parser.add_argument("netlist")
    parser.add_argument("models")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    netlist = scan_chains.Netlist(text, "pmon_slice")
    drivers = scan_chains.find_drivers(netlist, scan_chains.model_outputs([args.models]))
    tie_low = next(pins["L"][0] for name, pins in netlist.pins.items()
                   if netlist.cells[name].startswith("TIELO"))

    # Break chain 1 halfway: the flop's scan input takes a constant
    if args.case == "broken":
        flops = scan_chains.trace_chain(netlist, drivers, 1, [], 4, 1, {})[3]
        victim = flops[len(flops) // 2]
        text = reconnect(text, victim, "SI", escaped(tie_low))
        print("cases: scan input of %s, flop %d of chain 1, tied low" % (victim, len(flops) // 2 + 1))

    # Stop the clock of one flop halfway along chain 2
    elif args.case == "unclocked":
        flops = scan_chains.trace_chain(netlist, drivers, 2, [], 4, 1, {})[3]
        victim = flops[len(flops) // 2]
        text = reconnect(text, victim, "CLK", escaped(tie_low))
        print("cases: clock of %s, flop %d of chain 2, tied low" % (victim, len(flops) // 2 + 1))

    # Let the flop behind alarm_out[2] hold its own value, as a register
    # without a reset would from an unknown start
    else:
        net = "alarm_out[2]"
        while True:
            instance, pin, _ = drivers[net]
            if netlist.cells[instance].startswith(("BUF", "INV")):
                net = netlist.pins[instance]["A"][0]
                continue
            break
        if not netlist.cells[instance].startswith("SDFH"):
            sys.exit("cases: alarm_out[2] does not come from a flop")
        own = netlist.pins[instance]["QN"][0]
        text = reconnect(text, instance, "D", escaped(own))
        print("cases: %s, behind alarm_out[2], now loads its own output" % instance)

    if text == open(args.netlist).read():
        sys.exit("cases: the netlist did not change")
    with open(args.output, "w") as out:
        out.write(text)
    print("cases: wrote %s" % args.output)


if __name__ == "__main__":
    main()
