#!/usr/bin/env python3
"""Runs and comparison of the port trace (tests/trace).

usage: port_trace.py runs DESIGN
       port_trace.py compare REF NEW RUNS [--expect-different]

runs     prints the bench runs of a design file, one a line as "N PLUSARGS", with
         +period_ns= set to the design's clk_dsp period, as the sign-off runs them.
compare  reads, for each run N of the file RUNS, the files N.status, N.log and N.trace in
         the folders REF and NEW, and prints one row a run. A run passes when both
         simulations ended (exit 0 with BENCH PASS, or exit 1 with BENCH FAIL), both traces
         are complete, the two verdicts are the same and the two traces are the same byte
         for byte. Any missing file, unparsed status or incomplete trace fails the run.
         With --expect-different the exit status is 0 only when every run compared ended
         with both traces complete and different.
"""
import json
import pathlib
import sys

HEADER = "# port trace:"
END = "# end at "


def runs(design):
    data = json.loads(pathlib.Path(design).read_text())
    clocks = {clock["port"]: clock for clock in data["clocks"]}
    period = clocks["clk_dsp"]["period_ns"]
    plusargs = data["bench"]["plusargs"]
    if not plusargs:
        sys.exit(f"port_trace: {design} lists no bench runs")
    for number, args in enumerate(plusargs, 1):
        print(f"{number} {args} +period_ns={period}")


def read_run(folder, number):
    """Verdict, trace lines and a problem (or None) of one simulation."""
    folder = pathlib.Path(folder)
    try:
        status_text = (folder / f"{number}.status").read_text().strip()
        log = (folder / f"{number}.log").read_text(errors="replace")
        trace = (folder / f"{number}.trace").read_text(errors="replace")
    except OSError as error:
        return None, None, f"missing file ({error.filename})"
    if status_text not in ("0", "1"):
        return None, None, f"simulator exit {status_text or 'unknown'}"
    verdicts = [line for line in log.splitlines() if line.startswith(("BENCH PASS", "BENCH FAIL"))]
    if len(verdicts) != 1:
        return None, None, f"{len(verdicts)} bench verdict lines"
    verdict = "pass" if verdicts[0].startswith("BENCH PASS") else "fail"
    if (verdict == "pass") != (status_text == "0"):
        return None, None, f"verdict {verdict} with exit {status_text}"
    lines = trace.splitlines()
    if not lines or not lines[0].startswith(HEADER) or not lines[-1].startswith(END):
        return None, None, "incomplete trace"
    return verdict, lines, None


def first_difference(ref, new):
    for index, (a, b) in enumerate(zip(ref, new)):
        if a != b:
            return index + 1, a, b
    shorter = min(len(ref), len(new))
    return shorter + 1, (ref[shorter] if shorter < len(ref) else "(end)"), (new[shorter] if shorter < len(new) else "(end)")


def compare(ref, new, runs_file, expect_different=False):
    rows = []
    for line in pathlib.Path(runs_file).read_text().splitlines():
        if not line.strip():
            continue
        rows.append(tuple(line.split(" ", 1)))
    if not rows:
        print("PORT TRACE FAIL: no runs to compare")
        return 1
    same_runs = 0
    different_runs = 0
    broken = 0
    verdicts = {"pass": 0, "fail": 0}
    for number, args in rows:
        ref_verdict, ref_lines, ref_problem = read_run(ref, number)
        new_verdict, new_lines, new_problem = read_run(new, number)
        if ref_problem or new_problem:
            broken += 1
            print(f"run {number} ({args}): cannot compare: reference {ref_problem or 'ok'}, design {new_problem or 'ok'}")
            continue
        if ref_verdict == new_verdict and ref_lines == new_lines:
            same_runs += 1
            verdicts[ref_verdict] += 1
            print(f"run {number} ({args}): same trace, {len(ref_lines)} lines; bench {ref_verdict} on both")
            continue
        different_runs += 1
        line_number, a, b = first_difference(ref_lines, new_lines)
        print(f"run {number} ({args}): different: bench {ref_verdict} on the reference, {new_verdict} on the design; "
              f"trace line {line_number}: reference '{a[:80]}', design '{b[:80]}'")
    total = len(rows)
    if expect_different:
        if broken == 0 and different_runs == total:
            print(f"PORT TRACE FAULT FOUND: {different_runs} of {total} runs differ")
            return 0
        print(f"PORT TRACE FAULT MISSED: {different_runs} of {total} runs differ, {broken} could not be compared")
        return 1
    if broken == 0 and same_runs == total:
        print(f"PORT TRACE PASS: {total} runs, every trace the same; bench {verdicts['pass']} pass and "
              f"{verdicts['fail']} fail, alike on both")
        return 0
    print(f"PORT TRACE FAIL: {same_runs} of {total} runs the same, {different_runs} different, {broken} not compared")
    return 1


def main(argv):
    if len(argv) == 3 and argv[1] == "runs":
        runs(argv[2])
        return 0
    if argv[1:2] == ["compare"] and (len(argv) == 5 or argv[5:] == ["--expect-different"]):
        return compare(argv[2], argv[3], argv[4], len(argv) == 6)
    sys.exit(__doc__)


if __name__ == "__main__":
    sys.exit(main(sys.argv))
