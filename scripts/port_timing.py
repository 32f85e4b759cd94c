#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
import textwrap
import tomllib
from pathlib import Path


class ViewError(Exception):
    pass


PUNCTUATION = set("{}();:,")


# liberty reading
TOKEN = re.compile(r'''
    (?P<space>\s+|\\\n)
  | (?P<comment>/\*.*?\*/)
  | (?P<string>"[^"]*")
  | (?P<punct>[{}();:,])
  | (?P<word>[^\s{}();:,"\\]+)
''', re.S | re.X)


def tokens(text, path):
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ViewError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind == "string":
            yield value[1:-1], line, True
        elif kind in ("punct", "word"):
            yield value, line, False
        line += value.count("\n")
        position = match.end()


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    stream = list(tokens(Path(path).read_text(), path))
    position = 0

    def peek():
        return stream[position] if position < len(stream) else (None, stream[-1][1] if stream else 0, False)

    def take(expected=None):
        nonlocal position
        token = peek()
        if token[0] is None:
            raise ViewError(f"{path}: the file ends inside a group, so the view is truncated")
        if expected is not None and (token[0] != expected or token[2]):
            raise ViewError(f"{path}:{token[1]}: expected '{expected}', found '{token[0]}'")
        position += 1
        return token

    def statement(parent):
        name, line, quoted = take()
        if quoted or name in PUNCTUATION:
            raise ViewError(f"{path}:{line}: expected a name, found '{name}'")
        if peek()[0] == ":" and not peek()[2]:
            take(":")
            words = []
            while peek()[0] != ";" or peek()[2]:
                if peek()[0] in ("{", "}") and not peek()[2]:
                    raise ViewError(f"{path}:{line}: attribute {name} has no ';'")
                words.append(take()[0])
            take(";")
            parent.attributes[name] = " ".join(words)
            return
        take("(")
        args = []
        while peek()[0] != ")" or peek()[2]:
            token = take()
            if token[0] == "," and not token[2]:
                continue
            if token[0] in PUNCTUATION and not token[2]:
                raise ViewError(f"{path}:{token[1]}: unexpected '{token[0]}' in the arguments of {name}")
            args.append(token[0])
        take(")")
        if peek()[0] == "{" and not peek()[2]:
            take("{")
            group = Group(name, args, line)
            while peek()[0] != "}" or peek()[2]:
                statement(group)
            take("}")
            parent.groups.append(group)
        else:
            if peek()[0] == ";" and not peek()[2]:
                take(";")
            parent.attributes.setdefault(name, []).append(args)

    root = Group("file", [], 0)
    while position < len(stream):
        statement(root)
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ViewError(f"{path}: expected one library group, found {len(libraries)}")
    return libraries[0]


def numbers(text, where):
    try:
        return [float(field) for field in text.replace(" ", "").split(",") if field != ""]
    except ValueError:
        raise ViewError(f"{where}: cannot read the numbers '{text[:40]}'")


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    upper = 1
    while upper < len(axis) - 1 and point > axis[upper]:
        upper += 1
    low, high = axis[upper - 1], axis[upper]
    if high == low:
        raise ViewError("an index repeats a value")
    weight = (point - low) / (high - low)
    return values[upper - 1] + weight * (values[upper] - values[upper - 1])


def lookup(table, templates, point, where):
    where = f"{where}, {table.kind} (line {table.line})"
    rows = table.attributes.get("values")
    if not rows or len(rows) != 1:
        raise ViewError(f"{where}: no values")
    rows = [numbers(row, where) for row in rows[0]]
    if not table.args:
        raise ViewError(f"{where}: no template")
    if table.args[0] == "scalar":
        if len(rows) != 1 or len(rows[0]) != 1:
            raise ViewError(f"{where}: a scalar table holds more than one value")
        return rows[0][0]
    template = templates.get(table.args[0])
    if template is None:
        raise ViewError(f"{where}: unknown template {table.args[0]}")
    axes = []
    for number in (1, 2):
        variable = template.attributes.get(f"variable_{number}")
        if variable is None:
            break
        if variable not in point:
            raise ViewError(f"{where}: no operating point for {variable}")
        index = table.attributes.get(f"index_{number}") or template.attributes.get(f"index_{number}")
        if not index or len(index[0]) != 1:
            raise ViewError(f"{where}: no index_{number}")
        axes.append((numbers(index[0][0], where), point[variable]))
    if not axes:
        raise ViewError(f"{where}: template {table.args[0]} has no variable")
    if len(axes) == 1:
        if len(rows) != 1 or len(rows[0]) != len(axes[0][0]):
            raise ViewError(f"{where}: {sum(map(len, rows))} values for an index of {len(axes[0][0])}")
        return interpolate(axes[0][0], rows[0], axes[0][1])
    (first, first_point), (second, second_point) = axes
    if len(rows) != len(first) or any(len(row) != len(second) for row in rows):
        raise ViewError(f"{where}: the values are not {len(first)} rows of {len(second)}")
    column = [interpolate(second, row, second_point) for row in rows]
    return interpolate(first, column, first_point)


def arc_figure(pin, types, kinds, templates, point, pick):
    figures = []
    for timing in pin.find("timing"):
        if timing.attributes.get("timing_type") not in types:
            continue
        for kind in kinds:
            for table in timing.find(kind):
                figures.append(lookup(table, templates, point, f"pin {pin.args[0]}"))
    return pick(figures) if figures else None


# pin order
ROW = re.compile(r"^\d+\.\s+(\w+) edge, (.+), (M\d+), x [\d.]+ to [\d.]+, (\d+) pins:$")


def read_pin_order(path):
    interfaces = {}
    lines = Path(path).read_text().splitlines()
    for number, line in enumerate(lines):
        match = ROW.match(line.strip())
        if not match:
            continue
        following = next((text for text in lines[number + 1:] if text.strip()), "")
        pins = re.findall(r"``([^`]+)``", following)
        if len(pins) != int(match.group(4)):
            raise ViewError(f"{path}:{number + 1}: {len(pins)} pins listed for {match.group(4)}")
        interfaces.setdefault(match.group(2), []).extend(pins)
    if not interfaces:
        raise ViewError(f"{path}: no pin rows")
    return interfaces


# specification
def read_config(path):
    entries = {"clock": [], "port": [], "mode": [], "allow": []}

    def load(file):
        data = tomllib.loads(Path(file).read_text())
        includes = data.get("include", [])
        for include in [includes] if isinstance(includes, str) else includes:
            load(include)
        entries["clock"] += data.get("timing", {}).get("clock", [])
        entries["port"] += data.get("timing", {}).get("port", [])
        entries["mode"] += data.get("mode", [])
        entries["allow"] += data.get("allow", [])

    load(path)
    return entries


def names(entry):
    name = entry.get("name", [])
    return [name] if isinstance(name, str) else name


def applies(entry, pin, mode):
    return mode in entry.get("modes", [mode]) and any(fnmatch.fnmatchcase(pin, pattern) for pattern in names(entry))


def port_setting(entries, pin, mode, key, index=None):
    values = [entry[key] if index is None else entry[key][index]
              for entry in entries if key in entry and applies(entry, pin, mode)]
    return max(values) if values else None


def signal_name(pins):
    buses = []
    for pin in pins:
        base = re.sub(r"\[\d+\]$", "[*]", pin)
        if base not in buses:
            buses.append(base)
    return ", ".join(f"``{bus}``" for bus in buses)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view")
    parser.add_argument("--pins", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--limits", required=True)
    # The neighbour's BUFx4 gives about 20 ps into a single pin at the slow corner, and the clock
    # pin is read at the same transition.
    parser.add_argument("--transition", type=float, default=20.0)
    parser.add_argument("--target", default="make port-timing")
    parser.add_argument("-o", "--output", required=True)
    options = parser.parse_args()

    library = parse_liberty(options.view)
    if library.attributes.get("time_unit") != "1ps":
        raise ViewError(f"{options.view}: time unit {library.attributes.get('time_unit')}, not 1ps")
    if library.attributes.get("capacitive_load_unit") != [["1", "fF"]]:
        raise ViewError(f"{options.view}: capacitance unit is not 1 fF")
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    cells = library.find("cell")
    if len(cells) != 1:
        raise ViewError(f"{options.view}: expected one cell, found {len(cells)}")
    view_pins = {}
    stack = list(cells[0].groups)
    while stack:
        group = stack.pop()
        if group.kind == "pin":
            view_pins[group.args[0]] = group
        elif group.kind == "bus":
            stack += group.groups

    interfaces = read_pin_order(options.pins)
    listed = [pin for pins in interfaces.values() for pin in pins]
    missing = [pin for pin in listed if pin not in view_pins]
    extra = sorted(set(view_pins) - set(listed))
    if missing or extra:
        raise ViewError(f"{options.view}: pins of the pin order not in the view: {' '.join(missing[:8]) or 'none'}; "
                        f"pins of the view not in the pin order: {' '.join(extra[:8]) or 'none'}")

    config = read_config(options.config)
    specification = read_config(options.limits)
    if not config["mode"]:
        raise ViewError(f"{options.config}: no mode")
    mode = config["mode"][0]["name"]
    clock_pins = [name for name, pin in view_pins.items() if pin.attributes.get("clock") == "true"]
    if len(clock_pins) != 1:
        raise ViewError(f"{options.view}: expected one clock pin, found {len(clock_pins)}")
    clock = clock_pins[0]
    clock_entries = [entry for entry in specification["clock"] if applies(entry, clock, mode)]
    if not clock_entries or "period_ns" not in clock_entries[0] or "uncertainty_ns" not in clock_entries[0]:
        raise ViewError(f"{options.limits}: no period and uncertainty for {clock} in mode {mode}")
    period = 1000.0 * clock_entries[0]["period_ns"]
    uncertainty = 1000.0 * clock_entries[0]["uncertainty_ns"][1]
    loads = {port_setting(config["port"], pin, mode, "load_ff") for pin in listed}
    if len(loads) != 1 or None in loads:
        raise ViewError(f"{options.config}: expected one load_ff for every port, found {sorted(map(str, loads))}")
    load = loads.pop()

    point = {
        "input_net_transition": options.transition,
        "related_pin_transition": options.transition,
        "constrained_pin_transition": options.transition,
        "total_output_net_capacitance": load,
    }
    tree_early = arc_figure(view_pins[clock], {"min_clock_tree_path"}, ("cell_rise", "cell_fall"), templates, point, min)
    tree_late = arc_figure(view_pins[clock], {"max_clock_tree_path"}, ("cell_rise", "cell_fall"), templates, point, max)
    if tree_early is None or tree_late is None:
        raise ViewError(f"{options.view}: pin {clock} has no clock tree path")

    # interface rows
    rows = []
    unread = []
    unbudgeted = []
    for interface, pins in interfaces.items():
        groups = {}
        for pin in pins:
            direction = view_pins[pin].attributes.get("direction")
            key = "input_ns" if direction == "input" else "output_ns" if direction == "output" else None
            if key is None:
                raise ViewError(f"{options.view}: pin {pin} has direction {direction}")
            budget = port_setting(specification["port"], pin, mode, key, 1)
            if budget is None:
                continue
            role = pin if re.search(r"(valid|ready)$", pin) else "data"
            groups.setdefault((role, direction), []).append((pin, 1000.0 * budget))
        if not groups:
            unbudgeted.append(interface)
        for (role, direction), members in groups.items():
            worst = None
            for pin, budget in members:
                if direction == "input":
                    figure = arc_figure(view_pins[pin], {"setup_rising", "setup_falling"},
                                        ("rise_constraint", "fall_constraint"), templates, point, max)
                    if figure is None:
                        unread.append(pin)
                        continue
                    margin = period - uncertainty - budget - figure
                    register_margin = margin - tree_late
                else:
                    figure = arc_figure(view_pins[pin], {"rising_edge", "falling_edge"},
                                        ("cell_rise", "cell_fall"), templates, point, max)
                    if figure is None:
                        raise ViewError(f"{options.view}: output {pin} has no clock-to-output arc")
                    margin = period - uncertainty - budget - figure
                    register_margin = margin + tree_early
                if worst is None or margin < worst[3]:
                    worst = (pin, budget, figure, margin, register_margin)
            if worst is None:
                raise ViewError(f"{options.view}: no pin of {interface} ({role}) has a setup arc")
            rows.append((interface, role, direction, [pin for pin, _ in members], worst))
        rows[len(rows) - len(groups):] = sorted(rows[len(rows) - len(groups):], key=lambda row: row[1] != "data")
    if not rows:
        raise ViewError(f"{options.limits}: no port budget of mode {mode} matches a pin")
    allowed = {name for entry in config["allow"] if entry.get("what") == "unread_input" for name in entry.get("names", [])}
    if set(unread) - allowed:
        raise ViewError(f"{options.view}: inputs without a setup arc: {' '.join(sorted(set(unread) - allowed))}")
    for entry in specification["port"]:
        if mode in entry.get("modes", [mode]) and ("input_ns" in entry or "output_ns" in entry):
            if not any(fnmatch.fnmatchcase(pin, pattern) for pin in listed for pattern in names(entry)):
                raise ViewError(f"{options.limits}: port budget {names(entry)} finds no pin")

    # table
    voltage = library.attributes.get("nom_voltage", "?")
    temperature = library.attributes.get("nom_temperature", "?").rstrip("0").rstrip(".")
    groups_left = " and ".join(f"the {name} group" for name in unbudgeted)
    paragraphs = [
        f"The table gives the worst setup time S at the block's input pins and the worst clock-to-output "
        f"delay C at its output pins, as the view {library.args[0]} states them ({voltage} V, {temperature} C). "
        f"Every arc is read at a transition of {options.transition:g} ps on the pin and on ``{clock}``, "
        f"and every output at a load of {load:g} fF. Both figures count from the block's clock pin, so they "
        f"contain the block's clock tree, which the view gives as {tree_early:.1f} ps (earliest, E) to "
        f"{tree_late:.1f} ps (latest, L) from ``{clock}`` to a register. Negative setup times are therefore "
        "normal.",
        f"The margins use the period T = {period:g} ps, the setup uncertainty U = {uncertainty:g} ps and the "
        "port budget D of the specification. The margin at the clock pin holds where the neighbour's "
        f"registers are clocked at the same time as ``{clock}``. The specification's budgets count from the "
        "clock at the block's registers, so the margin at the registers takes the tree out. It is a lower "
        "bound for a neighbour clocked anywhere within the block's own tree.",
        [
            "input, at the clock pin: ``T - U - D - S``",
            "output, at the clock pin: ``T - U - D - C``",
            "input, at the registers: ``T - U - D - S - L``",
            "output, at the registers: ``T - U - D - C + E``",
        ],
    ]
    if unbudgeted:
        paragraphs.append(f"The specification gives no port budget to {groups_left} of the pin order, "
                          "which are left out.")
    if unread:
        paragraphs.append("These inputs have no setup arc, because they reach no register: "
                          + ", ".join(f"``{pin}``" for pin in unread) + ".")
    out = [
        f".. Generated by scripts/port_timing.py ({options.target}) from {options.view}. Do not edit.",
        "",
    ]
    for paragraph in paragraphs:
        if isinstance(paragraph, list):
            out += [f"- {item}" for item in paragraph] + [""]
        else:
            out += textwrap.wrap(paragraph, 100, break_on_hyphens=False) + [""]
    out += [
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - interface",
        "     - signals",
        "     - direction",
        "     - pins",
        "     - budget D (ps)",
        "     - worst pin",
        "     - S or C (ps)",
        "     - margin at the clock pin (ps)",
        "     - margin at the registers (ps)",
    ]
    for interface, role, direction, pins, (pin, budget, figure, margin, register_margin) in rows:
        out += [
            f"   * - {interface}",
            f"     - {signal_name(pins)}",
            f"     - {direction}",
            f"     - {len(pins)}",
            f"     - {budget:g}",
            f"     - ``{pin}``",
            f"     - {figure:.1f}",
            f"     - {margin:.1f}",
            f"     - {register_margin:.1f}",
        ]
    Path(options.output).write_text("\n".join(out) + "\n")
    for interface, role, direction, pins, (pin, budget, figure, margin, register_margin) in rows:
        print(f"{interface:18} {role:16} {direction:6} {len(pins):4} D {budget:5g} {pin:22} "
              f"{figure:7.1f} {margin:7.1f} {register_margin:7.1f}")


if __name__ == "__main__":
    try:
        main()
    except (ViewError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"port_timing: {error}", file=sys.stderr)
        sys.exit(1)
