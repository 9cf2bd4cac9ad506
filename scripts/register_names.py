#!/usr/bin/env python3
"""Renames each register of NETLIST whose name before '$' is a register of REFERENCE under another flop-kind
suffix to REFERENCE's name, in place, and prints each renaming."""
import re
import sys

netlist, reference = sys.argv[1:]
instance = re.compile(r"^(\s*\w+\s+)(\\?[^\s(]+?\$_[A-Z0-9_]+_)(\s+\()", re.M)

names = {}
with open(reference) as handle:
    for match in instance.finditer(handle.read()):
        name = match.group(2)
        names.setdefault(name.split("$")[0], set()).add(name)

with open(netlist) as handle:
    text = handle.read()

renamed = 0


def rename(match):
    global renamed
    name = match.group(2)
    choices = names.get(name.split("$")[0], set())
    if name in choices or len(choices) != 1:
        return match.group(0)
    (new,) = choices
    renamed += 1
    print(f"equivalence: {name.lstrip(chr(92))} checked as {new.lstrip(chr(92))}")
    return match.group(1) + new + match.group(3)


text = instance.sub(rename, text)
with open(netlist, "w") as handle:
    handle.write(text)
print(f"equivalence: {renamed} registers take the flop kind of the changed RTL's synthesis")
