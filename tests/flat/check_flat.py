import argparse
import os
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sessions  # noqa: E402
from sessions import CORNERS, DEVELOPMENT, TILES_STOPPED, ReportError  # noqa: E402

UNLINKED_ALLOWED = 0
TABLE_PATHS = 5    # crossing paths in the table for each session and direction; the session reports hold more

# The flat session and sign-off's top run time the same top tree with the same
# SPEF. Only the tiles' clk pins load it differently (a Liberty pin in sign-off,
# the tile's own clock net here), so the reference latencies agree closely.
REFERENCE_TOLERANCE_PS = 0.1


class Checks:
    def __init__(self):
        self.failed = 0

    def check(self, name, good, text):
        print(f"{'PASS' if good else 'FAIL'} {name}: {text}")
        if not good:
            self.failed += 1

    def note(self, name, text):
        print(f"NOTE {name}: {text}")


def ps(value):
    return "none" if value is None else f"{value:.1f}"


# ONE SESSION
def judge_session(checks, report, tiles, development):
    mode, corner, _ = report["session"]
    name = f"{mode}/{corner}"

    link = report["link"]
    first = f", first {report['unlinked_examples'][0]}" if report["unlinked_examples"] else ""
    checks.check(f"link/{name}", link["unlinked"] <= UNLINKED_ALLOWED,
                 f"{link['leaves']} leaf instances, {link['unlinked']} without a Liberty view{first}")
    copies = {tile: report["tiles"].get(tile, ("missing", 0)) for tile in tiles}
    wrong = [f"{tile} is {cell}" for tile, (cell, _) in copies.items() if cell != "vlsu_tile"]
    wrong += [f"{tile} is not expected" for tile in report["extra"]]
    counts = sorted({count for _, count in copies.values()})
    checks.check(f"tiles/{name}", not wrong and len(counts) == 1 and counts[0] > 0,
                 "; ".join(wrong) if wrong else
                 f"{len(copies)} copies of vlsu_tile with {' or '.join(str(count) for count in counts)} leaf cells each, "
                 f"{link['top_leaves']} at the top")
    if report["stopped"] == "link":
        checks.check(f"session/{name}", False, "stopped after linking, nothing timed")
        return

    misses = report["annotation"]
    inside = misses[("tile", "tile")]
    top_side = misses[("top", "top")] + misses[("top", "tile")] + misses[("tile", "top")]
    unloaded = misses["unloaded"]
    if development:
        checks.check(f"annotation/{name}", inside <= sessions.MISSES_ALLOWED,
                     f"{inside} loads inside the tiles unannotated; {top_side} loads on the top's wires unannotated "
                     f"in this development run; {unloaded} drivers without a load")
    else:
        checks.check(f"annotation/{name}", inside + top_side <= sessions.MISSES_ALLOWED,
                     f"{inside + top_side} loads unannotated ({inside} inside the tiles, {top_side} on the top's wires), "
                     f"at most {sessions.MISSES_ALLOWED}; {unloaded} drivers without a load")
    if report["stopped"] == "annotation":
        checks.check(f"session/{name}", False, "stopped after reading the parasitics, nothing timed")
        return

    for check in ("setup", "hold"):
        worst, total = report["slack"][check]
        checks.check(f"{check}/{name}", worst is not None and worst >= 0,
                     "no path timed" if worst is None else f"WNS {ps(worst)} ps, TNS {ps(total)} ps")

    judge_reference(checks, report, tiles)

    stopped = mode in TILES_STOPPED
    top_registers, top_unclocked = report["registers"]["top"]
    tile_registers, tile_unclocked = report["registers"]["tile"]
    checks.check(f"registers/{name}", top_unclocked == 0 and tile_unclocked == (tile_registers if stopped else 0),
                 f"{top_unclocked} of {top_registers} top registers and {tile_unclocked} of {tile_registers} tile "
                 f"registers without a clock" + (", every tile clock stopped in this mode" if stopped else ""))

    for direction in ("top_to_tile", "tile_to_top"):
        paths = [path for path in report["cross"] if path["direction"] == direction]
        timed = [path for path in paths if path["slack"] is not None]
        if not timed:
            checks.check(f"crossing/{direction}/{name}", stopped,
                         "no path crosses" + (" while the tiles are off" if stopped else ", but tiles are clocked"))
            continue
        worst = min(timed, key=lambda path: path["slack"])
        checks.check(f"crossing/{direction}/{name}", worst["slack"] >= 0,
                     f"worst {worst['check']} {ps(worst['slack'])} ps, {worst['start']} to {worst['end']}")


# PORT BUDGET REFERENCE
def inside(name, tiles):
    return next((tile for tile in tiles if name.startswith(f"{tile}/")), None)


def judge_reference(checks, report, tiles):
    mode, corner, _ = report["session"]
    if not report["reference"]:
        checks.check(f"reference/{mode}/{corner}", False, "no port budget counts from a register")
        return
    faults = []
    texts = []
    for clock, entries in sorted(report["reference"].items()):
        if len(entries) > 1:
            faults.append(f"{clock} counts from {len(entries)} registers: " + " ".join(entry["pin"] for entry in entries))
            continue
        entry = entries[0]
        tile = inside(entry["pin"], tiles)
        if tile:
            faults.append(f"{clock} counts from {entry['pin']} at {ps(entry['latency'])} ps inside {tile} "
                          f"(mean of {entry['registers']} registers {ps(entry['mean'])} ps)")
        texts.append(f"{clock} from {entry['pin']} at {ps(entry['latency'])} ps, "
                     f"the mean of {entry['registers']} registers {ps(entry['mean'])} ps")
    checks.check(f"reference/{mode}/{corner}", not faults, "; ".join(faults or texts))


def signoff_references(path):
    """Each clock's reference pin and latency and its sinks' latencies, from sign-off's timing facts (ps)."""
    if not os.path.isfile(path):
        raise ReportError(f"sign-off's timing facts {path} are missing")
    references, sinks = {}, {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if not line.startswith(("reference\t", "sink\t")):
                continue
            fields = line.rstrip("\n").split("\t")
            try:
                value = float(fields[3]) * 1000
            except (IndexError, ValueError):
                value = None
            if len(fields) != 4 or value is None:
                raise ReportError(f"{path}:{number}: line not understood: {line.strip()[:200]}")
            if fields[0] == "reference":
                references.setdefault(fields[1], []).append((fields[2], value))
            else:
                sinks.setdefault(fields[1], []).append(value)
    if not references:
        raise ReportError(f"{path} names no reference pin")
    return references, sinks


def compare_reference(checks, lines, report, path):
    mode, corner, _ = report["session"]
    name = f"signoff_reference/{mode}/{corner}"
    try:
        signoff, sinks = signoff_references(path)
    except ReportError as error:
        checks.check(name, False, str(error))
        return
    faults = []
    texts = []
    for clock in sorted(set(signoff) | set(report["reference"])):
        flat = report["reference"].get(clock, [])
        theirs = signoff.get(clock, [])
        if len(flat) != 1 or len(theirs) != 1:
            faults.append(f"{clock} has {len(flat)} reference registers here and {len(theirs)} in sign-off")
            continue
        entry = flat[0]
        pin, latency = theirs[0]
        mean = statistics.mean(sinks[clock]) if sinks.get(clock) else None
        count = len(sinks.get(clock, []))
        figures = [entry["latency"], latency, entry["mean"], mean]
        lines.append(f"{mode:7} {corner:6} {clock:9} " + " ".join("    none" if value is None else f"{value:8.2f}"
                                                                  for value in figures)
                     + f" {entry['registers']:>6} {count:>6}  {entry['pin']}"
                     + ("" if entry["pin"] == pin else f" (sign-off: {pin})"))
        if entry["pin"] != pin:
            faults.append(f"{clock} counts from {entry['pin']} at {ps(entry['latency'])} ps where sign-off counts "
                          f"from {pin} at {ps(latency)} ps")
        elif abs(entry["latency"] - latency) > REFERENCE_TOLERANCE_PS:
            faults.append(f"{clock} reference {pin} at {ps(entry['latency'])} ps where sign-off has {ps(latency)} ps, "
                          f"more than {REFERENCE_TOLERANCE_PS} ps apart")
        elif mean is None or count != entry["registers"] or abs(entry["mean"] - mean) > REFERENCE_TOLERANCE_PS:
            faults.append(f"{clock} mean of {entry['registers']} registers {ps(entry['mean'])} ps where sign-off "
                          f"has {count} at {ps(mean)} ps")
        else:
            texts.append(f"{clock} from {pin} at {ps(entry['latency'])} ps (sign-off {ps(latency)} ps), "
                         f"mean of {count} registers {ps(entry['mean'])} ps (sign-off {ps(mean)} ps)")
    checks.check(name, not faults, "; ".join(faults) if faults else
                 "; ".join(texts) + f", within {REFERENCE_TOLERANCE_PS} ps")


# DERATES AND UNCERTAINTY
def sdc_settings(path, clocks=None):
    if not os.path.isfile(path):
        raise ReportError(f"effective SDC {path} is missing")
    derates, uncertainty = set(), set()
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "set_timing_derate":
                derates.add(" ".join(words))
            elif words[0] == "set_clock_uncertainty" and (clocks is None or words[-1] in clocks):
                uncertainty.add(" ".join(words))
    return derates, uncertainty


def compare_sdc(checks, name, flat_path, signoff_path, clocks=None):
    try:
        flat = sdc_settings(flat_path, clocks)
        signoff = sdc_settings(signoff_path, clocks)
    except ReportError as error:
        checks.check(name, False, str(error))
        return
    if not flat[0] or not flat[1]:
        checks.check(name, False, f"{flat_path} holds no derate or no clock uncertainty")
        return
    differences = sorted((flat[0] ^ signoff[0]) | (flat[1] ^ signoff[1]))
    if differences:
        checks.check(name, False, f"differ from {signoff_path}: " + " | ".join(differences[:4]))
    else:
        checks.check(name, True, f"{len(flat[0])} derates and {len(flat[1])} uncertainties as in {signoff_path}")


# HOLD INSIDE THE TILES
def alone_hold(path):
    """Worst hold of each endpoint whose path starts at a register, from the tile's own run."""
    rows = {}
    if not os.path.isfile(path):
        raise ReportError(f"tile run's timing facts {path} are missing")
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "min":
                continue
            if len(fields) != 7:
                raise ReportError(f"{path}:{number}: line not understood: {line.strip()[:200]}")
            endpoint, startpoint = fields[5], fields[6]
            if fields[3] == "0" and "/" in startpoint:
                rows[endpoint] = float(fields[4]) * 1000
    if not rows:
        raise ReportError(f"{path} holds no hold slack of an inner endpoint")
    return rows


def compare_hold(checks, lines, mode, tile_mode, directory, facts):
    try:
        alone = alone_hold(facts)
        flat = sessions.read_table(os.path.join(directory, "inside_hold.tsv"), 4, "flat hold inside the tiles")
    except ReportError as error:
        checks.check(f"hold_inside/{mode}", False, str(error))
        return
    worst_alone = min(alone.values())
    by_tile = {}
    for tile, endpoint, _, slack in flat:
        if slack == "none":
            continue
        by_tile.setdefault(tile, []).append((endpoint, float(slack)))
    if not by_tile:
        checks.check(f"hold_inside/{mode}", False, "no flat hold path starts and ends inside one tile")
        return
    for tile, rows in sorted(by_tile.items()):
        changes = [slack - alone[endpoint] for endpoint, slack in rows if endpoint in alone]
        worst_flat = min(slack for _, slack in rows)
        if not changes:
            checks.check(f"hold_inside/{mode}/{tile}", False, "no endpoint in common with the tile's own run")
            continue
        text = (f"worst {worst_alone:.1f} ps in the tile's own {tile_mode} run, {worst_flat:.1f} ps flat; "
                f"flat minus own at {len(changes)} endpoints: median {statistics.median(changes):+.1f} ps, "
                f"from {min(changes):+.1f} to {max(changes):+.1f} ps")
        checks.note(f"hold_inside/{mode}/FF/{tile}", text)
        lines.append(f"{mode:7} {tile:9} {worst_alone:9.1f} {worst_flat:9.1f} {statistics.median(changes):+9.1f} "
                     f"{min(changes):+9.1f} {max(changes):+9.1f} {len(changes):7}")


# TABLE
def write_table(path, found, arguments, reports, reference_lines, crossing_lines, hold_lines):
    with open(path, "w") as file:
        file.write("Flat timing of vlsu_top with eight copies of vlsu_tile\n")
        file.write(f"top netlist {found['top_netlist']}, tile netlist {found['tile_netlist']}\n")
        file.write(f"tile SPEF {found['tile_spef']['SS']} and {found['tile_spef']['FF']} on every copy\n")
        if arguments.without_top_run:
            file.write(f"{DEVELOPMENT}\n")
        file.write("\nSlack (ps); setup is judged at SS and hold at FF, both are listed\n")
        file.write(f"{'mode':7} {'corner':6} {'setup WNS':>10} {'setup TNS':>12} {'hold WNS':>10} {'hold TNS':>12}\n")
        for (mode, corner), report in reports.items():
            if report is None or report["stopped"]:
                file.write(f"{mode:7} {corner:6} {'not timed':>10}\n")
                continue
            setup, hold = report["slack"]["setup"], report["slack"]["hold"]
            file.write(f"{mode:7} {corner:6} {ps(setup[0]):>10} {ps(setup[1]):>12} {ps(hold[0]):>10} {ps(hold[1]):>12}\n")
        file.write("\nPort budget reference against sign-off's top run (ps)\n")
        file.write(f"{'mode':7} {'corner':6} {'clock':9} {'latency':>8} {'sign-off':>8} {'mean':>8} {'sign-off':>8} "
                   f"{'sinks':>6} {'sign-off':>6}  register\n")
        file.writelines(line + "\n" for line in reference_lines)
        file.write("\nWorst paths across the tile boundary (setup at SS, hold at FF), slack in ps\n")
        file.writelines(line + "\n" for line in crossing_lines)
        file.write("\nHold inside the tiles (FF), against the tile's own sign-off run (ps)\n")
        file.write(f"{'mode':7} {'tile':9} {'own worst':>9} {'flat':>9} {'median':>9} {'least':>9} {'most':>9} "
                   f"{'points':>7}\n")
        file.writelines(line + "\n" for line in hold_lines)


def main():
    parser = argparse.ArgumentParser()
    sessions.add_arguments(parser)
    parser.add_argument("--judge-report", help="judge one session report as it stands, without running sta")
    parser.add_argument("--signoff-facts", help="with --judge-report: sign-off's sta.tsv of the report's mode and "
                                                "corner, whose port budget reference the report must match")
    arguments = parser.parse_args()
    checks = Checks()

    if arguments.judge_report:
        try:
            report = sessions.read_report(arguments.judge_report)
        except ReportError as error:
            checks.check("report", False, str(error))
        else:
            judge_session(checks, report, arguments.tiles, arguments.without_top_run)
            if arguments.signoff_facts and not report["stopped"]:
                compare_reference(checks, [], report, arguments.signoff_facts)
        print(f"flat timing: {checks.failed} checks failed")
        sys.exit(1 if checks.failed else 0)

    if arguments.without_top_run:
        print(DEVELOPMENT)
    found = sessions.inputs(arguments)
    sessions.run_sessions(arguments, found)

    reports = {}
    reference_lines = []
    crossing_lines = []
    hold_lines = []
    for mode in found["modes"]:
        for corner in CORNERS:
            directory = sessions.session_dir(arguments, mode, corner)
            try:
                report = sessions.read_report(os.path.join(directory, "report.txt"))
            except ReportError as error:
                checks.check(f"report/{mode}/{corner}", False, str(error))
                reports[(mode, corner)] = None
                continue
            reports[(mode, corner)] = report
            if report["session"][:2] != (mode, corner):
                checks.check(f"report/{mode}/{corner}", False, f"the report is of session {report['session']}")
                continue
            judge_session(checks, report, arguments.tiles, arguments.without_top_run)
            if report["stopped"]:
                continue
            if arguments.without_top_run:
                checks.note(f"signoff_reference/{mode}/{corner}", "not compared, there is no top run")
            else:
                compare_reference(checks, reference_lines, report,
                                  os.path.join(arguments.top_out, "timing", mode, corner, "sta.tsv"))
            for path in [path for path in report["cross"] if path["direction"] == "top_to_tile"][:TABLE_PATHS] + \
                    [path for path in report["cross"] if path["direction"] == "tile_to_top"][:TABLE_PATHS]:
                crossing_lines.append(f"{mode:7} {corner:3} {path['direction']:12} {path['check']:6} "
                                      f"{ps(path['slack']):>8}  {path['start'] or ''} -> {path['end'] or ''}")

            flat_sdc = os.path.join(directory, "effective.sdc")
            tile_mode = sessions.tile_mode(mode, found["tile_modes"])
            tile_sdc_mode = tile_mode or "func"
            compare_sdc(checks, f"sdc/tile/{mode}/{corner}", flat_sdc,
                        os.path.join(arguments.tile_out, "timing", tile_sdc_mode, corner, "effective.sdc"), {"clk"})
            if not arguments.without_top_run:
                compare_sdc(checks, f"sdc/top/{mode}/{corner}", flat_sdc,
                            os.path.join(arguments.top_out, "timing", mode, corner, "effective.sdc"))
            if corner == "FF" and tile_mode:
                compare_hold(checks, hold_lines, mode, tile_mode, directory,
                             os.path.join(arguments.tile_out, "timing", tile_mode, "FF", "sta.tsv"))

    os.makedirs(arguments.work, exist_ok=True)
    table = os.path.join(arguments.work, "flat_timing.txt")
    write_table(table, found, arguments, reports, reference_lines, crossing_lines, hold_lines)
    print(f"table: {table}")
    if arguments.without_top_run:
        print(DEVELOPMENT)
    print(f"flat timing: {checks.failed} checks failed")
    sys.exit(1 if checks.failed else 0)


main()
