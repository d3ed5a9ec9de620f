"""Find the gates that a resynthesised netlist adds to a frozen one.

ABC maps the whole design at once, so a small change of the RTL moves gates
far from it, and nets are matched by function rather than by structure. Both
netlists are simulated with the same random values on every register, macro
and port output, and a net of the new netlist whose values equal those of an
old net stands for it. A register whose input differs is reconnected, and the
gates between it and the matched nets form the patch. The patch is written as
JSON for the database script, with every input named by an old net or a new
one. The sign-off equivalence check proves the patched netlist afterwards.
"""
import argparse
import glob
import gzip
import hashlib
import json
import os
import re
import subprocess
import sys
import tempfile

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")


def read_liberty(patterns):
    """Output pins by cell, and output functions as Python expressions over
    a dict v, by cell and pin."""
    outputs = {}
    functions = {}
    cell_pattern = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)")
    pin_pattern = re.compile(r"^\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)")
    direction_pattern = re.compile(r"^\s*direction\s*:\s*(\w+)")
    function_pattern = re.compile(r"^\s*function\s*:\s*\"(.*)\"")
    for pattern in patterns:
        for path in sorted(glob.glob(pattern)):
            opener = gzip.open if path.endswith(".gz") else open
            cell = pin = None
            with opener(path, "rt") as handle:
                for line in handle:
                    match = cell_pattern.match(line)
                    if match:
                        cell, pin = match.group(1), None
                        outputs.setdefault(cell, set())
                        continue
                    match = pin_pattern.match(line)
                    if match:
                        pin = match.group(1)
                        continue
                    if not (cell and pin):
                        continue
                    match = direction_pattern.match(line)
                    if match and match.group(1) == "output":
                        outputs[cell].add(pin)
                    match = function_pattern.match(line)
                    if match:
                        text = re.sub(r"([A-Za-z_]\w*)", r"v['\1']", match.group(1))
                        functions[(cell, pin)] = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return outputs, functions


def read_netlist(path):
    """Cells as {name: (master, {pin: net})} and the port names."""
    text = open(path).read()
    text = re.sub(r"\(\*.*?\*\)", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    if re.search(r"^\s*assign\s", text, flags=re.M):
        raise SystemExit(f"{path}: assign statements are not handled")
    ports = set()
    for kind, body in re.findall(r"^\s*(input|output)\s+(.*?);", text, flags=re.M):
        match = re.match(r"\[(\d+):(\d+)\]\s*(\S+)", body.strip())
        if match:
            high, low, name = int(match.group(1)), int(match.group(2)), match.group(3)
            for bit in range(min(high, low), max(high, low) + 1):
                ports.add(f"{name}[{bit}]")
        else:
            ports.add(body.strip())
    cells = {}
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", flags=re.M | re.S)
    connection = re.compile(r"\.(\w+)\(\s*(\{[^{}]*\}|\\\S+\s|[^(){}\s]+)\s*\)")
    for master, name, body in instance.findall(text):
        if master in ("module", "input", "output", "wire", "reg"):
            continue
        pins = {}
        for pin, net in connection.findall(body):
            if net.startswith("{"):
                bits = [bit.lstrip("\\") for bit in re.findall(r"\\\S+|[^\s,{}]+", net[1:-1])]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            else:
                pins[pin] = net.strip().lstrip("\\")
        cells[name.lstrip("\\")] = (master, pins)
    return cells, ports


class Simulation:
    """Net values under WIDTH random patterns, as Python integers."""

    WIDTH = 2048

    def __init__(self, cells, ports, outputs, functions):
        self.cells = cells
        self.driver = {}
        for name, (master, pins) in cells.items():
            if master not in outputs:
                raise SystemExit(f"no Liberty cell {master}")
            for pin, net in pins.items():
                if pin.split("[")[0] in outputs[master]:
                    self.driver[net] = (name, pin)
        self.ports = ports
        self.outputs = outputs
        self.functions = functions
        self.mask = (1 << self.WIDTH) - 1
        self.memo = {}

    def source(self, key):
        seed = hashlib.sha256(repr(key).encode()).digest()
        value = 0
        block = seed
        while value.bit_length() < self.WIDTH:
            block = hashlib.sha256(block).digest()
            value = (value << 256) | int.from_bytes(block, "big")
        return value & self.mask

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            result, pending = self.evaluate(current)
            if pending:
                stack.extend(pending)
                continue
            self.memo[current] = result
            stack.pop()
        return self.memo[net]

    def evaluate(self, net):
        if re.fullmatch(r"\d+'[hb]0+", net):
            return 0, []
        if re.fullmatch(r"\d+'[hb][0-9a-fA-F]+", net):
            return self.mask, []
        if net not in self.driver:
            return self.source(("net", net)), []
        name, pin = self.driver[net]
        master, pins = self.cells[name]
        if SEQUENTIAL.match(master):
            return self.source(("cell", name, pin)), []
        inputs = {p: n for p, n in pins.items() if p.split("[")[0] not in self.outputs[master]}
        pending = [n for n in inputs.values() if n not in self.memo]
        if pending:
            return None, pending
        function = self.functions.get((master, pin))
        if function is None:
            raise SystemExit(f"no function for {master}/{pin}")
        v = {p: self.memo[n] for p, n in inputs.items()}
        return eval(function, {}, {"v": v}) & self.mask, []


def cone_verilog(simulation, root, prefix, lines, inputs):
    """Assignments for the cone of root, with its sources as inputs."""
    def wire(net):
        if re.fullmatch(r"\d+'[hb]0+", net):
            return "1'b0"
        if re.fullmatch(r"\d+'[hb][0-9a-fA-F]+", net):
            return "1'b1"
        key = ("net", net)
        if net in simulation.driver:
            name, pin = simulation.driver[net]
            if SEQUENTIAL.match(simulation.cells[name][0]):
                key = ("cell", name, pin)
            else:
                return prefix + hashlib.sha1(net.encode()).hexdigest()[:16]
        source = "s_" + hashlib.sha1(repr(key).encode()).hexdigest()[:16]
        inputs.add(source)
        return source

    done = set()
    stack = [root]
    while stack:
        net = stack.pop()
        if net in done:
            continue
        done.add(net)
        target = wire(net)
        if not target.startswith(prefix):
            continue
        name, pin = simulation.driver[net]
        master, pins = simulation.cells[name]
        function = simulation.functions[(master, pin)]
        operands = {p: wire(n) for p, n in pins.items() if p.split("[")[0] not in simulation.outputs[master]}
        expression = re.sub(r"v\['(\w+)'\]", lambda match: operands[match.group(1)], function)
        lines.append(f"  wire {target};")
        lines.append(f"  assign {target} = {expression};")
        stack.extend(n for p, n in pins.items() if p.split("[")[0] not in simulation.outputs[master])
    return wire(root)


def prove_equal(old, old_net, new, new_net, work):
    """True when Yosys's SAT solver proves the two nets equal for all sources."""
    lines = []
    inputs = set()
    old_root = cone_verilog(old, old_net, "o_", lines, inputs)
    new_root = cone_verilog(new, new_net, "n_", lines, inputs)
    ports = sorted(inputs)
    text = ["module miter(" + ", ".join(ports + ["equal"]) + ");"]
    text += [f"  input {port};" for port in ports]
    text.append("  output equal;")
    text += lines
    text.append(f"  assign equal = {old_root} == {new_root};")
    text.append("endmodule")
    path = os.path.join(work, "miter.v")
    with open(path, "w") as handle:
        handle.write("\n".join(text) + "\n")
    try:
        result = subprocess.run(["yosys", "-q", "-p", f"read_verilog {path}; prep -top miter; "
                                 "sat -prove equal 1 -verify"],
                                capture_output=True, text=True, timeout=300)
    except subprocess.TimeoutExpired:
        return False
    return result.returncode == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outputs, functions = read_liberty(args.liberty)
    old_cells, old_ports = read_netlist(args.old)
    new_cells, new_ports = read_netlist(args.new)
    if old_ports != new_ports:
        raise SystemExit("the ports differ")
    old = Simulation(old_cells, old_ports, outputs, functions)
    new = Simulation(new_cells, new_ports, outputs, functions)

    # MATCHED NETS
    # Driven nets first, so that a port stands only for itself.
    old_nets = sorted(old.driver) + sorted(old_ports - set(old.driver))
    old_by_value = {}
    for net in old_nets:
        old_by_value.setdefault(old.value(net), []).append(net)
    new_nets = sorted(new.driver) + sorted(new_ports - set(new.driver))
    for net in new_nets:
        new.value(net)

    # REGISTERS, MACROS AND CLOCK GATES
    # Each keeps its name, so one whose input net changed is reconnected.
    old_sequential = {n for n, (m, _) in old_cells.items() if SEQUENTIAL.match(m)}
    new_sequential = {n for n, (m, _) in new_cells.items() if SEQUENTIAL.match(m)}
    if old_sequential != new_sequential:
        raise SystemExit("registers differ: added %s, removed %s" % (
            sorted(new_sequential - old_sequential)[:10], sorted(old_sequential - new_sequential)[:10]))
    reconnect = []
    for name in sorted(new_sequential):
        master, pins = new_cells[name]
        old_master, old_pins = old_cells[name]
        for pin, net in sorted(pins.items()):
            if pin.split("[")[0] in outputs[master]:
                continue
            if new.value(net) != old.value(old_pins[pin]):
                reconnect.append({"cell": name, "pin": pin, "net": net, "old_net": old_pins[pin]})

    # OLD CONES
    # Where the old netlist holds equal nets, the patch takes the one in the
    # fan-in of the registers it changes, so that no other logic dies.
    cone = set()
    stack = [item["old_net"] for item in reconnect]
    while stack:
        net = stack.pop()
        if net in cone:
            continue
        cone.add(net)
        if net in old.driver:
            name, _ = old.driver[net]
            master, pins = old_cells[name]
            if not SEQUENTIAL.match(master):
                stack.extend(n for p, n in pins.items() if p.split("[")[0] not in outputs[master])

    # MATCHES
    # Equal values under random patterns only name candidates, since a long
    # carry chain is almost never seen to propagate. A match is taken only
    # once the SAT solver proves it.
    work = tempfile.mkdtemp(prefix="netlist_patch_")
    proved = {}

    def match(net):
        if net in proved:
            return proved[net]
        proved[net] = None
        candidates = old_by_value.get(new.value(net), [])
        candidates = [name for name in candidates if name in cone] + [name for name in candidates if name not in cone]
        for candidate in candidates:
            if prove_equal(old, candidate, new, net, work):
                proved[net] = candidate
                break
            print(f"  not equal: new {net} and old {candidate}")
        return proved[net]

    # PATCH GATES
    # Every gate in the fan-in of a reconnected pin whose output no old net
    # is proved to equal.
    patch = {}
    stack = [item["net"] for item in reconnect]
    while stack:
        net = stack.pop()
        if net not in new.driver or SEQUENTIAL.match(new_cells[new.driver[net][0]][0]) or match(net):
            continue
        name, _ = new.driver[net]
        if name in patch:
            continue
        master, pins = new_cells[name]
        patch[name] = master
        stack.extend(n for p, n in pins.items() if p not in outputs[master])

    def reference(net):
        if net in new.driver and new.driver[net][0] in patch:
            return {"new": net}
        if match(net):
            return {"old": match(net)}
        if net not in new.driver or SEQUENTIAL.match(new_cells[new.driver[net][0]][0]):
            if net in old.driver or net in old_ports or net not in new.driver:
                return {"old": net}
        raise SystemExit(f"net {net} is neither matched nor made by the patch")

    gates = []
    for name in sorted(patch):
        master, pins = new_cells[name]
        gates.append({"cell": name, "master": master,
                      "pins": {pin: reference(net) for pin, net in sorted(pins.items())}})
    for item in reconnect:
        item["net"] = reference(item["net"])

    # OLD GATES WITHOUT A MATCH
    new_values = {new.value(net) for net in new_nets}
    unmatched = sorted({old.driver[net][0] for net in old.driver
                        if old.value(net) not in new_values
                        and not SEQUENTIAL.match(old_cells[old.driver[net][0]][0])})

    result = {"gates": gates, "reconnect": reconnect, "old_unmatched": unmatched,
              "cells_old": len(old_cells), "cells_new": len(new_cells)}
    with open(args.out, "w") as handle:
        json.dump(result, handle, indent=1)
        handle.write("\n")
    print(f"netlist patch: {len(old_cells)} cells before, {len(new_cells)} after, "
          f"{len(gates)} gates to add, {len(reconnect)} pins to reconnect, "
          f"{len(unmatched)} old gates without a match")
    for gate in gates:
        print(f"  add {gate['master']} {gate['cell']} {gate['pins']}")
    for item in reconnect:
        print(f"  reconnect {item['cell']}/{item['pin']} to {item['net']}")
    for name in unmatched:
        print(f"  unmatched {old_cells[name][0]} {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
