# ----------------------------------------------------------------------------
# uncouple_mux.py  Netlist copy whose pixel mux has uncoupled enables
# ----------------------------------------------------------------------------
# Usage: python3 uncouple_mux.py NETLIST OUTPUT

import re
import sys

netlist_path, output_path = sys.argv[1:3]
mux = 'u_clocks.u_pix_gfmux.'

text = open(netlist_path).read()

# Instances and their pin connections
instance_pattern = re.compile(r'^ (\S+) (\\\S+ |\S+)\s*\((.*?)\);', re.M | re.S)
pin_pattern = re.compile(r'\.(\w+)\(([^()]*)\)')
instances = {}
drivers = {}
for match in instance_pattern.finditer(text):
    cell, name, body = match.groups()
    name = name.strip().lstrip('\\')
    pins = {pin: net.strip() for pin, net in pin_pattern.findall(body)}
    instances[name] = (cell, pins, match.start(3), match.end(3))
    for pin in ('Y', 'QN'):
        if pin in pins:
            drivers[pins[pin]] = name


def register(prefix):
    found = [name for name in instances if name.startswith(mux + prefix + '$')]
    if len(found) != 1:
        sys.exit(f'uncouple_mux: no single register {mux}{prefix}')
    return found[0]


# Each first stage loads the AND of its select and the other side's inverted
# enable (QN). That input is tied to 1, so both sides may be on at once.
edits = []
for stage, other in (('enable0_sync_q', 'enable1_q'), ('enable1_sync_q', 'enable0_q')):
    gate = drivers.get(instances[register(stage)][1]['D'])
    while gate is not None and re.match(r'(BUF|HB)', instances[gate][0]):
        gate = drivers.get(instances[gate][1]['A'])
    other_net = instances[register(other)][1]['QN']
    if gate is None:
        sys.exit(f'uncouple_mux: no gate drives {stage}')
    cell, pins = instances[gate][:2]
    coupled = [pin for pin, net in pins.items() if net == other_net]
    if len(coupled) != 1 or not (cell.startswith('AND') or (cell.startswith('OA') and coupled[0].startswith('B'))):
        sys.exit(f'uncouple_mux: {gate} ({cell}) does not AND {other} into {stage}')
    edits.append((gate, coupled[0]))
    print(f'{stage}: {gate} ({cell}) pin {coupled[0]} tied to 1 in place of {other}')

# Edits from the end of the file, so that earlier offsets hold
for gate, pin in sorted(edits, key=lambda edit: instances[edit[0]][2], reverse=True):
    start, end = instances[gate][2:4]
    body = re.sub(r'\.' + pin + r'\([^()]*\)', '.' + pin + "(1'b1)", text[start:end])
    text = text[:start] + body + text[end:]

with open(output_path, 'w') as output:
    output.write(text)
