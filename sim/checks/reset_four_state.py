#!/usr/bin/env python3
# ============================================================================
# reset_four_state.py : control outputs known after every reset
# ============================================================================

import argparse
import glob
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import verdict  # noqa: E402

KEY = "reset_four_state"
HERE = os.path.dirname(os.path.abspath(__file__))
NETLISTS = {"synth": "1_synth.v", "final": "final.v"}
UNKNOWN_LINE = re.compile(r"^UNKNOWN (\S+) samples (\d+) first (\S+) ns last (\S+) ns$")


def prepare(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    for stale in glob.glob(os.path.join(arguments.out, "*.log")) + glob.glob(os.path.join(arguments.out, "*.status")):
        os.remove(stale)
    macros = [os.path.abspath(path) for path in sorted(glob.glob("rtl/models/fake*.sv"))]
    for view in arguments.views:
        if view == "rtl":
            design = json.load(open("design.json"))
            replaced = dict(item.split("=", 1) for item in arguments.replace)
            files = [os.path.abspath(replaced.get(path, path)) for path in design["files"]]
            files += [os.path.abspath(path) for path in sorted(glob.glob("rtl/models/*.sv"))]
        else:
            netlists = [os.path.join(arguments.port_dir, NETLISTS[view]),
                        os.path.join(arguments.top_dir, NETLISTS[view])]
            missing = [path for path in netlists + [arguments.cells] if not os.path.isfile(path)]
            if missing:
                verdict.finish(KEY, verdict.CANNOT_RUN, f"missing {' '.join(missing)}", arguments.pending_file)
            files = [arguments.cells] + macros + [os.path.abspath(path) for path in netlists]
        files.append(os.path.join(HERE, "reset_four_state_tb.sv"))
        with open(os.path.join(arguments.out, f"{view}.f"), "w") as handle:
            handle.write(f"+incdir+{HERE}\n" + "\n".join(files) + "\n")
    print(f"reset_four_state: views {', '.join(arguments.views)}")


def judge(arguments):
    if not arguments.assertion_pattern:
        verdict.finish(KEY, verdict.CANNOT_RUN, "no pattern for failed assertions in the simulator log",
                       arguments.pending_file)
    report = ["Control outputs after every reset, from X", ""]
    failures = []
    unknown_total = 0
    runs = []
    for run in arguments.runs:
        view, seed = run.split(":")
        log = os.path.join(arguments.out, f"{view}.{seed}.log")
        status = verdict.simulation_status(os.path.join(arguments.out, f"{view}.{seed}.status"))
        text = open(log, errors="replace").read() if os.path.isfile(log) else ""

        # The RTL's own assertions end a run with exit 1, after its summary.
        if status is None or status not in (0, 1) or "RESET CHECK DONE" not in text:
            reason = "not run" if status is None else ("timed out" if status == 124 else f"exit {status}")
            verdict.finish(KEY, verdict.CANNOT_RUN, f"run {view} seed {seed} did not finish ({reason}, see {log})",
                           arguments.pending_file)
        lines = text.splitlines()
        settled = [line for line in lines if line.startswith("SETTLED ")]
        unknown = [UNKNOWN_LINE.match(line) for line in lines if line.startswith("UNKNOWN ")]
        if len(settled) + len(unknown) != 13 or not all(unknown):
            verdict.finish(KEY, verdict.CANNOT_RUN, f"unreadable summary in {log}", arguments.pending_file)
        data = [line for line in lines if line.startswith("DATA ") and "WHILE VALID" not in line]
        assertions = verdict.assertion_lines(text, arguments.assertion_pattern)
        release = next((line for line in lines if line.startswith("RESET RELEASED")), "")
        check_from = next((line for line in lines if line.startswith("CHECK FROM")), "")
        runs.append(run)

        report += [f"Run {view}, seed {seed}: {release.lower()}, {check_from.lower()}", ""]
        report += [f"  {line[len('SETTLED '):]}" for line in settled]
        for found in unknown:
            name, samples, first, last = found.groups()
            report.append(f"  {name} UNKNOWN in {samples} samples, from {first} ns to {last} ns")
            failures.append(f"{name} unknown from {first} ns ({view}, seed {seed})")
            unknown_total += 1
        for line in data:
            report.append(f"  {line}")
            failures.append(f"{line[len('DATA '):]} ({view}, seed {seed})")
            unknown_total += 1
        for line in assertions:
            report.append(f"  assertion: {line}")
            failures.append(f"{verdict.assertion_place(line)} fails with no traffic after reset ({view}, seed {seed})")
        report.append("")

    report_path = os.path.join(arguments.report_dir, "report.txt")
    verdict.write_report(report_path, report)
    for failure in failures:
        print(f"reset_four_state: MISS {failure}")
    if failures:
        asserted = len(failures) - unknown_total
        counts = (f"{unknown_total} unknown output{'s' if unknown_total != 1 else ''} and "
                  f"{asserted} failed assertion{'s' if asserted != 1 else ''}")
        verdict.finish(KEY, verdict.MISS,
                       f"{counts} after reset (limit 0) in runs {', '.join(runs)}, first {failures[0]}; "
                       f"report {report_path}", arguments.pending_file)
    verdict.finish(KEY, verdict.PASS,
                   f"0 unknown control outputs after reset (limit 0), 13 outputs in runs {', '.join(runs)}; "
                   f"report {report_path}", arguments.pending_file)


def main():
    parser = argparse.ArgumentParser(description="four-state reset check")
    parser.add_argument("step", choices=["prepare", "judge"])
    parser.add_argument("--views", default="rtl,synth,final")
    parser.add_argument("--runs", default="rtl:1,synth:1,final:1", help="view:seed pairs")
    parser.add_argument("--port-dir", default=None)
    parser.add_argument("--top-dir", default=None)
    parser.add_argument("--cells", default=None)
    parser.add_argument("--replace", action="append", default=[], help="RTL=COPY, a design file to swap")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report-dir", required=True)
    parser.add_argument("--assertion-pattern", default=None, help="log line of a failed assertion")
    parser.add_argument("--pending-file", default=None)
    arguments = parser.parse_args()
    arguments.views = [view for view in arguments.views.split(",") if view]
    arguments.runs = [run for run in arguments.runs.split(",") if run]
    if arguments.cells:
        arguments.cells = os.path.abspath(arguments.cells)
    if arguments.step == "prepare":
        prepare(arguments)
    else:
        judge(arguments)


if __name__ == "__main__":
    main()
