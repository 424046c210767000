# Plant one gate fault in a copy of a routed netlist, for the negative equivalence check
#
# The fault turns the buffer that drives an output port into the inverter of the same size, which
# has the same pins. The port is the first output, in sorted order, that a buffer drives. The port
# then holds the complement of its value in every state and every cycle, so the fault is a real
# difference whatever the netlist's order or the design's reachable states, and a proof that works
# must find it.
#
# usage: equiv_fault.py NETLIST COPY
# Prints one line naming the changed instance and its port.

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

header, _, body = text.partition(');')
outputs = set()
for match in re.finditer(r'^\s*output\s+(\[\d+:\d+\]\s*)?([^;]+);', body, re.M):
    width, names = match.group(1), match.group(2)
    for name in (item.strip() for item in names.split(',')):
        if width:
            high, low = (int(x) for x in re.findall(r'\d+', width))
            outputs.update(f'{name}[{bit}]' for bit in range(min(high, low), max(high, low) + 1))
        else:
            outputs.add(name)
if not outputs:
    sys.exit(f'{source}: no output ports')

# Buffers, with the net on their output pin and where the cell's name stands in the text
buffer = re.compile(r'^\s*(BUFx(\d+)f?_ASAP7_75t_(R|L|SL))\s+(\\\S+\s|\S+)\s*\((.*?)\);', re.M | re.S)
output_pin = re.compile(r'\.Y\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)')
cells = set(re.findall(r'^\s*([A-Z][A-Za-z0-9_]*_ASAP7_75t_[A-Z]+)\s', body, re.M))
port_buffers = {}
for match in buffer.finditer(body):
    pin = output_pin.search(match.group(5))
    if pin and pin.group(1).strip() in outputs:
        port_buffers.setdefault(pin.group(1).strip(), match)
if not port_buffers:
    sys.exit(f'{source}: no output port is driven by a buffer')

port = sorted(port_buffers)[0]
match = port_buffers[port]
cell, size, vt, name = match.group(1), match.group(2), match.group(3), match.group(4).strip()
changed = f'INVx{size}_ASAP7_75t_{vt}'
if changed not in cells:
    sys.exit(f'{source}: {changed} is not used in the netlist, so its view may not be read')
at = len(header) + 2 + match.start(1)
if text[at:at + len(cell)] != cell:
    sys.exit(f'{source}: the cell of {name} was not found where it was read')
with open(target, 'w') as output:
    output.write(text[:at] + changed + text[at + len(cell):])
print(f'changed: {cell} {name} to {changed}, the buffer of output port {port}')
