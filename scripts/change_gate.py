#!/usr/bin/env python3
import re
import sys

source, target, port, new_master = sys.argv[1:]
with open(source) as file:
    text = file.read()

# the cell that drives the port, an output buffer in a placed netlist
pattern = rf'^\s*([A-Za-z]\w*)\s+(\S+)\s*\([^;]*\.Y\({re.escape(port)}\)[^;]*;'
match = re.search(pattern, text, flags=re.M)
if not match:
    sys.exit(f'{source}: no cell drives {port} from its Y pin')
print(f'changed {match.group(2)} from {match.group(1)} to {new_master}, driving {port}')

with open(target, 'w') as file:
    file.write(text[:match.start(1)] + new_master + text[match.end(1):])
