import fnmatch
import os
import re
import sys

import odb
from openroad import Design, Tech

command, source, target = sys.argv[1:4]
env = os.environ
build = env["TOP_BUILD"]

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
db = design.getDb()
to_um = 1.0 / block.getDbUnitsPerMicron()


def find_master(name):
    for library in db.getLibs():
        master = library.findMaster(name)
        if master:
            return master
    sys.exit(f"scan: no master {name}")


def plain(inst):
    return inst.getName().replace("\\", "")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def net_of(inst, pin):
    iterm = inst.findITerm(pin)
    return iterm.getNet() if iterm else None


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


# SYNCHRONIZERS
# A first stage matches TOP_SYNC_PATTERN. The second stage is the flop whose D
# comes from the first stage's QN through inverters or buffers alone. Both stay
# plain flops, out of every chain.
def synchronizers():
    pattern = env["TOP_SYNC_PATTERN"]
    first = {inst for inst in block.getInsts()
             if inst.getMaster().getName().startswith("DFF") and fnmatch.fnmatchcase(plain(inst), pattern)}
    if not first:
        sys.exit(f"scan: no synchronizer matches {pattern}")
    second = set()
    for inst in block.getInsts():
        if not inst.getMaster().getName().startswith("DFF"):
            continue
        net = net_of(inst, "D")
        while net is not None:
            source_pin = driver(net)
            if source_pin is None:
                break
            cell = source_pin.getInst()
            if cell in first:
                second.add(inst)
                break
            if not re.match(r"(INV|BUF)", cell.getMaster().getName()):
                break
            net = net_of(cell, "A")
    return first | second


# SWAP
# DFFHQNxN becomes SDFHxN of the same flavour, in the same fence group. D, CLK
# and QN keep their nets, SE joins scan_en and SI stays open until the chains
# are stitched after global placement.
def swap():
    flop = re.compile(r"^DFFHQN(x\d)_ASAP7_75t_(\w+)$")
    scan_enable = block.findBTerm("scan_en").getNet()
    kept = synchronizers()
    swapped = 0
    for inst in list(block.getInsts()):
        match = flop.match(inst.getMaster().getName())
        if not match or inst in kept:
            continue
        twin = find_master(f"SDFH{match.group(1)}_ASAP7_75t_{match.group(2)}")
        name = inst.getName()
        group = inst.getGroup()
        nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms()}
        if nets.get("CLK") is None or nets.get("D") is None:
            sys.exit(f"scan: flop {name} has no clock or data net")
        odb.dbInst_destroy(inst)
        scan = odb.dbInst_create(block, twin, name)
        for pin in ("D", "CLK", "QN"):
            if nets.get(pin) is not None:
                scan.findITerm(pin).connect(nets[pin])
        scan.findITerm("SE").connect(scan_enable)
        if group is not None:
            group.addInst(scan)
        swapped += 1
    left = sorted(plain(inst) for inst in block.getInsts()
                  if inst.getMaster().getName().startswith("DFF") and inst not in kept)
    names = ", ".join(sorted(plain(inst) for inst in kept))
    print(f"swap: {swapped} flops to SDFH, {len(kept)} synchronizer flops kept plain ({names})")
    if left:
        sys.exit(f"scan: {len(left)} flops without a scan twin, first {left[0]}")


# CLOCK DOMAINS
# The clock ports that reach a flop's CLK pin, backwards through the tree. A
# clock gate is followed on its CLK pin only. The ring's clock mux also has clk
# on its test input, so ring_clk decides.
def clock_ports(inst):
    ports, seen = set(), set()
    stack = [net_of(inst, "CLK")]
    while stack:
        net = stack.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        ports.update(bterm.getName() for bterm in net.getBTerms())
        source_pin = driver(net)
        if source_pin is None:
            continue
        cell = source_pin.getInst()
        pins = ["CLK"] if cell.getMaster().getName().startswith("ICG") else [
            iterm.getMTerm().getName() for iterm in cell.getITerms() if iterm.isInputSignal()]
        stack.extend(net_of(cell, pin) for pin in pins)
    return ports


# STITCH
# Each chain starts and ends at its scan pins at the north centre. It runs out
# west along the upper half of the western flops and back along the lower half,
# then out east along the lower half of the eastern flops and back along the
# upper half. Within a half it steps through bins of x and turns in y at each.
def snake(flops, eastward, width):
    bins = {}
    for inst in flops:
        x, y = centre(inst)
        bins.setdefault(int(x // width), []).append((y, inst))
    order = []
    for index, key in enumerate(sorted(bins, reverse=not eastward)):
        order.extend(inst for _, inst in sorted(bins[key], key=lambda item: item[0], reverse=index % 2 == 1))
    return order


def halves(flops):
    ys = sorted(centre(inst)[1] for inst in flops)
    median = ys[len(ys) // 2] if ys else 0
    upper = [inst for inst in flops if centre(inst)[1] >= median]
    lower = [inst for inst in flops if centre(inst)[1] < median]
    return upper, lower


def hop_length(chain):
    total = 0
    for first, second in zip(chain, chain[1:]):
        (x1, y1), (x2, y2) = centre(first), centre(second)
        total += abs(x1 - x2) + abs(y1 - y2)
    return total * to_um


def output_net(port_name):
    """The net that feeds a scan output: the input of its port buffer, if it has one."""
    bterm = block.findBTerm(port_name)
    if bterm is None:
        sys.exit(f"scan: no port {port_name}")
    net = bterm.getNet()
    source_pin = driver(net) if net is not None else None
    if source_pin is not None and source_pin.getInst().getMaster().getName().startswith("BUF"):
        return source_pin.getInst().findITerm("A")
    return bterm


def stitch():
    width = int(float(env["TOP_SCAN_BIN"]) / to_um)
    die = block.getDieArea()
    middle = (die.xMin() + die.xMax()) / 2
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    unplaced = [plain(inst) for inst in flops if not inst.isPlaced()]
    if unplaced:
        sys.exit(f"scan: {len(unplaced)} flops are not placed, first {unplaced[0]}")

    domains = {}
    for inst in flops:
        ports = clock_ports(inst)
        domain = "ring_clk" if "ring_clk" in ports else "clk" if "clk" in ports else None
        if domain is None:
            sys.exit(f"scan: no clock port reaches {plain(inst)}")
        domains.setdefault(domain, []).append(inst)

    report = open(os.path.join(build, "reports", "scan_chains.txt"), "w")
    stitched = 0
    for entry in env["TOP_SCAN_CHAINS"].split():
        index, domain = entry.split(":")
        members = domains.pop(domain, [])
        if not members:
            sys.exit(f"scan: no flop on {domain} for chain {index}")
        west = [inst for inst in members if centre(inst)[0] < middle]
        east = [inst for inst in members if centre(inst)[0] >= middle]
        west_upper, west_lower = halves(west)
        east_upper, east_lower = halves(east)
        chain = (snake(west_upper, False, width) + snake(west_lower, True, width)
                 + snake(east_lower, True, width) + snake(east_upper, False, width))

        scan_in = block.findBTerm(f"scan_in[{index}]")
        if scan_in is None:
            sys.exit(f"scan: no port scan_in[{index}]")
        previous = scan_in.getNet()
        if previous is None:
            previous = odb.dbNet_create(block, f"scan_in_{index}")
            scan_in.connect(previous)
        for inst in chain:
            si = inst.findITerm("SI")
            si.disconnect()
            si.connect(previous)
            qn = inst.findITerm("QN")
            if qn.getNet() is None:
                qn.connect(odb.dbNet_create(block, f"scan_qn_{index}_{stitched}"))
            previous = qn.getNet()
            stitched += 1

        # scan_out leaves its tie cell and takes the last QN, through a port
        # buffer of its own: buffer_ports passes over a port that a tie drives.
        end = output_net(f"scan_out[{index}]")
        old = end.getNet()
        end.disconnect()
        if isinstance(end, odb.dbBTerm):
            buffer = odb.dbInst_create(block, find_master(f"BUFx2_ASAP7_75t_{env['TOP_PRIMARY_TAG']}"),
                                       f"scan_out_{index}_port_buffer")
            pin = end.getBBox()
            x = min(max(pin.xMin(), die.xMin()), die.xMax() - buffer.getMaster().getWidth())
            y = max(row.getBBox().yMin() for row in block.getRows())
            buffer.setLocation(x, y)
            buffer.setPlacementStatus("PLACED")
            buffer.findITerm("A").connect(previous)
            port_net = odb.dbNet_create(block, f"scan_out_{index}_port")
            buffer.findITerm("Y").connect(port_net)
            end.connect(port_net)
            print(f"chain {index}: port buffer {buffer.getName()} added")
        else:
            end.connect(previous)
        if old is not None and not old.getBTerms():
            loads = [iterm for iterm in old.getITerms() if not iterm.isOutputSignal()]
            if not loads:
                for iterm in list(old.getITerms()):
                    if iterm.getInst().getMaster().getName().startswith("TIE"):
                        odb.dbInst_destroy(iterm.getInst())
                odb.dbNet_destroy(old)

        print(f"chain {index} ({domain}): {len(chain)} flops, {hop_length(chain):.0f} um between flops, "
              f"first {plain(chain[0])}, last {plain(chain[-1])}")
        report.write(f"chain {index} scan_in[{index}] scan_out[{index}] {domain} {len(chain)}\n")
        for inst in chain:
            report.write(f"  {plain(inst)}\n")
    report.close()

    if domains:
        sys.exit(f"scan: flops on {', '.join(domains)} have no chain")
    open_si = [plain(inst) for inst in flops if inst.findITerm("SI").getNet() is None]
    open_se = [plain(inst) for inst in flops if inst.findITerm("SE").getNet() is None]
    if stitched != len(flops) or open_si or open_se:
        sys.exit(f"scan: {stitched} of {len(flops)} flops stitched, {len(open_si)} open SI, {len(open_se)} open SE")
    print(f"chains: {stitched} flops")


if command == "swap":
    swap()
elif command == "stitch":
    stitch()
else:
    sys.exit(f"scan: unknown command {command}")
design.writeDb(target)
