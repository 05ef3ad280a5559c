# deliberate test bug
# ----------------------------------------------------------------------------
# skip_stage.py  Netlist copy whose chain skips its first stage
# ----------------------------------------------------------------------------
# Usage: python3 skip_stage.py NETLIST SCAN_CHAINS OUTPUT [CHAIN]

import re
import sys

netlist_path, chains_path, output_path = sys.argv[1:4]
chain = int(sys.argv[4]) if len(sys.argv) > 4 else 15

text = open(netlist_path).read()

# Instances and their pin connections
instance_pattern = re.compile(r'^ (\S+) (\\\S+ |\S+)\s*\((.*?)\);', re.M | re.S)
pin_pattern = re.compile(r'\.(\w+)\(([^()]*)\)')
instances = {}
loads = {}
for match in instance_pattern.finditer(text):
    cell, name, body = match.groups()
    pins = {pin: net.strip() for pin, net in pin_pattern.findall(body)}
    instances[name.strip().lstrip('\\')] = (cell, pins, match.start(3), match.end(3))
    for pin, net in pins.items():
        loads.setdefault(net, []).append((name.strip().lstrip('\\'), pin))

# First stage of the chain, as the chain table names it
first = None
for line in open(chains_path):
    fields = line.split()
    if len(fields) == 5 and int(fields[0]) == chain:
        first = fields[3].replace('\\', '')
if first is None or first not in instances:
    sys.exit(f'skip_stage: chain {chain} or its first stage not found')
first_pins = instances[first][1]

# The stage that it feeds, through any buffers and inverters
nets = [first_pins['QN']]
second = None
while nets and second is None:
    net = nets.pop()
    for name, pin in loads.get(net, []):
        cell, pins = instances[name][:2]
        if pin == 'SI' and cell.startswith('SDF'):
            second = name
            break
        if pin == 'A' and re.match(r'(BUF|INV|HB)', cell):
            nets.append(pins['Y'])
if second is None:
    sys.exit(f'skip_stage: no stage follows {first}')

# The second stage takes the first stage's scan input
cell, pins, start, end = instances[second]
body = re.sub(r'\.SI\([^()]*\)', '.SI(' + first_pins['SI'] + ')', text[start:end])
with open(output_path, 'w') as output:
    output.write(text[:start] + body + text[end:])
print(f'chain {chain}: {second} now takes {first_pins["SI"]}, so {first} is skipped')
