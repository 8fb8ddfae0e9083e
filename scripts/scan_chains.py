#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# scan_chains.py : scan chain order and lengths, traced in a netlist
# ------------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

CHAINS = 8

# Clock roots of the domains, by instance name
DOMAIN_ROOTS = {
    "u_clk_core.u_mux.u_cell": "core",
    "u_clk_ts.u_mux.u_cell":   "ts",
    "u_clk_axi.u_cell":        "axi",
}

# Clock controllers whose launch and capture bits head a chain
CONTROLLERS = ["u_clk_core", "u_clk_ts"]

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}
BUFFER      = re.compile(r"__(buf|bufbuf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
INVERTER    = re.compile(r"__(inv|clkinv|bufinv)_\d+$")
CLOCK_GATE  = re.compile(r"__sdlclkp_\d+$")
SEQUENTIAL  = re.compile(r"__(s?e?df\w*|dlx\w*|dlr\w*|s?dlclkp)_\d+$")
SCAN_CELL   = re.compile(r"__sdf\w*_\d+$")

STATEMENT   = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION  = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|\{[^}]*\}|[^()\s]*)\s*\)")
LOGIC_DEPTH = 6


def fail(message):
    print(f"scan_chains: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name[1:] if name.startswith("\\") else name


# ==============================================================================
# Netlist
# ==============================================================================

class Netlist:
    def __init__(self, path):
        text = open(path).read()
        modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
        if len(modules) != 1:
            fail(f"{path}: {len(modules)} modules, one flat module expected")
        body = text[text.index(");", text.index("module")) + 2:text.rindex("endmodule")]

        self.cells = {}
        self.loads = defaultdict(list)
        self.driver = {}
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.split()[0] in ("wire", "input", "output", "inout", "assign"):
                if statement.startswith("assign"):
                    fail(f"{path}: assign statements are not read: {statement[:60]}")
                continue
            match = STATEMENT.match(statement)
            if not match:
                fail(f"{path}: statement not understood: {statement[:80]!r}")
            master, name, pins_text = match.group(1), plain(match.group(2)), match.group(3)
            pins = {}
            for pin, net in CONNECTION.findall(pins_text):
                net = net.strip()
                if net and not net.startswith("{"):
                    pins[pin] = plain(net)
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        if not self.cells:
            fail(f"{path}: no cells")

    def master(self, name):
        return self.cells[name][0]

    def pin(self, name, pin):
        return self.cells[name][1].get(pin)

    def output(self, name):
        nets = [net for pin, net in self.cells[name][1].items() if pin in OUTPUT_PINS]
        return nets[0] if len(nets) == 1 else None


# ==============================================================================
# Tracing
# ==============================================================================

def through_buffers(netlist, net):
    """Loads reached from a net through buffers and inverters, with the
    number of inversions on the way, and the nets passed."""
    reached = []
    nets = [net]
    frontier = [(net, 0)]
    seen = {net}
    while frontier:
        current, inversions = frontier.pop()
        for name, pin in netlist.loads.get(current, []):
            master = netlist.master(name)
            repeater = BUFFER.search(master) or INVERTER.search(master)
            if repeater and pin == "A":
                following = netlist.output(name)
                if following and following not in seen:
                    seen.add(following)
                    nets.append(following)
                    frontier.append((following, inversions + (1 if INVERTER.search(master) else 0)))
            else:
                reached.append((name, pin, inversions))
    return reached, nets


def flops_through_logic(netlist, net, prefix):
    """Flip-flops of one controller whose D a net reaches through a few gates.
    Buffers and inverters count as no gate."""
    found = set()
    nets = [net]
    seen = set()
    for _ in range(LOGIC_DEPTH):
        following = []
        for current in nets:
            reached, _ = through_buffers(netlist, current)
            for name, pin, _ in reached:
                if name in seen:
                    continue
                seen.add(name)
                master = netlist.master(name)
                if SEQUENTIAL.search(master):
                    if pin == "D" and name.startswith(prefix + "."):
                        found.add(name)
                elif netlist.output(name):
                    following.append(netlist.output(name))
        nets = following
    return found


def clock_domain(netlist, name, cache):
    net = netlist.pin(name, "CLK")
    path = []
    domain = None
    for _ in range(64):
        if net is None:
            break
        if net in cache:
            domain = cache[net]
            break
        path.append(net)
        if net not in netlist.driver:
            break
        driver, _ = netlist.driver[net]
        if driver in DOMAIN_ROOTS:
            domain = DOMAIN_ROOTS[driver]
            break
        master = netlist.master(driver)
        if CLOCK_GATE.search(master):
            net = netlist.pin(driver, "CLK")
            continue
        if not (BUFFER.search(master) or INVERTER.search(master)):
            break
        net = netlist.pin(driver, "A")
    for passed in path:
        cache[passed] = domain
    return domain


def trace_chain(netlist, number):
    head = f"scan_in[{number}]"
    tail = f"scan_out[{number}]"
    cells = []
    inversions = 0

    # Clock-control bits ahead of the stitched cells
    net = head
    control = None
    # The sequencer also reads the bits, so only the bits themselves count.
    for controller in CONTROLLERS:
        bits = {name for name in flops_through_logic(netlist, net, controller)
                if name.startswith((controller + ".launch", controller + ".capture"))}
        if bits:
            if len(bits) != 1 or not next(iter(bits)).startswith(controller + ".launch"):
                fail(f"chain {number}: {head} reaches {sorted(bits)} in {controller}, not its launch bit alone")
            launch = bits.pop()
            bits = {name for name in flops_through_logic(netlist, netlist.pin(launch, "Q"), controller)
                    if name.startswith((controller + ".launch", controller + ".capture")) and name != launch}
            if len(bits) != 1 or not next(iter(bits)).startswith(controller + ".capture"):
                fail(f"chain {number}: the launch bit of {controller} reaches {sorted(bits)}, not its capture bit alone")
            capture = bits.pop()
            cells += [launch, capture]
            net = netlist.pin(capture, "Q")
            control = controller

    # Stitched cells, from SCD to Q
    seen = set(cells)
    while True:
        reached, nets = through_buffers(netlist, net)
        at_port = tail in nets
        following = [(name, count) for name, pin, count in reached
                     if pin == "SCD" and SCAN_CELL.search(netlist.master(name))]
        if at_port and following:
            fail(f"chain {number}: net {net} reaches both {tail} and {following[0][0]}")
        if at_port:
            break
        if len(following) != 1:
            fail(f"chain {number}: after {cells[-1] if cells else head}, {len(following)} scan inputs follow, not one")
        name, count = following[0]
        if name in seen:
            fail(f"chain {number}: loops back to {name}")
        seen.add(name)
        cells.append(name)
        inversions += count % 2
        net = netlist.pin(name, "Q")
        if net is None:
            fail(f"chain {number}: {name} has no Q net")
    return cells, control, inversions


# ==============================================================================
# Report
# ==============================================================================

def main():
    parser = argparse.ArgumentParser(description="scan chains traced in a flat netlist")
    parser.add_argument("netlist")
    parser.add_argument("--order", help="file for the cells of every chain, in order from scan_in")
    options = parser.parse_args()

    netlist = Netlist(options.netlist)
    cache = {}
    rows = []
    on_chains = set()
    orders = {}
    for number in range(CHAINS):
        cells, control, inversions = trace_chain(netlist, number)
        domains = {clock_domain(netlist, name, cache) for name in cells}
        if None in domains:
            unknown = [name for name in cells if clock_domain(netlist, name, cache) is None]
            fail(f"chain {number}: no clock root found for {unknown[0]} and {len(unknown) - 1} more")
        if len(domains) != 1:
            fail(f"chain {number}: crosses the domains {sorted(domains)}")
        on_chains.update(cells)
        orders[number] = cells
        head = f"{control} launch, capture" if control else "-"
        rows.append((number, domains.pop(), len(cells), head, inversions, cells[-1]))

    scan_cells = {name for name, (master, _) in netlist.cells.items() if SCAN_CELL.search(master)}
    missing = scan_cells - on_chains
    if missing:
        fail(f"{len(missing)} scan cells on no chain, {sorted(missing)[0]} among them")

    print(f"{'chain':<6} {'domain':<7} {'length':>7}  {'control bits':<28} {'inverted links':>14}  last cell")
    for number, domain, length, head, inversions, last in rows:
        print(f"{number:<6} {domain:<7} {length:>7}  {head:<28} {inversions:>14}  {last}")
    print(f"{sum(row[2] for row in rows)} cells on {CHAINS} chains, {len(scan_cells)} scan cells in the netlist, all on a chain")

    if options.order:
        with open(options.order, "w") as order:
            order.write(f"# scan chain order traced by scripts/scan_chains.py in {options.netlist}\n")
            order.write("# chain position cell, position 1 next to scan_in\n")
            for number, cells in orders.items():
                for position, name in enumerate(cells, 1):
                    order.write(f"{number} {position} {name}\n")


if __name__ == "__main__":
    main()
