# ============================================================================
# scan_chains.py : scan chain lengths and inversions from the netlist
# ============================================================================

import re

import netlist

CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp67)_ASAP7_75t_")
INVERTER = re.compile(r"^INVx\w+_ASAP7_75t_")

# Chain ports of each level: (scan input bus, scan output bus)
LEVEL_PORTS = {
    "mbx_port":    [("scan_in", "scan_out")],
    "darkhan_mbx": [("scan_in_top", "scan_out_top"), ("scan_in_port", "scan_out_port")],
}


class Chain:
    def __init__(self, out_port):
        self.out_port = out_port
        self.in_port = None
        self.flops = 0
        self.inverters = 0
        self.buffers = 0
        self.members = []
        self.error = None

    @property
    def parity(self):
        return (self.flops + self.inverters) % 2


def outputs_for(modules):
    def outputs_of(cell):
        if cell in modules:
            return {port for port, kind in modules[cell].ports.items() if kind == "output"}
        if cell.startswith("fake"):
            return {"rd_out", "rd_out_A", "rd_out_B"}
        return CELL_OUTPUTS
    return outputs_of


def trace(module, connectivity, out_port, inner_chains, limit=200000):
    """Follow one chain backward from its scan output to a scan input."""
    chain = Chain(out_port)
    net = out_port
    for _ in range(limit):
        if net in connectivity.module.ports or re.sub(r"\[\d+\]$", "", net) in module.ports:
            if net != out_port:
                chain.in_port = net
                return chain
        if net.startswith(("1'b", "0", "1")) and "'" in net:
            chain.error = f"tied to {net}"
            return chain
        if net not in connectivity.driver:
            chain.error = f"net {net} has no driver"
            return chain
        instance, pin = connectivity.driver[net]
        cell, pins = module.instances[instance]
        if SCAN_FLOP.match(cell) and pin == "QN":
            chain.flops += 1
            chain.members.append(instance)
            net = pins["SI"][0]
        elif BUFFER.match(cell):
            chain.buffers += 1
            net = pins["A"][0]
        elif INVERTER.match(cell):
            chain.inverters += 1
            net = pins["A"][0]
        elif cell in inner_chains and pin.startswith("scan_out["):
            bit = int(pin[len("scan_out["):-1])
            inner = inner_chains[cell].get(f"scan_out[{bit}]")
            if inner is None or inner.error:
                chain.error = f"passes broken chain {pin} of {instance}"
                return chain
            chain.flops += inner.flops
            chain.inverters += inner.inverters
            chain.buffers += inner.buffers
            scan_in = pins["scan_in"]
            net = scan_in[len(scan_in) - 1 - bit]
        else:
            chain.error = f"passes {cell} {instance} pin {pin}"
            return chain
    chain.error = "no scan input within the step limit"
    return chain


def chains_of(path, top, inner_path=None, inner_top="mbx_port"):
    modules = netlist.read(path)
    if top not in modules:
        raise ValueError(f"module {top} not found in {path}")
    inner_chains = {}
    if inner_path:
        inner_modules = netlist.read(inner_path)
        modules.update(inner_modules)
        inner = inner_modules[inner_top]
        inner_connectivity = netlist.Connectivity(inner, outputs_for(modules))
        inner_chains[inner_top] = {}
        for _, out_bus in LEVEL_PORTS[inner_top]:
            for out_port in inner.port_bits(out_bus):
                inner_chains[inner_top][out_port] = trace(inner, inner_connectivity, out_port, {})
    module = modules[top]
    connectivity = netlist.Connectivity(module, outputs_for(modules))
    chains = []
    for in_bus, out_bus in LEVEL_PORTS[top]:
        for out_port in reversed(module.port_bits(out_bus)):
            chain = trace(module, connectivity, out_port, inner_chains)
            expected_in = out_port.replace(out_bus, in_bus, 1)
            if not chain.error and chain.in_port != expected_in:
                chain.error = f"starts at {chain.in_port}, not {expected_in}"
            chains.append(chain)
    return chains
