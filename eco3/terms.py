# ------------------------------------------------------------------------------
# terms.py : logic terms that ECO 3 reads in the derivative's netlist
# ------------------------------------------------------------------------------

TERMS = []


def bits(name, width):
    return [f"{name}[{index}]" for index in range(width)]




for direction in ("ab", "ba"):
    delay = f"u_{direction}.u_delay"
    error, slot_ok, valid = f"{delay}.eof_error_q", f"{delay}.frame_slot_ok_q", f"{delay}.eof_valid_q"
    flow = bits(f"{delay}.eof_flow_q", 3)
    pending, profile, write = f"{delay}.pending_q", f"{delay}.pending_profile_q", f"{delay}.pending_write_q"
    offset = bits(f"{delay}.pending_offset_q", 6)
    read_late = f"{delay}.profile_read_q[2]"

    def equals(names, number):
        return " & ".join(f"v['{name}']" if (number >> index) & 1 else f"~v['{name}']" for index, name in enumerate(names))

    for f in (1, 2, 3):
        TERMS.append((f"{direction} flow {f} commit",
                      [error, slot_ok, valid] + flow,
                      f"~v['{error}'] & v['{slot_ok}'] & v['{valid}'] & {equals(flow, f)}"))
        TERMS.append((f"{direction} flow {f} FLOW_MODE write",
                      [pending, valid, profile, write] + offset,
                      f"v['{pending}'] & ~v['{valid}'] & ~v['{profile}'] & v['{write}'] & {equals(offset, f << 3)}"))
        TERMS.append((f"{direction} flow {f} FLOW_MODE read",
                      [pending, valid, profile, write, read_late] + offset,
                      f"v['{pending}'] & ~v['{valid}'] & ~v['{profile}'] & ~v['{write}'] & ~v['{read_late}'] & {equals(offset, f << 3)}"))

        # last_position: p + 1 >= LENGTH or p = 511, over p and LENGTH
        position = bits(f"{delay}.position_q[{f}]", 9)
        length = bits(f"{delay}.length_q[{f}]", 10)
        registers = position + length
        size = 1 << len(registers)
        last = 0
        for assignment in range(size):
            p = assignment & 0x1FF
            n = assignment >> 9
            if p + 1 >= n or p == 511:
                last |= 1 << assignment
        TERMS.append((f"{direction} flow {f} last position", registers, last))

TERMS.append(("core synchronous reset", ["u_rst_core.sync_stage", "test_mode", "core_rst_n"],
              "(v['test_mode'] & v['core_rst_n']) | (~v['test_mode'] & v['u_rst_core.sync_stage'])"))

# MODE 3 of each flow, and where synthesis folded the last position of a flow
# into its MODE bit 1
for direction in ("ab", "ba"):
    delay = f"u_{direction}.u_delay"
    for f in (1, 2, 3):
        mode = [f"{delay}.mode_q[{f}][0]", f"{delay}.mode_q[{f}][1]"]
        TERMS.append((f"{direction} flow {f} MODE 3", mode, f"v['{mode[0]}'] & v['{mode[1]}']"))
        position = [f"{delay}.position_q[{f}][{index}]" for index in range(9)]
        length = [f"{delay}.length_q[{f}][{index}]" for index in range(10)]
        last = 0
        for assignment in range(1 << 20):
            p = assignment & 0x1FF
            n = (assignment >> 9) & 0x3FF
            if (p + 1 >= n or p == 511) and assignment >> 19:
                last |= 1 << assignment
        TERMS.append((f"{direction} flow {f} last position and MODE bit 1", position + length + [mode[1]], last))
