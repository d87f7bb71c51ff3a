import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from simlib import (bench_clock, bench_ports, check_lines, fail, icarus, module_ports, need_file,  # noqa: E402
                    write_netlist)

parser = argparse.ArgumentParser()
parser.add_argument("--level", choices=("tile", "top"), required=True)
parser.add_argument("--db", help="stitched database of the level")
parser.add_argument("--tile-db", help="stitched tile database, for the top")
parser.add_argument("--netlist", help="netlist to use instead of one written from --db")
parser.add_argument("--report", required=True, help="chain report of the level")
parser.add_argument("--tile-report", help="chain report of the tile, for the top")
parser.add_argument("--models", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--margin", type=int, default=64, help="cycles shifted past the longest chain")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--timeout", type=int, default=1200)
arguments = parser.parse_args()
os.makedirs(arguments.work, exist_ok=True)
module = "vlsu_tile" if arguments.level == "tile" else "vlsu_top"
chain_count = 4 if arguments.level == "tile" else 34


# CHAIN REPORT
# The flow writes a header line for each chain, with the clock at the top,
# and then its flops, one an indented line, from scan_in to scan_out.
def read_report(path):
    need_file(path, "chain report")
    chains = {}
    current = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.rstrip("\n")
            header = re.fullmatch(r"chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\](?: (?:clk|ring_clk))? (\d+)", line)
            if header:
                index, scan_in, scan_out, length = (int(value) for value in header.groups())
                if index != scan_in or index != scan_out or index in chains:
                    fail(f"{path}:{number}: chain {index} is repeated or not on its own ports")
                current = chains[index] = {"length": length, "flops": []}
            elif current is not None and re.fullmatch(r"  \S+", line):
                current["flops"].append(line.strip())
            else:
                fail(f"{path}:{number}: line not understood: {line}")
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            fail(f"{path}: chain {index} lists {len(chain['flops'])} flops against its count {chain['length']}")
    return chains


chains = read_report(arguments.report)
if arguments.level == "tile":
    expected = {index: chain["length"] for index, chain in chains.items()}
else:
    # The top's report holds its own chains 32 and 33. Chain 4g+c passes
    # the flops of the tile's chain c and no top flop.
    tile_chains = read_report(arguments.tile_report)
    expected = {}
    for index in range(32):
        if index in chains:
            expected[index] = chains[index]["length"]
        elif index % 4 in tile_chains:
            expected[index] = tile_chains[index % 4]["length"]
    for index in (32, 33):
        if index in chains:
            expected[index] = chains[index]["length"]
missing = [index for index in range(chain_count) if index not in expected]
if missing or len(chains) > chain_count:
    fail(f"chain reports give {sorted(expected)}, expected chains 0 to {chain_count - 1}")


# NETLIST
sources = [arguments.models]
if arguments.netlist:
    need_file(arguments.netlist, "netlist")
    sources.append(arguments.netlist)
else:
    netlist = os.path.join(arguments.work, f"{module}.v")
    seconds = write_netlist(arguments.db, netlist, arguments.work, 600)
    print(f"netlist: {netlist} from {arguments.db} in {seconds:.0f} s")
    sources.append(netlist)
    if arguments.level == "top":
        tile_netlist = os.path.join(arguments.work, "vlsu_tile.v")
        write_netlist(arguments.tile_db, tile_netlist, arguments.work, 600)
        sources.append(tile_netlist)
ports = module_ports(sources[1], module)
for name in ("clk", "scan_en", "test_mode", "scan_in", "scan_out"):
    if name not in ports:
        fail(f"{module} has no port {name}")
if ports["scan_in"][1] != chain_count or ports["scan_out"][1] != chain_count:
    fail(f"{module} has {ports['scan_in'][1]} scan inputs and {ports['scan_out'][1]} scan outputs, "
         f"expected {chain_count}")


# PATTERN
# One random bit a chain a cycle, shifted for the longest chain plus a margin,
# so that a chain of any other length or parity disagrees with it.
cycles = max(expected.values()) + arguments.margin
generator = random.Random(arguments.seed)
pattern = [[generator.randint(0, 1) for _ in range(chain_count)] for _ in range(cycles)]
pattern_path = os.path.join(arguments.work, "pattern.mem")
with open(pattern_path, "w") as file:
    for row in pattern:
        file.write("".join(str(bit) for bit in reversed(row)) + "\n")


# TESTBENCH
# Shift at 10 ns with test_mode and scan_en high and every reset released.
# scan_in changes at the falling edge, and scan_out is read at the next one.
# Every line is flushed, because vvp writes its log in 4 KiB blocks and a run
# that times out is killed with its last block unwritten.
held = {"test_mode": 1, "scan_en": 1, "rst_n": 1, "ring_rst_n": 1, "pwr_vec_rst_n": 1}
lines = ["`timescale 1ps/1ps", "module sim_bench;", "  integer cycle;",
         f"  reg [{chain_count - 1}:0] pattern [0:{cycles - 1}];"]
lines += bench_clock("clk", 5000) + bench_ports(ports, module, held, {"clk"})
lines += ["",
          "  initial begin",
          f'    $readmemb("{pattern_path}", pattern);',
          f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
          "      scan_in = pattern[cycle];",
          "      @(posedge clk);",
          "      @(negedge clk);",
          '      $display("OUT %0d %b", cycle, scan_out);',
          "      $fflush;",
          "    end",
          f'    $display("SHIFTED %0d", {cycles});',
          "    $finish;",
          "  end",
          "endmodule"]
bench = os.path.join(arguments.work, "sim_bench.v")
with open(bench, "w") as file:
    file.write("\n".join(lines) + "\n")

output, compile_seconds, run_seconds = icarus(sources + [bench], [], arguments.work, arguments.timeout,
                                              arguments.timeout)
print(f"icarus: compiled in {compile_seconds:.0f} s, shifted {cycles} cycles in {run_seconds:.0f} s")
check_lines(output, [r"OUT \d+ [01xz]+$", r"SHIFTED \d+$", r".*\$finish called at"])


# RESULT
observed = {}
for line in output:
    match = re.fullmatch(r"OUT (\d+) ([01xz]+)", line)
    if match:
        observed[int(match.group(1))] = match.group(2)
if f"SHIFTED {cycles}" not in output or sorted(observed) != list(range(cycles)):
    fail(f"simulation ended after {len(observed)} of {cycles} cycles")
if any(len(bits) != chain_count for bits in observed.values()):
    fail("scan_out has the wrong width in the simulation output")


def chain_stream(index):
    return [observed[cycle][chain_count - 1 - index] for cycle in range(cycles)]


# The value read after edge c is scan_in of edge c-L+1, inverted when L is odd.
def matches(stream, index, length):
    found = set()
    for parity in (0, 1):
        if all(stream[cycle] == str(pattern[cycle - length + 1][index] ^ parity)
               for cycle in range(length - 1, cycles)):
            found.add(parity)
    return found


failures = 0
for index in range(chain_count):
    stream = chain_stream(index)
    length = expected[index]
    measured = [(delay, parity) for delay in range(1, cycles - arguments.margin // 2)
                for parity in matches(stream, index, delay)]
    if measured == [(length, length % 2)]:
        print(f"chain {index}: {length} flops, {'inverting' if length % 2 else 'not inverting'}, as reported")
        continue
    failures += 1
    unknown = sum(1 for bit in stream[length - 1:] if bit not in "01")
    if measured:
        seen = ", ".join(f"{delay} flops {'inverting' if parity else 'not inverting'}" for delay, parity in measured)
        print(f"FAIL chain {index}: reported {length} flops, {'inverting' if length % 2 else 'not inverting'}; "
              f"shifts as {seen}")
    else:
        print(f"FAIL chain {index}: scan_out[{index}] follows scan_in[{index}] at no length "
              f"({unknown} unknown bits after {length} cycles)")

if failures:
    print(f"SCAN FAIL {arguments.level}: {failures} of {chain_count} chains")
    sys.exit(1)
print(f"SCAN PASS {arguments.level}: {chain_count} chains, {cycles} shift cycles")
