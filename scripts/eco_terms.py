# ------------------------------------------------------------------------------
# eco_terms.py : nets of a netlist that compute given logic terms
# ------------------------------------------------------------------------------
#
# python3 scripts/eco_terms.py NETLIST LIBERTY TERMS REPORT
#
# TERMS is a Python file that defines TERMS, a list of (name, registers,
# expression). The expression is Python over the registers' outputs, given as
# integers that hold one bit for each assignment of the registers (v[name]),
# or the term's integer itself, bit a set where assignment a makes it 1. A
# fourth field, an expression over nets (n[name]), is compared with the term
# in place of the search.
# Each net of the netlist whose cone reaches no other register or port is
# evaluated over every assignment, and the nets equal to the term or to its
# inverse are reported. The ECO's patch is written against these nets.

import re
import sys
from collections import defaultdict

sys.path.insert(0, __import__("os").path.dirname(__file__))
from eco_cones import Netlist  # noqa: E402

netlist_file, liberty_file, terms_file, report_file = sys.argv[1:5]
sys.setrecursionlimit(100000)

# ==============================================================================
# Cell functions
# ==============================================================================

functions = defaultdict(dict)
cell = None
pin = None
for line in open(liberty_file):
    match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
    if match:
        cell = match.group(1)
        continue
    match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
    if match:
        pin = match.group(1)
        continue
    match = re.match(r'\s*function\s*:\s*"(.*)"', line)
    if match and cell:
        functions[cell][pin] = match.group(1)


def python_of(function):
    text = function.replace("!", " ~").replace("&", " & ").replace("|", " | ").replace("+", " | ").replace("^", " ^ ")
    text = re.sub(r"(\w+)\s+(?=[\w~(])", r"\1 & ", text)
    return text


SEQUENTIAL = re.compile(r"sky130_fd_sc_hd__(s?df|s?edf|dl|dlclkp|sdlclkp|conb)|sky130_sram")

netlist = Netlist(netlist_file)
CAP = 24


def gate(net):
    driver = netlist.driver.get(net)
    if driver is None or driver[0] == "PORT":
        return None
    instance, pin_name = driver
    master = netlist.cells[instance]
    if SEQUENTIAL.match(master) or pin_name not in functions.get(master, {}):
        return None
    return instance, master, pin_name


leaf_memo = {}


def leaves(net):
    if net in leaf_memo:
        return leaf_memo[net]
    leaf_memo[net] = None
    found = gate(net)
    if found is None:
        result = frozenset([net])
    else:
        instance, master, pin_name = found
        result = frozenset()
        for input_pin, input_net in netlist.pins[instance].items():
            if input_pin in functions[master] or input_pin in ("VPWR", "VGND", "VPB", "VNB") or input_net is None:
                continue
            below = leaves(input_net)
            if below is None:
                result = None
                break
            result = result | below
            if len(result) > CAP:
                result = None
                break
    leaf_memo[net] = result
    return result


def evaluate(net, values, memo, mask):
    if net in values:
        return values[net]
    if net in memo:
        return memo[net]
    instance, master, pin_name = gate(net)
    inputs = {}
    for input_pin, input_net in netlist.pins[instance].items():
        if input_pin in functions[master] or input_pin in ("VPWR", "VGND", "VPB", "VNB") or input_net is None:
            continue
        inputs[input_pin] = evaluate(input_net, values, memo, mask)
    result = eval(python_of(functions[master][pin_name]), {}, inputs) & mask
    memo[net] = result
    return result


# ==============================================================================
# Terms
# ==============================================================================

scope = {}
exec(open(terms_file).read(), scope)
report = open(report_file, "w")
candidates = [net for net in netlist.driver if gate(net) is not None]
for name, registers, expression, *combined in scope["TERMS"]:
    count = len(registers)
    if count > CAP:
        sys.exit(f"eco_terms: {name} has {count} registers, more than {CAP}")
    size = 1 << count
    mask = (1 << size) - 1
    values = {}
    for index, register in enumerate(registers):
        if register not in netlist.driver:
            sys.exit(f"eco_terms: {name}: no net {register}")
        block = 1 << index
        pattern = 0
        for start in range(0, size, 2 * block):
            pattern |= ((1 << block) - 1) << (start + block)
        values[register] = pattern
    if isinstance(expression, int):
        target = expression & mask
    else:
        target = eval(expression, {}, {"v": values}) & mask
    allowed = set(registers)
    memo = {}
    hits = []
    if combined:
        nets = set(re.findall(r"n\['([^']+)'\]", combined[0]))
        for net in nets:
            below = leaves(net)
            if below is None or not below <= allowed:
                sys.exit(f"eco_terms: {name}: {net} reads more than the term's registers")
        result = eval(combined[0], {}, {"n": {net: evaluate(net, values, memo, mask) for net in nets}}) & mask
        verdict = "equal" if result == target else "inverse" if result == target ^ mask else "different"
        print(f"{name}: {combined[0]} is {verdict}", file=report)
        continue
    for net in candidates:
        below = leaves(net)
        if below is None or not below <= allowed:
            continue
        result = evaluate(net, values, memo, mask)
        if result == target:
            hits.append(("+", net))
        elif result == target ^ mask:
            hits.append(("-", net))
    print(f"{name}: {len(hits)} nets", file=report)
    for polarity, net in sorted(hits, key=lambda hit: (hit[0], hit[1])):
        instance, master, pin_name = gate(net)
        print(f"  {polarity} {net:40s} {master.replace('sky130_fd_sc_hd__', ''):12s} {instance} "
              f"fanout {len(netlist.loads.get(net, []))}", file=report)
report.close()
print(open(report_file).read())
