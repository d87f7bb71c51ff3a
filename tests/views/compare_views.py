import argparse
import bisect
import re
import sys
from collections import defaultdict

GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^"()]*?)"?\s*\)\s*\{\s*$')
CLOSE = re.compile(r"^\s*\}\s*;?\s*$")
# write_timing_model ends the area line without a semicolon, which Liberty readers accept.
SIMPLE = re.compile(r'^\s*(\w+)\s*:\s*("[^"]*"|[^";\s]+)\s*;?\s*$')
COMPLEX = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*;\s*$")
NUMBERS = re.compile(r'^"\s*(-?[0-9.]+(?:[eE][-+]?[0-9]+)?(?:\s*,\s*-?[0-9.]+(?:[eE][-+]?[0-9]+)?)*)\s*"$')
TABLES = {"rise_constraint", "fall_constraint", "cell_rise", "cell_fall", "rise_transition", "fall_transition"}
HEADER = ["port", "slew", "setup_rise", "setup_fall", "hold_rise", "hold_fall"]


class Unreadable(Exception):
    pass


def numbers(text, where):
    match = NUMBERS.match(text.strip())
    try:
        return [float(value) for value in match.group(1).split(",")]
    except (AttributeError, ValueError):
        raise Unreadable(f"{where}: numbers not understood") from None


def read_view(path):
    """Input pins of the view and their setup and hold tables, {pin: {(check, edge): (axis, values)}}."""
    templates = {}
    inputs = set()
    arcs = defaultdict(dict)
    stack = []
    cells = []
    pin = template = arc = table = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            where = f"{path}:{number}"
            if not line.strip():
                continue
            group = GROUP.match(line)
            attribute = SIMPLE.match(line)
            listed = COMPLEX.match(line)
            if group:
                kind, name = group.groups()
                stack.append(kind)
                if kind == "cell":
                    cells.append(name)
                elif kind == "lu_table_template":
                    template = templates.setdefault(name, {"where": where})
                elif kind == "pin":
                    pin = name
                elif kind == "timing":
                    arc = {"where": where}
                elif kind in TABLES:
                    if arc is None:
                        raise Unreadable(f"{where}: {kind} outside a timing group")
                    table = {"edge": kind.split("_")[0], "constraint": kind.endswith("constraint"), "template": name,
                             "where": where}
            elif CLOSE.match(line):
                if not stack:
                    raise Unreadable(f"{where}: closing brace without a group")
                kind = stack.pop()
                if kind == "lu_table_template":
                    template = None
                elif kind == "pin":
                    pin = None
                elif kind in TABLES:
                    if table["constraint"]:
                        finish_table(table, templates, arc)
                    table = None
                elif kind == "timing":
                    finish_arc(arc, pin, arcs)
                    arc = None
            elif attribute:
                key, value = attribute.groups()
                value = value.strip('"')
                if template is not None and key == "variable_1":
                    template["variable"] = value
                elif key == "direction" and pin is not None and stack[-1] == "pin" and value == "input":
                    inputs.add(pin)
                elif arc is not None and table is None and key in ("related_pin", "timing_type"):
                    arc[key] = value
            elif listed:
                key, value = listed.groups()
                if key in ("index_1", "index_2", "values"):
                    parsed = numbers(value, where)
                    owner = table if table is not None else template
                    if owner is not None:
                        owner[key] = parsed
            else:
                raise Unreadable(f"{where}: line not understood")
    if stack:
        raise Unreadable(f"{path}: ends inside {stack[-1]}")
    if cells != ["vlsu_tile"]:
        raise Unreadable(f"{path}: cells {cells}, vlsu_tile alone expected")
    return inputs, arcs


def finish_table(table, templates, arc):
    where = table["where"]
    if "index_2" in table:
        raise Unreadable(f"{where}: two-dimensional constraint table")
    if table["template"] == "scalar":
        axis = [0.0]
    else:
        template = templates.get(table["template"])
        if template is None:
            raise Unreadable(f"{where}: no template {table['template']}")
        if template.get("variable") != "constrained_pin_transition" or "index_2" in template:
            raise Unreadable(f"{where}: template {table['template']} is not over constrained_pin_transition alone")
        axis = table.get("index_1", template.get("index_1"))
    values = table.get("values")
    if axis is None or values is None or len(axis) != len(values):
        raise Unreadable(f"{where}: table index and values do not match")
    if any(later <= earlier for earlier, later in zip(axis, axis[1:])):
        raise Unreadable(f"{where}: index not increasing")
    arc.setdefault("tables", {})[table["edge"]] = (axis, values)


def finish_arc(arc, pin, arcs):
    check = {"setup_rising": "setup", "hold_rising": "hold"}.get(arc.get("timing_type"))
    if check is None:
        return
    if pin is None:
        raise Unreadable(f"{arc['where']}: {check} arc outside a pin")
    if arc.get("related_pin") != "clk":
        raise Unreadable(f"{arc['where']}: {check} arc of {pin} against {arc.get('related_pin')}")
    for edge, table in arc.get("tables", {}).items():
        if (check, edge) in arcs[pin]:
            raise Unreadable(f"{arc['where']}: second {check} {edge} arc of {pin}")
        arcs[pin][check, edge] = table


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    i = min(max(bisect.bisect_right(axis, x) - 1, 0), len(axis) - 2)
    return values[i] + (values[i + 1] - values[i]) * (x - axis[i]) / (axis[i + 1] - axis[i])


def read_measured(path):
    """{port: [(slew, {column: ps or None})]}"""
    measured = defaultdict(list)
    with open(path) as file:
        if file.readline().rstrip("\n").split("\t") != HEADER:
            raise Unreadable(f"{path}:1: header not understood")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(HEADER) or not fields[0]:
                    raise ValueError
                figures = {name: None if value == "none" else float(value)
                           for name, value in zip(HEADER[2:], fields[2:])}
                measured[fields[0]].append((float(fields[1]), figures))
            except ValueError:
                raise Unreadable(f"{path}:{number}: line not understood") from None
    if not measured:
        raise Unreadable(f"{path}: no inputs")
    return measured


def pin_list(pins):
    """Bus bits in runs, as mem_ld_data[0:511]."""
    bits = defaultdict(list)
    names = []
    for pin in pins:
        match = re.match(r"^(.*)\[(\d+)\]$", pin)
        if match:
            bits[match.group(1)].append(int(match.group(2)))
        else:
            names.append(pin)
    for bus, indices in bits.items():
        indices.sort()
        start = previous = indices[0]
        for index in indices[1:] + [None]:
            if index is not None and index == previous + 1:
                previous = index
                continue
            names.append(f"{bus}[{start}]" if start == previous else f"{bus}[{start}:{previous}]")
            start = previous = index
    return sorted(names)


def judge(corner, check, inputs, arcs, measured, tolerance):
    faults = defaultdict(set)
    worst = None
    timed = set()
    for pin, rows in sorted(measured.items()):
        if pin not in inputs:
            faults["not an input of the view"].add(pin)
            continue
        for edge in ("rise", "fall"):
            figures = [(slew, values[f"{check}_{edge}"]) for slew, values in rows]
            arc = arcs.get(pin, {}).get((check, edge))
            if all(value is None for _, value in figures):
                if arc is not None:
                    faults["arc without a path in the tile"].add(pin)
                continue
            timed.add(pin)
            if arc is None:
                faults["no arc"].add(pin)
                continue
            if any(value is None for _, value in figures):
                faults["path at some slews only"].add(pin)
                continue
            for slew, value in figures:
                difference = interpolate(*arc, slew) - value
                if worst is None or abs(difference) > abs(worst[0]):
                    worst = (difference, pin, edge, slew)
                if abs(difference) > tolerance:
                    faults[f"off by more than {tolerance:g} ps"].add(pin)
    for pin in sorted(set(arcs) - set(measured)):
        if any(key[0] == check for key in arcs[pin]):
            faults["arc for a pin the tile lacks"].add(pin)
    failing = set().union(*faults.values()) if faults else set()
    slews = len({slew for rows in measured.values() for slew, _ in rows})
    untimed = len(measured) - len(timed)
    label = f"views {corner} {check}"
    verdict = "FAIL" if failing else "pass"
    figure = "no figures" if worst is None else \
        f"worst {worst[0]:+.2f} ps at {worst[1]} {worst[2]}, slew {worst[3]:g} ps"
    print(f"{label}: {verdict}, {len(timed)} inputs at {slews} slews ({untimed} without paths), {figure}, "
          f"tolerance {tolerance:g} ps" + (f", {len(failing)} inputs failing" if failing else ""))
    for fault, pins in sorted(faults.items()):
        print(f"  {fault}: {' '.join(pin_list(pins))}")
    return not failing and worst is not None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--view", required=True)
    parser.add_argument("--measured", required=True)
    parser.add_argument("--checks", default="setup hold")
    parser.add_argument("--tolerance", type=float, required=True)
    args = parser.parse_args()
    try:
        for path in (args.view, args.measured):
            try:
                open(path).close()
            except OSError:
                raise Unreadable(f"{path} is missing") from None
        inputs, arcs = read_view(args.view)
        measured = read_measured(args.measured)
    except Unreadable as error:
        print(f"ERROR {error}")
        return 1
    passed = [judge(args.corner, check, inputs, arcs, measured, args.tolerance) for check in args.checks.split()]
    return 0 if all(passed) else 1


if __name__ == "__main__":
    sys.exit(main())
