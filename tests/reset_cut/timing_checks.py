# ------------------------------------------------------------------------------
# timing_checks.py : causes of the reset-cut run's timing checks
# ------------------------------------------------------------------------------
#
# python3 tests/reset_cut/timing_checks.py RUN_FOLDER REGISTERS
#
# Gives each timing check of a reset-cut run a cause, from the trial lines of
# its log and the domain crossings in REGISTERS (transfer_registers.py), and
# writes them beside the run. Where the run fails, the last line printed is
# "guard: MESSAGE" and the exit status is 1.

import collections
import pathlib
import re
import sys

HEADER = "t\tinstance\tcell\tcheck\tt_ref\tt_event\tlimit\tshort_by"
SCOPE = "reset_cut_tb.dut."
TRIAL = re.compile(r"^cut (\S+) +(\d+) +(-?[0-9.]+) ns \| reset (\w+) at (\d+) ps, released at (\d+) ps, "
                   r"edge (\d+) ps \| trial (\d+)-(\d+) ps \|")
PERIOD_PS = {"core": 12800, "ts": 10000, "axi": 25600}


def guard(message):
    print(f"guard: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        guard("usage: timing_checks.py RUN_FOLDER REGISTERS")
    run = pathlib.Path(sys.argv[1])
    report = run / "timing_checks.rpt"
    log = run / "sim.log"
    for path in (report, log, pathlib.Path(sys.argv[2])):
        if not path.is_file():
            guard(f"no {path}")

    # Registers, clock gates and macros with their domains
    registers = {}
    lines = open(sys.argv[2]).read().splitlines()
    if not lines or lines[0] != "instance\tcell\tdomain\treset\tfeeds\ttakes":
        guard(f"unknown header in {sys.argv[2]}")
    for line in lines[1:]:
        fields = line.split("\t")
        registers[fields[0]] = {"cell": fields[1], "domain": fields[2], "feeds": fields[4]}

    # Trials and the start of watching
    watch = None
    trials = []
    for line in open(log):
        found = re.match(r"^watching from (\d+) ps$", line)
        if found:
            watch = int(found.group(1))
        found = TRIAL.match(line)
        if found:
            name, _, offset, domain, asserted, released, _, begin, end = found.groups()
            trials.append({"case": name, "offset": float(offset), "domain": domain, "asserted": int(asserted),
                           "released": int(released), "begin": int(begin), "end": int(end)})
    if watch is None:
        guard("no watching line in sim.log")
    if not trials:
        guard("no trial lines in sim.log")

    def trial_at(time):
        for trial in trials:
            if trial["begin"] <= time < trial["end"]:
                return trial
        return None

    def in_reset(trial, time):
        return trial is not None and trial["asserted"] <= time <= trial["released"] + 3 * PERIOD_PS[trial["domain"]]

    rows = open(report).read().splitlines()
    if not rows or rows[0] != HEADER:
        guard("unknown header in the timing check report")

    # Causes, in this order. A check that fails the run: an unparsed line,
    # one at an SRAM macro, one at a register that feeds another domain or an
    # SRAM pin (transfer), and one without a known cause. The others: before
    # the bench watches (start), from unknown values at power-up; removal or
    # recovery at a reset synchronizer's release stages, which the pin
    # releases at any time; the edge stage of a reset synchronizer inside a
    # trial of that reset, which takes the asynchronous assertion onto the
    # clock by design; the first stage of a synchronizer, which samples
    # another clock's data as it comes; and a register of the domain under
    # reset, from the assertion to three cycles after the release (in_reset),
    # since the reset clears that domain's state and whatever leaves the
    # domain passes through the transfer registers.
    causes = []
    for row in rows[1:]:
        fields = row.split("\t")
        if len(fields) != 8 or not all(re.fullmatch(r"\d+", fields[n]) for n in (0, 4, 5)):
            causes.append(("unparsed", None, row))
            continue
        time = int(fields[0])
        instance = fields[1][len(SCOPE):] if fields[1].startswith(SCOPE) else None
        check = fields[3]
        register = registers.get(instance)
        trial = trial_at(time)
        stage = re.match(r"^u_rst_(core|ts|axi)\.(release_stage\[[01]\]|sync_stage)\$", instance or "")
        if time < watch:
            cause = "start"
        elif register is None:
            cause = "unknown"
        elif register["cell"].startswith("sky130_sram"):
            cause = "sram"
        elif stage and stage.group(2).startswith("release") and re.search(r"removal|recovery", check):
            cause = "reset_release"
        elif stage and stage.group(2) == "sync_stage" and in_reset(trial, time) and trial["domain"] == stage.group(1):
            cause = "reset_stage"
        elif register["feeds"] != "-":
            cause = "transfer"
        elif re.search(r"_sync\.stage1\$", instance):
            cause = "synchronizer"
        elif in_reset(trial, time) and register["domain"] == trial["domain"]:
            cause = "in_reset"
        else:
            cause = "unknown"
        causes.append((cause, trial, row))

    # ==========================================================================
    # Reports
    # ==========================================================================

    def where(trial):
        return f"{trial['case']} {trial['offset']:.3f} ns" if trial else "outside the trials"

    with open(run / "timing_checks_causes.rpt", "w") as out:
        for cause, trial, row in causes:
            out.write(f"{cause}\t{where(trial)}\t{row}\n")
    failing = [(cause, trial, row) for cause, trial, row in causes if cause in ("sram", "transfer")]
    unknown = [(cause, trial, row) for cause, trial, row in causes if cause in ("unparsed", "unknown")]
    with open(run / "transfer_checks.rpt", "w") as out:
        for cause, trial, row in failing:
            out.write(f"{where(trial)}\t{row}\n")
    with open(run / "unknown_checks.rpt", "w") as out:
        for cause, trial, row in unknown:
            out.write(f"{cause}\t{where(trial)}\t{row}\n")

    # Transfer registers by case: instants and register groups
    by_case = collections.defaultdict(list)
    for cause, trial, row in failing:
        by_case[trial["case"] if trial else "outside the trials"].append((trial, row.split("\t")[1][len(SCOPE):]))
    for name, found in by_case.items():
        offsets = sorted({trial["offset"] for trial, _ in found if trial})
        groups = sorted({re.sub(r"\[\d+\]", "[]", re.sub(r"\$.*", "", instance)) for _, instance in found})
        span = f"at {len(offsets)} instants from {offsets[0]:.3f} to {offsets[-1]:.3f} ns" if offsets else "outside the trials"
        print(f"transfer checks, {name}: {len(found)} {span}: {', '.join(groups)}")

    count = collections.Counter(cause for cause, _, _ in causes)
    print(f"timing checks: {len(causes)} violations, {count['start']} before reset, "
          f"{count['reset_release']} at reset release, {count['reset_stage']} at the reset stages, "
          f"{count['synchronizer']} at first synchronizer stages, {count['in_reset']} in the domain under reset, "
          f"{count['sram']} at SRAM pins, {count['transfer']} at transfer registers, "
          f"{count['unknown'] + count['unparsed']} without a known cause")

    def first(entries):
        named = []
        for cause, trial, row in entries[:2]:
            fields = row.split("\t")
            if len(fields) == 8:
                named.append(f"{fields[1][len(SCOPE):]} {fields[3]} ({where(trial)})")
            else:
                named.append(f"unparsed line {row[:60]}")
        return "; ".join(named)

    if failing:
        guard(f"timing checks at transfer registers: {first(failing)}")
    if unknown:
        guard(f"timing checks without a known cause: {first(unknown)}")


if __name__ == "__main__":
    main()
