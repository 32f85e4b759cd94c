#!/usr/bin/env python3
import re
import sys
from collections import defaultdict

import netlist as reader

# the specification's scan: 16 chains, every flop on one but the reset synchronizer's two stages
CHAINS = 16
KEPT_OUT = re.compile(r"^\\u_reset_sync\.sync_(first|second)\b")
STORAGE = re.compile(r"^(DFF|DHL|DLL|SDFL)")
SCAN_FLOP = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")


def main(netlist_path, header_path, report_path):
    design = reader.read(netlist_path)
    faults = []

    for port in ("scan_in", "scan_out"):
        bits = len(design.port_bits(port)) if port in design.ports else 0
        if bits != CHAINS:
            faults.append(f"{port} has {bits} bits, not {CHAINS}")
    if faults:
        return finish(faults)

    # loads of every net, and the output ports on it
    loads = defaultdict(list)
    for instance in design.instances:
        for pin, net in instance.pins.items():
            for bit in (net if isinstance(net, tuple) else (net,)):
                if bit is not None:
                    loads[design.net(bit)].append((instance, pin))
    output_ports = defaultdict(list)
    for port, direction in design.ports.items():
        if direction == "output":
            for bit in design.port_bits(port):
                output_ports[design.net(bit)].append(bit)

    def follow(net):
        # scan inputs and output ports that a net reaches through buffers and inverters,
        # each with the number of inversions on the way
        found = []
        pending = [(design.net(net), 0)]
        seen = set()
        while pending:
            current, parity = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for bit in output_ports.get(current, []):
                found.append(("port", bit, parity))
            for instance, pin in loads.get(current, []):
                if SCAN_FLOP.match(instance.master) and pin == "SI":
                    found.append(("flop", instance, parity))
                elif pin == "A" and BUFFER.match(instance.master) and instance.pins.get("Y"):
                    pending.append((design.net(instance.pins["Y"]), parity))
                elif pin == "A" and INVERTER.match(instance.master) and instance.pins.get("Y"):
                    pending.append((design.net(instance.pins["Y"]), parity + 1))
        return found

    # flops
    scan_flops = [instance for instance in design.instances if SCAN_FLOP.match(instance.master)]
    clock_gates = [instance for instance in design.instances if CLOCK_GATE.match(instance.master)]
    plain = [instance for instance in design.instances if STORAGE.match(instance.master)]
    kept = [instance.name for instance in plain if KEPT_OUT.match(instance.name)]
    for instance in plain:
        if not KEPT_OUT.match(instance.name):
            faults.append(f"{instance.name} ({instance.master}) is not a scan flop")
    if not scan_flops:
        faults.append("no scan flops")

    # scan enable
    # Every scan flop and clock gate must take scan_en through buffers only, so that shift
    # selects SI everywhere and opens every gate.
    enable_reach = {}
    pending = [(design.net("scan_en"), 0)]
    while pending:
        current, parity = pending.pop()
        if current in enable_reach:
            continue
        enable_reach[current] = parity
        for instance, pin in loads.get(current, []):
            if pin == "A" and instance.pins.get("Y"):
                if BUFFER.match(instance.master):
                    pending.append((design.net(instance.pins["Y"]), parity))
                elif INVERTER.match(instance.master):
                    pending.append((design.net(instance.pins["Y"]), 1 - parity))
    for instance in scan_flops + clock_gates:
        net = instance.pins.get("SE")
        if net is None or enable_reach.get(design.net(net)) != 0:
            faults.append(f"{instance.name} ({instance.master}) SE is not driven by scan_en")

    # chains
    chain_of = {}
    lengths = []
    inverts = []
    report = []
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        length = 0
        inversions = 0
        first = last = None
        while True:
            found = follow(net)
            flops = [item for item in found if item[0] == "flop"]
            ports = [item for item in found if item[0] == "port" and item[1].startswith("scan_out[")]
            if not flops and len(ports) == 1 and ports[0][1] == f"scan_out[{chain}]":
                inversions += ports[0][2]
                break
            if not flops and not ports:
                faults.append(f"chain {chain} stops after {length} flops at net {net}")
                break
            if len(flops) != 1 or ports:
                names = [item[1] if item[0] == "port" else item[1].name for item in found]
                faults.append(f"chain {chain} forks after {length} flops into {', '.join(names[:4])}")
                break
            _, flop, parity = flops[0]
            if flop.name in chain_of:
                faults.append(f"chain {chain} reaches {flop.name}, already on chain {chain_of[flop.name]}")
                break
            chain_of[flop.name] = chain
            length += 1
            inversions += parity + 1
            first = first or flop.name
            last = flop.name
            net = flop.pins.get("QN")
            if net is None:
                faults.append(f"chain {chain} stops at {flop.name}, whose QN is open")
                break
        lengths.append(length)
        inverts.append(inversions % 2)
        report.append(f"chain {chain} flops {length} inverted {inversions % 2} first {first} last {last}")

    orphans = [instance.name for instance in scan_flops if instance.name not in chain_of]
    if orphans:
        faults.append(f"{len(orphans)} scan flops on no chain, first {orphans[0]}")
    if sum(lengths) != len(scan_flops):
        faults.append(f"chain lengths add up to {sum(lengths)}, the netlist has {len(scan_flops)} scan flops")

    summary = (f"{CHAINS} chains, {sum(lengths)} of {len(scan_flops)} scan flops, lengths "
               f"{min(lengths)} to {max(lengths)}, {len(clock_gates)} clock gates, "
               f"kept out: {', '.join(kept) if kept else 'none'}")
    with open(report_path, "w") as out:
        out.write("\n".join(report + [summary]) + "\n")

    with open(header_path, "w") as out:
        out.write(f"// generated by scripts/scan_chains.py from {netlist_path}\n")
        out.write(f"localparam int CHAINS = {CHAINS};\n")
        out.write(f"localparam int LONGEST = {max(lengths)};\n")
        out.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        out.write(f"localparam bit INVERT [CHAINS] = '{{{', '.join(map(str, inverts))}}};\n")

    print(summary)
    return finish(faults)


def finish(faults):
    for fault in faults[:20]:
        print(f"FAIL {fault}")
    if len(faults) > 20:
        print(f"FAIL ... and {len(faults) - 20} more")
    if faults:
        print(f"scan chains: {len(faults)} faults")
        return 1
    print("scan chains: traced")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: scan_chains.py NETLIST HEADER REPORT")
    try:
        sys.exit(main(*sys.argv[1:]))
    except (OSError, reader.NetlistError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
