#!/usr/bin/env python3
import re
import sys

source, target, *ports = sys.argv[1:]
with open(source) as file:
    text = file.read()

header_end = text.index(';', text.index('module '))
header = text[:header_end]
body = text[header_end:]

open_paren = header.index('(')
names = [name.strip() for name in header[open_paren + 1:header.rindex(')')].split(',')]
kept = [name for name in names if name not in ports]
if len(kept) + len(ports) != len(names):
    sys.exit(f'{source}: not every port of {ports} is in the module header')
header = header[:open_paren + 1] + ',\n    '.join(kept) + ')'

for port in ports:
    pattern = rf'^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;'
    body, count = re.subn(pattern, rf'\1wire\2 {port};', body, count=1, flags=re.M)
    if count != 1:
        sys.exit(f'{source}: no output declaration of {port}')

with open(target, 'w') as file:
    file.write(header + body)
