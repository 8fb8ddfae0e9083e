#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# mutate.py : broken copies of the clock controller and a clock gate
# ------------------------------------------------------------------------------

import sys

LATE_BEFORE = """\
          if (step == 3'd7) begin
            gate_enable_q <= capture;
            state         <= DONE;
          end
"""

LATE_AFTER = """\
          if (step == 3'd7) begin
            gate_enable_q <= 1'b0;
          end
          if (step == 3'd0) begin
            gate_enable_q <= capture;
            state         <= DONE;
          end
"""

SWITCH_BEFORE = """\
        DONE: begin
          gate_enable_q <= 1'b0;
        end
"""

SWITCH_AFTER = """\
        DONE: begin
          gate_enable_q <= 1'b0;
          select_scan_q <= 1'b1;
        end
"""

CLOSED_BEFORE = """\
  pdv_scan_clock_gate u_port0_gate (
    .clk         (clk),
    .enable      (port0_enable),
    .test_enable (scan_en),
"""

CLOSED_AFTER = """\
  pdv_scan_clock_gate u_port0_gate (
    .clk         (clk),
    .enable      (port0_enable),
    .test_enable (1'b0),
"""

# late: capture pulse one fast edge after its slot (clock controller)
# switch: mux back to scan_clk at the edge that starts the capture pulse
# (clock controller)
# closed: SRAM port 0 gate with its test enable held low (SRAM wrapper)
MUTANTS = {
    "late": (LATE_BEFORE, LATE_AFTER),
    "switch": (SWITCH_BEFORE, SWITCH_AFTER),
    "closed": (CLOSED_BEFORE, CLOSED_AFTER),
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
