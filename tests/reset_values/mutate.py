#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# mutate.py : broken copies of the delay generator
# ------------------------------------------------------------------------------

import sys

BASE_BEFORE = """\
        base_q[f]     <= 9'd0;
"""

BASE_AFTER = """\
        base_q[f]     <= (BASE == 16'h1000) ? 9'd2 : 9'd0;
"""

SEED_BEFORE = """\
        state_q[f]    <= 32'd1;
"""

SEED_AFTER = """\
        state_q[f]    <= (BASE == 16'h1000) ? state_q[f] : 32'd1;
"""

GATE_BEFORE = """\
      .enable      (commit_valid && commit_slot_q == 5'(s)),
"""

GATE_AFTER = """\
      .enable      (commit_valid && ((BASE == 16'h2000 && s == 21) ? (commit_slot_q | 5'd4) : commit_slot_q) == 5'(s)),
"""

# flow_base: AB's FLOW_BASE resets to 2
# flow_seed: AB's PRNG state is left alone by the core reset
# table_gate: BA's target table entry 21 is also clocked by a commit to
# slot 17, bit 2 of the slot number being taken as 1
MUTANTS = {
    "flow_base": (BASE_BEFORE, BASE_AFTER),
    "flow_seed": (SEED_BEFORE, SEED_AFTER),
    "table_gate": (GATE_BEFORE, GATE_AFTER),
}


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in MUTANTS:
        sys.exit(f"usage: mutate.py {{{'|'.join(MUTANTS)}}} SOURCE COPY")
    mode, source, copy = sys.argv[1:]

    with open(source) as handle:
        text = handle.read()
    before, after = MUTANTS[mode]
    if text.count(before) != 1:
        sys.exit(f"mutate.py: {mode}: the lines to change are not found exactly once in {source}")

    with open(copy, "w") as handle:
        handle.write(text.replace(before, after))


if __name__ == "__main__":
    main()
