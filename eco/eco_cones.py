#!/usr/bin/env python3
"""Edit list of a functional ECO: eco_cones.py ROUTED.v NEW.v LIBERTY_DIR EDITS.tcl

Both netlists are simulated on the same random values of the register outputs, input ports and SRAM
outputs. A register whose input differs, or that only the new netlist has, gets the fan-in cone of the
new netlist, cut at every net whose values equal those of a net of the routed netlist, so that the
routed logic is used wherever it already computes the same function. Sign-off's equivalence check
proves the result.
"""

import difflib
import glob
import gzip
import random
import re
import sys

PATTERN_BITS = 4096
RUNS = [(1, 0), (2, 0), (1, -1), (1, 1), (1, -2), (1, 2), (1, -3), (1, 3)]
MASK = (1 << PATTERN_BITS) - 1
SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
EDIT_PREFIX = "eco1"


def base_name(master):
    return SUFFIX.sub("", master)


# cell functions

def read_library(directory):
    """Output functions and pin directions of the standard cells, by cell name without its Vt suffix."""
    functions = {}
    outputs = {}
    for path in sorted(glob.glob(f"{directory}/asap7sc7p5t_*_RVT_SS_nldm_*.lib*")):
        if "FAKE" in path:
            continue
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = direction = None
        with opener(path, "rt") as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    cell = base_name(found.group(1))
                    functions.setdefault(cell, {})
                    outputs.setdefault(cell, set())
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if found and cell and pin:
                    direction = found.group(1)
                    if direction == "output":
                        outputs[cell].add(pin)
                    continue
                found = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if found and cell and pin and direction == "output":
                    functions[cell][pin] = python_expression(found.group(1))
    return functions, outputs


def python_expression(text):
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b0\b", "0", text)
    text = re.sub(r"\b1\b", "MASK", text)
    return compile(text, text, "eval")


# netlist

class Netlist:
    def __init__(self, path):
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.read(path)

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for kind, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            for name in names.split(","):
                name = name.strip()
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                (self.inputs if kind == "input" else self.outputs).extend(bits)
        cell = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
        for master, name, body in cell.findall(text):
            if master in ("module", "input", "output", "wire"):
                continue
            name = name[1:] if name.startswith("\\") else name
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^)]*?)\s*\)", body):
                pins[pin] = self.net_list(expression)
            self.cells[name] = (master, pins)

    @staticmethod
    def net_list(expression):
        expression = expression.strip()
        if expression.startswith("{"):
            items = [item.strip() for item in expression[1:-1].split(",")]
            return [Netlist.net_name(item) for item in reversed(items)]
        return [Netlist.net_name(expression)]

    @staticmethod
    def net_name(item):
        item = item.strip()
        return item[1:].strip() if item.startswith("\\") else item


class Design:
    """A netlist with its cells sorted into gates and boundaries."""

    def __init__(self, path, functions, outputs):
        self.netlist = Netlist(path)
        self.functions = functions
        self.driver = {}
        self.sources = {}
        self.endpoints = {}
        self.registers = {}
        for name, (master, pins) in self.netlist.cells.items():
            cell = base_name(master)
            if cell.startswith("DFF") or cell.startswith("SDF"):
                self.registers[name] = master
                self.sources[pins["QN"][0]] = f"register {name}"
                self.endpoints[f"register {name}"] = pins["D"][0]
                continue
            if cell not in functions or cell.startswith("ICG"):
                kind = "sram" if cell.startswith("fakeram") else "cell"
                for pin, nets in pins.items():
                    for index, net in enumerate(nets):
                        key = f"{kind} {name} {pin}" + (f"[{index}]" if len(nets) > 1 else "")
                        if cell.startswith("ICG"):
                            is_output = pin == "GCLK"
                        else:
                            is_output = pin in ("rd_out",)
                        if is_output:
                            self.sources[net] = key
                        elif pin not in ("clk", "CLK"):
                            self.endpoints[key] = net
                continue
            for pin, nets in pins.items():
                if pin in outputs[cell]:
                    self.driver[nets[0]] = (name, pin)
        for port in self.netlist.inputs:
            self.sources[port] = f"port {port}"
        for port in self.netlist.outputs:
            self.endpoints[f"port {port}"] = port

    def source_values(self, seed, aliases=None, bias=0):
        """Random values of the sources: each bit is 1 with odds one half, or with a bias of -N or N
        one in 2 ** (N + 1) or the rest, which reaches terms of many inputs that even odds rarely set."""
        aliases = aliases or {}
        values = {"1'b0": 0, "1'b1": MASK}
        for net, key in self.sources.items():
            draw = random.Random(f"{seed} {bias} {aliases.get(key, key)}")
            value = draw.getrandbits(PATTERN_BITS)
            for _ in range(abs(bias)):
                if bias < 0:
                    value &= draw.getrandbits(PATTERN_BITS)
                else:
                    value |= draw.getrandbits(PATTERN_BITS)
            values[net] = value
        return values

    def simulate(self, seed, aliases=None, bias=0):
        values = self.source_values(seed, aliases, bias)
        for net in self.endpoints.values():
            self.evaluate(net, values)
        for net in self.driver:
            self.evaluate(net, values)
        return values

    def evaluate(self, net, values):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            if top not in self.driver:
                values[top] = 0
                stack.pop()
                continue
            name, pin = self.driver[top]
            master, pins = self.netlist.cells[name]
            waiting = [nets[0] for input_pin, nets in pins.items()
                       if input_pin not in self.functions[base_name(master)] and nets[0] not in values]
            if waiting:
                stack.extend(waiting)
                continue
            arguments = {input_pin: values[nets[0]] for input_pin, nets in pins.items()
                         if input_pin not in self.functions[base_name(master)]}
            arguments["MASK"] = MASK
            values[top] = eval(self.functions[base_name(master)][pin], {}, arguments) & MASK
            stack.pop()

    def supports(self, keys):
        """Source keys that each net's value depends on, as bit masks over keys, for every endpoint."""
        index = {key: position for position, key in enumerate(keys)}
        masks = {"1'b0": 0, "1'b1": 0}
        for net, key in self.sources.items():
            masks[net] = 1 << index[key] if key in index else 0
        for net in self.endpoints.values():
            stack = [net]
            while stack:
                top = stack[-1]
                if top in masks:
                    stack.pop()
                    continue
                if top not in self.driver:
                    masks[top] = 0
                    stack.pop()
                    continue
                name, pin = self.driver[top]
                master, pins = self.netlist.cells[name]
                inputs = [nets[0] for input_pin, nets in pins.items() if input_pin not in self.functions[base_name(master)]]
                waiting = [item for item in inputs if item not in masks]
                if waiting:
                    stack.extend(waiting)
                    continue
                mask = 0
                for item in inputs:
                    mask |= masks[item]
                masks[top] = mask
                stack.pop()
        return masks

    def cone(self, net, gates, reused):
        """Gates in the fan-in of net up to the boundaries and the reused nets, added to gates in the
        order found."""
        stack = [net]
        while stack:
            top = stack.pop()
            if top in self.sources or top not in self.driver or top in reused:
                continue
            name, _ = self.driver[top]
            if name in gates:
                continue
            gates[name] = None
            master, pins = self.netlist.cells[name]
            for pin, nets in pins.items():
                if pin not in self.functions[base_name(master)]:
                    stack.append(nets[0])


def changed_endpoints(old, new, old_runs, new_runs):
    changed = []
    for key in sorted(set(old.endpoints) | set(new.endpoints)):
        if key not in new.endpoints and key.startswith("port scan_"):
            continue
        if key not in old.endpoints or key not in new.endpoints:
            changed.append(key)
        elif any(old_values[old.endpoints[key]] != new_values[new.endpoints[key]]
                 for old_values, new_values in zip(old_runs, new_runs)):
            changed.append(key)
    return changed


def tcl_list(items):
    return "{" + " ".join("{" + item + "}" if re.search(r"[\s\[\]$\\]", item) else item for item in items) + "}"


def main():
    old_path, new_path, library_dir, edits_path = sys.argv[1:5]
    functions, outputs = read_library(library_dir)
    old = Design(old_path, functions, outputs)
    new = Design(new_path, functions, outputs)

    # runs at even odds and at odds of one in four, eight and sixteen toward either value
    new_runs = [new.simulate(seed, None, bias) for seed, bias in RUNS]
    keys = sorted(set(old.sources.values()) | set(new.sources.values()))
    position = {key: bit for bit, key in enumerate(keys)}
    old_support = old.supports(keys)
    new_support = new.supports(keys)

    # Synthesis may merge a register into another that equals it from reset on, which no single cycle
    # shows. The routed register stays. Its partner is the register of its unit, nearest by name, whose
    # values make every input that reads it agree with the new netlist.
    aliases = {}
    for key in old.endpoints:
        if not key.startswith("register ") or key in new.endpoints:
            continue
        merged = 1 << position[key]
        readers = [reader for reader, net in old.endpoints.items()
                   if old_support[net] & merged and reader in new.endpoints]
        unit = key.rsplit(".", 1)[0] + "."
        candidates = [other for other in old.endpoints
                      if other.startswith(unit) and other != key and other in new.endpoints]
        candidates.sort(key=lambda other: -difflib.SequenceMatcher(None, key, other).ratio())
        for partner in candidates[:8]:
            values = old.source_values(1, {key: partner})
            for reader in readers:
                old.evaluate(old.endpoints[reader], values)
            if all(values[old.endpoints[reader]] == new_runs[0][new.endpoints[reader]] for reader in readers):
                aliases[key] = partner
                print(f"eco_cones: kept {key.split(' ', 1)[1]}, which the new netlist merged into "
                      f"{partner.split(' ', 1)[1]}")
                break
    for alias, partner in aliases.items():
        merged = 1 << position[alias]
        for net, mask in old_support.items():
            if mask & merged:
                old_support[net] = (mask & ~merged) | (1 << position[partner])
    old_runs = [old.simulate(seed, aliases, bias) for seed, bias in RUNS]

    changed = changed_endpoints(old, new, old_runs, new_runs)
    changed = [key for key in changed if key not in aliases]

    # A change that only rare values show can pass the random runs. An input of a unit whose routed logic
    # changes therefore counts as changed too when it now reads a source that the changed inputs newly
    # read. Elsewhere synthesis reshapes logic without changing it, and such differences are left alone.
    units = set()
    new_sources = 0
    for key in changed:
        if key.startswith("register ") and key in old.endpoints:
            units.add(key.split(" ")[1].rsplit(".", 1)[0] + ".")
            new_sources |= new_support[new.endpoints[key]] & ~old_support[old.endpoints[key]]
    for key in sorted(set(old.endpoints) & set(new.endpoints)):
        if key in changed or not any(key.split(" ")[1].startswith(unit) for unit in units):
            continue
        if new_support[new.endpoints[key]] & ~old_support[old.endpoints[key]] & new_sources:
            changed.append(key)
    added = [key.split(" ", 1)[1] for key in changed if key.startswith("register ") and key not in old.endpoints]
    rewired = [key for key in changed if key in old.endpoints and key in new.endpoints]
    removed = [key.split(" ", 1)[1] for key in changed if key.startswith("register ") and key not in new.endpoints]
    others = [key for key in changed if key not in old.endpoints and not key.startswith("register ")]
    if others:
        sys.exit(f"eco_cones: changes this script does not make: {others}")

    # A register that synthesis merged by its values from reset on, which random values cannot show, stays
    # as it is. Logic that reads it differs from the new netlist's and gets that netlist's cone.
    for register in removed:
        print(f"eco_cones: kept {register}, which the new netlist merged into another register")

    # Routed nets by their values in every run. A net is reused only where it also reads the same sources,
    # and not where the random values leave it constant, or nearly so, because values that rarely change
    # cannot tell two functions apart. Sign-off's equivalence check proves every reuse.
    least = PATTERN_BITS // 64
    routed = {}
    for net in sorted(old.driver):
        value = old_runs[0].get(net)
        if value is None or not least <= bin(value).count("1") <= PATTERN_BITS - least:
            continue
        routed.setdefault(tuple(values.get(net) for values in old_runs), net)
    reused = {}
    for net in new.driver:
        key = tuple(values.get(net) for values in new_runs)
        if key in routed and old_support.get(routed[key]) == new_support.get(net):
            reused[net] = routed[key]
    inputs = sorted(rewired) + [f"register {register}" for register in sorted(added)]
    for key in inputs:
        reused.pop(new.endpoints[key], None)

    gates = {}
    for key in inputs:
        new.cone(new.endpoints[key], gates, reused)

    # new names: cells and nets of the copied cones, numbered in the new netlist's order
    cell_names = {}
    for name in sorted(gates, key=lambda name: list(new.netlist.cells).index(name)):
        cell_names[name] = f"{EDIT_PREFIX}_gate_{len(cell_names) + 1}"
    net_names = {}

    used = set()

    def reference(net):
        if net in reused:
            used.add(net)
            return f"routed {reused[net]}"
        if net in new.sources:
            return new.sources[net]
        if net in ("1'b0", "1'b1"):
            return f"constant {net[-1]}"
        if net not in net_names:
            net_names[net] = f"{EDIT_PREFIX}_net_{len(net_names) + 1}"
        return f"net {net_names[net]}"

    with open(edits_path, "w") as handle:
        handle.write("# Edit list of ECO 1, written by eco/eco_cones.py from the netlists before and after the change\n\n")
        handle.write("# inputs that change: instance, pin, new input\n")
        handle.write("set eco_rewired {\n")
        for key in sorted(rewired):
            kind, name, *pin = key.split(" ")
            pin = pin[0] if pin else "D"
            handle.write(f"  {tcl_list([name, pin, reference(new.endpoints[key])])}\n")
        handle.write("}\n\n")
        handle.write("# new registers: name, master, input\n")
        handle.write("set eco_added {\n")
        for register in sorted(added):
            handle.write(f"  {tcl_list([register, new.registers[register], reference(new.endpoints['register ' + register])])}\n")
        handle.write("}\n\n")
        handle.write("# cone gates: name, master, then pin and reference pairs\n")
        handle.write("set eco_gates {\n")
        for name, edit_name in cell_names.items():
            master, pins = new.netlist.cells[name]
            items = [edit_name, master]
            for pin, nets in pins.items():
                items += [pin, reference(nets[0])]
            handle.write(f"  {tcl_list(items)}\n")
        handle.write("}\n")

    for key in sorted(rewired):
        print(f"eco_cones: rewired {key}")
    print(f"eco_cones: {len(rewired)} inputs rewired, "
          f"{len(added)} added, {len(cell_names)} gates, {len(net_names)} nets, {len(used)} routed nets reused")


if __name__ == "__main__":
    main()
