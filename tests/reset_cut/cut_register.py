# ------------------------------------------------------------------------------
# cut_register.py : bad input of the reset-cut check
# ------------------------------------------------------------------------------
#
# python3 tests/reset_cut/cut_register.py NETLIST SDF REGISTER RESET OUT_NETLIST OUT_SDF
#
# Copies a routed netlist and its SDF with the data input of REGISTER taken
# through a new AND gate whose other input is the output of the reset flop
# RESET, so that the register's input falls as soon as that reset is
# asserted. Both are register names as the flat netlist keeps them, without
# the suffix after '$'. In the SDF, the wire to the register's data input
# ends at the gate's input instead, so that every entry still applies.

import re
import sys

GATE = "reset_cut_gate"
NET = "reset_cut_data"
CELL = "sky130_fd_sc_hd__and2_1"


def fail(message):
    print(f"cut_register: {message}")
    sys.exit(1)


def instance(text, name):
    pattern = re.compile(r"^ (\w+) \\" + re.escape(name) + r"\$\S*\s+\((.*?)\);\n", re.M | re.S)
    found = list(pattern.finditer(text))
    if len(found) != 1:
        fail(f"{len(found)} instances of {name} in the netlist")
    return found[0]


# An escaped name keeps the space that ends it
def pin(statement, pin_name):
    found = re.findall(r"\." + pin_name + r"\(([^()]*?)\)", statement, re.S)
    if len(found) != 1:
        fail(f"{len(found)} connections of {pin_name} in {statement[:60]}")
    net = found[0].strip()
    return net + " " if net.startswith("\\") else net


def sdf_name(name):
    return re.sub(r"([.\[\]$])", r"\\\1", name)


def main():
    if len(sys.argv) != 7:
        fail("usage: cut_register.py NETLIST SDF REGISTER RESET OUT_NETLIST OUT_SDF")
    netlist_file, sdf_file, register, reset, out_netlist, out_sdf = sys.argv[1:]
    text = open(netlist_file).read()
    if GATE in text or NET in text:
        fail(f"{netlist_file} already holds {GATE}")

    # Netlist: the register's data input through the gate
    target = instance(text, register)
    statement = target.group(0)
    data = pin(statement, "D")
    reset_output = pin(instance(text, reset).group(0), "Q")
    full_name = re.match(r"^ \w+ \\(\S+)", statement).group(1)
    cut = statement.replace(f".D({data})", f".D({NET})", 1)
    text = text[:target.start()] + cut + text[target.end():]
    header_end = text.index(");\n") + 3
    text = text[:header_end] + f" wire {NET};\n" + text[header_end:]
    end = text.rindex("endmodule")
    text = text[:end] + f" {CELL} {GATE} (.A({data}),\n    .B({reset_output}),\n    .X({NET}));\n" + text[end:]
    with open(out_netlist, "w") as out:
        out.write(text)

    # SDF: the wire that ended at the data input ends at the gate
    sdf = open(sdf_file).read()
    load = sdf_name(full_name) + ".D"
    pattern = re.compile(r"(\(INTERCONNECT \S+ )" + re.escape(load) + r"( )")
    found = pattern.findall(sdf)
    if len(found) != 1:
        fail(f"{len(found)} wires to {load} in the SDF")
    sdf = pattern.sub(lambda match: match.group(1) + f"{GATE}.A" + match.group(2), sdf)
    with open(out_sdf, "w") as out:
        out.write(sdf)
    print(f"cut_register: {full_name}/D now {CELL} {GATE} of {data} and {reset_output}")


if __name__ == "__main__":
    main()
