#!/usr/bin/env python3
# ============================================================================
# floorplan_check.py : placed design against floorplan and scan targets
# ============================================================================

import argparse
import glob
import os
import re
import sys
import tomllib

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
ROW_HEIGHT = 0.27
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# Edges are named in the level's own frame. Pins are listed as patterns.
TARGETS = {
    "mbx_port": {
        "outline": (121.292, 66.861),
        "placed_utilization": 76.0,
        "pins": {
            "top": [r"rx_t.*"],
            "bottom": [r"beat_.*", r"cfg_.*", r"wake"],
            "left": [r"core_clk", r"port_clk", r".*_rst_n", r"core_release", r"scan_.*"],
        },
        "chains": {0: "port_clk", 1: "port_clk", 2: "core_clk", 3: "core_clk"},
        "scripts": ["flow/mbx_port_floorplan.tcl"],
    },
    "darkhan_mbx": {
        "aspect": (1.8, 2.3),
        "channel": 12.0,
        "halo": 2.0,
        "pins": {
            "top": [r"rx[0-3]_.*", r"scan_(in|out)_port\[([0-9]|1[0-5])\]"],
            "bottom": [r"rx[4-7]_.*", r"scan_(in|out)_port\[(1[6-9]|2[0-9]|3[01])\]"],
            "right": [r"pcie_tx_.*"],
            "left": [r"core_pll", r"core_aon", r"pcie_clk", r"scan_clk", r"eth1g?0?g?_clk_\d", r"eth10g_clk_\d",
                     r"core_clk_sel", r"port_clk_sel.*", r".*_rst_n.*", r"reg_.*", r"scan_.*"],
        },
        "chains": {0: "core_pll", 1: "core_pll", 2: "core_pll", 3: "core_pll",
                   4: "core_pll", 5: "core_pll", 6: "core_aon", 7: "pcie_clk"},
        "chain_ports": ("scan_in_top", "scan_out_top"),
        "scripts": ["flow/darkhan_mbx_floorplan.tcl"],
    },
}
UPRIGHT = {"N", "S", "FN", "FS"}


# ----------------------------------------------------------------------------
# DEF and LEF reading
# ----------------------------------------------------------------------------
def unescape(name):
    return name.replace("\\", "")


def statements(path):
    """DEF statements with their section; END lines carry no semicolon."""
    section, words = None, []
    with open(path) as stream:
        for line in stream:
            head = line.split()
            if not head or head[0].startswith("#"):
                continue
            if head[:1] == ["END"] and not words:
                section = None
                continue
            words.extend(head)
            if not line.rstrip().endswith(";"):
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
            else:
                yield section, words
            words = []


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": []}
    for section, words in statements(path):
        statement = " ".join(words)
        if words[0] == "UNITS":
            design["units"] = int(words[3])
        elif words[0] == "DIEAREA":
            design["die"] = [int(word) for word in words if re.fullmatch(r"-?\d+", word)][:4]
        elif words[0] == "ROW":
            design["rows"].append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[11])))
        if words[0] != "-":
            continue
        if section == "COMPONENTS":
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            design["components"][unescape(words[1])] = {
                "master": words[2],
                "status": place.group(1) if place else "UNPLACED",
                "x": int(place.group(2)) if place else 0,
                "y": int(place.group(3)) if place else 0,
                "orient": place.group(4) if place else "N",
            }
        elif section == "PINS":
            layer = re.search(r"\+ LAYER (\w+)", statement)
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            design["pins"][unescape(words[1])] = {
                "layer": layer.group(1) if layer else None,
                "x": int(place.group(2)) if place else None,
                "y": int(place.group(3)) if place else None,
            }
        elif section == "NETS":
            design["nets"][unescape(words[1])] = [
                (unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)
            ]
    if not design["components"] or not design["pins"] or not design["rows"]:
        sys.exit(f"floorplan_check: {path} holds no components, pins or rows")
    return design


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        with open(path) as stream:
            for macro, width, height in re.findall(
                r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", stream.read(), re.M | re.S
            ):
                sizes[macro] = (float(width), float(height))
    return sizes


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def cell_area(design, sizes, skip=("TAPCELL",)):
    area = 0.0
    for component in design["components"].values():
        if component["master"].startswith(skip):
            continue
        width, height = sizes[component["master"]]
        area += width * height
    return area


def core_area(design):
    width = sum(count * step for _, _, _, count, step in design["rows"]) / design["units"]
    return width * ROW_HEIGHT


# The partition's outline was set at the RTL freeze from 58% of the cells
# then synthesized, and is held since, so utilization at the floorplan is
# only reported. The placed cap keeps the partition routable.
def check_utilization(target, floorplan, placed, sizes, faults):
    width, height = target["outline"]
    xmin, ymin, xmax, ymax = [value / floorplan["units"] for value in floorplan["die"]]
    if abs(xmax - xmin - width) > 0.001 or abs(ymax - ymin - height) > 0.001:
        faults.append(f"outline {xmax - xmin:.3f} x {ymax - ymin:.3f} um, frozen outline {width} x {height} um")
    start = 100.0 * cell_area(floorplan, sizes) / core_area(floorplan)
    now = 100.0 * cell_area(placed, sizes) / core_area(placed)
    if now > target["placed_utilization"]:
        faults.append(f"placed utilization {now:.1f}%, above {target['placed_utilization']}%")
    return start, now


def edge_of(design, pin):
    xmin, ymin, xmax, ymax = design["die"]
    gaps = {"left": pin["x"] - xmin, "right": xmax - pin["x"], "bottom": pin["y"] - ymin, "top": ymax - pin["y"]}
    return min(gaps, key=gaps.get)


def check_pins(target, design, faults):
    for name, pin in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        wanted = [edge for edge, patterns in target["pins"].items() if any(re.fullmatch(p, name) for p in patterns)]
        if not wanted:
            faults.append(f"pin {name} has no planned edge")
        elif pin["x"] is None:
            faults.append(f"pin {name} is not placed")
        elif edge_of(design, pin) != wanted[0]:
            faults.append(f"pin {name} is on the {edge_of(design, pin)} edge, planned {wanted[0]}")


def check_layers(target, design, top_layer, faults):
    highest = LAYERS.index(top_layer)
    for name, pin in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        if pin["layer"] and LAYERS.index(pin["layer"]) > highest:
            faults.append(f"pin {name} is on {pin['layer']}, above {top_layer}")
    for script in target["scripts"]:
        with open(script) as stream:
            for low, high in re.findall(r"set_routing_layers.*?-signal (M\d)-(M\d)", stream.read()):
                if high != top_layer:
                    faults.append(f"{script} routes signals up to {high}, not {top_layer}")


def clock_source(design, drivers, inst, pin):
    for _ in range(32):
        net = drivers["net_of"].get((inst, pin))
        if net is None:
            return None
        for other, other_pin in design["nets"][net]:
            if other == "PIN":
                return other_pin
        driver = drivers["driver"].get(net)
        if driver is None:
            return None
        inst = driver
        pin = "CLK" if (inst, "CLK") in drivers["net_of"] else "A"
    return None


def check_chains(target, design, faults):
    outputs = {"QN", "Q", "Y", "GCLK", "CON", "SN", "H", "L"}
    net_of, driver, loads = {}, {}, {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
            if pin in outputs and inst != "PIN":
                driver[net] = inst
            elif inst != "PIN":
                loads.setdefault(net, []).append((inst, pin))
    drivers = {"net_of": net_of, "driver": driver}
    masters = {name: c["master"] for name, c in design["components"].items()}

    def next_stage(net, chain_out):
        """Scan inputs and the scan output reached from a net through buffers."""
        found, frontier, seen = [], [net], set()
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            if ("PIN", chain_out) in design["nets"][net]:
                found.append("PIN")
            for inst, pin in loads.get(net, []):
                if pin == "SI":
                    found.append(inst)
                elif masters[inst].startswith(("BUF", "INV", "HB")) and pin == "A":
                    following = net_of.get((inst, "Y"))
                    if following:
                        frontier.append(following)
        return found

    scan_flops = {name for name, c in design["components"].items() if c["master"].startswith("SDF")}
    plain = [n for n, c in design["components"].items()
             if c["master"].startswith("DFFHQN") and "sync_stage" not in n]
    if plain:
        faults.append(f"{len(plain)} plain flops have no scan twin, such as {plain[0]}")

    seen = set()
    lengths = {}
    chain_in, chain_out = target.get("chain_ports", ("scan_in", "scan_out"))
    for chain, domain in target["chains"].items():
        net = net_of.get(("PIN", f"{chain_in}[{chain}]"))
        members = []
        while net is not None:
            following = next_stage(net, f"{chain_out}[{chain}]")
            if following == ["PIN"]:
                break
            if len(following) != 1:
                faults.append(f"chain {chain} forks or breaks after {len(members)} flops")
                break
            flop = following[0]
            if flop in seen:
                faults.append(f"chain {chain} runs into {flop} a second time")
                break
            seen.add(flop)
            members.append(flop)
            if "sync_stage" in flop:
                faults.append(f"chain {chain} passes synchronizer stage {flop}")
            source = clock_source(design, drivers, flop, "CLK")
            if source != domain:
                faults.append(f"chain {chain} holds {flop} of domain {source}, planned {domain}")
            net = net_of.get((flop, "QN"))
        lengths[chain] = len(members)
    missing = scan_flops - seen
    if missing:
        faults.append(f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[0]}")
    return lengths


def box(design, sizes, name):
    component = design["components"][name]
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    unit = design["units"]
    x, y = component["x"] / unit, component["y"] / unit
    return x, y, x + width, y + height


def check_top(target, design, sizes, faults):
    unit = design["units"]
    xmin, ymin, xmax, ymax = [value / unit for value in design["die"]]
    aspect = (xmax - xmin) / (ymax - ymin)
    low, high = target["aspect"]
    if not low <= aspect <= high:
        faults.append(f"die aspect {aspect:.2f}:1, planned {low} to {high}")

    # Partitions: two rows of four in port order, the south row mirrored.
    ports = {}
    for name, component in design["components"].items():
        if component["master"] == "mbx_port":
            ports[int(re.search(r"(\d+)$", name).group(1))] = box(design, sizes, name)
            north = int(name[-1]) < 4
            wanted = "N" if north else "FS"
            if component["orient"] != wanted:
                faults.append(f"partition {name} is {component['orient']}, planned {wanted}")
            if (ports[int(name[-1])][1] > (ymin + ymax) / 2) != north:
                faults.append(f"partition {name} is in the wrong row")
    for row in ((0, 1, 2, 3), (4, 5, 6, 7)):
        for west, east in zip(row, row[1:]):
            gap = ports[east][0] - ports[west][2]
            if gap < 0:
                faults.append(f"u_port{east} is not east of u_port{west}")
            elif gap > target["channel"]:
                faults.append(f"channel between u_port{west} and u_port{east} is {gap:.1f} um, above {target['channel']}")

    # Ring banks: upright under their partition column, each pair's pins
    # (the macro's west edge) facing the channel between the two banks.
    pairs = {}
    for name, component in design["components"].items():
        if component["master"] != "fakeram_256x128":
            continue
        column, side, half = map(int, re.search(r"g_column\[(\d)\].*g_side\[(\d)\].*g_half\[(\d)\]", name).groups())
        if component["orient"] not in UPRIGHT:
            faults.append(f"ring bank {name} is turned ({component['orient']})")
        x0, _, x1, _ = box(design, sizes, name)
        if not (ports[column][0] <= (x0 + x1) / 2 <= ports[column][2]):
            faults.append(f"ring bank {name} is not under partition column {column}")
        pairs.setdefault((column, side), {})[half] = (x0, component["orient"])
    for (column, side), pair in pairs.items():
        if len(pair) != 2 or pair[0][0] > pair[1][0] or pair[0][1] != "FN" or pair[1][1] != "N":
            faults.append(f"ring banks of column {column} side {side} do not face a shared channel")

    # State macros at the middle, PCIe FIFO macros at the east end.
    middle = (xmin + xmax) / 2
    for name, component in design["components"].items():
        if component["master"] == "fakeregfile_128x64":
            x0, _, x1, _ = box(design, sizes, name)
            if abs((x0 + x1) / 2 - middle) > 15.0:
                faults.append(f"state macro {name} is {abs((x0 + x1) / 2 - middle):.1f} um from the middle")
        elif component["master"] == "fakeregfile_64x64":
            if box(design, sizes, name)[0] < max(port[2] for port in ports.values()):
                faults.append(f"PCIe FIFO macro {name} is not at the east end")

    # Each stream and partition chain lies on the die edge beside its own
    # partition.
    for name, pin in design["pins"].items():
        stream = re.match(r"rx(\d)_", name)
        chain = re.match(r"scan_(in|out)_port\[(\d+)\]", name)
        port = int(stream.group(1)) if stream else int(chain.group(2)) // 4 if chain else None
        if port is not None and not ports[port][0] <= pin["x"] / unit <= ports[port][2]:
            faults.append(f"pin {name} is not beside u_port{port}")

    # Keep-outs: no standard cell within the halo of a macro.
    macros = [box(design, sizes, name) for name, c in design["components"].items()
              if c["master"].startswith(("fakeram", "fakeregfile", "mbx_port"))]
    halo = target["halo"] - 0.01
    for name, component in design["components"].items():
        if component["master"].startswith(("fakeram", "fakeregfile", "mbx_port", "TAPCELL")):
            continue
        x0, y0, x1, y1 = box(design, sizes, name)
        for mx0, my0, mx1, my1 in macros:
            if x0 < mx1 + halo and mx0 - halo < x1 and y0 < my1 + halo and my0 - halo < y1:
                faults.append(f"cell {name} lies inside a macro's {target['halo']} um keep-out")
                break


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="placed", required=True)
    parser.add_argument("--floorplan", help="floorplan DEF; default: the placed DEF's folder")
    parser.add_argument("--lef", action="append", default=[], help="macro views")
    arguments = parser.parse_args()

    target = TARGETS[arguments.level]
    with open(f"signoff/{arguments.level}.limits.toml", "rb") as stream:
        top_layer = tomllib.load(stream)["routing"]["top_layer"]
    floorplan_path = arguments.floorplan or os.path.join(os.path.dirname(arguments.placed), "2_floorplan.def")
    lefs = glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")) + arguments.lef
    sizes = read_sizes(lefs)
    placed = read_def(arguments.placed)
    floorplan = read_def(floorplan_path) if "outline" in target else None

    faults = []
    if "outline" in target:
        start, now = check_utilization(target, floorplan, placed, sizes, faults)
        print(f"{arguments.level}: utilization {start:.1f}% at the floorplan, {now:.1f}% placed")
    else:
        check_top(target, placed, sizes, faults)
    check_pins(target, placed, faults)
    check_layers(target, placed, top_layer, faults)
    lengths = check_chains(target, placed, faults)

    print("chains: " + ", ".join(f"{chain}: {count}" for chain, count in lengths.items()))
    for fault in faults:
        print(f"FAIL: {fault}")
    print("floorplan check " + ("FAILED" if faults else "passed"))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
