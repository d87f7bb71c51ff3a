import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))


def fail(message):
    print(f"ERROR {message}")
    sys.exit(2)


def need_file(path, what):
    if not path or not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{what} {path} is missing or empty")


def run(command, timeout, log_path, environment=None):
    start = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=dict(os.environ, **(environment or {})))
        except subprocess.TimeoutExpired:
            log.flush()
            with open(log_path) as partial:
                last = partial.read().splitlines()[-1:]
            if last:
                print(f"last line: {last[0]}")
            fail(f"{command[0]} timed out after {timeout} s, see {log_path}")
        except OSError as error:
            fail(f"{command[0]} cannot run: {error}")
    if result.returncode != 0:
        with open(log_path) as log:
            tail = log.read().splitlines()[-8:]
        print("\n".join(tail))
        fail(f"{command[0]} exited with {result.returncode}, see {log_path}")
    return time.time() - start


def write_netlist(database, netlist, work, timeout):
    need_file(database, "database")
    seconds = run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1",
                   os.path.join(HERE, "write_netlist.tcl")], timeout,
                  os.path.join(work, os.path.basename(netlist) + ".log"),
                  {"SIM_DB": database, "SIM_NETLIST": netlist})
    need_file(netlist, "netlist")
    return seconds


# PORTS
# Netlists from Yosys and OpenROAD declare each port on its own line.
declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\\?\S+?)\s*;")


def module_ports(netlist, module):
    need_file(netlist, "netlist")
    ports = {}
    inside = False
    with open(netlist) as file:
        for line in file:
            if not inside:
                inside = re.match(rf"^\s*module\s+{re.escape(module)}\s*\(", line) is not None
                continue
            if re.match(r"^\s*endmodule", line):
                break
            match = declaration.match(line)
            if match:
                direction, high, low, name = match.groups()
                width = abs(int(high) - int(low)) + 1 if high is not None else 1
                if low not in (None, "0") and int(high) < int(low):
                    fail(f"port {name} of {module} is not declared [N:0]")
                ports[name] = (direction, width)
    if not ports:
        fail(f"no module {module} with ports in {netlist}")
    return ports


def instance_count(netlist, cell_names):
    pattern = re.compile(r"^\s*(\S+)\s+\\?\S+\s*\(")
    count = 0
    with open(netlist) as file:
        for line in file:
            match = pattern.match(line)
            if match and match.group(1) in cell_names:
                count += 1
    return count


def register_cells(models):
    need_file(models, "cell models")
    names = set()
    current = None
    with open(models) as file:
        for line in file:
            match = re.match(r"^module (\S+) ", line)
            if match:
                current = match.group(1)
            elif "CELL_FLOP_MONITOR" in line and current:
                names.add(current)
    return names


def icarus(sources, defines, work, compile_timeout, run_timeout):
    binary = os.path.join(work, "sim.vvp")
    command = ["iverilog", "-g2012", "-o", binary, "-s", "sim_bench"]
    command += [f"-D{define}" for define in defines] + sources
    compile_seconds = run(command, compile_timeout, os.path.join(work, "compile.log"))
    output = os.path.join(work, "sim.log")
    run_seconds = run(["vvp", "-n", binary], run_timeout, output)
    with open(output) as file:
        lines = file.read().splitlines()
    return lines, compile_seconds, run_seconds


def check_lines(lines, patterns):
    for line in lines:
        if not line.strip():
            continue
        if not any(re.match(pattern, line) for pattern in patterns):
            fail(f"simulator line not understood: {line}")


# TESTBENCH PARTS
# Every input is a reg of the bench with a defined start value, and every
# output a wire. Clocks are left to the caller.
def bench_ports(ports, module, values, clocks):
    lines = []
    connections = []
    for name, (direction, width) in ports.items():
        vector = f"[{width - 1}:0] " if width > 1 else ""
        connections.append(f".{name}({name})")
        if name in clocks:
            continue
        if direction == "input":
            value = values.get(name, 0)
            lines.append(f"  reg {vector}{name} = {{{width}{{1'b{value}}}}};")
        else:
            lines.append(f"  wire {vector}{name};")
    lines.append(f"  {module} dut ({', '.join(connections)});")
    return lines


# The clock stays X for the first picosecond, so that every cell model sees
# it fall before its first rising edge.
def bench_clock(name, half_period_ps):
    return [f"  reg {name};", "  initial begin", f"    #1 {name} = 1'b0;",
            f"    forever #{half_period_ps} {name} = ~{name};", "  end"]
