#!/usr/bin/env python3
"""Put the wiring of a metal-only change's nets, routed in a session of their own, into the patched DEF.

usage: eco_splice.py PATCHED_DEF ROUTED_DEF OUTPUT_DEF NET_LIST [NET_LIST ...]

Each net of the lists takes its statement from ROUTED_DEF; every other line is PATCHED_DEF's.
"""

import sys


def net_statements(path):
    """Net name -> its statement's lines, from the NETS section."""
    statements = {}
    inside = False
    name = None
    lines = []
    for line in open(path):
        if not inside:
            inside = line.startswith("NETS ")
            continue
        if line.startswith("END NETS"):
            return statements
        if line.lstrip().startswith("- "):
            name = line.split()[1]
            lines = []
        lines.append(line)
        if line.rstrip().endswith(";"):
            statements[name] = lines
    raise SystemExit("%s: no NETS section" % path)


def main():
    if len(sys.argv) < 5:
        raise SystemExit(__doc__.strip().splitlines()[2])
    patched, routed, output = sys.argv[1:4]
    changed = [line.strip() for net_list in sys.argv[4:] for line in open(net_list) if line.strip()]
    routes = net_statements(routed)
    missing = [name for name in changed if name not in routes]
    if missing:
        raise SystemExit("%s lacks %d changed nets, among them %s" % (routed, len(missing), " ".join(missing[:5])))

    replaced = 0
    inside = False
    skipping = False
    with open(output, "w") as out:
        for line in open(patched):
            if not inside:
                inside = line.startswith("NETS ")
                out.write(line)
                continue
            if line.startswith("END NETS"):
                inside = False
                out.write(line)
                continue
            if line.lstrip().startswith("- "):
                name = line.split()[1]
                skipping = name in routes and name in changed
                if skipping:
                    out.writelines(routes[name])
                    replaced += 1
            if not skipping:
                out.write(line)
            elif line.rstrip().endswith(";"):
                skipping = False
    if replaced != len(changed):
        raise SystemExit("%d of %d changed nets found in %s" % (replaced, len(changed), patched))
    print("eco_splice: %d nets routed anew in %s" % (replaced, output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
