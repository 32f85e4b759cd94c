#!/usr/bin/env python3
"""Copy a netlist with one planted difference near an output port.

usage: plant_difference.py NETLIST PORT OUT

The port's driver is followed back through buffers and inverters to the register that
drives it, and from its data pin through buffers and inverters (hold buffers among them) to
its data gate, whose two inputs that the table below names are swapped. The copy must then prove unequal to the RTL. The script fails where the path
holds anything else, where the gate's cell has no entry in the table, or where the
netlist does not hold exactly the lines that it expects.
"""
import re
import sys

# two inputs whose swap changes the cell's function, by cell family
SWAPS = {
    "AOI21": ("A1", "B"),
    "AO21": ("A1", "B"),
    "OAI21": ("A1", "B"),
    "OA21": ("A1", "B"),
    "AOI22": ("A1", "B1"),
    "AO22": ("A1", "B1"),
    "OAI22": ("A1", "B1"),
    "OA22": ("A1", "B1"),
}

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
OUTPUTS = ("Y", "Q", "QN", "CON", "SN")


def family(cell):
    name = cell.split("_ASAP7")[0]
    return re.sub(r"x\d+\w*$", "", name)


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, port, target = sys.argv[1:]
    text = open(source).read()

    cells = {}
    driver = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = dict(PIN.findall(body))
        cells[name] = (cell, pins, match)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = name

    # back from the port to its register
    net = port
    path = []
    while True:
        if net not in driver:
            sys.exit(f"plant_difference: net {net} has no driver")
        name = driver[net]
        cell, pins, _ = cells[name]
        path.append(f"{name} ({cell})")
        kind = family(cell)
        if kind.startswith(("DFF", "SDF")):
            break
        if not kind.startswith(("BUF", "INV", "HB")) or "A" not in pins:
            sys.exit(f"plant_difference: {name} ({cell}) between {port} and its register")
        net = pins["A"]

    # back from the data pin to its gate
    data_net = pins["D"]
    while True:
        gate = driver.get(data_net)
        if gate is None:
            sys.exit(f"plant_difference: the data net {data_net} of {name} has no driver")
        gate_cell, gate_pins, match = cells[gate]
        kind = family(gate_cell)
        if kind in SWAPS:
            break
        if not kind.startswith(("BUF", "INV", "HB")) or "A" not in gate_pins:
            sys.exit(f"plant_difference: no swap is listed for {gate} ({gate_cell})")
        path.append(f"{gate} ({gate_cell})")
        data_net = gate_pins["A"]
    first, second = SWAPS[kind]
    if first not in gate_pins or second not in gate_pins:
        sys.exit(f"plant_difference: {gate} ({gate_cell}) lacks pin {first} or {second}")

    body = match.group(0)
    swapped = PIN.sub(lambda pin: pin.group(0).replace(
        f"({pin.group(2)})",
        f"({gate_pins[second] if pin.group(1) == first else gate_pins[first]})")
        if pin.group(1) in (first, second) else pin.group(0), body)
    if swapped == body or text.count(body) != 1:
        sys.exit(f"plant_difference: {gate} could not be rewritten")
    with open(target, "w") as handle:
        handle.write(text.replace(body, swapped))

    print(f"planted: {port} <- {' <- '.join(path)}; data gate {gate} ({gate_cell}), "
          f"pins {first} ({gate_pins[first]}) and {second} ({gate_pins[second]}) swapped")


if __name__ == "__main__":
    main()
