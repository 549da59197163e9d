#!/usr/bin/env python3
"""Functional patch of an ECO from the connections of the frozen database before and after its netlist was updated.

usage: eco_connections.py LIBERTY BEFORE AFTER NEW_NETLIST PATCH [INSERTED_PORT...]

BEFORE and AFTER list each instance with its cell and its pins' nets, and each port with its net. The patch keeps
the new cells, the pins of kept cells that moved to other nets, and the removal of cells whose nets new cells
drive. It leaves out what belongs to the layout: cells
that went (the layout sweeps what is left without loads), other cells for the scan flops, their scan pins, the
clock pins of kept registers, and the cells and pins on nets of ports that the layout inserts (scan outputs).
The patch is written in the commands of flow/eco_patch.py. It is then applied to BEFORE here, and every register
input, macro input and output port of the patched netlist must compute what NEW_NETLIST computes there, by random
simulation with the same values on registers, macro outputs and input ports.
"""

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_patch  # noqa: E402

CLOCK_PINS = ("CLK", "GATE", "GATE_N", "GCLK")


def read_connections(path):
    instances = {}
    ports = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "PORT":
            ports[fields[1]] = fields[2]
        else:
            instances[fields[0]] = (fields[1], dict(zip(fields[2::2], fields[3::2])))
    return instances, ports


def plain(name):
    """A database name as the netlist writes it, without escapes."""
    return name.replace("\\", "")


class Connections:
    """The part of eco_patch.Netlist that its simulation reads, from a connection table."""

    def __init__(self, instances, ports, cells):
        self.cells = {}
        self.driver = {}
        self.loads = {}
        self.shorted = []
        for name, (master, pins) in instances.items():
            if master not in cells:
                continue
            pins = {pin: plain(net) for pin, net in pins.items()}
            self.cells[plain(name)] = (master, pins)
            inputs, outputs, _ = cells[master]
            for pin, net in pins.items():
                if pin in outputs:
                    if net in self.driver:
                        self.shorted.append(net)
                    self.driver[net] = (plain(name), pin)
                elif pin in inputs:
                    self.loads.setdefault(net, []).append((plain(name), pin))
        self.ports = {plain(port): plain(net) for port, net in ports.items()}


def macro_inputs(path, cells, macros):
    """(instance, pin bit) -> net of every macro pin in a netlist, buses taken apart, most significant bit first."""
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", open(path).read(), flags=re.S)
    pins = {}
    for statement in text.split(";"):
        instance = re.match(r"\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", statement, re.S)
        if not instance or instance.group(1) not in macros:
            continue
        name = instance.group(2).lstrip("\\")
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[\w\[\]'$]+)?\s*\)", instance.group(3)):
            if not value:
                continue
            if value.startswith("{"):
                bits = [bit.strip().lstrip("\\") for bit in value[1:-1].split(",")]
                for index, net in enumerate(reversed(bits)):
                    pins[(name, "%s[%d]" % (pin, index))] = net
            else:
                pins[(name, pin)] = value.lstrip("\\")
    return pins


def main():
    liberty, before_path, after_path, new_path, patch_path = sys.argv[1:6]
    inserted = sys.argv[6:]
    cells = eco_patch.liberty_cells(liberty)
    before, before_ports = read_connections(before_path)
    after, after_ports = read_connections(after_path)

    # Nets of the inserted ports, which the layout drives
    def inserted_port(port):
        return any(port == prefix or port.startswith(prefix + "[") for prefix in inserted)

    inserted_nets = {net for port, net in after_ports.items() if inserted_port(port)}

    # A cell of the update is the frozen one of its name if it has the same kind, whatever its size, or is a register
    # that went from scan flop to plain flop. The update names its new cells as the new netlist does, so a new cell
    # can take the name of a frozen one that went; it is renamed.
    def kind(master):
        return re.sub(r"__sdfxtp$", "__dfxtp", re.sub(r"_\d+$", "", master))

    kept = {name for name in after if name in before and kind(after[name][0]) == kind(before[name][0])}
    renamed = {name: name + "_fix" for name in after if name in before and name not in kept}
    for name, new_name in renamed.items():
        if new_name in before or new_name in after:
            raise SystemExit("no free name for the new cell %s" % name)

    # New cells, but for those that drive inserted ports alone
    added = []
    for name, (master, pins) in sorted(after.items()):
        if name in kept:
            continue
        outputs = [net for pin, net in pins.items() if master in cells and pin in cells[master][1]]
        if outputs and all(net in inserted_nets for net in outputs):
            continue
        if master not in cells:
            raise SystemExit("new instance %s of %s, which is no cell of the library" % (name, master))
        added.append(name)

    # Moved pins of kept cells. A kept cell whose master changed kind (a scan flop taken back to a plain one) keeps
    # its scan pins, and a kept register keeps its clock.
    moved = []
    disconnected = []
    clocks_left = []
    for name, (master, pins) in sorted(after.items()):
        if name not in kept:
            continue
        old_master, old_pins = before[name]
        sequential = master in cells and cells[master][2]
        for pin in sorted(set(pins) | set(old_pins)):
            if pin not in pins and master != old_master:
                continue
            if pins.get(pin) == old_pins.get(pin):
                continue
            if sequential and pin in CLOCK_PINS:
                clocks_left.append(name)
                continue
            if pins.get(pin) in inserted_nets or old_pins.get(pin) in inserted_nets:
                continue
            if pin in pins:
                moved.append((name, pin, pins[pin]))
            else:
                disconnected.append((name, pin))

    # Cells that went in the update and whose nets another cell now drives go here too, since the sweep would keep
    # them as drivers of those nets
    def drivers(instances):
        table = {}
        for name, (master, pins) in instances.items():
            if master in cells:
                for pin, net in pins.items():
                    if pin in cells[master][1]:
                        table[net] = name
        return table

    before_drivers = drivers(before)
    after_drivers = drivers(after)
    replaced = sorted({before_drivers[net] for net in after_drivers
                       if net in before_drivers and net not in inserted_nets and before_drivers[net] not in kept and
                       after_drivers[net] != before_drivers[net]})

    # Commands: nets, cells, then connections and removals
    before_nets = {net for _, pins in before.values() for net in pins.values()} | set(before_ports.values())
    commands = []
    targets = [after[name][1][pin] for name in added for pin in after[name][1]] + [net for _, _, net in moved]
    for net in sorted(set(targets) - before_nets):
        commands.append(("net", net))
    for name in replaced:
        commands.append(("remove", name))
    for name in added:
        commands.append(("add", renamed.get(name, name), after[name][0]))
    for name in added:
        master, pins = after[name]
        for pin, net in sorted(pins.items()):
            if master in cells and (pin in cells[master][0] or pin in cells[master][1]):
                command = "clock" if cells[master][2] and pin in CLOCK_PINS else "connect"
                commands.append((command, renamed.get(name, name), pin, net))
    for name, pin, net in moved:
        commands.append(("connect", name, pin, net))
    for name, pin in disconnected:
        commands.append(("disconnect", name, pin))

    with open(patch_path, "w") as patch:
        patch.write("# generated by flow/eco_connections.py from %s and %s\n" % (before_path, after_path))
        for command in commands:
            patch.write(" ".join(command) + "\n")

    # The patch applied to the frozen connections
    patched = {name: (master, dict(pins)) for name, (master, pins) in before.items()}
    for command in commands:
        if command[0] == "add":
            patched[command[1]] = (command[2], {})
        elif command[0] in ("connect", "clock"):
            patched[command[1]][1][command[2]] = command[3]
        elif command[0] == "disconnect":
            del patched[command[1]][1][command[2]]
        elif command[0] == "remove":
            del patched[command[1]]

    # The same function as the new netlist at every register, macro input and output port
    new = eco_patch.Netlist(new_path, cells)
    mine = Connections(patched, before_ports, cells)
    leaves = {}
    fresh = eco_patch.Simulation(new, cells, leaves)
    ours = eco_patch.Simulation(mine, cells, leaves)
    differ = []
    compared = 0
    for name, (master, pins) in sorted(new.cells.items()):
        if not cells[master][2]:
            continue
        if name not in mine.cells:
            differ.append("register %s missing" % name)
            continue
        for pin in cells[master][0]:
            if pin in pins:
                compared += 1
                if pin not in mine.cells[name][1] or ours.value(mine.cells[name][1][pin]) != fresh.value(pins[pin]):
                    differ.append("%s/%s" % (name, pin))
    macros = {master for master, _ in before.values() if master not in cells}
    frozen_macros = {(plain(name), pin): plain(net) for name, (master, pins) in patched.items() if master in macros
                     for pin, net in pins.items()}
    for (name, pin), net in sorted(macro_inputs(new_path, cells, macros).items()):
        if net in new.driver or re.fullmatch(r"1'b[01]", net):
            compared += 1
            if (name, pin) not in frozen_macros or ours.value(frozen_macros[(name, pin)]) != fresh.value(net):
                differ.append("%s/%s" % (name, pin))
    for port in new.outputs:
        if inserted_port(port) or port not in new.driver:
            continue
        compared += 1
        if port not in mine.ports or ours.value(mine.ports[port]) != fresh.value(port):
            differ.append(port)

    differ.extend("%s has two drivers" % net for net in mine.shorted)
    frozen = Connections(before, before_ports, cells)
    differ.extend("port %s lost its driver" % port for port, net in frozen.ports.items()
                  if net in frozen.driver and mine.ports.get(port) not in mine.driver)
    removed = [name for name in before if name not in kept and before[name][0] in cells]
    print("cells added: %d (%d registers)" % (len(added), sum(1 for name in added if cells[after[name][0]][2])))
    print("pins moved: %d, disconnected: %d" % (len(moved), len(disconnected)))
    print("cells gone in the update: %d, %d of them replaced as drivers, the rest left to the layout's sweep" %
          (len(removed), len(replaced)))
    print("clock pins of kept registers left as they are: %d" % len(clocks_left))
    print("inputs compared with the new netlist: %d, different: %d" % (compared, len(differ)))
    for item in differ[:40]:
        print("differs: %s" % item)
    if differ:
        raise SystemExit("the patch does not give the new netlist's function")


if __name__ == "__main__":
    main()
