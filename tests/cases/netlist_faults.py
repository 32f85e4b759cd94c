#!/usr/bin/env python3
# Faults for the scan and reset checks, written into a copy of a good netlist. Each must make
# its check fail: scan_clock (the first flop of chain 7 loses its clock, which only the shift
# simulation sees), scan_drop (that flop is cut out of its chain, which the chain trace sees)
# and reset_hold (the trip_valid register keeps its power-up value).
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
import netlist as reader


def reconnect(text, name, pin, net):
    start = text.find(f" {name} ")
    if start < 0:
        sys.exit(f"no instance {name}")
    end = text.index(");", start)
    block, count = re.subn(rf"\.{pin}\([^)]*\)", f".{pin}({net})", text[start:end])
    if count != 1:
        sys.exit(f"{name} has no pin {pin}")
    return text[:start] + block + text[end:]


def first_of_chain(design, chain):
    for instance in design.instances:
        if instance.pins.get("SI") == f"scan_in[{chain}]":
            return instance
    sys.exit(f"no flop on scan_in[{chain}]")


def main(fault, source, target):
    with open(source) as netlist_file:
        text = netlist_file.read()
    design = reader.read(source)

    if fault == "scan_clock":
        flop = first_of_chain(design, 7)
        text = reconnect(text, flop.name, "CLK", "1'b0")
    elif fault == "scan_drop":
        flop = first_of_chain(design, 7)
        following = [instance for instance in design.instances if instance.pins.get("SI") == flop.pins["QN"]]
        if len(following) != 1:
            sys.exit(f"{flop.name} feeds {len(following)} scan inputs")
        text = reconnect(text, following[0].name, "SI", "scan_in[7]")
        text = reconnect(text, flop.name, "SI", "1'b0")
    elif fault == "reset_hold":
        name = r"\u_trip_sequencer.trip_valid$_DFFE_PP_"
        flop = next((instance for instance in design.instances if instance.name == name), None)
        if flop is None:
            sys.exit(f"no instance {name}")
        text = reconnect(text, name, "D", flop.pins["QN"])
    else:
        sys.exit(f"unknown fault {fault}")

    with open(target, "w") as netlist_file:
        netlist_file.write(text)


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: netlist_faults.py scan_clock|scan_drop|reset_hold NETLIST OUT")
    main(*sys.argv[1:])
