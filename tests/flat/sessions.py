import glob
import hashlib
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
import tomllib

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(HERE, "flat_timing.tcl")
SIGNOFF_SDC = "/opt/signoff/sdc.tcl"
TILES = [f"u_tile_{index}" for index in range(8)]
CORNERS = {"SS": "slow", "FF": "fast"}    # setup at SS, hold at FF, one corner a session

DEVELOPMENT = ("DEVELOPMENT RUN without the top's sign-off run: the top's wires are unannotated and its "
               "effective SDC and own figures are not read. This is not a sign-off result.")

# Loaded nets that the parasitics may leave unannotated. Sign-off annotates every
# loaded net, so none is allowed here either.
MISSES_ALLOWED = 0

# Modes in which vlsu_top's SDC stops every tile clock by case analysis.
TILES_STOPPED = {"vecoff"}


class ReportError(Exception):
    pass


def stop(text):
    print(f"ERROR {text}")
    sys.exit(2)


def need(path, what):
    if not path or not os.path.isfile(path) or os.path.getsize(path) == 0:
        stop(f"{what} {path} is missing or empty")
    return path


def add_arguments(parser):
    parser.add_argument("--top-out", default="build/signoff/vlsu_top", help="the top's sign-off run")
    parser.add_argument("--tile-out", default="build/signoff/vlsu_tile", help="the tile's sign-off run")
    parser.add_argument("--top-netlist", help="top netlist in place of TOP_OUT/layout/final.v")
    parser.add_argument("--config", default="signoff/vlsu_top.toml")
    parser.add_argument("--tile-config", default="signoff/vlsu_tile.toml")
    parser.add_argument("--slow-libs", default="", help="Liberty files at SS, space separated")
    parser.add_argument("--fast-libs", default="", help="Liberty files at FF, space separated")
    parser.add_argument("--work", default="build/flat")
    parser.add_argument("--tiles", nargs="+", default=TILES)
    parser.add_argument("--jobs", type=int, default=2, help="sessions at a time")
    parser.add_argument("--threads", type=int, default=1, help="threads in each session")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    parser.add_argument("--paths", type=int, default=20, help="crossing paths listed in each direction")
    parser.add_argument("--without-top-run", action="store_true",
                        help="development only: the top has no sign-off run yet, so its wires stay unannotated "
                             "and its effective SDC is not compared; every report says so")


# CONFIGURATION
def modes(path):
    need(path, "sign-off configuration")
    with open(path, "rb") as file:
        config = tomllib.load(file)
    found = {}
    for mode in config.get("mode", []):
        if not mode.get("sdc"):
            stop(f"{path}: mode {mode.get('name')} names no SDC")
        found[mode["name"]] = mode["sdc"]
    if not found:
        stop(f"{path} has no [[mode]]")
    return found


def tile_mode(mode, tile_modes):
    return None if mode in TILES_STOPPED else mode if mode in tile_modes else None


# INPUTS
def spef_header(path, design):
    need(path, "SPEF")
    header = {}
    with open(path, errors="replace") as file:
        for _, line in zip(range(40), file):
            match = re.match(r"\*(DESIGN|DIVIDER)\s+(\S+)", line)
            if match:
                header[match.group(1)] = match.group(2).strip('"')
    if header.get("DESIGN") != design:
        stop(f"SPEF {path} is of {header.get('DESIGN', 'no design')}, not {design}")
    if header.get("DIVIDER") != "/":
        stop(f"SPEF {path} divides names with {header.get('DIVIDER', 'nothing')}, and the sessions read '/'")
    return path


def netlist_module(path, module):
    need(path, "netlist")
    with open(path, errors="replace") as file:
        if not any(line.startswith(f"module {module} ") or line.startswith(f"module {module}(") for line in file):
            stop(f"netlist {path} holds no module {module}")
    return path


def inputs(arguments):
    top_netlist = arguments.top_netlist or os.path.join(arguments.top_out, "layout", "final.v")
    found = {
        "top_netlist": netlist_module(top_netlist, "vlsu_top"),
        "tile_netlist": netlist_module(os.path.join(arguments.tile_out, "layout", "final.v"), "vlsu_tile"),
        "modes": modes(arguments.config),
        "tile_modes": modes(arguments.tile_config),
        "libs": {},
        "top_spef": {},
        "tile_spef": {},
    }
    for corner, option in (("SS", arguments.slow_libs), ("FF", arguments.fast_libs)):
        libs = option.split()
        if not libs:
            stop(f"no Liberty file given for {corner}")
        for lib in libs:
            need(lib, "Liberty file")
        found["libs"][corner] = libs
        found["tile_spef"][corner] = spef_header(os.path.join(arguments.tile_out, "parasitics", f"{corner}.spef"),
                                                 "vlsu_tile")
        if arguments.without_top_run:
            found["top_spef"][corner] = ""
        else:
            found["top_spef"][corner] = spef_header(os.path.join(arguments.top_out, "parasitics", f"{corner}.spef"),
                                                    "vlsu_top")
    for sdcs in found["modes"].values():
        for sdc in sdcs:
            need(sdc, "SDC")
    need(SIGNOFF_SDC, "sign-off's sdc.tcl")
    if not shutil.which("sta"):
        stop("sta is not on the PATH")
    return found


# SESSIONS
def digest(paths):
    hasher = hashlib.sha256()
    for path in paths:
        hasher.update(path.encode())
        with open(path, "rb") as file:
            for block in iter(lambda: file.read(1 << 22), b""):
                hasher.update(block)
    return hasher.hexdigest()


def session_dir(arguments, mode, corner):
    return os.path.join(arguments.work, "timing", f"{mode}_{corner}")


def session_manifest(arguments, found, mode, corner, hashes):
    files = [found["top_netlist"], found["tile_netlist"], found["tile_spef"][corner]]
    if found["top_spef"][corner]:
        files.append(found["top_spef"][corner])
    files += found["libs"][corner]
    files += sorted(glob.glob("constraints/*.sdc")) + [SIGNOFF_SDC, SCRIPT]
    return {
        "mode": mode,
        "corner": corner,
        "sdc": found["modes"][mode],
        "tiles": arguments.tiles,
        "paths": arguments.paths,
        "without_top_run": arguments.without_top_run,
        "files": {path: hashes.setdefault(path, digest([path])) for path in files},
    }


def finished(directory, manifest):
    try:
        with open(os.path.join(directory, "manifest.json")) as file:
            if json.load(file) != manifest:
                return False
        with open(os.path.join(directory, "report.txt")) as file:
            return file.read().endswith("end\n")
    except (OSError, ValueError):
        return False


def environment(arguments, found, mode, corner, directory):
    return dict(os.environ,
                FLAT_OUT=os.path.abspath(directory),
                FLAT_ROOT=os.getcwd(),
                FLAT_MODE=mode,
                FLAT_CORNER=corner,
                FLAT_ROLE=CORNERS[corner],
                FLAT_TILES=" ".join(arguments.tiles),
                FLAT_LIBS=" ".join(os.path.abspath(lib) for lib in found["libs"][corner]),
                FLAT_TOP_NETLIST=os.path.abspath(found["top_netlist"]),
                FLAT_TILE_NETLIST=os.path.abspath(found["tile_netlist"]),
                FLAT_TOP_SPEF=os.path.abspath(found["top_spef"][corner]) if found["top_spef"][corner] else "",
                FLAT_TILE_SPEF=os.path.abspath(found["tile_spef"][corner]),
                FLAT_SDC=" ".join(found["modes"][mode]),
                FLAT_PATHS=str(arguments.paths),
                FLAT_MISSES_ALLOWED=str(MISSES_ALLOWED),
                OMP_NUM_THREADS=str(arguments.threads))


def run_sessions(arguments, found):
    """Times every mode at SS and FF, reusing a session whose inputs have not changed."""
    hashes = {}
    waiting = []
    halted = None
    for mode in found["modes"]:
        for corner in CORNERS:
            directory = session_dir(arguments, mode, corner)
            manifest = session_manifest(arguments, found, mode, corner, hashes)
            if finished(directory, manifest):
                print(f"session {mode} {corner}: inputs unchanged, report kept")
                halted = halted or stopped(directory)
            else:
                waiting.append((mode, corner, directory, manifest))
    if halted and waiting:
        print(f"a kept session stopped at the {halted}, so {len(waiting)} sessions are not started")
        waiting.clear()
    running = []
    failed = []
    while waiting or running:
        while waiting and len(running) < arguments.jobs:
            mode, corner, directory, manifest = waiting.pop(0)
            shutil.rmtree(directory, ignore_errors=True)
            os.makedirs(directory)
            log = open(os.path.join(directory, "sta.log"), "w")
            command = ["sta", "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit", SCRIPT]
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True,
                                       env=environment(arguments, found, mode, corner, directory))
            print(f"session {mode} {corner}: started")
            running.append((process, log, time.time(), mode, corner, directory, manifest))
        time.sleep(5)
        for entry in list(running):
            process, log, start, mode, corner, directory, manifest = entry
            if process.poll() is None and time.time() - start < arguments.timeout:
                continue
            running.remove(entry)
            if process.poll() is None:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                problem = f"timed out after {arguments.timeout} s"
            else:
                problem = session_problem(directory, process.returncode)
            log.close()
            if problem:
                failed.append(f"session {mode} {corner}: {problem}")
            else:
                with open(os.path.join(directory, "manifest.json"), "w") as file:
                    json.dump(manifest, file, indent=1)
                print(f"session {mode} {corner}: done in {time.time() - start:.0f} s")
                if stopped(directory) and waiting:
                    print(f"session {mode} {corner} stopped at the {stopped(directory)}, so "
                          f"{len(waiting)} sessions are not started")
                    waiting.clear()
    for text in failed:
        print(f"ERROR {text}")
    if failed:
        sys.exit(2)


def stopped(directory):
    with open(os.path.join(directory, "report.txt")) as file:
        for line in file:
            if line.startswith("stopped\t"):
                return line.split("\t")[1].strip()
    return None


def session_problem(directory, returncode):
    log = os.path.join(directory, "sta.log")
    errors = []
    if os.path.isfile(log):
        with open(log, errors="replace") as file:
            errors = [line.strip() for line in file if re.match(r"(Error|ERROR)\b", line)]
    try:
        with open(os.path.join(directory, "report.txt")) as file:
            ended = file.read().endswith("end\n")
    except OSError:
        ended = False
    if returncode != 0 or errors or not ended:
        first = errors[0] if errors else "no error line"
        return f"sta ended with status {returncode}, report {'complete' if ended else 'incomplete'}: {first} " \
               f"(see {log})"
    return None


# REPORT
RECORDS = {
    "session": r"(\S+)\t(SS|FF)\t(slow|fast)",
    "link": r"(leaves|unlinked|top_leaves)\t(\d+)|(unlinked_example|extra)\t(\S+)",
    "tile": r"(u_tile_\d+)\t(\S+)\t(\d+)",
    "spef": r"(top|u_tile_\d+)\t(\S+)",
    "annotation": r"(top|tile)\t(top|tile)\t(\d+)|unloaded\t(\d+)",
    "reference": r"(\S+)\t(\S+)\t(-?\d+\.\d+)\t(-?\d+\.\d+)\t(\d+)",
    "slack": r"(setup|hold)\t(-?\d+\.\d+|none)\t(-?\d+\.\d+|none)",
    "registers": r"(top|tile)\t(\d+)\t(\d+)",
    "clocks": r"(\d+)",
    "cross": r"(top_to_tile|tile_to_top)\t(setup|hold)\t(?:(-?\d+\.\d+)\t(\S+)\t(\S+)|(none))",
    "stopped": r"(link|annotation)",
    "end": r"",
}


def read_report(path):
    """Every line of a session's report must be one of the records above."""
    if not os.path.isfile(path):
        raise ReportError(f"{path} is missing")
    report = {"link": {}, "unlinked_examples": [], "extra": [], "tiles": {}, "spef": {}, "annotation": {},
              "reference": {}, "slack": {}, "registers": {}, "cross": [], "stopped": None,
              "ended": False}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.rstrip("\n")
            kind, _, rest = line.partition("\t")
            pattern = RECORDS.get(kind)
            match = re.fullmatch(pattern, rest) if pattern is not None else None
            if match is None or report["ended"]:
                raise ReportError(f"{path}:{number}: line not understood: {line[:200]}")
            values = match.groups()
            if kind == "session":
                report["session"] = values
            elif kind == "link":
                if values[0]:
                    report["link"][values[0]] = int(values[1])
                elif values[2] == "extra":
                    report["extra"].append(values[3])
                else:
                    report["unlinked_examples"].append(values[3])
            elif kind == "tile":
                report["tiles"][values[0]] = (values[1], int(values[2]))
            elif kind == "spef":
                report["spef"][values[0]] = values[1]
            elif kind == "annotation":
                key = (values[0], values[1]) if values[0] else "unloaded"
                report["annotation"][key] = int(values[2] if values[0] else values[3])
            elif kind == "reference":
                report["reference"].setdefault(values[0], []).append(
                    {"pin": values[1], "latency": float(values[2]), "mean": float(values[3]),
                     "registers": int(values[4])})
            elif kind == "slack":
                report["slack"][values[0]] = tuple(None if value == "none" else float(value) for value in values[1:])
            elif kind == "registers":
                report["registers"][values[0]] = (int(values[1]), int(values[2]))
            elif kind == "clocks":
                report["clocks"] = int(values[0])
            elif kind == "stopped":
                report["stopped"] = values[0]
            elif kind == "cross":
                report["cross"].append({"direction": values[0], "check": values[1],
                                        "slack": None if values[5] else float(values[2]),
                                        "start": values[3], "end": values[4]})
            else:
                report["ended"] = True
    if not report["ended"]:
        raise ReportError(f"{path} has no end record, so its session did not finish")
    if "session" not in report or "leaves" not in report["link"]:
        raise ReportError(f"{path} has no session or link record")
    if report["stopped"] == "link":
        return report
    for key in [(a, b) for a in ("top", "tile") for b in ("top", "tile")] + ["unloaded"]:
        if key not in report["annotation"]:
            raise ReportError(f"{path} has no annotation record for {key}")
    if report["stopped"] == "annotation":
        return report
    for needed in ("session", "clocks"):
        if needed not in report:
            raise ReportError(f"{path} has no {needed} record")
    for key in ("leaves", "unlinked", "top_leaves"):
        if key not in report["link"]:
            raise ReportError(f"{path} has no link {key} record")
    for key in ("setup", "hold"):
        if key not in report["slack"]:
            raise ReportError(f"{path} has no {key} slack record")
    for key in ("top", "tile"):
        if key not in report["registers"]:
            raise ReportError(f"{path} has no registers record for {key}")
    return report


def read_table(path, columns, what):
    """Tab-separated lines with a fixed number of fields."""
    if not os.path.isfile(path):
        raise ReportError(f"{what} {path} is missing")
    rows = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != columns:
                raise ReportError(f"{path}:{number}: line not understood: {line.strip()[:200]}")
            rows.append(fields)
    return rows
