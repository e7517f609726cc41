#!/usr/bin/env python3
# ============================================================================
# cell_owners.py : where a level's synthesized cells go, by register group
# ============================================================================
# Reads a flat gate-level netlist and gives each register group (instance
# name with indices and synthesis suffixes taken off, cut after the unit) the
# registers it holds and the gates that lead only to it first: the gates are
# walked back from every register, clock gate and macro input, breadth first,
# and a gate belongs to the first group that reaches it. A clock gate belongs
# to the group of the first register that it clocks. Gates that reach no
# register (output logic, clock tree gates) are counted as unowned.
#
#   python3 flow/cell_owners.py NETLIST.v TOP [ROWS]
#
# Prints a table: group, cells, registers, inverters among the cells.

import collections
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
ROW_CELL = ("_R", "_L", "_SL")


def read_netlist(path, top):
    text = open(path).read()
    start = text.find(f"module {top}")
    if start < 0:
        sys.exit(f"cell_owners: module {top} not found in {path}")
    body = text[start:text.find("endmodule", start)]
    instances = []
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", body, re.M | re.S):
        cell, name, pins = match.groups()
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pin_map = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins))
        instances.append((cell, name.lstrip("\\"), pin_map))
    if not instances:
        sys.exit(f"cell_owners: no instances read from {path}")
    return instances


def group(name):
    base = re.sub(r"\[\d+\]", "[]", name)
    base = re.sub(r"\$.*", "", base)
    parts = base.split(".")
    return ".".join(parts[:2]) if len(parts) > 1 else base


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__ or "usage: cell_owners.py NETLIST.v TOP [ROWS]")
    instances = read_netlist(sys.argv[1], sys.argv[2])
    rows = int(sys.argv[3]) if len(sys.argv) > 3 else 40

    def is_register(cell):
        return cell.startswith(("DFF", "SDF", "ASYNC_DFF"))

    def is_gate(cell):
        return cell.endswith(ROW_CELL) and not is_register(cell) and not cell.startswith("ICG")

    driver = {}
    for index, (cell, _, pins) in enumerate(instances):
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = index

    owner = {}
    queue = collections.deque()

    def claim(pins, name):
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                continue
            source = driver.get(net)
            if source is not None and source not in owner and is_gate(instances[source][0]):
                owner[source] = name
                queue.append(source)

    # A clock gate belongs to the group of the first register that it clocks.
    clocked = {}
    for cell, name, pins in instances:
        if is_register(cell) and "CLK" in pins:
            clocked.setdefault(pins["CLK"], group(name))
    gate_group = {}
    for index, (cell, name, pins) in enumerate(instances):
        if cell.startswith("ICG"):
            gate_group[index] = clocked.get(pins.get("GCLK"), "(clock gates)")

    for index, (cell, name, pins) in enumerate(instances):
        if is_register(cell):
            claim(pins, group(name))
        elif cell.startswith("ICG"):
            claim(pins, gate_group[index])
        elif not cell.endswith(ROW_CELL):
            claim(pins, "macro " + name.split(".")[0])
    while queue:
        index = queue.popleft()
        claim(instances[index][2], owner[index])

    cells = collections.Counter()
    registers = collections.Counter()
    inverters = collections.Counter()
    for index, (cell, name, _) in enumerate(instances):
        if is_register(cell):
            cells[group(name)] += 1
            registers[group(name)] += 1
        elif index in gate_group:
            cells[gate_group[index]] += 1
        elif index in owner:
            cells[owner[index]] += 1
            inverters[owner[index]] += cell.startswith("INV")
        elif cell.endswith(ROW_CELL):
            cells["(unowned)"] += 1

    print(f"{'group':50s} {'cells':>7s} {'registers':>9s} {'inverters':>9s}")
    for name, count in cells.most_common(rows):
        print(f"{name:50s} {count:7d} {registers[name]:9d} {inverters[name]:9d}")
    print(f"{'all row cells':50s} {sum(cells.values()):7d} {sum(registers.values()):9d} {sum(inverters.values()):9d}")


if __name__ == "__main__":
    main()
