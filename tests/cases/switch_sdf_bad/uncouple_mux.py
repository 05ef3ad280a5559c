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


# Older mux: the AND input of the other side's enable
def coupled_pins(stage, other):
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
    print(f'{stage}: {gate} ({cell}) pin {coupled[0]} tied to 1 in place of {other}')
    return [(gate, coupled[0], '1')]


# Nets that carry busy's QN, with their idle values
def never_busy(busy):
    values = {instances[register(busy)][1]['QN']: 1}
    pending = list(values)
    while pending:
        net = pending.pop()
        for cell, pins, *_ in instances.values():
            if pins.get('A') != net or 'Y' not in pins or len(pins) != 2:
                continue
            if re.match(r'(BUF|HB)', cell):
                values[pins['Y']] = values[net]
            elif cell.startswith('INV'):
                values[pins['Y']] = 1 - values[net]
            else:
                continue
            pending.append(pins['Y'])
    return values


# Gates from the mux's registers or leaves to D
def next_state_cone(name, leaves):
    gates = []
    pending = [instances[name][1]['D']]
    while pending:
        net = pending.pop()
        if net in leaves or re.fullmatch(r"1'b[01]", net):
            continue
        gate = drivers.get(net)
        if gate is None:
            sys.exit(f'uncouple_mux: the next state of {name} reads undriven net {net}')
        cell, pins = instances[gate][:2]
        if 'CLK' in pins:
            if not gate.startswith(mux):
                sys.exit(f'uncouple_mux: the next state of {name} reads {gate} outside the mux')
            continue
        if gate not in gates:
            gates.append(gate)
            pending += [net for pin, net in pins.items() if pin != 'Y']
    return gates


# Hand-over mux: inputs that read the other busy
def handover_pins(side, other):
    leaves = never_busy(f'busy{other}_q')
    found = []
    for stage in (f'enable{side}_sync_q', f'enable{side}_q', f'busy{side}_q'):
        name = register(stage)
        reads = [(gate, pin, str(leaves[net])) for gate in next_state_cone(name, leaves)
                 for pin, net in instances[gate][1].items() if pin != 'Y' and net in leaves]
        if not reads:
            sys.exit(f'uncouple_mux: the next state of {stage} does not read busy{other}_q')
        for gate, pin, value in reads:
            if (gate, pin, value) not in found:
                found.append((gate, pin, value))
                print(f'{stage}: {gate} ({instances[gate][0]}) pin {pin} tied to {value} in place of busy{other}_q')
    return found


# The older mux ANDs each first stage with the other side's inverted enable
# (QN). That input is tied to 1, so both sides may be on at once.
#
# The hand-over mux holds each side's enable and busy registers off while the
# other side's busy register is set. Input 0's side (pix_120, the faster
# clock) has every such input tied to its idle value, so its enable rises
# while input 1 still passes. Freeing both sides also gives runts, but one of
# them ends a period of exactly the 120 Hz period, which the bench counts as
# steady, so switch_phases then passes.
edits = []
if any(name.startswith(mux + 'busy0_q$') for name in instances):
    edits += handover_pins(0, 1)
else:
    edits += coupled_pins('enable0_sync_q', 'enable1_q') + coupled_pins('enable1_sync_q', 'enable0_q')

# Edits from the end of the file, so that earlier offsets hold
ties = {}
for gate, pin, value in edits:
    ties.setdefault(gate, []).append((pin, value))
for gate in sorted(ties, key=lambda gate: instances[gate][2], reverse=True):
    start, end = instances[gate][2:4]
    body = text[start:end]
    for pin, value in ties[gate]:
        body = re.sub(r'\.' + pin + r'\([^()]*\)', f".{pin}(1'b{value})", body)
    text = text[:start] + body + text[end:]

with open(output_path, 'w') as output:
    output.write(text)
