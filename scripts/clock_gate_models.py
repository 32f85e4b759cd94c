#!/usr/bin/env python3
import gzip
import re
import sys

ROLES = {
    "clock_gate_clock_pin": "clock",
    "clock_gate_enable_pin": "enable",
    "clock_gate_test_pin": "test",
    "clock_gate_out_pin": "output",
}


def read_gates(path):
    opener = gzip.open if path.endswith(".gz") else open
    gates = {}
    cell = None
    pin = None
    with opener(path, "rt") as liberty:
        for line in liberty:
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                pin = None
                continue
            match = re.match(r"\s*clock_gating_integrated_cell\s*:\s*\"?(\w+)\"?", line)
            if match and cell:
                gates[cell] = {"kind": match.group(1)}
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*(clock_gate_\w+_pin)\s*:\s*true", line)
            if match and cell in gates and match.group(1) in ROLES:
                gates[cell][ROLES[match.group(1)]] = pin
    return gates


def model(name, gate):
    # Only the latch-before-AND gate is known here. The latch is open while the clock is low,
    # so a flop behind the gate never races the enable.
    if gate["kind"] != "latch_posedge_precontrol":
        raise ValueError(f"{name}: clock gate of kind {gate['kind']} has no model")
    missing = [role for role in ("clock", "enable", "test", "output") if role not in gate]
    if missing:
        raise ValueError(f"{name}: no {', '.join(missing)} pin")
    clock, enable, test, output = gate["clock"], gate["enable"], gate["test"], gate["output"]
    return (
        f"module {name}({output}, {clock}, {enable}, {test});\n"
        f"  output {output};\n"
        f"  input {clock};\n"
        f"  input {enable};\n"
        f"  input {test};\n"
        f"  reg open;\n"
        f"  always @({clock} or {enable} or {test})\n"
        f"    if (!{clock})\n"
        f"      open <= {enable} | {test};\n"
        f"  assign {output} = {clock} & open;\n"
        f"endmodule\n"
    )


def main(paths):
    gates = {}
    for path in paths:
        gates.update(read_gates(path))
    if not gates:
        print("no clock gates in the Liberty files", file=sys.stderr)
        return 1
    try:
        for name in sorted(gates):
            sys.stdout.write(model(name, gates[name]))
    except ValueError as error:
        print(error, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
