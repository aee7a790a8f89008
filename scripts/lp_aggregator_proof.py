"""Sequential equivalence of two aggregators (release 1.2's and the power recovery level's) by k-induction."""

import argparse
import os
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

UNIT_FILES = ("rpe_pkg.sv", "rpe_agg_lane.sv", "rpe_aggregator.sv", "rpe_clock_gate.sv")

# BANK MODEL
# Both copies read the same free data from a bank, and the miter compares what they ask of it:
# the read address while read_enable is high, the write address and data while write_enable is
# high. Equal requests to equal banks return equal data, so this covers the real banks.
BANK_MODEL = """\
module rpe_rf_proof_read (
  output logic [63:0] data
);
endmodule

module rpe_rf_64x64 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data
);
  (* keep *) logic [6:0]  seen_read;
  (* keep *) logic [70:0] seen_write;

  rpe_rf_proof_read u_read (
    .data (read_data)
  );

  assign seen_read = read_enable ? {1'b1, read_address} : 7'd0;
  assign seen_write = write_enable ? {1'b1, write_address, write_data} : 71'd0;
endmodule
"""

# MITER
# Clock gates become clock enables. The lanes' 8-bit products, whose text the patch leaves alone,
# are cut to inputs that both copies share, so the solver does not prove two multipliers equal.
# scan_en is held low: the RTL has no scan chain, and with the tests enable high every gated
# register loads on every edge. Every register of both copies starts at 0, and every register
# that both copies have, except the lanes' result registers, is compared as an output.
MITER_SCRIPT = """\
foreach {{design dir}} [list gold {gold} gate {gate}] {{
  yosys design -reset
  yosys read_slang {{*}}[lmap file {{{files}}} {{string cat $dir/$file}}] {bank_model} \\
    --top rpe_aggregator --allow-use-before-declare --ignore-assertions --blackboxed-module rpe_rf_proof_read
  yosys hierarchy -top rpe_aggregator
  yosys proc
  yosys flatten
  yosys opt_clean
  yosys formalff -declockgate
  yosys opt_clean
  yosys expose -evert t:rpe_rf_proof_read
  yosys expose -input w:*.u_lane.scaled
  yosys delete -port rpe_aggregator/scan_en
  yosys connect -set scan_en 1'b0
  yosys opt_clean
  yosys setundef -zero -init
  yosys rename rpe_aggregator $design
  yosys design -stash $design
}}

yosys design -reset
yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate
yosys expose -shared -dff w:* w:*.u_lane.result %d
yosys expose -shared w:*.seen_read w:*.seen_write
yosys miter -equiv -flatten -make_assert gold gate miter
yosys hierarchy -top miter
yosys stat
yosys write_rtlil {miter}
"""

SBY_FILE = """\
[options]
mode prove
depth {depth}
timeout {budget}

[engines]
smtbmc yices

[script]
read_rtlil miter.il
hierarchy -top miter

[files]
{miter}
"""


def run(command, log, budget, cwd):
    """Exit status of the command, or None when it ran out of time."""
    # The solvers are children of sby, so the whole process group is ended on a time-out
    with open(log, "w") as output:
        process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, cwd=cwd,
                                   start_new_session=True)
        try:
            return process.wait(timeout=budget)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gold", required=True, help="RTL folder of the reference")
    parser.add_argument("--gate", required=True, help="RTL folder of the changed design")
    parser.add_argument("--work", required=True, help="work folder, emptied first")
    parser.add_argument("--depth", type=int, default=4, help="induction depth in cycles")
    parser.add_argument("--budget", type=int, default=1200, help="seconds for the proof")
    args = parser.parse_args()

    for folder in (args.gold, args.gate):
        missing = [name for name in UNIT_FILES if not (Path(folder) / name).is_file()]
        if missing:
            print(f"lp_aggregator_proof: FAIL: {folder} lacks {', '.join(missing)}")
            return 1

    work = Path(args.work).resolve()
    if work.exists():
        subprocess.run(["rm", "-rf", str(work)], check=True)
    work.mkdir(parents=True)
    (work / "bank_model.sv").write_text(BANK_MODEL)
    (work / "miter.tcl").write_text(MITER_SCRIPT.format(
        gold=Path(args.gold).resolve(), gate=Path(args.gate).resolve(), files=" ".join(UNIT_FILES),
        bank_model=work / "bank_model.sv", miter=work / "miter.il"))
    (work / "prove.sby").write_text(SBY_FILE.format(depth=args.depth, budget=args.budget, miter=work / "miter.il"))

    start = time.monotonic()
    status = run(["yosys", "-c", "miter.tcl"], work / "miter.log", 600, work)
    if status != 0:
        verdict = "error: the miter was not built" + (" in 600 s" if status is None else "")
        return record(work, verdict, start, args, 1)

    # sby stops its engines at the budget itself, and is ended a minute later if it has not
    status = run(["sby", "-f", "prove.sby"], work / "prove.log", args.budget + 60, work)
    text = (work / "prove.log").read_text()
    if status is None or re.search(r"DONE \(TIMEOUT", text):
        return record(work, f"not proved within {args.budget} s", start, args, 2)
    if status == 0 and re.search(r"DONE \(PASS, rc=0\)", text) and "successful proof by k-induction" in text:
        return record(work, "proved", start, args, 0)
    if re.search(r"DONE \(FAIL", text):
        failed = re.findall(r"Assert failed in miter: (\S+)", text)
        counterexample = Path(args.work) / "prove"
        return record(work, f"disproved, counterexample in {counterexample} ({failed[0] if failed else 'no assert named'})",
                      start, args, 1)
    return record(work, f"not proved: solver status {status}, {Path(args.work) / 'prove.log'}", start, args, 2)


def record(work, verdict, start, args, status):
    seconds = time.monotonic() - start
    line = (f"lp_aggregator_proof: {verdict}: {args.gate} against {args.gold}, depth {args.depth}, "
            f"budget {args.budget} s, {seconds:.0f} s")
    (work / "result.txt").write_text(line + "\n")
    print(line)
    return status


if __name__ == "__main__":
    sys.exit(main())
