# ------------------------------------------------------------------------------
# eco_cones.py : functional patch between two flat netlists
# ------------------------------------------------------------------------------
#
# python3 scripts/eco_cones.py OLD_SYNTH NEW_SYNTH ROUTED REGISTERS PATCH_TSV REPORT
#
# The data cones of the listed registers are copied from the patched RTL's
# netlist, gate for gate, down to the registers, macros and ports, which the
# routed layout holds under the same names. Synthesis of the patched RTL
# maps unchanged logic differently as well, so no gate of the released
# netlist is matched by structure.

import re
import sys
from collections import defaultdict

sys.setrecursionlimit(200000)

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "HI", "LO", "SUM", "COUT", "GCLK", "dout0", "dout1"}
SEQUENTIAL = re.compile(r"sky130_fd_sc_hd__(s?df|s?edf|dl|dlclkp|sdlclkp)")
MACRO = re.compile(r"sky130_sram_")
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)")
CLOCK_PINS = {"CLK", "GATE", "CLK_N", "GATE_N", "clk0", "clk1"}

# ==============================================================================
# Netlist reader
# ==============================================================================

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        yield match.group(0)


class Netlist:
    def __init__(self, path):
        self.cells = {}        # instance -> master
        self.pins = {}         # instance -> {pin: net}
        self.driver = {}       # net -> (instance, pin) or ("PORT", name)
        self.loads = defaultdict(list)
        self.inputs = set()
        self.outputs = set()
        self.widths = {}
        self.read(path)

    def read(self, path):
        stream = list(tokens(open(path).read()))
        position = 0
        while position < len(stream):
            word = stream[position]
            if word in ("input", "output", "wire", "inout"):
                position, names, width = self.declaration(stream, position + 1)
                for name in names:
                    self.widths[name] = width
                    bits = [name] if width is None else [f"{name}[{i}]" for i in range(width[1], width[0] + 1)]
                    if word == "input":
                        self.inputs.update(bits)
                    elif word == "output":
                        self.outputs.update(bits)
            elif word in ("module", "endmodule", "assign"):
                if word == "assign":
                    raise SystemExit(f"{path}: assign statements are not handled")
                while word != ";" and word != "endmodule":
                    position += 1
                    word = stream[position]
                position += 1
            elif position + 2 < len(stream) and stream[position + 2] == "(":
                position = self.instance(stream, position)
            else:
                raise SystemExit(f"{path}: cannot read at token {position}: {stream[position:position + 8]}")
        for bit in self.inputs:
            self.driver[bit] = ("PORT", bit)

    def declaration(self, stream, position):
        width = None
        if stream[position] == "[":
            width = (int(stream[position + 1]), int(stream[position + 3]))
            position += 5
        names = []
        while stream[position] != ";":
            if stream[position] != ",":
                names.append(name_of(stream[position]))
            position += 1
        return position + 1, names, width

    def instance(self, stream, position):
        master = stream[position]
        name = name_of(stream[position + 1])
        position += 3
        self.cells[name] = master
        connections = {}
        while stream[position] != ")":
            if stream[position] == ",":
                position += 1
                continue
            assert stream[position] == ".", stream[position:position + 5]
            pin = stream[position + 1]
            assert stream[position + 2] == "("
            position += 3
            expression = []
            depth = 0
            while depth > 0 or stream[position] != ")":
                if stream[position] in "{":
                    depth += 1
                elif stream[position] == "}":
                    depth -= 1
                expression.append(stream[position])
                position += 1
            position += 1
            bits = self.bits(expression)
            if len(bits) == 1:
                connections[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
        assert stream[position + 1] == ";"
        self.pins[name] = connections
        for pin, net in connections.items():
            if net is None:
                continue
            base = pin.split("[")[0]
            if base in OUTPUT_PINS:
                self.driver[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))
        return position + 2

    def bits(self, expression):
        if not expression:
            return [None]
        if expression[0] == "{":
            parts = []
            inner = expression[1:-1]
            index = 0
            while index < len(inner):
                if inner[index] == ",":
                    index += 1
                    continue
                if index + 1 < len(inner) and inner[index + 1] == "[":
                    parts.extend(self.bits(inner[index:index + 4]))
                    index += 4
                else:
                    parts.extend(self.bits(inner[index:index + 1]))
                    index += 1
            return parts
        if re.match(r"\d+'", expression[0]):
            raise SystemExit(f"constant connection {expression[0]} is not handled")
        name = name_of(expression[0])
        if len(expression) == 4 and expression[1] == "[":
            return [f"{name}[{expression[2]}]"]
        if len(expression) == 1:
            width = self.widths.get(name)
            if width is not None:
                return [f"{name}[{i}]" for i in range(width[0], width[1] - 1, -1)]
            return [name]
        raise SystemExit(f"cannot read connection {expression}")


def matches(name, pattern):
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def name_of(token):
    return token[1:] if token.startswith("\\") else token


# ==============================================================================
# Registers and their inputs
# ==============================================================================

class Cones:
    def __init__(self, netlist):
        self.netlist = netlist

    def leaf(self, instance):
        master = self.netlist.cells[instance]
        return bool(SEQUENTIAL.match(master) or MACRO.match(master))

    def endpoints(self):
        found = {}
        for instance, pins in self.netlist.pins.items():
            if not self.leaf(instance):
                continue
            for pin, net in pins.items():
                if pin.split("[")[0] in OUTPUT_PINS:
                    continue
                found[(instance, pin)] = net
        for port in self.netlist.outputs:
            found[("PORT", port)] = port
        return found


# ==============================================================================
# Patch
# ==============================================================================

def main():
    old_path, new_path, routed_path, registers_path, patch_path, report_path = sys.argv[1:7]
    patterns = [line.strip() for line in open(registers_path) if line.strip() and not line.startswith("#")]
    old, new, routed = Netlist(old_path), Netlist(new_path), Netlist(routed_path)
    old_cones, new_cones = Cones(old), Cones(new)

    old_registers = {i for i in old.cells if old_cones.leaf(i)}
    new_registers = {i for i in new.cells if new_cones.leaf(i)}
    if old_registers != new_registers:
        added = sorted(new_registers - old_registers)[:10]
        removed = sorted(old_registers - new_registers)[:10]
        raise SystemExit(f"registers differ: added {added}, removed {removed}")

    # Data inputs of the changed registers, by pattern
    new_endpoints = new_cones.endpoints()
    changed = sorted(endpoint for endpoint in new_endpoints
                     if endpoint[0] != "PORT" and endpoint[1] not in CLOCK_PINS | {"RESET_B", "SET_B"}
                     and any(matches(endpoint[0], pattern) for pattern in patterns))
    if not changed:
        raise SystemExit("no register matches the changed registers' patterns")
    for pattern in patterns:
        if not any(matches(instance, pattern) for instance, _ in changed):
            raise SystemExit(f"pattern {pattern} matches no register")

    cells = {}
    connections = []
    mapped = {}

    # Each net of a changed cone is copied, down to the registers, macros and
    # ports, which the layout has under the same names. Buffers are left out,
    # since repair buffers the new nets again.
    def map_net(net):
        if net in mapped:
            return mapped[net]
        driver = new.driver.get(net)
        if driver is None:
            raise SystemExit(f"net {net} of the new netlist has no driver")
        if driver[0] == "PORT":
            result = ("port", driver[1])
        else:
            instance, pin = driver
            master = new.cells[instance]
            if new_cones.leaf(instance):
                if instance not in routed.pins:
                    raise SystemExit(f"register {instance} is not in the layout")
                result = ("pin", f"{instance}/{pin}")
            elif BUFFER.match(master):
                result = map_net(new.pins[instance]["A"])
            else:
                result = ("net", f"eco1_n{len(mapped)}")
                mapped[net] = result
                cells[instance] = f"eco1_g{len(cells)}"
                for cell_pin, cell_net in new.pins[instance].items():
                    if cell_pin.split("[")[0] in OUTPUT_PINS or cell_net is None:
                        continue
                    connections.append((cells[instance], cell_pin, map_net(cell_net)))
                for cell_pin, cell_net in new.pins[instance].items():
                    if cell_pin.split("[")[0] in OUTPUT_PINS and cell_net is not None and cell_net != net:
                        if cell_net not in mapped:
                            mapped[cell_net] = ("net", f"eco1_n{len(mapped)}")
                        connections.append((cells[instance], cell_pin, mapped[cell_net]))
                connections.append((cells[instance], pin, result))
                return result
        mapped[net] = result
        return result

    reconnect = []
    for instance, pin in changed:
        reconnect.append((instance, pin, map_net(new_endpoints[(instance, pin)])))

    with open(patch_path, "w") as out:
        out.write("# generated by scripts/eco_cones.py from the synthesized netlists and the routed layout\n")
        for instance, name in sorted(cells.items(), key=lambda item: int(item[1][6:])):
            out.write(f"cell\t{name}\t{new.cells[instance]}\t{instance}\n")
        for instance, pin, (kind, target) in connections:
            out.write(f"connect\t{instance}\t{pin}\t{kind}\t{target}\n")
        for instance, pin, (kind, target) in reconnect:
            out.write(f"endpoint\t{instance}\t{pin}\t{kind}\t{target}\n")

    masters = defaultdict(int)
    for instance in cells:
        masters[new.cells[instance]] += 1
    with open(report_path, "w") as out:
        out.write(f"changed endpoints {len(changed)}\n")
        for instance, pin in changed:
            out.write(f"  {instance}/{pin}\n")
        out.write(f"gates copied from the new netlist {len(cells)}\n")
        for master, count in sorted(masters.items(), key=lambda item: -item[1]):
            out.write(f"  {count:5d} {master}\n")
        reused = sum(1 for kind, _ in mapped.values() if kind != "net")
        out.write(f"leaf nets taken from the layout {reused}\n")
    print(open(report_path).read(), end="")


if __name__ == "__main__":
    main()
