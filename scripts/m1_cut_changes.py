#!/usr/bin/env python3
# Nets whose V1 cuts (VIA12, whose lower layer is M1) differ between two routed DEF files, one name a
# line. These are the nets that a metal-only change must name under [frozen] except.
import re
import sys


def cuts(path):
    nets = {}
    name = None
    in_nets = False
    with open(path) as stream:
        for line in stream:
            if not in_nets:
                in_nets = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
                nets[name] = set()
            if name is not None and "VIA12" in text:
                match = re.search(r"\( (\S+) (\S+) \) VIA12", text)
                if match:
                    nets[name].add(match.groups())
            if text.endswith(";"):
                name = None
    if not in_nets:
        raise SystemExit(f"{path}: no NETS section")
    return nets


before = cuts(sys.argv[1])
after = cuts(sys.argv[2])
for net in sorted(set(before) | set(after)):
    if before.get(net, set()) != after.get(net, set()):
        print(net)
