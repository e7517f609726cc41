#!/usr/bin/env python3
# ============================================================================
# activity.py : netlist bench models, windows and pin activity
# ============================================================================

import argparse
import glob
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, Saif  # noqa: E402

STDCELL_MODELS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
PORTS = 8


class Unrunnable(Exception):
    pass


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# The kit ships RVT models only. The LVT and SLVT copies take the same
# behaviour under the _L and _SL names and leave out the UDPs, which the RVT
# files already define.
def write_models(out_dir):
    os.makedirs(out_dir, exist_ok=True)
    sources = sorted(glob.glob(os.path.join(STDCELL_MODELS, "asap7sc7p5t_*_RVT_*.v")))
    sources.append(os.path.join(STDCELL_MODELS, "empty.v"))
    written = []
    for source in sources:
        if not os.path.exists(source):
            raise Unrunnable(f"cell model {source} is missing")
        for suffix, flavour in (("L", "LVT"), ("SL", "SLVT")):
            kept = []
            skipping = None
            with open(source) as handle:
                for line in handle:
                    stripped = line.strip()
                    if skipping is None and stripped.startswith("`ifdef _udp_def_"):
                        skipping = "`endif"
                    elif skipping is None and stripped.startswith("primitive"):
                        skipping = "endprimitive"
                    if skipping is None:
                        kept.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", line))
                    elif stripped.startswith(skipping):
                        skipping = None
            name = os.path.basename(source).replace("_RVT_", f"_{flavour}_")
            name = name.replace("empty.v", f"empty_{flavour.lower()}.v")
            target = os.path.join(out_dir, name)
            with open(target, "w") as handle:
                handle.writelines(kept)
            written.append(target)
    print("\n".join(sources + written))


# ----------------------------------------------------------------------------
# Window
# ----------------------------------------------------------------------------
# Each test prints the bounds of its steady part. The window starts a settling
# time later, so that the gates and queues have reached that state.
WINDOW_FIGURES = {"idle": ("idle_start_ns", "idle_end_ns"), "workload": ("window_start_ns", "window_end_ns")}


def read_window(test, log, settle_ns):
    figures = {}
    verdict = None
    with open(log) as handle:
        for line in handle:
            match = re.match(r"FIGURE (\w+) (\S+)", line)
            if match:
                figures[match.group(1)] = float(match.group(2))
            if line.startswith("BENCH "):
                verdict = line.strip()
    start_name, end_name = WINDOW_FIGURES[test]
    if verdict != "BENCH PASS":
        raise Unrunnable(f"the {test} run on the netlist ended with '{verdict or 'no verdict'}' ({log})")
    if start_name not in figures or end_name not in figures:
        raise Unrunnable(f"the {test} run printed no {start_name} and {end_name} ({log})")
    start = int(round((figures[start_name] + settle_ns) * 1000))
    end = int(round(figures[end_name] * 1000))
    if end - start < 500000:
        raise Unrunnable(f"the {test} window is {(end - start) / 1000:.0f} ns long, under 500 ns")
    print(start, end)


# ----------------------------------------------------------------------------
# Pin activity
# ----------------------------------------------------------------------------
# The simulator records nets, and the power tool matches pins, so every cell
# pin takes the durations of the net on it.
def saif_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


# A concatenation on a pin lists its bits from the most significant down.
def bit_names(pin, connected):
    if isinstance(connected, str):
        return [(pin, connected)]
    width = len(connected)
    return [(f"{pin}[{width - 1 - index}]", net) for index, net in enumerate(connected)]


def write_cells(out, netlist, nets, skip_kinds, missing):
    written = 0
    for cell in netlist.cells:
        if cell.kind in skip_kinds or not cell.pins:
            continue
        entries = []
        for pin, connected in cell.pins.items():
            for bit, net in bit_names(pin, connected):
                durations = nets.get(net)
                if durations is None:
                    missing.append(f"{cell.name}/{bit} on {net}")
                    continue
                entries.append(f"({saif_name(bit)} (T0 {durations[0]}) (T1 {durations[1]}) (TX {durations[2]}) (TC {durations[3]}))")
        if entries:
            out.write(f"(INSTANCE {saif_name(cell.name)}\n(NET\n" + "\n".join(entries) + "\n)\n)\n")
            written += len(entries)
    return written


def port_activity(nets, duration):
    ports = {}
    names = [f"rx{port}_tvalid" for port in range(PORTS)] + ["pcie_tx_valid", "reg_req"]
    for name in names:
        if name not in nets:
            raise Unrunnable(f"port {name} is missing from the activity file")
        t0, t1, tx, tc = nets[name]
        ports[name] = {"duty": t1 / duration, "unknown": tx / duration, "toggles": tc}
    return ports


def convert(arguments):
    saif = Saif(arguments.saif)
    if saif.timescale != "1 ps":
        raise Unrunnable(f"activity timescale is '{saif.timescale}', not 1 ps")
    if arguments.expect_ps and abs(saif.duration - arguments.expect_ps) > 1000:
        raise Unrunnable(f"activity covers {saif.duration} ps, the window {arguments.expect_ps} ps")

    top = Netlist(arguments.top_netlist)
    port = Netlist(arguments.port_netlist)
    scope = arguments.scope
    if scope not in saif.scopes:
        raise Unrunnable(f"scope {scope} is not in {arguments.saif}")
    top_nets = saif.scopes[scope]

    partitions = [cell.name for cell in top.cells if cell.kind == port.module]
    if len(partitions) != PORTS:
        raise Unrunnable(f"the top holds {len(partitions)} partitions, not {PORTS}")

    missing = []
    counts = {}
    with open(arguments.out, "w") as out:
        out.write("(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DESIGN )\n(DIVIDER / )\n")
        out.write(f"(TIMESCALE 1 ps)\n(DURATION {saif.duration})\n")
        for name in scope.split("/"):
            out.write(f"(INSTANCE {saif_name(name)}\n")
        out.write("(NET\n")
        for name in top.ports:
            for bit in ([name] if top.ports[name][1] == 1 else [f"{name}[{i}]" for i in range(top.ports[name][1])]):
                if bit in top_nets and top.ports[name][0] == "input":
                    t0, t1, tx, tc = top_nets[bit]
                    out.write(f"({saif_name(bit)} (T0 {t0}) (T1 {t1}) (TX {tx}) (TC {tc}))\n")
        out.write(")\n")
        counts["top"] = write_cells(out, top, top_nets, {port.module}, missing)
        for partition in partitions:
            nets = saif.scopes.get(f"{scope}/{partition}")
            if nets is None:
                raise Unrunnable(f"partition {partition} is not in {arguments.saif}")
            out.write(f"(INSTANCE {saif_name(partition)}\n")
            counts[partition] = write_cells(out, port, nets, set(), missing)
            out.write(")\n")
        out.write(")\n" * len(scope.split("/")))
        out.write(")\n")

    summary = {
        "duration_ps": saif.duration,
        "pins": counts,
        "missing": len(missing),
        "missing_examples": missing[:20],
        "ports": port_activity(top_nets, saif.duration),
    }
    with open(arguments.summary, "w") as handle:
        json.dump(summary, handle, indent=1)
    total = sum(counts.values())
    print(f"{total} pins written, {len(missing)} pins on nets without activity")
    if total == 0 or len(missing) > 0.01 * (total + len(missing)):
        raise Unrunnable(f"{len(missing)} of {total + len(missing)} pins have no recorded activity")


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="activity steps of the idle power check")
    commands = parser.add_subparsers(dest="command", required=True)

    models = commands.add_parser("models", help="write the LVT and SLVT cell models and list every model file")
    models.add_argument("out_dir")

    window = commands.add_parser("window", help="print the activity window of a bench run, in ps")
    window.add_argument("test", choices=sorted(WINDOW_FIGURES))
    window.add_argument("log")
    window.add_argument("--settle-ns", type=float, default=200.0)

    pins = commands.add_parser("pins", help="turn net activity into pin activity")
    pins.add_argument("--saif", required=True)
    pins.add_argument("--top-netlist", required=True)
    pins.add_argument("--port-netlist", required=True)
    pins.add_argument("--scope", default="darkhan_mbx_tb/dut")
    pins.add_argument("--expect-ps", type=int, default=0)
    pins.add_argument("--out", required=True)
    pins.add_argument("--summary", required=True)

    arguments = parser.parse_args()
    try:
        if arguments.command == "models":
            write_models(arguments.out_dir)
        elif arguments.command == "window":
            read_window(arguments.test, arguments.log, arguments.settle_ns)
        else:
            convert(arguments)
    except (Unrunnable, OSError, ValueError) as error:
        print(f"idle_power: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
