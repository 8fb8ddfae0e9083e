# ------------------------------------------------------------------------------
# transfer_registers.py : domain crossings of the routed netlist
# ------------------------------------------------------------------------------
#
# python3 tests/reset_cut/transfer_registers.py NETLIST LIBERTY REGISTERS INCLUDE
#
# Finds, in a flat routed netlist, each register's clock domain and the other
# domains and SRAM pins that its output reaches through logic alone, and
# writes the reset-cut bench's include of marker registers and macros.

import re
import sys

ROOTS = {
    "u_clk_core.u_mux.u_cell": "core",
    "u_clk_ts.u_mux.u_cell":   "ts",
    "u_clk_axi.u_cell":        "axi",
}

# The clock controllers' own registers run on the clock ports ahead of the
# roots.
CLOCK_PORTS = {
    "core_clk": "core",
    "ts_clk":   "ts",
    "axi_clk":  "axi",
    "scan_clk": "scan",
}

SRAM_PREFIX  = "sky130_sram_"
SRAM_INPUTS  = {"csb0", "web0", "wmask0", "addr0", "din0", "csb1", "addr1"}
SRAM_CLOCKS  = {"clk0", "clk1"}
SRAM_OUTPUTS = {"dout0", "dout1"}

# The scan pins act in test mode only, and a set or clear pin is the reset
# itself, so only these count as a register's data input.
DATA_PINS     = {"D", "DE"}
GATE_CELL     = re.compile(r"^sky130_fd_sc_hd__s?dlclkp_")
REGISTER_CELL = re.compile(r"^sky130_fd_sc_hd__s?e?df[a-z]*_")

# Register whose output rises at the edge that loads each transfer
MARKERS = [
    ("AXI_WRITE_MARKER",    r"u_regs\.u_bus_bridge\.request"),
    ("AXI_TOD_MARKER",      r"u_regs\.u_tod_bridge\.tod_request"),
    ("CORE_PROFILE_MARKER", r"u_ab\.u_delay\.profile_enable_q"),
    ("CORE_READ_MARKER",    r"u_regs\.u_bus_bridge\.core_done"),
    ("TS_TOD_MARKER",       r"u_tod\.reg_acknowledge"),
]

MACROS = [
    ("AB_PROFILE_MACRO", "u_ab.u_delay.u_profile.u_macro"),
    ("AB_BANK0_MACRO",   "u_ab.u_buffer.u_bank0.u_macro"),
    ("AB_BANK1_MACRO",   "u_ab.u_buffer.u_bank1.u_macro"),
    ("AB_BANK2_MACRO",   "u_ab.u_buffer.u_bank2.u_macro"),
    ("BA_PROFILE_MACRO", "u_ba.u_delay.u_profile.u_macro"),
    ("BA_BANK0_MACRO",   "u_ba.u_buffer.u_bank0.u_macro"),
    ("BA_BANK1_MACRO",   "u_ba.u_buffer.u_bank1.u_macro"),
    ("BA_BANK2_MACRO",   "u_ba.u_buffer.u_bank2.u_macro"),
]


def fail(message):
    print(f"transfer_registers: {message}")
    sys.exit(1)


# ==============================================================================
# Cell pins and netlist
# ==============================================================================

def pin_directions(liberty):
    directions = {}
    cell = None
    pin = None
    with open(liberty) as source:
        for line in source:
            found = re.match(r'\s*cell \("([^"]+)"\)', line)
            if found:
                cell = found.group(1)
                directions.setdefault(cell, {})
                continue
            found = re.match(r'\s*pin \("([^"]+)"\)', line)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r'\s*direction : "(\w+)"', line)
            if found and cell and pin:
                directions[cell].setdefault(pin, found.group(1))
    return directions


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    with open(path) as source:
        text = source.read()
    header_end = text.find(");")
    if not text.lstrip().startswith("module") or header_end < 0:
        fail(f"no module in {path}")
    instances = {}
    for statement in text[header_end + 2:].split(";\n"):
        statement = statement.strip()
        if not statement or statement.startswith(("wire", "input", "output", "assign", "endmodule", "//")):
            continue
        found = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not found:
            fail(f"unparsed statement: {statement[:80]}")
        cell, name, pins_text = found.groups()
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", pins_text, re.S):
            nets = nets.strip()
            if nets.startswith("{"):
                pins[pin] = [plain(net.strip()) for net in nets[1:-1].split(",") if net.strip()]
            elif nets:
                pins[pin] = [plain(nets)]
        instances[plain(name)] = (cell, pins)
    return instances


def is_register(cell):
    return bool(REGISTER_CELL.match(cell))


def is_sram(cell):
    return cell.startswith(SRAM_PREFIX)


# ==============================================================================
# Connectivity and clock domains
# ==============================================================================

class Netlist:

    def __init__(self, instances, directions):
        self.instances = instances
        self.directions = directions
        self.drivers = {}
        self.sinks = {}
        for name, (cell, pins) in instances.items():
            for pin, nets in pins.items():
                direction = self.direction(name, pin)
                for net in nets:
                    if direction == "output":
                        self.drivers[net] = (name, pin)
                    else:
                        self.sinks.setdefault(net, []).append((name, pin))

    def direction(self, name, pin):
        cell = self.instances[name][0]
        if is_sram(cell):
            return "output" if pin in SRAM_OUTPUTS else "input"
        if cell not in self.directions:
            fail(f"no Liberty cell {cell} for {name}")
        if pin not in self.directions[cell]:
            fail(f"no pin {pin} on {cell} ({name})")
        return self.directions[cell][pin]

    def inputs(self, name):
        return [pin for pin in self.instances[name][1] if self.direction(name, pin) == "input"]

    def outputs(self, name):
        return [pin for pin in self.instances[name][1] if self.direction(name, pin) == "output"]

    # Clock tree from a clock pin back to a root, through buffers,
    # inverters and clock gates
    def domain(self, name, pin):
        for _ in range(200):
            net = self.instances[name][1][pin][0]
            if net not in self.drivers:
                return CLOCK_PORTS.get(net)
            name = self.drivers[net][0]
            if name in ROOTS:
                return ROOTS[name]
            cell = self.instances[name][0]
            if GATE_CELL.match(cell):
                pin = "CLK"
                continue
            inputs = self.inputs(name)
            if len(inputs) != 1:
                return None
            pin = inputs[0]
        return None

    def sram_gate(self, name, pin):
        net = self.instances[name][1][pin][0]
        while net in self.drivers:
            driver = self.drivers[net][0]
            if GATE_CELL.match(self.instances[driver][0]):
                return driver
            inputs = self.inputs(driver)
            if len(inputs) != 1:
                return None
            net = self.instances[driver][1][inputs[0]][0]
        return None


def main():
    if len(sys.argv) != 5:
        fail("usage: transfer_registers.py NETLIST LIBERTY REGISTERS INCLUDE")
    netlist_file, liberty, registers_file, include_file = sys.argv[1:]
    sys.setrecursionlimit(200000)
    netlist = Netlist(read_netlist(netlist_file), pin_directions(liberty))
    instances = netlist.instances

    for root in ROOTS:
        if root not in instances:
            fail(f"no clock root {root}")

    domains = {}
    sram_gates = set()
    for name, (cell, pins) in instances.items():
        if is_register(cell) or GATE_CELL.match(cell):
            domains[name] = netlist.domain(name, "CLK")
        elif is_sram(cell):
            domains[name] = netlist.domain(name, "clk0")
            for pin in SRAM_CLOCKS:
                gate = netlist.sram_gate(name, pin)
                if gate is None:
                    fail(f"no clock gate in front of {name}/{pin}")
                sram_gates.add(gate)

    # ==========================================================================
    # Endpoints through logic alone
    # ==========================================================================

    forward = {}
    backward = {}

    def reach(net):
        if net in forward:
            return forward[net]
        forward[net] = set()
        found = set()
        for sink, pin in netlist.sinks.get(net, []):
            cell = instances[sink][0]
            if is_sram(cell):
                if pin in SRAM_INPUTS:
                    found.add("sram")
            elif is_register(cell):
                if pin in DATA_PINS:
                    found.add(domains[sink])
            elif GATE_CELL.match(cell):
                if pin == "GATE":
                    found.add("sram" if sink in sram_gates else domains[sink])
            else:
                for output in netlist.outputs(sink):
                    for out_net in instances[sink][1][output]:
                        found |= reach(out_net)
        forward[net] = found
        return found

    def sources(net):
        if net in backward:
            return backward[net]
        backward[net] = set()
        found = set()
        if net in netlist.drivers:
            driver, _ = netlist.drivers[net]
            cell = instances[driver][0]
            if is_register(cell) or is_sram(cell):
                found.add(domains[driver])
            elif not GATE_CELL.match(cell):
                for pin in netlist.inputs(driver):
                    for in_net in instances[driver][1][pin]:
                        found |= sources(in_net)
        backward[net] = found
        return found

    rows = []
    for name, (cell, pins) in sorted(instances.items()):
        if not is_register(cell):
            continue
        domain = domains[name]
        if domain is None:
            fail(f"no clock domain for {name}")
        feeds = set()
        for output in netlist.outputs(name):
            for net in pins[output]:
                feeds |= reach(net)
        takes = set()
        for pin in DATA_PINS & set(pins):
            for net in pins[pin]:
                takes |= sources(net)
        feeds = sorted(d for d in feeds if d not in (domain, None))
        takes = sorted(d for d in takes if d not in (domain, None, "sram"))
        reset = "async" if ("RESET_B" in pins or "SET_B" in pins) else "none"
        rows.append((name, cell, domain, reset, ",".join(feeds) or "-", ",".join(takes) or "-"))

    # Clock gates and macros, by the domain of their clock
    for name, (cell, pins) in sorted(instances.items()):
        if GATE_CELL.match(cell):
            takes = set()
            for net in pins.get("GATE", []):
                takes |= sources(net)
            takes = sorted(d for d in takes if d not in (domains[name], None, "sram"))
            rows.append((name, cell, domains[name] or "none", "none", "sram" if name in sram_gates else "-",
                         ",".join(takes) or "-"))
        elif is_sram(cell):
            rows.append((name, cell, domains[name] or "none", "none", "-", "-"))

    with open(registers_file, "w") as out:
        out.write("instance\tcell\tdomain\treset\tfeeds\ttakes\n")
        for row in rows:
            out.write("\t".join(row) + "\n")

    # ==========================================================================
    # Bench include
    # ==========================================================================

    lines = [f"// Generated by tests/reset_cut/transfer_registers.py from {netlist_file}"]
    for macro, pattern in MARKERS:
        found = [row[0] for row in rows if re.match(pattern + r"\$", row[0])]
        if len(found) != 1:
            fail(f"{len(found)} registers for {macro} ({pattern})")
        lines.append(f"`define {macro} \\{found[0]} .Q")
        lines.append(f"`define {macro}_NAME \"{found[0]}\"")
    for macro, name in MACROS:
        if name not in instances or not is_sram(instances[name][0]):
            fail(f"no SRAM macro {name}")
        lines.append(f"`define {macro} \\{name} ")
        lines.append(f"`define {macro}_NAME \"{name}\"")
    srams = sum(1 for cell, _ in instances.values() if is_sram(cell))
    if srams != len(MACROS):
        fail(f"{srams} SRAM macros in the netlist, {len(MACROS)} watched")
    with open(include_file, "w") as out:
        out.write("\n".join(lines) + "\n")

    flops = [row for row in rows if is_register(row[1])]
    feeding = [row for row in flops if row[4] != "-"]
    taking = [row for row in flops if row[5] != "-"]
    print(f"transfer_registers: {len(flops)} registers, {len(feeding)} feed another domain or an SRAM pin, "
          f"{len(taking)} take from another domain")


if __name__ == "__main__":
    main()
