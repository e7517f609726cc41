#!/usr/bin/env python3
# ============================================================================
# idle_power.py : idle against full-load standard-cell power
# ============================================================================

import argparse
import json
import os
import re
import sys
from collections import defaultdict, deque

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "..", "..", "flow", "checks"))
import pending  # noqa: E402
from netlist import Netlist, model_outputs  # noqa: E402

CLOCK_ORDER = ["core_pll", "eth10g_clk", "pcie_clk", "core_aon", "eth1g_clk", "scan_clk", "core_clk", "port_clk"]
CLOCK_PORTS = re.compile(r"^(core_pll|eth10g_clk_\d+|pcie_clk|core_aon|eth1g_clk_\d+|scan_clk|port_clk|core_clk)$")
SRAM = re.compile(r"^fake(ram|regfile)_")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
BRANCH_GATE = re.compile(r"^(u_ring_gate|u_ingress_gate|u_egress_gate|g_port_gate\[\d+\]\.u_gate)\.")


class Unrunnable(Exception):
    pass


# ----------------------------------------------------------------------------
# Cell groups
# ----------------------------------------------------------------------------
# Clock cells are found by walking forward from each clock port through
# everything but register and SRAM clock pins. A branch gate renames the
# clock below it. Logic is charged to the register, SRAM or partition that it
# feeds, and logic that feeds several to the first of them in name order.
def base_kind(kind):
    return re.sub(r"_ASAP7_75t_[RLS]+$", "", kind)


class Grouping:
    def __init__(self, netlist, outputs, partition_module=None, partition_outputs=()):
        self.netlist = netlist
        self.outputs = outputs
        self.partition_module = partition_module
        self.partition_outputs = set(partition_outputs)
        self.drivers = {}
        self.loads = defaultdict(list)
        for cell in netlist.cells:
            for pin, connected in cell.pins.items():
                for net in [connected] if isinstance(connected, str) else connected:
                    if self.is_output(cell, pin):
                        self.drivers[net] = cell
                    else:
                        self.loads[net].append((cell, pin))
        self.clock_label = {}
        self.unit = {}
        self._walk_clocks()
        self._claim_logic()

    def is_output(self, cell, pin):
        if cell.kind == self.partition_module:
            return pin in self.partition_outputs
        names = self.outputs.get(cell.kind)
        if names is None:
            names = self.outputs.get(re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell.kind))
        if names is None:
            raise Unrunnable(f"no model gives the pins of {cell.kind}")
        return pin in names

    def is_register(self, cell):
        return "CLK" in cell.pins and not base_kind(cell.kind).startswith("ICG")

    def is_terminal(self, cell):
        return SRAM.match(cell.kind) or cell.kind == self.partition_module

    def _walk_clocks(self):
        # The drive mode's clocks go first, so that a cell common to several
        # legs is named after the clock that runs it in that mode.
        seeds = sorted((name for name in self.netlist.ports if CLOCK_PORTS.match(name)),
                       key=lambda name: (CLOCK_ORDER.index(re.sub(r"_\d+$", "", name)), name))
        for seed in seeds:
            queue = deque([(seed, seed)])
            while queue:
                net, label = queue.popleft()
                for cell, pin in self.loads.get(net, ()):
                    if cell.name in self.clock_label or self.is_terminal(cell) or self.is_register(cell):
                        continue
                    if base_kind(cell.kind).startswith("ICG") and pin != "CLK":
                        continue
                    branch = BRANCH_GATE.match(cell.name)
                    below = branch.group(1) if branch else label
                    self.clock_label[cell.name] = below
                    for out_pin, connected in cell.pins.items():
                        if self.is_output(cell, out_pin):
                            queue.append((connected, below))
        # Registers and SRAMs take the clock on their clock pin.
        self.register_clock = {}
        clock_nets = {}
        for cell in self.netlist.cells:
            if cell.name in self.clock_label:
                for pin, connected in cell.pins.items():
                    if self.is_output(cell, pin):
                        clock_nets[connected] = self.clock_label[cell.name]
        for name in self.netlist.ports:
            if CLOCK_PORTS.match(name):
                clock_nets.setdefault(name, name)
        for cell in self.netlist.cells:
            for pin in ("CLK", "clk", "wclk", "core_clk"):
                net = cell.pins.get(pin)
                if isinstance(net, str) and net in clock_nets:
                    self.register_clock[cell.name] = clock_nets[net]
                    break

    def _claim_logic(self):
        sinks = []
        for cell in sorted(self.netlist.cells, key=lambda cell: cell.name):
            if cell.name in self.clock_label:
                continue
            if self.is_register(cell) or self.is_terminal(cell):
                sinks.append(cell)
        for cell in sinks:
            owner = self.owner_of(cell)
            self.unit[cell.name] = owner
            queue = deque()
            for pin, connected in cell.pins.items():
                if pin in ("CLK", "clk", "wclk", "rclk", "core_clk", "port_clk") or self.is_output(cell, pin):
                    continue
                queue.extend([connected] if isinstance(connected, str) else connected)
            while queue:
                driver = self.drivers.get(queue.popleft())
                if driver is None or driver.name in self.unit or driver.name in self.clock_label:
                    continue
                if self.is_register(driver) or self.is_terminal(driver):
                    continue
                self.unit[driver.name] = owner
                for pin, connected in driver.pins.items():
                    if not self.is_output(driver, pin):
                        queue.extend([connected] if isinstance(connected, str) else connected)
        for cell in self.netlist.cells:
            if cell.name not in self.unit and cell.name not in self.clock_label:
                self.unit[cell.name] = ("other", None)

    def owner_of(self, cell):
        if cell.kind == self.partition_module:
            return (f"to {cell.name}", None)
        prefix = cell.name.split(".", 1)[0] if "." in cell.name else "top registers"
        return (re.sub(r"\$.*$", "", prefix), self.register_clock.get(cell.name))

    def group_of(self, cell):
        if cell.name in self.clock_label:
            return ("clock tree", self.clock_label[cell.name])
        unit, clock = self.unit[cell.name]
        return (unit, clock)


def build_groups(top_path, port_path, model_paths):
    outputs = model_outputs(model_paths)
    port = Netlist(port_path)
    top = Netlist(top_path)
    port_outputs = [name for name, (direction, width) in port.ports.items() if direction == "output"]
    inner = Grouping(port, outputs)
    outer = Grouping(top, outputs, port.module, port_outputs)

    # Instance path -> (group, clock branch, kind). A partition's core side
    # hangs on the top's branch that drives its core_clk pin.
    rows = {}
    core_branch = {cell.name: outer.register_clock.get(cell.name) for cell in top.cells if cell.kind == port.module}
    for cell in top.cells:
        if PHYSICAL.match(cell.kind) or cell.kind == port.module:
            continue
        unit, clock = outer.group_of(cell)
        if SRAM.match(cell.kind):
            rows[cell.name] = ("SRAM", clock or "-", "sram")
        elif unit == "clock tree":
            rows[cell.name] = (f"clock tree {clock}", clock, "clock")
        else:
            rows[cell.name] = (unit, clock or "-", "top")
    for partition, branch in core_branch.items():
        port_clock = f"eth10g_clk_{partition[len('u_port'):]}"
        for cell in port.cells:
            if PHYSICAL.match(cell.kind):
                continue
            unit, clock = inner.group_of(cell)
            side = {"core_clk": "core", "port_clk": "port"}.get(clock, "other")
            branch_name = {"core": branch or "core_clk", "port": port_clock}.get(side, "-")
            label = f"{partition} clock tree" if unit == "clock tree" else f"{partition} {side} side"
            rows[f"{partition}/{cell.name}"] = (label, branch_name, "partition")
    return rows


# ----------------------------------------------------------------------------
# Power tables
# ----------------------------------------------------------------------------
def read_instances(path):
    with open(path) as handle:
        entries = json.load(handle)
    power = {}
    for entry in entries:
        if "name" not in entry or "total" not in entry:
            raise Unrunnable(f"{path}: an entry has no name or total ({entry})")
        power[entry["name"].replace("\\", "")] = float(entry["total"])
    if not power:
        raise Unrunnable(f"{path} holds no instance")
    return power


def read_annotation(path):
    counts = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(\w+)\s+(\d+)\s*$", line)
            if match:
                counts[match.group(1)] = int(match.group(2))
    if "saif" not in counts:
        raise Unrunnable(f"{path} gives no count of annotated pins")
    return counts


def read_json(path):
    with open(path) as handle:
        return json.load(handle)


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
def write_pending(arguments, text):
    path = arguments.pending_file or pending.PENDING
    if not os.path.exists(path):
        open(path, "w").close()
    pending.write_row(arguments.key, text, path)


def idle_traffic(activity):
    busy = []
    for name, figures in sorted(activity["ports"].items()):
        if figures["toggles"] or figures["duty"] > 0:
            busy.append(f"{name} ({figures['toggles']} toggles, {100 * figures['duty']:.0f} % high)")
    return busy


def load_shortfall(activity):
    short = []
    for name, figures in sorted(activity["ports"].items()):
        if name.endswith("_tvalid") and figures["duty"] < 0.9:
            short.append(f"{name} {100 * figures['duty']:.0f} % valid")
    return short


def judge(arguments):
    rows = build_groups(arguments.top_netlist, arguments.port_netlist, arguments.models)
    idle = read_instances(arguments.idle_instances)
    load = read_instances(arguments.load_instances)
    idle_activity = read_json(arguments.idle_activity)
    load_activity = read_json(arguments.load_activity)
    idle_annotation = read_annotation(arguments.idle_annotation)
    load_annotation = read_annotation(arguments.load_annotation)

    expected = sum(idle_activity["pins"].values())
    for name, counts in (("idle", idle_annotation), ("load", load_annotation)):
        if counts["saif"] < 0.99 * expected:
            raise Unrunnable(f"the power tool matched {counts['saif']} of {expected} pins of the {name} activity")

    missing = [name for name in rows if name not in idle or name not in load]
    if len(missing) > 0.001 * len(rows):
        raise Unrunnable(f"{len(missing)} cells have no power figure, for example {missing[0]}")

    groups = defaultdict(lambda: [0.0, 0.0, "", 0])
    branches = defaultdict(lambda: [0.0, 0.0])
    sram = [0.0, 0.0]
    for name, (label, branch, kind) in rows.items():
        idle_watts = idle.get(name, 0.0)
        load_watts = load.get(name, 0.0)
        if kind == "sram":
            sram[0] += idle_watts
            sram[1] += load_watts
            continue
        group = groups[label]
        group[0] += idle_watts
        group[1] += load_watts
        group[2] = kind
        group[3] += 1
        branches[branch][0] += idle_watts
        branches[branch][1] += load_watts

    idle_total = sum(group[0] for group in groups.values())
    load_total = sum(group[1] for group in groups.values())
    if load_total <= 0:
        raise Unrunnable("full-load standard-cell power is zero")
    ratio = 100.0 * idle_total / load_total

    misses = []
    if ratio > arguments.limit:
        misses.append(f"idle {1e3 * idle_total:.3f} mW is {ratio:.1f} % of full load {1e3 * load_total:.3f} mW, "
                      f"above the limit of {arguments.limit:g} %")
    busy = idle_traffic(idle_activity)
    if busy:
        misses.append("the idle window holds traffic on " + ", ".join(busy))
    short = load_shortfall(load_activity)
    if short:
        misses.append("the full-load window is not at full load: " + ", ".join(short))

    # Partition groups of one side summed over the eight partitions
    kinds = defaultdict(lambda: [0.0, 0.0])
    for label, (idle_watts, load_watts, kind, cells) in groups.items():
        name = re.sub(r"^u_port\d+ ", "all partitions, ", label) if kind == "partition" else \
            ("top clock trees" if kind == "clock" else "top units")
        kinds[name][0] += idle_watts
        kinds[name][1] += load_watts
    kinds = sorted(kinds.items(), key=lambda item: -item[1][0])

    os.makedirs(arguments.report_dir, exist_ok=True)
    ranked = sorted(groups.items(), key=lambda item: -item[1][0])
    lines = [
        "Idle power against full load, standard cells only",
        "",
        f"corner              {arguments.corner}",
        f"idle window         {idle_activity['duration_ps'] / 1e3:.0f} ns",
        f"full-load window    {load_activity['duration_ps'] / 1e3:.0f} ns",
        f"idle total          {1e3 * idle_total:10.3f} mW",
        f"full-load total     {1e3 * load_total:10.3f} mW",
        f"ratio               {ratio:10.2f} %   (limit {arguments.limit:g} %)",
        f"SRAM macros         {1e3 * sram[0]:10.3f} mW idle, {1e3 * sram[1]:.3f} mW full load (not counted)",
        f"annotated pins      {idle_annotation['saif']} idle, {load_annotation['saif']} full load",
        "",
        f"{'group':<34} {'kind':<10} {'cells':>7} {'idle mW':>10} {'load mW':>10} {'idle/load':>9}",
    ]
    for label, (idle_watts, load_watts, kind, cells) in ranked:
        share = f"{100 * idle_watts / load_watts:8.1f}%" if load_watts > 0 else "       -"
        lines.append(f"{label:<34} {kind:<10} {cells:>7} {1e3 * idle_watts:10.4f} {1e3 * load_watts:10.4f} {share:>9}")
    lines += ["", f"{'kind of group':<34} {'idle mW':>10} {'load mW':>10}"]
    for name, (idle_watts, load_watts) in kinds:
        lines.append(f"{name:<34} {1e3 * idle_watts:10.4f} {1e3 * load_watts:10.4f}")
    lines += ["", f"{'clock branch':<34} {'idle mW':>10} {'load mW':>10}"]
    for branch, (idle_watts, load_watts) in sorted(branches.items(), key=lambda item: -item[1][0]):
        lines.append(f"{branch:<34} {1e3 * idle_watts:10.4f} {1e3 * load_watts:10.4f}")
    lines += ["", "verdict: " + ("; ".join(misses) if misses else "pass")]
    with open(os.path.join(arguments.report_dir, "idle_power.rpt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print(f"{'group (top 10 idle)':<34} {'idle mW':>10} {'load mW':>10}")
    for label, (idle_watts, load_watts, kind, cells) in ranked[:10]:
        print(f"{label:<34} {1e3 * idle_watts:10.4f} {1e3 * load_watts:10.4f}")
    summary = (f"idle_power: idle {1e3 * idle_total:.3f} mW, full load {1e3 * load_total:.3f} mW, "
               f"ratio {ratio:.2f} % against at most {arguments.limit:g} %")
    if misses:
        print(f"{summary}: FAIL")
        for miss in misses:
            print(f"idle_power: {miss}")
        largest = ", ".join(f"{name} {1e3 * watts[0]:.3f} mW" for name, watts in kinds[:3])
        write_pending(arguments, f"{misses[0]}; largest idle parts {largest}; standard cells, drive mode, "
                                 f"{arguments.corner}, report {os.path.join(arguments.report_dir, 'idle_power.rpt')}")
        return 1
    print(f"{summary}: pass")
    write_pending(arguments, None)
    return 0


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="idle against full-load standard-cell power")
    parser.add_argument("--top-netlist")
    parser.add_argument("--port-netlist")
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--idle-instances")
    parser.add_argument("--load-instances")
    parser.add_argument("--idle-activity")
    parser.add_argument("--load-activity")
    parser.add_argument("--idle-annotation")
    parser.add_argument("--load-annotation")
    parser.add_argument("--limit", type=float, default=15.0)
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--key", default="idle_power")
    parser.add_argument("--report-dir", default="build/checks_power")
    parser.add_argument("--pending-file")
    parser.add_argument("--unrunnable", help="record that the check could not run, with this reason")
    arguments = parser.parse_args()

    try:
        if arguments.unrunnable:
            raise Unrunnable(arguments.unrunnable)
        return judge(arguments)
    except (Unrunnable, OSError, ValueError, KeyError) as error:
        print(f"idle_power: not measured: {error}")
        write_pending(arguments, f"not measured: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
