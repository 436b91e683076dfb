#!/usr/bin/env python3
"""Gives a synthesized netlist the scan structure of the routed base design.

The logic ECO compares registers and outputs by their signals, so the changed RTL's netlist must carry
the same scan flops, chain order, scan enables and scan-out gates as the routed design, or the
comparison would take the chains apart. Each flop that is a scan flop in the routed design gets that
master, its SI on the output of the flop (or scan input port) that feeds it there, and SE on scan_en.
Each scan output port gets the routed design's gate, with the same inputs traced back through buffers.
Flops that the routed design lacks (the ECO's new ones) stay plain; the layout ECO makes them scan flops.
Spare cells (named spares.*) are carried over as the routed design has them, with their ties, clocks and
chain links, so that the logic ECO keeps them.
"""

import argparse
import re
import sys

from eco_gate_patch import drivers, read_directions, read_netlist

REPEATERS = ("BUF", "HB", "ASSIGN")
INVERTERS = ("INV", "CKINV")


def trace(net, driver, instances):
    """The first driver of a net that is neither a buffer nor an inverter: ("port:", name) or
    (cell, pin). An odd number of inverters on the way is an error, since the chains pass none."""
    seen = set()
    inverted = False
    while True:
        if net not in driver:
            raise ValueError(f"net {net} has no driver in the routed netlist")
        source = driver[net]
        if source[0] == "port:":
            break
        master, pins = instances[source[0]]
        if master.startswith(INVERTERS):
            inverted = not inverted
        elif not master.startswith(REPEATERS):
            break
        if net in seen:
            raise ValueError(f"buffer loop at {net}")
        seen.add(net)
        net = pins["A"]
    if inverted:
        raise ValueError(f"an odd number of inverters drives {net}")
    return source


def write_netlist(path, instances, header, declarations):
    """The module's header and declarations as read, then every instance."""
    buses = set()
    for line in declarations:
        words = line.replace(";", " ").split()
        if len(words) >= 3 and words[1].startswith("["):
            buses.add(words[2])

    def identifier(name):
        if re.fullmatch(r"[A-Za-z_]\w*", name):
            return name
        bit = re.fullmatch(r"(\w+)\[\d+\]", name)
        if bit and bit.group(1) in buses:
            return name
        return f"\\{name} "

    lines = [header] + declarations
    for name in sorted(instances):
        master, pins = instances[name]
        connections = ", ".join(f".{pin}({identifier(net)})" for pin, net in sorted(pins.items()))
        lines.append(f"  {master} {identifier(name)} ({connections});")
    lines.append("endmodule")
    open(path, "w").write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--synth", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--routed", required=True, help="routed netlist of the base design")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("-o", "--output", required=True, help="netlist to write")
    arguments = parser.parse_args()

    outputs = read_directions(arguments.lef)
    routed_ports, routed = read_netlist(arguments.routed)
    synth_ports, synth = read_netlist(arguments.synth)
    if routed_ports != synth_ports:
        raise ValueError("the ports of the two netlists differ")
    routed_driver = drivers(routed_ports, routed, outputs)

    # spare cells, each clock pin on its port through the tree
    spares = 0
    for name, (master, pins) in routed.items():
        if not name.startswith("spares."):
            continue
        if name in synth:
            raise ValueError(f"spare cell {name} is in the synthesized netlist")
        new_pins = {}
        for pin, net in pins.items():
            if pin == "CLK":
                source = trace(net, routed_driver, routed)
                if source[0] != "port:":
                    raise ValueError(f"spare flop {name} is clocked from {source[0]}, not a clock port")
                new_pins[pin] = source[1]
            elif pin == "SE":
                new_pins[pin] = "scan_en"
            elif pin != "SI":
                new_pins[pin] = net
        synth[name] = (master, new_pins)
        spares += 1
    synth_driver = drivers(synth_ports, synth, outputs)

    # net of each output pin of the synthesized netlist
    output_net = {source: net for net, source in synth_driver.items()}

    def synth_net(source):
        if source[0] == "port:":
            return source[1]
        if source[0] not in synth:
            raise ValueError(f"{source[0]} of the routed chains is not in the synthesized netlist")
        if source not in output_net:
            raise ValueError(f"output {source[0]}/{source[1]} drives nothing in the synthesized netlist")
        return output_net[source]

    scanned = 0
    for name, (master, pins) in routed.items():
        if "SI" not in pins:
            continue
        if name not in synth:
            raise ValueError(f"scan flop {name} is not in the synthesized netlist")
        synth_master, synth_pins = synth[name]
        new_pins = dict(synth_pins)
        new_pins["SI"] = synth_net(trace(pins["SI"], routed_driver, routed))
        new_pins["SE"] = "scan_en"
        synth[name] = (master, new_pins)
        scanned += 1

    # scan outputs: the routed gate replaces whatever drives the port in the synthesized netlist
    gates = 0
    for port, direction in routed_ports.items():
        if direction != "output" or not port.startswith("scan_out"):
            continue
        gate, pin = trace(port, routed_driver, routed)
        if gate == "port:" or gate in synth:
            raise ValueError(f"scan output {port} is not driven by a gate of its own")
        master, pins = routed[gate]
        new_pins = {}
        for gate_pin, net in pins.items():
            if gate_pin in outputs[master]:
                new_pins[gate_pin] = port
            else:
                new_pins[gate_pin] = synth_net(trace(net, routed_driver, routed))
        old_driver = synth_driver[port]
        for other, (other_master, other_pins) in synth.items():
            if other != old_driver[0] and port in other_pins.values():
                raise ValueError(f"{other} reads the scan output {port}")
        del synth[old_driver[0]]
        synth[gate] = (master, new_pins)
        gates += 1

    text = open(arguments.synth).read()
    header_end = text.index(";", text.index("module")) + 1
    declarations = [line for line in text[header_end:].splitlines()
                    if line.strip().startswith(("input", "output", "inout", "wire"))]
    write_netlist(arguments.output, synth, text[:header_end], declarations)
    print(f"scan flops {scanned}, scan-out gates {gates}, spare cells {spares}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError) as fault:
        print(f"eco_scan_form: {fault}", file=sys.stderr)
        sys.exit(1)
