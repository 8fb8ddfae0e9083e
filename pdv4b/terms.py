# ------------------------------------------------------------------------------
# terms.py : terms a flow change reads in revision B
# ------------------------------------------------------------------------------

import sys

TERMS = []


def bits(name, width):
    return [f"{name}[{index}]" for index in range(width)]


def equals(names, number):
    return " & ".join(f"v['{name}']" if (number >> index) & 1 else f"~v['{name}']" for index, name in enumerate(names))


# last position: p + 1 >= LENGTH or p = 511, over the 9 bits of p and the 10
# of LENGTH
LAST = 0
for assignment in range(1 << 19):
    position, length = assignment & 0x1FF, assignment >> 9
    if position + 1 >= length or position == 511:
        LAST |= 1 << assignment

for direction in ("ab", "ba"):
    delay = f"u_{direction}.u_delay"
    error, slot_ok, valid = f"{delay}.eof_error_q", f"{delay}.frame_slot_ok_q", f"{delay}.eof_valid_q"
    eof_flow = bits(f"{delay}.eof_flow_q", 3)
    pending, profile, write = f"{delay}.pending_q", f"{delay}.pending_profile_q", f"{delay}.pending_write_q"
    offset = bits(f"{delay}.pending_offset_q", 6)
    read_late = f"{delay}.profile_read_q[2]"
    for flow in (1, 2, 3):
        TERMS.append((f"{direction} flow {flow} commit",
                      [error, slot_ok, valid] + eof_flow,
                      f"~v['{error}'] & v['{slot_ok}'] & v['{valid}'] & {equals(eof_flow, flow)}"))
        TERMS.append((f"{direction} flow {flow} last position",
                      bits(f"{delay}.position_q[{flow}]", 9) + bits(f"{delay}.length_q[{flow}]", 10),
                      LAST))
        TERMS.append((f"{direction} flow {flow} FLOW_MODE write",
                      [pending, valid, profile, write] + offset,
                      f"v['{pending}'] & ~v['{valid}'] & ~v['{profile}'] & v['{write}'] & {equals(offset, flow << 3)}"))
        TERMS.append((f"{direction} flow {flow} FLOW_MODE read",
                      [pending, valid, profile, write, read_late] + offset,
                      f"v['{pending}'] & ~v['{valid}'] & ~v['{profile}'] & ~v['{write}'] & ~v['{read_late}'] & {equals(offset, flow << 3)}"))

# Parts of each flow's commit, for a flow whose commit has no net of its own:
# the direction's commit and the frame's flow, as ECO 3 built BA flow 2's
PARTS = {}
for direction in ("ab", "ba"):
    delay = f"u_{direction}.u_delay"
    error, slot_ok, valid = f"{delay}.eof_error_q", f"{delay}.frame_slot_ok_q", f"{delay}.eof_valid_q"
    eof_flow = bits(f"{delay}.eof_flow_q", 3)
    TERMS.append((f"{direction} commit", [error, slot_ok, valid], f"~v['{error}'] & v['{slot_ok}'] & v['{valid}']"))
    for flow in (1, 2, 3):
        TERMS.append((f"{direction} frame of flow {flow}", eof_flow, equals(eof_flow, flow)))
        PARTS[f"{direction} flow {flow} commit"] = [f"{direction} commit", f"{direction} frame of flow {flow}"]

# Run alone, the registers of each term, for the spare check of a term that
# has no net of its own; with "parts", the parts of such terms
if __name__ == "__main__":
    if sys.argv[1:] == ["parts"]:
        for name, parts in PARTS.items():
            print(f"{name}: {' | '.join(parts)}")
    else:
        for name, registers, *_ in TERMS:
            print(f"{name}: {' '.join(registers)}")
