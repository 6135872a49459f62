#!/usr/bin/env python3
"""Scan shift of a stitched netlist in the four-state simulator."""

import argparse
import pathlib
import random
import re
import shlex
import subprocess
import sys

FANOUT_LIMIT = 8
MARGIN = 96
PERIOD_NS = 40
BUFFERS = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")


class Failure(Exception):
    pass


# Netlist

TOKEN = re.compile(r"\\\S+|\d+'[bhd][0-9a-fA-FxzXZ_]+|[A-Za-z_][\w$]*(?:\[\d+\])?")


def bits(expression):
    """Nets of a connection, most significant first."""
    return TOKEN.findall(expression)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.instances = {}
        self.spans = {}


STATEMENT = re.compile(r"\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.([A-Za-z_]\w*)\s*\(([^()]*)\)", re.S)
PORT = re.compile(r"\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[A-Za-z_][\w$]*)\s*$", re.S)


def parse_netlist(path):
    text = pathlib.Path(path).read_text()
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        module = Module(match.group(1))
        body = match.group(3)
        offset = match.start(3)
        position = 0
        for statement in body.split(";"):
            start = offset + position
            position += len(statement) + 1
            stripped = statement.strip()
            if not stripped or stripped.startswith(("wire", "assign", "//")):
                if stripped.startswith("assign"):
                    raise Failure(f"{path}: module {module.name} has an assign, which this check does not follow: {stripped[:80]}")
                continue
            port = PORT.match(stripped)
            if port:
                direction, msb, lsb, name = port.groups()
                module.ports.append((direction, name.strip(), None if msb is None else (int(msb), int(lsb))))
                continue
            instance = STATEMENT.match(stripped)
            if not instance:
                raise Failure(f"{path}: unparsed statement in {module.name}: {stripped[:80]}")
            cell, name, connections = instance.groups()
            pins = {}
            for pin in PIN.finditer(connections):
                pins[pin.group(1)] = bits(pin.group(2))
            module.instances[name.strip()] = (cell, pins)
            module.spans[name.strip()] = (start, start + len(statement))
        modules[module.name] = module
    if not modules:
        raise Failure(f"{path}: no module")
    return modules, text


def port_bits(module, name):
    for _, port, width in module.ports:
        if port == name:
            if width is None:
                return [port]
            msb, lsb = width
            step = -1 if msb >= lsb else 1
            return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]
    raise Failure(f"{module.name} has no port {name}")


class Connectivity:
    """Loads and drivers of every net of one module."""

    def __init__(self, module, modules):
        self.module = module
        self.loads = {}
        self.driver = {}
        for name, (cell, pins) in module.instances.items():
            for pin, nets in pins.items():
                direction = pin_direction(cell, pin, modules)
                if cell in modules and len(nets) != len(port_bits(modules[cell], pin)):
                    raise Failure(f"{name}: {len(nets)} nets on {pin}, which has {len(port_bits(modules[cell], pin))} bits")
                if len(nets) > 1:
                    pin_names = [f"{pin}[{index}]" for index in range(len(nets) - 1, -1, -1)]
                else:
                    pin_names = [pin]
                for pin_name, net in zip(pin_names, nets):
                    if direction == "output":
                        self.driver[net] = (name, pin_name)
                    else:
                        self.loads.setdefault(net, []).append((name, pin_name))

    def cell(self, name):
        return self.module.instances[name][0]

    def net(self, name, pin):
        cell, pins = self.module.instances[name]
        base, _, index = pin.partition("[")
        nets = pins.get(base)
        if nets is None:
            raise Failure(f"{name} ({cell}) has no pin {pin}")
        if index:
            position = len(nets) - 1 - int(index[:-1])
            return nets[position]
        return nets[0]


OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


def pin_direction(cell, pin, modules):
    if cell in modules:
        for direction, port, _ in modules[cell].ports:
            if port == pin:
                return direction
        raise Failure(f"{cell} has no port {pin}")
    if cell.startswith("RM_IHPSG13"):
        return "output" if pin.endswith("_DOUT") else "input"
    return "output" if pin in OUTPUT_PINS else "input"


def is_buffer(cell):
    return cell.startswith(BUFFERS)


def output_net(connectivity, name):
    cell = connectivity.cell(name)
    return connectivity.net(name, "Y" if cell.startswith("sg13g2_inv_") else "X")


def forward(connectivity, net):
    """The one load of a net past buffers, with the net it hangs on."""
    while True:
        loads = connectivity.loads.get(net, [])
        if len(loads) != 1:
            return net, loads
        name, pin = loads[0]
        if not is_buffer(connectivity.cell(name)):
            return net, loads
        net = output_net(connectivity, name)


def backward(connectivity, net):
    """The driver of a net before buffers."""
    while True:
        driver = connectivity.driver.get(net)
        if driver is None:
            return None
        name, pin = driver
        if not is_buffer(connectivity.cell(name)):
            return driver
        net = connectivity.net(name, "A")


# Stitch report

ROW = re.compile(r"^(\d+)\s+(\S+)\s+(\d+)\s+(\d+)\s+(\S+)\s+(\S+)\s*$")
THROUGH = re.compile(r"^scan: chain (\d+) comes out of (\S+)/(scan_out\[\d+\]) after (\d+) flip-flops in the block, (\d+) in all$")


def read_report(path, through=None):
    """The chains of a stitch report, and in through the chains that leave a block
    and go on at this level."""
    lines = pathlib.Path(path).read_text().splitlines()
    count = None
    chains = {}
    for line in lines:
        match = re.match(r"^scan: (\d+) chains, (\d+) flip-flops", line)
        if match:
            count = int(match.group(1))
            continue
        match = THROUGH.match(line)
        if match:
            if through is None:
                raise Failure(f"{path}: a chain through a block in a block's own report: {line}")
            number, instance, pin, inside, total = match.groups()
            through[int(number)] = (instance, pin, int(inside), int(total))
            continue
        row = ROW.match(line)
        if row:
            first, last = (name.replace("\\", "") for name in row.group(5, 6))
            chains[int(row.group(1))] = (row.group(2), int(row.group(3)), first, last)
    if count is None:
        raise Failure(f"{path}: no chain count")
    if len(chains) != count:
        raise Failure(f"{path}: {count} chains announced, {len(chains)} rows read")
    if through:
        for number, (_, _, inside, total) in through.items():
            if number not in chains or chains[number][1] + inside != total:
                raise Failure(f"{path}: chain {number} through a block does not add up to {total}")
    return chains


# Structure

def first_flop(connectivity, port):
    net, loads = forward(connectivity, port)
    if len(loads) != 1:
        raise Failure(f"{port} reaches {len(loads)} pins past its buffers, not one")
    return loads[0]


def plain(name):
    return name[1:] if name.startswith("\\") else name


def scan_sources(connectivity):
    """For every flip-flop, the scan flip-flops whose SCD its Q drives past buffers."""
    following = {}
    for name, (cell, pins) in connectivity.module.instances.items():
        if "SCD" in pins:
            source = backward(connectivity, connectivity.net(name, "SCD"))
            if source is not None and source[1] == "Q":
                following.setdefault(source[0], []).append(name)
    return following


def walk_chain(connectivity, following, chain, entry, exit, first, last, length):
    """Follows a chain from the flop at entry to the one that drives exit, and
    holds it to the report's first and last flops and its length."""
    names = {plain(name) for name in connectivity.module.instances}
    for flop in (first, last):
        if flop not in names:
            raise Failure(f"chain {chain}: flip-flop {flop} of the report is not in {connectivity.module.name}")
    name, pin = first_flop(connectivity, entry)
    if pin != "SCD" or plain(name) != first:
        raise Failure(f"chain {chain}: {entry} enters {plain(name)} on {pin}, the report starts at {first}")
    end = backward(connectivity, exit)
    if end is None or end[1] != "Q" or plain(end[0]) != last:
        raise Failure(f"chain {chain}: {exit} comes from {end}, the report ends at {last}")
    count = 1
    while plain(name) != last:
        successors = following.get(name, [])
        if len(successors) != 1:
            raise Failure(f"chain {chain}: {plain(name)}, flip-flop {count}, shifts into {len(successors)} "
                          f"scan inputs before the report's last flop")
        if count >= length:
            raise Failure(f"chain {chain}: {last} not reached after the report's {length} flip-flops")
        name = successors[0]
        count += 1
    if count != length:
        raise Failure(f"chain {chain}: {count} flip-flops from {first} to {last}, the report gives {length}")


def clock_root(connectivity, net):
    """The input port at the root of a clock net, past the tree's buffers."""
    inverted = False
    while True:
        driver = connectivity.driver.get(net)
        if driver is None:
            break
        name, _ = driver
        cell = connectivity.cell(name)
        if not is_buffer(cell):
            raise Failure(f"clock net {net} comes from {name} ({cell}), which is no buffer")
        inverted ^= cell.startswith("sg13g2_inv_")
        net = connectivity.net(name, "A")
    if inverted:
        raise Failure(f"clock net {net} reaches a block inverted")
    return net


def check_enable_tree(connectivity, port, scan_pins, log):
    """scan_en's tree: every net within the fan-out limit, every scan pin reached true."""
    reached = {}
    nets = 0
    buffers = 0
    worst = (0, port)
    depth = 0
    frontier = [(port, False)]
    while frontier:
        following = []
        for net, inverted in frontier:
            loads = connectivity.loads.get(net, [])
            nets += 1
            if len(loads) > worst[0]:
                worst = (len(loads), net)
            for name, pin in loads:
                cell = connectivity.cell(name)
                if is_buffer(cell):
                    buffers += 1
                    following.append((output_net(connectivity, name), inverted ^ cell.startswith("sg13g2_inv_")))
                else:
                    reached[(name, pin)] = inverted
        frontier = following
        depth += 1 if following else 0
    missing = [pin for pin in scan_pins if pin not in reached]
    inverted = [pin for pin in scan_pins if reached.get(pin)]
    log(f"{port} tree: {nets} nets, {buffers} buffers and inverters, {depth} levels, "
        f"largest fan-out {worst[0]} ({worst[1]}), {len(scan_pins) - len(missing)} of {len(scan_pins)} "
        f"scan enable pins reached")
    problems = []
    if worst[0] > FANOUT_LIMIT:
        problems.append(f"{port} tree has a net of fan-out {worst[0]} ({worst[1]}), over the limit of {FANOUT_LIMIT}")
    if missing:
        problems.append(f"{len(missing)} scan enable pins are off the {port} tree, first {missing[0]}")
    if inverted:
        problems.append(f"{len(inverted)} scan enable pins get {port} inverted, first {inverted[0]}")
    return problems


# Testbench

def testbench(top, module, lengths, clocks, high, enable_sdf):
    width = len(port_bits(module, "scan_in"))
    cycles = max(lengths.values()) + MARGIN
    rng = random.Random(20260)
    patterns = {chain: rng.getrandbits(cycles + 1) for chain in range(width)}
    lines = ["`timescale 1ns/10ps", "module scan_shift_tb;", "",
             f"  localparam int CYCLES = {cycles};", f"  localparam int WIDTH = {width};", "",
             "  logic clock;", "  logic [WIDTH-1:0] scan_in;", "  wire [WIDTH-1:0] scan_out;",
             "  logic [CYCLES:0] pattern [WIDTH];", "  logic [WIDTH-1:0] seen [CYCLES+1];",
             "  int length [WIDTH];", ""]
    connections = []
    for direction, name, _ in module.ports:
        if name == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif name == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif direction == "input" and name in clocks:
            connections.append(f".{name}(clock)")
        elif direction == "input" and any(re.fullmatch(pattern.replace("*", ".*"), name) for pattern in high):
            connections.append(f".{name}('1)")
        elif direction == "input":
            connections.append(f".{name}('0)")
        else:
            connections.append(f".{name}()")
    lines.append(f"  {top} u_dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines.append("  );")
    lines.append("")
    if enable_sdf:
        lines += ["  initial $sdf_annotate(\"scan_shift.sdf\", u_dut);", ""]
    lines += ["  initial begin", "    int wrong;", "    int failed;", "    int first;"]
    for chain in range(width):
        lines.append(f"    pattern[{chain}] = {cycles + 1}'h{patterns[chain]:x};")
        lines.append(f"    length[{chain}] = {lengths[chain]};")
    lines += [
        "    clock = 1'b0;",
        "    for (int chain = 0; chain < WIDTH; chain++) scan_in[chain] = pattern[chain][0];",
        "    seen[0] = scan_out;",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        f"      #{PERIOD_NS // 2} clock = 1'b1;",
        f"      #{PERIOD_NS // 2} clock = 1'b0;",
        "      seen[cycle + 1] = scan_out;",
        "      for (int chain = 0; chain < WIDTH; chain++) scan_in[chain] = pattern[chain][cycle + 1];",
        "    end",
        "    failed = 0;",
        "    for (int chain = 0; chain < WIDTH; chain++) begin",
        "      wrong = 0;",
        "      first = -1;",
        "      for (int cycle = length[chain]; cycle <= CYCLES; cycle++) begin",
        "        if (seen[cycle][chain] !== pattern[chain][cycle - length[chain]]) begin",
        "          if (first < 0) first = cycle;",
        "          wrong++;",
        "        end",
        "      end",
        "      if (wrong == 0)",
        "        $display(\"chain %0d length %0d: %0d bits back in order, ok\", chain, length[chain], CYCLES + 1 - length[chain]);",
        "      else begin",
        "        $display(\"chain %0d length %0d: %0d of %0d bits wrong, first after %0d shifts (%b for %b), FAIL\",",
        "          chain, length[chain], wrong, CYCLES + 1 - length[chain], first, seen[first][chain],",
        "          pattern[chain][first - length[chain]]);",
        "        failed++;",
        "      end",
        "    end",
        "    if (failed == 0) $display(\"SCAN SHIFT PASS\");",
        "    else $error(\"SCAN SHIFT FAIL: %0d chains\", failed);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def sdf(design, cells, delay_ns):
    """Clock-to-Q of every instance of the scan cells, by the wildcard instance."""
    lines = ['(DELAYFILE', '  (SDFVERSION "3.0")', f'  (DESIGN "{design}")', '  (TIMESCALE 1ns)']
    for cell in sorted(cells):
        lines += [f'  (CELL (CELLTYPE "{cell}") (INSTANCE *)',
                  f'    (DELAY (ABSOLUTE (IOPATH (posedge CLK) Q ({delay_ns}) ({delay_ns})))))']
    lines.append(")")
    return "\n".join(lines) + "\n"


# Main

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the level's stitched netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True, help="the stitch report of the level's placement")
    parser.add_argument("--block", nargs=3, action="append", default=[], metavar=("MODULE", "NETLIST", "REPORT"),
                        help="a hardened block, its stitched netlist and its stitch report")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--define", action="append", default=[], help="a macro for the models")
    parser.add_argument("--high", nargs="+", default=["scan_en", "test_mode", "*rst_n"],
                        help="inputs held high (globs)")
    parser.add_argument("--sim", required=True, help="the simulator's command")
    parser.add_argument("--q-delay", type=float, default=0.0, metavar="NS",
                        help="clock-to-Q delay annotated on every scan flip-flop, 0 for none")
    parser.add_argument("--balance", type=float, default=0.03, metavar="FRACTION",
                        help="how far the longest chain of a clock domain may lie over the domain's balance")
    parser.add_argument("--broken-chain", type=int, metavar="N",
                        help="break chain N in a copy of the netlist, and pass only if the shift fails on it alone")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    log_lines = []

    def log(text):
        print(text)
        log_lines.append(text)

    modules, text = parse_netlist(args.netlist)
    if args.top not in modules:
        raise Failure(f"{args.netlist} has no module {args.top}")
    block_files = []
    block_lengths = {}
    for name, netlist, report in args.block:
        block_modules, _ = parse_netlist(netlist)
        if name not in block_modules:
            raise Failure(f"{netlist} has no module {name}")
        modules.update(block_modules)
        block_files.append(netlist)
        block_chains = read_report(report)
        block_lengths[name] = {chain: row[1] for chain, row in block_chains.items()}

        # The block's chains in its own netlist, against its report
        block = Connectivity(block_modules[name], block_modules)
        following = scan_sources(block)
        block_in = port_bits(block.module, "scan_in")[::-1]
        block_out = port_bits(block.module, "scan_out")[::-1]
        if len(block_in) != len(block_chains) or len(block_out) != len(block_chains):
            raise Failure(f"{name} has {len(block_in)} scan inputs and {len(block_out)} scan outputs, "
                          f"{report} lists {len(block_chains)} chains")
        for chain, (_, length, first, last) in sorted(block_chains.items()):
            try:
                walk_chain(block, following, chain, block_in[chain], block_out[chain], first, last, length)
            except Failure as error:
                raise Failure(f"{name} in {netlist}: {error}")
        log(f"{name}: {len(block_chains)} chains in {netlist} run from their first to their last "
            f"flip-flop as {report} lists them")
    module = modules[args.top]
    connectivity = Connectivity(module, modules)
    following = scan_sources(connectivity)
    through = {}
    own = read_report(args.report, through)

    # Chains: the level's own from its report, a block's through its pins
    scan_in = port_bits(module, "scan_in")[::-1]
    scan_out = port_bits(module, "scan_out")[::-1]
    if len(scan_in) != len(scan_out):
        raise Failure("scan_in and scan_out differ in width")
    lengths = {}
    domains = {}
    clocks = set()
    problems = []
    flops = [(cell, [name]) for name, (cell, pins) in module.instances.items() if "SCD" in pins]
    for name, (cell, pins) in module.instances.items():
        if cell in block_lengths:
            flops += [(inner_cell, [name, inner]) for inner, (inner_cell, inner_pins)
                      in modules[cell].instances.items() if "SCD" in inner_pins]
    for chain, port in enumerate(scan_in):
        name, pin = first_flop(connectivity, port)
        cell = connectivity.cell(name)
        if cell in block_lengths:
            index = int(pin[pin.index("[") + 1:-1])
            inside = block_lengths[cell][index]
            block_clock = clock_root(connectivity, connectivity.net(name, "clk"))
            if chain in through:
                instance, block_pin, listed, total = through[chain]
                if (plain(name), f"scan_out[{index}]") != (plain(instance), block_pin) or listed != inside:
                    raise Failure(f"chain {chain}: {port} enters {name} chain {index} of {inside} flip-flops, "
                                  f"the report has it leave {instance}/{block_pin} after {listed}")
                domain, length, first, last = own[chain]
                entry = connectivity.net(name, f"scan_out[{index}]")
                walk_chain(connectivity, following, chain, entry, scan_out[chain], first, last, length)
                if domain != block_clock:
                    problems.append(f"chain {chain}: {length} flip-flops on {domain} behind {name}, "
                                    f"whose chain shifts on {block_clock}")
                lengths[chain] = inside + length
                domains[chain] = domain
                clocks.add(domain)
                log(f"chain {chain}: {name} chain {index}, {inside} flip-flops, then {length} here from "
                    f"{first} to {last}, {lengths[chain]} in all")
            else:
                out_driver = backward(connectivity, scan_out[chain])
                if out_driver != (name, f"scan_out[{index}]"):
                    problems.append(f"chain {chain}: {port} enters {name} chain {index}, but {scan_out[chain]} "
                                    f"comes from {out_driver}")
                lengths[chain] = inside
                domains[chain] = block_clock
                log(f"chain {chain}: {name} chain {index}, {lengths[chain]} flip-flops")
        elif chain in own:
            domain, length, first, last = own[chain]
            walk_chain(connectivity, following, chain, port, scan_out[chain], first, last, length)
            lengths[chain] = length
            domains[chain] = domain
            clocks.add(domain)
            log(f"chain {chain}: {domain}, {length} flip-flops from {plain(name)} to {last}, as the report lists them")
        else:
            raise Failure(f"chain {chain}: {port} enters {name} ({cell}), and no report lists the chain")
    for name, (cell, pins) in module.instances.items():
        if cell in block_lengths:
            clocks.update(clock_root(connectivity, net) for net in pins.get("clk", []))
    inputs = {name for direction, name, _ in module.ports if direction == "input"}
    if not clocks <= inputs:
        raise Failure(f"clocks {sorted(clocks - inputs)} are no input ports of {args.top}")
    log(f"clocks: {', '.join(sorted(clocks))}, all driven by one 25 MHz clock")

    # Balance: within each domain the longest chain sets the pattern load
    for domain in sorted(set(domains.values())):
        members = [chain for chain, chain_domain in domains.items() if chain_domain == domain]
        balance = sum(lengths[chain] for chain in members) / len(members)
        longest = max(members, key=lambda chain: lengths[chain])
        over = lengths[longest] / balance - 1
        log(f"balance {domain}: {len(members)} chains, {sum(lengths[chain] for chain in members)} flip-flops, "
            f"balance {balance:.1f}, longest chain {longest} with {lengths[longest]} ({over * 100:+.1f}%)")
        if over > args.balance:
            problems.append(f"{domain}: chain {longest} holds {lengths[longest]} flip-flops, "
                            f"{over * 100:.1f}% over the balance of {balance:.1f} (limit {args.balance * 100:.0f}%)")

    # scan_en tree, this level only
    scan_pins = [(name, "SCE") for name, (cell, pins) in module.instances.items() if "SCE" in pins]
    scan_pins += [(name, "scan_en") for name, (cell, pins) in module.instances.items() if cell in block_lengths]
    problems += check_enable_tree(connectivity, "scan_en", scan_pins, log)
    for problem in problems:
        log(f"FAIL {problem}")

    # A broken copy: the chain's first flip-flop of this level shifts its own Q
    netlist = pathlib.Path(args.netlist).resolve()
    if args.broken_chain is not None:
        name, pin = first_flop(connectivity, scan_in[args.broken_chain])
        if connectivity.cell(name) in block_lengths:
            if args.broken_chain not in through:
                raise Failure(f"chain {args.broken_chain} runs only in a block; break one that has flip-flops here")
            index = int(pin[pin.index("[") + 1:-1])
            name, pin = first_flop(connectivity, connectivity.net(name, f"scan_out[{index}]"))
        start, end = module.spans[name]
        statement = text[start:end]
        q_net = connectivity.net(name, "Q")
        broken, count = re.subn(r"\.SCD\s*\([^()]*\)", lambda _: f".SCD({q_net} )", statement)
        if count != 1:
            raise Failure(f"{name}: SCD not found")
        netlist = (out / "broken.v").resolve()
        netlist.write_text(text[:start] + broken + text[end:])
        log(f"broken copy: {name} takes its own Q on SCD, so chain {args.broken_chain} holds")

    # Simulation
    bench = out / "scan_shift_tb.sv"
    bench.write_text(testbench(args.top, module, lengths, clocks, args.high, args.q_delay > 0))
    options = ["+notimingchecks"] if args.q_delay > 0 else ["-nospecify"]
    if args.q_delay > 0:
        (out / "scan_shift.sdf").write_text(sdf(args.top, {cell for cell, _ in flops}, args.q_delay))
        log(f"clock to Q of {args.q_delay} ns on {len(flops)} scan flip-flops")
    files = [str(netlist)] + [str(pathlib.Path(f).resolve()) for f in block_files]
    models = [f"-D{name}" for name in args.define] + [str(pathlib.Path(m).resolve()) for m in args.models]
    (out / "files.f").write_text("\n".join(models + files + [str(bench.resolve())]) + "\n")
    command = shlex.split(args.sim) + ["-f", "files.f", "--top", "scan_shift_tb"] + options
    log("run: " + " ".join(command))
    try:
        result = subprocess.run(command, cwd=out, capture_output=True, text=True, timeout=3600)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Failure(f"the simulator did not run: {error}")
    (out / "sim.log").write_text(result.stdout + result.stderr)
    verdicts = {}
    for line in result.stdout.splitlines():
        match = re.match(r"^chain (\d+) length (\d+): .*, (ok|FAIL)$", line)
        if match:
            verdicts[int(match.group(1))] = match.group(3)
            log(line)
    passed_line = "SCAN SHIFT PASS" in result.stdout.splitlines()
    if set(verdicts) != set(range(len(scan_in))):
        problems.append(f"the simulation gave verdicts for {len(verdicts)} of {len(scan_in)} chains "
                        f"(exit {result.returncode}, see {out / 'sim.log'})")
    failed = sorted(chain for chain, verdict in verdicts.items() if verdict == "FAIL")

    if args.broken_chain is not None:
        caught = failed == [args.broken_chain] and result.returncode != 0 and not passed_line and not problems
        if caught:
            log(f"SCAN SHIFT CHECK CAUGHT THE BROKEN CHAIN {args.broken_chain}")
        else:
            log(f"FAIL the broken copy gave failed chains {failed}, exit {result.returncode}")
        (out / "scan_shift.rpt").write_text("\n".join(log_lines) + "\n")
        return 0 if caught else 1
    if failed:
        problems.append(f"chains {failed} did not give the pattern back after their length")
    if result.returncode != 0 or not passed_line:
        problems.append(f"the simulator exited {result.returncode} without SCAN SHIFT PASS, see {out / 'sim.log'}")
    for problem in problems:
        log(f"FAIL {problem}")
    log("SCAN CHECK " + ("FAIL" if problems else "PASS"))
    (out / "scan_shift.rpt").write_text("\n".join(log_lines) + "\n")
    return 1 if problems else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print(f"SCAN CHECK FAIL {error}")
        sys.exit(1)
