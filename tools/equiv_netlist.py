# Netlist copy for the equivalence check

import re
import sys

source, target = sys.argv[1:3]
removed_ports = sys.argv[3:]

# Fillers, decaps and taps have no Liberty view and no pins
physical = re.compile(r'^\s*(FILLER|DECAP|TAPCELL)\w*\s+\S+\s*\(\s*\)\s*;\s*$')

text = open(source).read()
head, end, body = text.partition(');')
opening = head.index('(') + 1
ports = [name.strip() for name in head[opening:].split(',')]

# Turn each removed output into a wire
for port in removed_ports:
    if port not in ports:
        sys.exit(f'{source}: no port {port}')
    ports.remove(port)
    body, count = re.subn(r'^(\s*)output(\s[^;]*\b' + re.escape(port) + r'\s*;)', r'\1wire\2', body, count=1, flags=re.M)
    if count != 1:
        sys.exit(f'{source}: no output declaration of {port}')
head = head[:opening] + ',\n    '.join(ports)

# Drop the physical cells
kept = []
dropped = 0
for line in body.splitlines(keepends=True):
    if physical.match(line):
        dropped += 1
    else:
        kept.append(line)

with open(target, 'w') as output:
    output.write(head + end + ''.join(kept))
print(f'dropped {dropped} fillers, decaps and taps, removed {" ".join(removed_ports) or "no ports"}')
