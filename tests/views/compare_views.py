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
COMMENT = re.compile(r"^\s*/\*.*\*/\s*$")
NUMBERS = re.compile(r'^"\s*(-?[0-9.]+(?:[eE][-+]?[0-9]+)?(?:\s*,\s*-?[0-9.]+(?:[eE][-+]?[0-9]+)?)*)\s*"$')
TABLES = {"rise_constraint", "fall_constraint", "cell_rise", "cell_fall", "rise_transition", "fall_transition"}
HEADER = ["port", "clock", "clock_edge", "slew", "setup_rise", "setup_fall", "hold_rise", "hold_fall"]
CHECKS = {"setup_rising": ("setup", "rise"), "hold_rising": ("hold", "rise"),
          "setup_falling": ("setup", "fall"), "hold_falling": ("hold", "fall")}


class Unreadable(Exception):
    pass


def numbers(text, where):
    match = NUMBERS.match(text.strip())
    try:
        return [float(value) for value in match.group(1).split(",")]
    except (AttributeError, ValueError):
        raise Unreadable(f"{where}: numbers not understood") from None


def read_view(path, cell, corner):
    """Input pins of the view and their setup and hold tables, {(pin, clock, clock edge): {(check, edge): (axis, values)}}."""
    templates = {}
    libraries = []
    inputs = set()
    arcs = defaultdict(dict)
    stack = []
    cells = []
    pin = template = arc = table = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            where = f"{path}:{number}"
            if not line.strip() or COMMENT.match(line):
                continue
            group = GROUP.match(line)
            attribute = SIMPLE.match(line)
            listed = COMPLEX.match(line)
            if group:
                kind, name = group.groups()
                stack.append(kind)
                if kind == "library":
                    libraries.append(name)
                elif kind == "cell":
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
    if cells != [cell]:
        raise Unreadable(f"{path}: cells {cells}, {cell} alone expected")
    if libraries != [f"{cell}_{corner}"]:
        raise Unreadable(f"{path}: library {libraries}, {cell}_{corner} expected")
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
    if arc.get("timing_type") not in CHECKS:
        return
    check, clock_edge = CHECKS[arc["timing_type"]]
    if pin is None:
        raise Unreadable(f"{arc['where']}: {check} arc outside a pin")
    if "related_pin" not in arc:
        raise Unreadable(f"{arc['where']}: {check} arc of {pin} without a related pin")
    key = (pin, arc["related_pin"], clock_edge)
    for edge, table in arc.get("tables", {}).items():
        if (check, edge) in arcs[key]:
            raise Unreadable(f"{arc['where']}: second {check} {edge} arc of {pin} against {key[1]} {clock_edge}")
        arcs[key][check, edge] = table


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    i = min(max(bisect.bisect_right(axis, x) - 1, 0), len(axis) - 2)
    return values[i] + (values[i + 1] - values[i]) * (x - axis[i]) / (axis[i + 1] - axis[i])


def read_measured(path):
    """{(port, clock, clock edge): [(slew, {column: ps or None})]}"""
    measured = defaultdict(list)
    with open(path) as file:
        if file.readline().rstrip("\n").split("\t") != HEADER:
            raise Unreadable(f"{path}:1: header not understood")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(HEADER) or not all(fields[:3]) or fields[2] not in ("rise", "fall"):
                    raise ValueError
                figures = {name: None if value == "none" else float(value)
                           for name, value in zip(HEADER[4:], fields[4:])}
                measured[tuple(fields[:3])].append((float(fields[3]), figures))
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
    for key, rows in sorted(measured.items()):
        pin, clock, clock_edge = key
        if pin not in inputs:
            faults["not an input of the view"].add(key)
            continue
        for edge in ("rise", "fall"):
            figures = [(slew, values[f"{check}_{edge}"]) for slew, values in rows]
            arc = arcs.get(key, {}).get((check, edge))
            if all(value is None for _, value in figures):
                if arc is not None:
                    faults["arc without a path in the design"].add(key)
                continue
            timed.add(pin)
            if arc is None:
                faults["no arc"].add(key)
                continue
            if any(value is None for _, value in figures):
                faults["path at some slews only"].add(key)
                continue
            for slew, value in figures:
                difference = interpolate(*arc, slew) - value
                if worst is None or abs(difference) > abs(worst[0]):
                    worst = (difference, pin, edge, clock, clock_edge, slew)
                if abs(difference) > tolerance:
                    faults[f"off by more than {tolerance:g} ps"].add(key)
    pins = {key[0] for key in measured}
    for key in sorted(set(arcs) - set(measured)):
        if any(arc[0] == check for arc in arcs[key]):
            faults["arc for a pin the design lacks" if key[0] not in pins else "arc not measured"].add(key)
    failing = {key[0] for keys in faults.values() for key in keys}
    slews = len({slew for rows in measured.values() for slew, _ in rows})
    untimed = len(pins - timed)
    label = f"views {corner} {check}"
    verdict = "FAIL" if failing else "pass"
    figure = "no figures" if worst is None else \
        f"worst {worst[0]:+.2f} ps at {worst[1]} {worst[2]} against {worst[3]} {worst[4]}, slew {worst[5]:g} ps"
    print(f"{label}: {verdict}, {len(timed)} inputs at {slews} slews ({untimed} without paths), {figure}, "
          f"tolerance {tolerance:g} ps" + (f", {len(failing)} inputs failing" if failing else ""))
    for fault, keys in sorted(faults.items()):
        for clock, clock_edge in sorted({key[1:] for key in keys}):
            names = pin_list(key[0] for key in keys if key[1:] == (clock, clock_edge))
            print(f"  {fault} against {clock} {clock_edge}: {' '.join(names)}")
    return not failing and worst is not None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--cell", default="vlsu_tile")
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
        inputs, arcs = read_view(args.view, args.cell, args.corner)
        measured = read_measured(args.measured)
    except Unreadable as error:
        print(f"ERROR {error}")
        return 1
    passed = [judge(args.corner, check, inputs, arcs, measured, args.tolerance) for check in args.checks.split()]
    return 0 if all(passed) else 1


if __name__ == "__main__":
    sys.exit(main())
