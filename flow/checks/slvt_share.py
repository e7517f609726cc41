#!/usr/bin/env python3
# ============================================================================
# slvt_share.py : SLVT share of the routed standard cells
# ============================================================================

import argparse
import collections
import os
import re
import subprocess
import sys

LIMIT_PCT = 28.0
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

# Fill, tap and decap cells carry no logic, so they are listed apart.
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAPx\d+|TAPCELL)\w*_ASAP7_75t_(R|L|SL)$")
KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}


def record(pending, text=None):
    command = [sys.executable, "flow/checks/pending.py", "--file", pending, "slvt_share"]
    subprocess.run(command + ([text] if text is not None else []), check=True)


def cannot_run(pending, reason):
    try:
        record(pending, f"cannot run: {reason}")
    finally:
        print(f"slvt_share: CANNOT RUN, {reason}")
        sys.exit(2)


def modules(path):
    """Instances by module: {module: [(master, instance), ...]}."""
    found = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            words = line.split()
            if not words:
                continue
            if words[0] == "module":
                current = found.setdefault(words[1].split("(")[0], [])
                continue
            if words[0] == "endmodule":
                current = None
                continue
            match = INSTANCE.match(line)
            if current is not None and match and match.group(1) not in KEYWORDS:
                current.append((match.group(1), match.group(2)))
    return found


def count(instances, partitions, label, unknown):
    """Standard cells by flavour, physical cells and other instances of one level."""
    flavours = collections.Counter()
    physical = collections.Counter()
    other = collections.Counter()
    for master, _ in instances:
        if master in partitions:
            other[master] += 1
        elif PHYSICAL.match(master):
            physical[master] += 1
        elif KIT_CELL.match(master):
            flavours[FLAVOURS[KIT_CELL.match(master).group(1)]] += 1
        elif master.startswith(("fakeram", "fakeregfile")):
            other[master] += 1
        else:
            unknown.append(f"{label}: {master}")
    return flavours, physical, other


def judge():
    parser = argparse.ArgumentParser(description="SLVT share of the routed standard cells")
    parser.add_argument("--top", required=True, help="routed netlist of the top")
    parser.add_argument("--partition", required=True, help="routed netlist of the partition")
    parser.add_argument("--out", required=True, help="report folder")
    parser.add_argument("--pending-file", default="signoff/pending")
    arguments = parser.parse_args()

    for path in (arguments.top, arguments.partition):
        if not os.path.isfile(path):
            cannot_run(arguments.pending_file, f"missing {path}")

    top = modules(arguments.top)
    port = modules(arguments.partition)
    if "darkhan_mbx" not in top or "mbx_port" not in port:
        cannot_run(arguments.pending_file, "module darkhan_mbx or mbx_port is not in the netlists")

    # Each partition instance counts the partition's cells once.
    unknown = []
    top_cells, top_physical, top_other = count(top["darkhan_mbx"], {"mbx_port"}, "darkhan_mbx", unknown)
    port_cells, port_physical, port_other = count(port["mbx_port"], set(), "mbx_port", unknown)
    copies = top_other["mbx_port"]
    if unknown:
        cannot_run(arguments.pending_file, f"{len(unknown)} instances of unknown masters, first {unknown[0]}")
    if not copies or not port_cells:
        cannot_run(arguments.pending_file, f"{copies} partition instances and {sum(port_cells.values())} partition cells")

    total = collections.Counter(top_cells)
    for flavour, number in port_cells.items():
        total[flavour] += copies * number
    cells = sum(total.values())
    share = 100.0 * total["SLVT"] / cells

    # Report
    os.makedirs(arguments.out, exist_ok=True)
    report_path = os.path.join(arguments.out, "report.txt")
    with open(report_path, "w") as report:
        report.write(f"Standard cells by threshold flavour, mbx_port counted {copies} times.\n")
        report.write("Fill, tap and decap cells, macros and partition instances are not counted.\n\n")
        report.write(f"{'level':<14}{'copies':>8}{'RVT':>10}{'LVT':>10}{'SLVT':>10}{'physical':>10}\n")
        for level, number, flavours, physical in (("darkhan_mbx", 1, top_cells, top_physical),
                                                   ("mbx_port", copies, port_cells, port_physical)):
            report.write(f"{level:<14}{number:>8}" + "".join(f"{flavours[name]:>10}" for name in ("RVT", "LVT", "SLVT"))
                         + f"{sum(physical.values()):>10}\n")
        report.write(f"{'total':<14}{'':>8}" + "".join(f"{total[name]:>10}" for name in ("RVT", "LVT", "SLVT")) + "\n\n")
        report.write(f"SLVT share {share:.2f} % of {cells} cells, limit {LIMIT_PCT:.0f} %\n\n")
        report.write("Cells listed apart:\n")
        for level, physical, other in (("darkhan_mbx", top_physical, top_other), ("mbx_port", port_physical, port_other)):
            for master, number in sorted((physical + other).items()):
                report.write(f"  {level:<14}{master:<28}{number:>8}\n")

    # Verdict
    if share > LIMIT_PCT:
        text = (f"SLVT share {share:.2f} % over {LIMIT_PCT:.0f} % ({total['SLVT']} of {cells} cells, "
                f"mbx_port {port_cells['SLVT']} per copy, top {top_cells['SLVT']}); {report_path}")
        record(arguments.pending_file, text)
        print(f"slvt_share: FAIL {text}")
        return 1
    record(arguments.pending_file)
    print(f"slvt_share: PASS SLVT share {share:.2f} % of {cells} cells, limit {LIMIT_PCT:.0f} %")
    return 0


def main():
    # A fault of the script itself means the share was not measured.
    try:
        return judge()
    except Exception as fault:
        pending = sys.argv[sys.argv.index("--pending-file") + 1] if "--pending-file" in sys.argv else "signoff/pending"
        cannot_run(pending, f"{type(fault).__name__}: {fault}")


if __name__ == "__main__":
    sys.exit(main())
