#!/usr/bin/env python3
"""Give every register of a yosys JSON netlist its own path from the reset port and a delay cell on every sink pin.

usage: split_reset.py NETLIST.json TOP RESET OUT.json SINKS.txt
"""
import copy
import json
import sys

SEQUENTIAL = ("$_DFF", "$_SDFF", "$_ALDFF", "$_DLATCH", "$_SR_", "$_FF_")
DELAY_CELL = "reset_skew_delay"


def combinational(cell):
    return cell["type"].startswith("$_") and not cell["type"].startswith(SEQUENTIAL)


def pins(cell, direction):
    for port, bits in cell["connections"].items():
        if cell["port_directions"][port] == direction:
            for index, bit in enumerate(bits):
                yield port, index, bit


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    source, top, reset, target, listing = sys.argv[1:]
    with open(source) as handle:
        design = json.load(handle)
    module = design["modules"][top]
    cells = module["cells"]
    reset_bits = module["ports"][reset]["bits"]
    if len(reset_bits) != 1:
        sys.exit(f"split_reset: port {reset} of {top} is not one bit")
    reset_bit = reset_bits[0]

    used = [bit for port in module["ports"].values() for bit in port["bits"]]
    used += [bit for net in module["netnames"].values() for bit in net["bits"]]
    used += [bit for cell in cells.values() for bits in cell["connections"].values() for bit in bits]
    next_bit = 1 + max(bit for bit in used if isinstance(bit, int))

    sinks = {}
    for name, cell in cells.items():
        for port, index, bit in pins(cell, "input"):
            sinks.setdefault(bit, []).append((name, port, index))
    port_bits = {bit for port in module["ports"].values() if port["direction"] == "output" for bit in port["bits"]}
    if reset_bit in port_bits:
        sys.exit(f"split_reset: {reset} drives an output port directly")

    # gates between the reset and the registers, each after everything it drives
    order = []
    visited = set()

    def visit(bit):
        for name, _, _ in sinks.get(bit, []):
            if name not in visited and combinational(cells[name]):
                visited.add(name)
                for _, _, output in pins(cells[name], "output"):
                    visit(output)
                order.append(name)

    visit(reset_bit)

    # one copy of a gate for each pin it drives, so no two registers share a reset path
    copies = 0
    for name in order:
        outputs = list(pins(cells[name], "output"))
        if len(outputs) != 1:
            sys.exit(f"split_reset: gate {name} has {len(outputs)} output bits")
        output_port, _, output = outputs[0]
        driven = sinks.get(output, [])
        moved = driven if output in port_bits else driven[1:]
        sinks[output] = [pin for pin in driven if pin not in moved]
        for sink_name, sink_port, sink_index in moved:
            copies += 1
            clone_name = f"{name}_split{copies}"
            clone = copy.deepcopy(cells[name])
            clone["connections"][output_port] = [next_bit]
            cells[clone_name] = clone
            cells[sink_name]["connections"][sink_port][sink_index] = next_bit
            sinks[next_bit] = [(sink_name, sink_port, sink_index)]
            for port, index, bit in pins(clone, "input"):
                sinks.setdefault(bit, []).append((clone_name, port, index))
            next_bit += 1

    # register names for the list, the deepest in the hierarchy first
    names = {}
    for net_name, net in sorted(module["netnames"].items(), key=lambda item: -item[0].count(".")):
        if not net["hide_name"]:
            for index, bit in enumerate(net["bits"]):
                names.setdefault(bit, []).append(net_name if len(net["bits"]) == 1 else f"{net_name}[{index}]")

    # a delay cell on every sink pin of the reset
    lines = []
    for number, (name, port, index) in enumerate(sorted(sinks[reset_bit])):
        cells[f"u_reset_sink_{number}"] = {
            "hide_name": 0,
            "type": DELAY_CELL,
            "parameters": {"INDEX": format(number, "032b")},
            "attributes": {},
            "port_directions": {"A": "input", "Y": "output"},
            "connections": {"A": [reset_bit], "Y": [next_bit]},
        }
        module["netnames"][f"reset_sink_{number}"] = {"hide_name": 0, "bits": [next_bit], "attributes": {}}
        cells[name]["connections"][port][index] = next_bit
        stage = name
        endpoint = None
        while endpoint is None and combinational(cells[stage]):
            output = list(pins(cells[stage], "output"))[0][2]
            driven = sinks.get(output, [])
            if output in port_bits:
                endpoint = "port " + " ".join(port_name for port_name, net in module["ports"].items() if output in net["bits"])
            elif len(driven) != 1:
                endpoint = f"gate with {len(driven)} loads"
            else:
                stage = driven[0][0]
        if endpoint is None:
            endpoint = " ".join(names.get(bit, ["?"])[0] for _, _, bit in pins(cells[stage], "output"))
        lines.append(f"{number} {cells[name]['type']}.{port} {endpoint}")
        next_bit += 1

    with open(target, "w") as handle:
        json.dump(design, handle, indent=1)
    with open(listing, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"split_reset: {len(lines)} reset sinks, {copies} gates copied")


if __name__ == "__main__":
    main()
