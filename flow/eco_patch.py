#!/usr/bin/env python3
"""Functional patch of an ECO: the cells of a new netlist that a frozen layout lacks.

usage: eco_patch.py LIBERTY FROZEN_NETLIST NEW_NETLIST PATCH [INSERTED_PORT...]

Registers, clock gates and ports are matched by name, a register's also where only the kind of flop that synthesis
appended to it ($_DFFE_PP_ and the like) differs. Every net of both netlists gets a signature from a random
simulation of its combinational cone, with the same random values on matched registers and ports. A register, clock
gate or output whose input signature differs in the new netlist, or that the frozen one lacks, is patched: its cone
is copied from the new netlist until it reaches a frozen twin, a net of the same signature that depends on the same
registers and ports (compared over all their values where they are few) and lies no more logic levels from them.
A flop of the frozen netlist that the new one no longer has is removed; spare cells are not compared.
The patch is a list of commands for the layout script. Ports that the layout inserts or rewires (scan outputs) are
not compared. The equivalence proof of the patched layout, not this script, shows that the patch is right.
"""

import random
import re
import sys

WIDTH = 4096
SLACK_LEVELS = 0
EXHAUSTIVE = 16
MASK = (1 << WIDTH) - 1
SEED = 20261225

# Liberty


def liberty_cells(path):
    """Cell name -> (inputs, {output pin: function}, sequential)."""
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        depth = 0
        start = match.end() - 1
        for end in range(start, len(text)):
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
        body = text[start:end]
        sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body))
        inputs = []
        outputs = {}
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            chunk = body[pin.end():pin.end() + 4000]
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', chunk)
            if not direction:
                continue
            if direction.group(1) == "input":
                inputs.append(pin.group(1))
            elif direction.group(1) == "output":
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', chunk.split("pin (")[0])
                outputs[pin.group(1)] = function.group(1) if function else None
        cells[name] = (inputs, outputs, sequential)
    return cells


def compile_function(text, inputs):
    expression = text.replace("!", " ~").replace("+", "|").replace("*", "&")
    expression = re.sub(r"\)\s*\(", ")&(", expression)
    expression = re.sub(r"(\w)\s+(?=[\w(~])", r"\1&", expression)
    for pin in sorted(inputs, key=len, reverse=True):
        expression = re.sub(r"\b%s\b" % pin, "v[%r]" % pin, expression)
    expression = re.sub(r"\b1\b", "MASK", expression)
    return eval("lambda v: (%s) & MASK" % expression, {"MASK": MASK})


# Netlists


class Netlist:
    def __init__(self, path, cells):
        self.cells = {}
        self.driver = {}
        self.loads = {}
        self.inputs = []
        self.outputs = []
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", open(path).read(), flags=re.S)
        for statement in text.split(";"):
            statement = statement.strip()
            declaration = re.match(r"(input|output)\s+(\[(\d+):(\d+)\]\s*)?(.+)", statement)
            if declaration:
                names = [name.strip() for name in declaration.group(5).split(",")]
                for name in names:
                    if declaration.group(2):
                        high, low = int(declaration.group(3)), int(declaration.group(4))
                        bits = ["%s[%d]" % (name, bit) for bit in range(min(low, high), max(low, high) + 1)]
                    else:
                        bits = [name]
                    (self.inputs if declaration.group(1) == "input" else self.outputs).extend(bits)
                continue
            instance = re.match(r"(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", statement, re.S)
            if not instance or instance.group(1) not in cells:
                continue
            master = instance.group(1)
            name = instance.group(2).lstrip("\\")
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+|[\w\[\]'$]+)?\s*\)", instance.group(3)):
                if net:
                    pins[pin] = net.lstrip("\\")
            self.cells[name] = (master, pins)
            inputs, outputs, _ = cells[master]
            for pin, net in pins.items():
                if pin in outputs:
                    self.driver[net] = (name, pin)
                elif pin in inputs:
                    self.loads.setdefault(net, []).append((name, pin))


def register_base(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def match_registers(frozen, new, cells):
    """Renames the new netlist's registers to their frozen twins' names where only the appended kind differs."""
    frozen_names = {}
    for name, (master, _) in frozen.cells.items():
        if cells[master][2]:
            frozen_names.setdefault(register_base(name), []).append(name)
    renamed = {}
    for name, (master, _) in new.cells.items():
        twins = frozen_names.get(register_base(name), [])
        if cells[master][2] and name not in frozen.cells and len(twins) == 1 and twins[0] not in new.cells:
            renamed[name] = twins[0]
    for old_name, name in renamed.items():
        new.cells[name] = new.cells.pop(old_name)
    for table in (new.driver,):
        for net, (name, pin) in list(table.items()):
            if name in renamed:
                table[net] = (renamed[name], pin)
    for net, loads in new.loads.items():
        new.loads[net] = [(renamed.get(name, name), pin) for name, pin in loads]
    return renamed


def levels(netlist, cells):
    """Logic levels of every net from registers and ports; buffers and inverters add none."""
    depth = {}
    for start in list(netlist.driver):
        if start in depth:
            continue
        stack = [start]
        while stack:
            net = stack[-1]
            if net in depth:
                stack.pop()
                continue
            if net not in netlist.driver:
                depth[net] = 0
                stack.pop()
                continue
            name, pin = netlist.driver[net]
            master, pins = netlist.cells[name]
            inputs, outputs, sequential = cells[master]
            if sequential or outputs[pin] is None:
                depth[net] = 0
                stack.pop()
                continue
            missing = [pins[i] for i in inputs if i in pins and pins[i] not in depth]
            if missing:
                stack.extend(missing)
                continue
            step = 0 if re.match(r"sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv|dlygate|clkdlybuf)", master) else 1
            depth[net] = max([depth[pins[i]] for i in inputs if i in pins] + [0]) + step
            stack.pop()
    return depth


def support(netlist, cells, net, cache):
    """Registers and ports that a net depends on."""
    if net in cache:
        return cache[net]
    leaves = set()
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if re.fullmatch(r"1'b[01]", current):
            continue
        if current not in netlist.driver:
            leaves.add(("port", current))
            continue
        name, pin = netlist.driver[current]
        master, pins = netlist.cells[name]
        inputs, outputs, sequential = cells[master]
        if sequential or outputs[pin] is None:
            leaves.add(("cell", name, pin))
            continue
        stack.extend(pins[i] for i in inputs if i in pins)
    cache[net] = frozenset(leaves)
    return cache[net]


def same_function(frozen, new, cells, frozen_net, new_net, leaves):
    """Both nets over every value of their inputs."""
    global MASK
    width = 1 << len(leaves)
    values = {}
    for bit, leaf in enumerate(sorted(leaves)):
        pattern = 0
        for block in range(0, width, 1 << (bit + 1)):
            pattern |= ((1 << (1 << bit)) - 1) << (block + (1 << bit))
        values[leaf] = pattern
    saved = MASK
    MASK = (1 << width) - 1
    try:
        return Simulation(frozen, cells, dict(values)).value(frozen_net) == \
            Simulation(new, cells, dict(values)).value(new_net)
    finally:
        MASK = saved


def random_word():
    """Random values in blocks of 256 patterns, each block with its own chance of a 1 (1/32 to 31/32), so that wide
    AND and OR terms are seen both ways."""
    word = 0
    for block in range(WIDTH // 256):
        terms = random.choice([5, 3, 1, -3, -5])
        bits = random.getrandbits(256)
        for _ in range(abs(terms) - 1):
            other = random.getrandbits(256)
            bits = bits & other if terms > 0 else bits | other
        word |= bits << (256 * block)
    return word


class Simulation:
    def __init__(self, netlist, cells, leaves):
        self.netlist = netlist
        self.cells = cells
        self.leaves = leaves
        self.values = {}
        self.functions = {}

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = random_word()
        return self.leaves[key]

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            constant = re.fullmatch(r"1'b([01])", current)
            if constant:
                self.values[current] = MASK if constant.group(1) == "1" else 0
                stack.pop()
                continue
            if current not in self.netlist.driver:
                self.values[current] = self.leaf(("port", current))
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            master, pins = self.netlist.cells[name]
            inputs, outputs, sequential = self.cells[master]
            if sequential or outputs[pin] is None:
                self.values[current] = self.leaf(("cell", name, pin))
                stack.pop()
                continue
            missing = [pins[i] for i in inputs if i in pins and pins[i] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            function = self.functions.get((master, pin))
            if function is None:
                function = compile_function(outputs[pin], inputs)
                self.functions[(master, pin)] = function
            self.values[current] = function({i: self.values[pins[i]] for i in inputs if i in pins})
            stack.pop()
        return self.values[net]


# Patch


def main():
    liberty, frozen_path, new_path, patch_path = sys.argv[1:5]
    inserted = sys.argv[5:]
    random.seed(SEED)
    cells = liberty_cells(liberty)
    frozen = Netlist(frozen_path, cells)
    new = Netlist(new_path, cells)
    match_registers(frozen, new, cells)
    leaves = {}
    old = Simulation(frozen, cells, leaves)
    fresh = Simulation(new, cells, leaves)

    # Frozen nets by signature. Among twins, a net that a buffer drives is taken last, so that a copied cone joins
    # the frozen logic at its source. A twin that lies more logic levels from the registers than the new net does is
    # not taken, so that the patch is no deeper than the new netlist: the new one's cone is copied further instead.
    frozen_depth = levels(frozen, cells)
    new_depth = levels(new, cells)
    twins = {}
    for net in list(frozen.driver) + frozen.inputs:
        name, _ = frozen.driver.get(net, ("", ""))
        buffered = name != "" and re.match(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate|clkdlybuf)", frozen.cells[name][0])
        twins.setdefault(old.value(net), []).append((bool(buffered), frozen_depth.get(net, 0), net))
    for signature in twins:
        twins[signature].sort()

    # Patched sinks: inputs of sequential cells and output ports
    sinks = []
    for name, (master, pins) in sorted(new.cells.items()):
        inputs, _, sequential = cells[master]
        if not sequential:
            continue
        for pin in inputs:
            if pin not in pins:
                continue
            if name in frozen.cells and pin in frozen.cells[name][1]:
                if old.value(frozen.cells[name][1][pin]) == fresh.value(pins[pin]):
                    continue
            sinks.append((name, pin, pins[pin]))
    changed_outputs = [port for port in new.outputs if port in new.driver and port in frozen.outputs and
                       not any(port.startswith(prefix + "[") or port == prefix for prefix in inserted) and
                       (port not in frozen.driver and port not in frozen.loads or
                        old.value(port) != fresh.value(port))]
    if changed_outputs:
        raise SystemExit("output ports change: %s" % " ".join(changed_outputs))

    commands = []
    added = {}
    built = {}
    new_support = {}
    frozen_support = {}

    def build(net):
        if net in built:
            return built[net]
        signature = fresh.value(net)
        leaves = support(new, cells, net, new_support)
        candidates = [twin for twin in twins.get(signature, [])
                      if support(frozen, cells, twin[2], frozen_support) == leaves and
                      (len(leaves) > EXHAUSTIVE or same_function(frozen, new, cells, twin[2], net, leaves))]
        shallow = [twin for twin in candidates if twin[1] <= new_depth.get(net, 0) + SLACK_LEVELS]
        if shallow or net not in new.driver and candidates:
            built[net] = (shallow or candidates)[0][2]
            return built[net]
        if net not in new.driver:
            raise SystemExit("net %s has no frozen twin and no driver" % net)
        name, pin = new.driver[net]
        master, pins = new.cells[name]
        target = "eco_" + re.sub(r"[^A-Za-z0-9_]", "_", net)
        built[net] = target
        commands.append(("net", target))
        if name not in added:
            added[name] = "eco_" + re.sub(r"[^A-Za-z0-9_]", "_", name)
            commands.append(("add", added[name], master))
            inputs, outputs, sequential = cells[master]
            for other, other_net in sorted(pins.items()):
                if other in inputs:
                    commands.append(("connect", added[name], other, build(other_net)))
        commands.append(("connect", added[name], pin, target))
        return target

    for name, pin, net in sinks:
        master = new.cells[name][0]
        if name not in frozen.cells and name not in added:
            added[name] = name
            commands.append(("add", name, master))
            for output, output_net in new.cells[name][1].items():
                if output in cells[master][1]:
                    target = "eco_" + re.sub(r"[^A-Za-z0-9_]", "_", output_net)
                    built[output_net] = target
                    commands.append(("net", target))
                    commands.append(("connect", name, output, target))
    for name, pin, net in sinks:
        kind = "clock" if pin in ("CLK", "GATE_N", "GCLK") else "connect"
        commands.append((kind, name, pin, build(net)))
    removed = sorted(name for name, (master, _) in frozen.cells.items()
                     if name not in new.cells and not name.startswith("spare_") and
                     re.match(r"sky130_fd_sc_hd__s?dfxtp_\d+$", master))
    for name in removed:
        commands.append(("remove", name))

    with open(patch_path, "w") as patch:
        patch.write("# generated by flow/eco_patch.py from %s and %s\n" % (frozen_path, new_path))
        for command in commands:
            patch.write(" ".join(command) + "\n")
    added_cells = [command for command in commands if command[0] == "add"]
    rewired = sorted({name for name, _, _ in sinks if name in frozen.cells})
    print("sinks patched: %d (%d cells of the frozen netlist rewired)" % (len(sinks), len(rewired)))
    print("cells added: %d" % len(added_cells))
    print("flops removed: %d" % len(removed))
    for name in rewired:
        print("rewired: %s" % name)


if __name__ == "__main__":
    main()
