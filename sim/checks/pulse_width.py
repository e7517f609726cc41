#!/usr/bin/env python3
# ============================================================================
# pulse_width.py : clock root pulse widths over random select switches
# ============================================================================

import argparse
import glob
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
import verdict  # noqa: E402

KEY = "pulse_width"
HERE = os.path.dirname(os.path.abspath(__file__))
ROOTS = ["u_core_root"] + [f"u_port_root{port}" for port in range(8)] + ["u_aon_root", "u_pcie_root"]
PROBE_LINE = re.compile(r"^PROBE (\S+) root (\S+) pair (\S+) by (\S+) up (\d+) down (\d+) highs (\d+) lows (\d+) "
                        r"min_high_ps (\S+) min_low_ps (\S+) limit_ps (\S+) short (\d+) unknown (\d+)$")


def hierarchical(net):
    return f"dut.{net}" if re.match(r"^[A-Za-z_]\w*$", net) else f"dut.\\{net} "


def netlist_probes(path):
    """Output nets of each root's final merge gate, clones included."""
    modules = netlist.read(path)
    if "darkhan_mbx" not in modules:
        raise ValueError(f"no module darkhan_mbx in {path}")
    instances = modules["darkhan_mbx"].instances
    probes = []
    for index, root in enumerate(ROOTS):
        names = [f"{root}.u_merge.u_or"]
        names += sorted(name for name in instances if re.match(rf"^clone_\d+_{root}_u_merge_u_or$", name))
        found = 0
        for name in names:
            if name in instances and instances[name][1].get("Y"):
                probes.append((name, index, hierarchical(instances[name][1]["Y"][0])))
                found += 1
        if not found:
            raise ValueError(f"no merge gate of {root} in {path}")
    return probes


def prepare(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    for stale in ("run.log", "run.status"):
        if os.path.exists(os.path.join(arguments.out, stale)):
            os.remove(os.path.join(arguments.out, stale))

    # Design files and probes of the view
    if arguments.view == "rtl":
        design = json.load(open("design.json"))
        replaced = dict(item.split("=", 1) for item in arguments.replace)
        files = [os.path.abspath(replaced.get(path, path)) for path in design["files"]]
        files += [os.path.abspath(path) for path in sorted(glob.glob("rtl/models/*.sv"))]
        probes = [(f"{root}.clk_out", index, f"dut.{root}.clk_out") for index, root in enumerate(ROOTS)]
    else:
        top_netlist = os.path.join(arguments.top_dir, arguments.netlist)
        needed = [top_netlist, arguments.cells]
        missing = [path for path in needed if not os.path.isfile(path)]
        if missing:
            verdict.finish(KEY, verdict.CANNOT_RUN, f"missing {' '.join(missing)}", arguments.pending_file)
        try:
            probes = netlist_probes(top_netlist)
        except (OSError, ValueError) as error:
            verdict.finish(KEY, verdict.CANNOT_RUN, str(error), arguments.pending_file)
        files = [arguments.cells] + [os.path.abspath(path) for path in sorted(glob.glob("rtl/models/fake*.sv"))]
        files += [os.path.join(HERE, "mbx_port_stub.sv"), os.path.abspath(top_netlist)]
    files.append(os.path.join(HERE, "pulse_width_tb.sv"))

    lines = [f"localparam int PROBES = {len(probes)};",
             "wire [PROBES-1:0] probe;"]
    lines += [f"assign probe[{index}] = {reference};" for index, (_, _, reference) in enumerate(probes)]
    lines.append("string probe_name [PROBES] = '{" + ", ".join(f'"{name}"' for name, _, _ in probes) + "};")
    lines.append("int    probe_root [PROBES] = '{" + ", ".join(str(root) for _, root, _ in probes) + "};")
    with open(os.path.join(arguments.out, "pulse_probes.svh"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(arguments.out, "run.f"), "w") as handle:
        handle.write(f"+incdir+{os.path.abspath(arguments.out)}\n+incdir+{HERE}\n")
        handle.write("\n".join(files) + "\n")
        handle.write(f"+switches={arguments.switches}\n")
    print(f"pulse_width: view {arguments.view}, {len(probes)} probes on {len(ROOTS)} roots, "
          f"{arguments.switches} switches each way")


def judge(arguments):
    log = os.path.join(arguments.out, "run.log")
    status = verdict.simulation_status(os.path.join(arguments.out, "run.status"))
    text = open(log, errors="replace").read() if os.path.isfile(log) else ""
    if status is None:
        verdict.finish(KEY, verdict.CANNOT_RUN, "the simulation did not run", arguments.pending_file)
    # The RTL's own assertions end a run with exit 1, after its summary.
    if status not in (0, 1) or "PULSE CHECK DONE" not in text:
        reason = "timed out" if status == 124 else f"exit {status}"
        verdict.finish(KEY, verdict.CANNOT_RUN, f"the simulation did not finish ({reason}, see {log})",
                       arguments.pending_file)

    rows = [PROBE_LINE.match(line) for line in text.splitlines() if line.startswith("PROBE ")]
    if not rows or not all(rows):
        verdict.finish(KEY, verdict.CANNOT_RUN, f"unreadable probe lines in {log}", arguments.pending_file)

    report = [f"Clock root pulses, view {arguments.view}, {arguments.switches} switches each way per leg pair", "",
              f"{'probe':<32} {'legs':<26} {'switched by':<17} {'up':>4} {'down':>4} {'highs':>7} {'lows':>7} {'min high':>9} "
              f"{'min low':>9} {'limit':>8} {'short':>6}  verdict"]
    failures = []
    worst = None
    for row in rows:
        name, root, pair, switch = row.group(1), row.group(2), row.group(3), row.group(4)
        up, down, highs, lows = (int(row.group(index)) for index in range(5, 9))
        min_high, min_low, limit = float(row.group(9)), float(row.group(10)), float(row.group(11))
        shorts, unknowns = int(row.group(12)), int(row.group(13))
        problems = []
        if shorts:
            problems.append(f"{shorts} pulses shorter than {limit:.2f} ps, shortest "
                            f"{min(min_high, min_low):.2f} ps")
        if unknowns:
            problems.append(f"{unknowns} unknown values")
        if up < arguments.switches or down < arguments.switches:
            problems.append(f"only {up} and {down} switches")
        if highs < 2 * arguments.switches or lows < 2 * arguments.switches:
            problems.append(f"only {highs} high and {lows} low pulses")
        margin = min(min_high, min_low) - limit
        if worst is None or margin < worst[0]:
            worst = (margin, f"{name} ({pair}, {switch})", min(min_high, min_low), limit)
        report.append(f"{name:<32} {pair:<26} {switch:<17} {up:>4} {down:>4} {highs:>7} {lows:>7} {min_high:>9.2f} "
                      f"{min_low:>9.2f} {limit:>8.2f} {shorts:>6}  "
                      f"{'MISS ' + '; '.join(problems) if problems else 'pass'}")
        if problems:
            failures.append(f"{root} ({name}, {pair} by {switch}): {problems[0]}")
            print(f"pulse_width: MISS {root} ({name}, {pair} by {switch}): {'; '.join(problems)}")
    report += ["", "Short pulses as logged (the first five per probe and switch):"]
    report += [line for line in text.splitlines() if line.startswith("SHORT ")] or ["none"]
    report += ["", "Assertions of the design that failed in the run (not judged here):"]
    report += verdict.assertion_lines(text, arguments.assertion_pattern) or ["none"]

    report_path = os.path.join(arguments.report_dir, "report.txt")
    verdict.write_report(report_path, report)
    if failures:
        verdict.finish(KEY, verdict.MISS,
                       f"{len(failures)} of {len(rows)} leg pairs at the clock root outputs ({arguments.view} view) "
                       f"give a pulse shorter than half the faster clock, first {failures[0]}; report {report_path}",
                       arguments.pending_file)
    verdict.finish(KEY, verdict.PASS,
                   f"shortest pulse {worst[2]:.2f} ps at {worst[1]} against {worst[3]:.2f} ps, {len(rows)} leg "
                   f"pairs, {arguments.switches} switches each way ({arguments.view} view); report {report_path}",
                   arguments.pending_file)


def main():
    parser = argparse.ArgumentParser(description="clock root pulse width check")
    parser.add_argument("step", choices=["prepare", "judge"])
    parser.add_argument("--view", choices=["rtl", "netlist"], default="netlist")
    parser.add_argument("--top-dir", default=None)
    parser.add_argument("--netlist", default="final.v", help="netlist file in the top's folder")
    parser.add_argument("--cells", default=None)
    parser.add_argument("--replace", action="append", default=[], help="RTL=COPY, a design file to swap")
    parser.add_argument("--switches", type=int, default=100)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report-dir", required=True)
    parser.add_argument("--assertion-pattern", default=None, help="log line of a failed assertion")
    parser.add_argument("--pending-file", default=None)
    arguments = parser.parse_args()
    if arguments.cells:
        arguments.cells = os.path.abspath(arguments.cells)
    if arguments.step == "prepare":
        prepare(arguments)
    else:
        judge(arguments)


if __name__ == "__main__":
    main()
