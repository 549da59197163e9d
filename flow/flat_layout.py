"""Write one DEF of the top with every lane's cells and routing in place, for a flat extraction."""

import re
import sys

top_file, lane_file, out_file = sys.argv[1:4]
with open(top_file) as file:
    top = file.read()
with open(lane_file) as file:
    lane = file.read()


def section(text, name):
    """The start of a section's body and the start of its END line."""
    head = re.search(r"^%s \d+ ;\n" % name, text, re.M)
    if head is None:
        sys.exit(f"no {name} section")
    return head.start(), head.end(), text.index("\nEND %s" % name, head.end())


def entries(body):
    """Entries of a section body, each without its closing semicolon."""
    parts = re.split(r";\n(?=\s+- )", body.strip("\n"))
    return [entry.rstrip().rstrip(";").rstrip() for entry in parts if entry.strip()]


# Lane placements. Only unrotated lanes are handled, so a lane's coordinates move by its origin alone.
placements = {}
for match in re.finditer(r"^\s+- (\S+) pic_lane \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;", top, re.M):
    if match.group(4) != "N":
        sys.exit(f"{match.group(1)} is placed {match.group(4)}; only unrotated lanes are handled")
    placements[match.group(1)] = (int(match.group(2)), int(match.group(3)))
if not placements:
    sys.exit("no lane in the top's DEF")

# The lane's own vias, renamed apart from the top's
_, body, end = section(lane, "VIAS")
lane_vias = [line for line in lane[body:end].split("\n") if line.strip()]
via_names = {name: "lane_" + name for name in (re.match(r"\s+- (\S+)", line).group(1) for line in lane_vias)}
lane_vias = [re.sub(r"- (\S+)", lambda match: "- " + via_names[match.group(1)], line, count=1) for line in lane_vias]
via_pattern = re.compile(r"\b(%s)\b" % "|".join(re.escape(name) for name in via_names)) if via_names else None

_, body, end = section(lane, "COMPONENTS")
lane_components = entries(lane[body:end])
_, body, end = section(lane, "NETS")
lane_nets = entries(lane[body:end])

point = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)( -?\d+)? \)")


def moved(text, dx, dy):
    """Routing with its points moved; a RECT holds offsets from its point, which stay."""
    lines = []
    for line in text.split("\n"):
        line, rect, offsets = line.partition("RECT")

        def shift(match):
            x, y, extension = match.group(1), match.group(2), match.group(3) or ""
            x = x if x == "*" else str(int(x) + dx)
            y = y if y == "*" else str(int(y) + dy)
            return f"( {x} {y}{extension} )"

        line = point.sub(shift, line)
        if via_pattern:
            line = via_pattern.sub(lambda match: via_names[match.group(1)], line)
        lines.append(line + rect + offsets)
    return "\n".join(lines)


# Every lane's cells, named after their lane, and its nets. A port net joins the top's net on that lane pin, with its
# cells' pins and routing, so that the two levels' wires at the pin are one conductor.
_, body, end = section(top, "NETS")
top_nets = entries(top[body:end])
on_lane_pin = {}
for index, net in enumerate(top_nets):
    for match in re.finditer(r"\( (\S+) (\S+) \)", net.split("+ ")[0]):
        if match.group(1) in placements:
            on_lane_pin[(match.group(1), match.group(2))] = index

components = []
nets = []
for name, (dx, dy) in sorted(placements.items()):
    prefix = name + "_"
    for component in lane_components:
        component = re.sub(r"^\s*- (\S+)", lambda match: "    - " + prefix + match.group(1), component)
        components.append(moved(component, dx, dy) + " ;")
    for net in lane_nets:
        split = net.find("+ ")
        head, options = net[:split], net[split:]
        port = re.search(r"\( PIN (\S+) \)", head)
        pins = re.findall(r"\( (\S+) (\S+) \)", head)
        connections = [f"( {prefix}{cell} {pin} )" for cell, pin in pins if cell != "PIN"]
        kept, _, routing = options.partition("+ ROUTED")
        if port is not None and port.group(1) in ("VPWR", "VGND"):
            continue
        if port is not None and (name, port.group(1)) in on_lane_pin:
            index = on_lane_pin[(name, port.group(1))]
            target = top_nets[index]
            split = target.find(" + ") if " + " in target.split("\n")[0] else len(target.split("\n")[0])
            target = target[:split] + " " + " ".join(connections) + target[split:]
            if routing:
                target += ("\n      NEW" if "+ ROUTED" in target else "\n      + ROUTED") + moved(routing, dx, dy)
            top_nets[index] = target
            continue
        net_name = re.match(r"\s*- (\S+)", head).group(1)
        routed = "\n      + ROUTED" + moved(routing, dx, dy) if routing else ""
        nets.append(f"    - {prefix}{net_name} " + " ".join(connections) + " " + kept.strip() + routed + " ;")

# Every lane's supply straps and rails join the top's supply nets of the same name
_, body, end = section(lane, "SPECIALNETS")
lane_supplies = {re.match(r"\s*- (\S+)", net).group(1): net.partition("+ ROUTED")[2] for net in entries(lane[body:end])}
start, body, end = section(top, "SPECIALNETS")
supplies = entries(top[body:end])
for index, net in enumerate(supplies):
    routing = lane_supplies.get(re.match(r"\s*- (\S+)", net).group(1), "")
    if routing:
        for name, (dx, dy) in sorted(placements.items()):
            net += "\n      NEW" + moved(routing, dx, dy)
        supplies[index] = net
top = top[:body] + "\n".join(net + " ;" for net in supplies) + top[end:]

# The top's DEF with the lanes' vias, cells and nets added
start, body, end = section(top, "VIAS")
vias = [line for line in top[body:end].split("\n") if line.strip()] + lane_vias
top = top[:start] + f"VIAS {len(vias)} ;\n" + "\n".join(vias) + top[end:]

start, body, end = section(top, "COMPONENTS")
count = len(entries(top[body:end])) + len(components)
top = top[:start] + f"COMPONENTS {count} ;\n" + top[body:end] + "\n" + "\n".join(components) + top[end:]

start, body, end = section(top, "NETS")
nets = [net + " ;" for net in top_nets] + nets
top = top[:start] + f"NETS {len(nets)} ;\n" + "\n".join(nets) + top[end:]

with open(out_file, "w") as file:
    file.write(top)
