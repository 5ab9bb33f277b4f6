#!/usr/bin/env python3
"""Functional ECO: the changed registers' fan-in cones, from the patched RTL's synthesis into
the routed netlist, written as OpenROAD database edits.

Every net of three netlists (the base's synthesis, the patched synthesis and the routed
netlist) gets a signature: its value under the same random patterns at the registers,
macros and ports. A register whose next state or reset differs between the two syntheses
has changed. Its new cone is copied gate by gate from the patched synthesis, and every net
of it whose signature the routed netlist already carries is taken from there instead of
being built again. The old cones' gates that are left without loads are removed. The
equivalence proofs of the result decide; the signatures only choose what to copy.
"""

import argparse
import hashlib
import random
import re
import sys
from collections import defaultdict

PATTERNS = 1 << 16


# Liberty: each cell's pins, directions and functions

def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)\s*{', text):
            name = match.group(1)
            body = group_body(text, match.end() - 1)
            cell = {'pins': {}, 'sequential': False, 'clock_gate': False}
            if re.search(r'\b(ff|latch|statetable)\s*\(', body):
                cell['sequential'] = True
            if 'clock_gating_integrated_cell' in body:
                cell['clock_gate'] = True
            for pin in re.finditer(r'\bpin\s*\(\s*"?([\w]+)"?\s*\)\s*{', body):
                pin_body = group_body(body, pin.end() - 1)
                direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?', pin_body)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                cell['pins'][pin.group(1)] = {
                    'direction': direction.group(1) if direction else 'input',
                    'function': function.group(1) if function else None,
                }
            cells.setdefault(name, cell)
    return cells


def read_lef_macros(paths, cells):
    # macros are leaves: only their pins' directions are needed
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == 'MACRO':
                macro = {'pins': {}, 'sequential': False, 'clock_gate': False, 'macro': True}
                cells.setdefault(fields[1], macro)
            elif fields[0] == 'PIN' and macro is not None:
                pin = fields[1]
                macro['pins'][pin] = {'direction': 'input', 'function': None}
            elif fields[0] == 'DIRECTION' and pin is not None:
                macro['pins'][pin]['direction'] = fields[1].lower()
            elif fields[0] == 'END' and len(fields) > 1 and fields[1] == pin:
                pin = None


def group_body(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == '{':
            depth += 1
        elif text[index] == '}':
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise ValueError('unbalanced Liberty group')


def compile_function(expression):
    # Liberty's ! * + ^ and juxtaposition, as a Python expression over bit vectors
    tokens = re.findall(r'[A-Za-z_]\w*|[!*+^()\']|\S', expression)
    output = []
    previous = None
    for token in tokens:
        operand_start = re.match(r'[A-Za-z_(!01]', token)
        if previous is not None and operand_start and (re.match(r'\w', previous) or previous in ')\''):
            output.append('&')
        if token == '!':
            output.append('~')
        elif token == '*':
            output.append('&')
        elif token == '+':
            output.append('|')
        elif token == '0':
            output.append('0')
        elif token == '1':
            output.append('MASK')
        elif re.match(r'[A-Za-z_]', token):
            output.append(f'v["{token}"]')
        else:
            output.append(token)
        previous = token
    return compile(' '.join(output), expression, 'eval')


# Verilog: flat structural netlists as the flows write them

TOKEN = re.compile(r"\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ]+|\d+|\S")


def canonical(token):
    return token[1:].strip() if token.startswith('\\') else token


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r'//[^\n]*', '', text)
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    netlist = {'insts': {}, 'ports': {}, 'assigns': [], 'escaped': set()}
    for statement in re.split(r';', text):
        tokens = [t for t in TOKEN.findall(statement)]
        if not tokens:
            continue
        for token in tokens:
            if token.startswith('\\'):
                netlist['escaped'].add(canonical(token))
        head = tokens[0]
        if head in ('module', 'endmodule', 'wire', 'reg', 'supply0', 'supply1'):
            if head == 'endmodule' and len(tokens) > 1:
                tokens = tokens[1:]
                head = tokens[0]
            else:
                continue
        if head in ('input', 'output', 'inout'):
            width = None
            names = []
            index = 1
            if tokens[index] == '[':
                high, low = int(tokens[index + 1]), int(tokens[index + 3])
                width = (high, low)
                index += 5
            for token in tokens[index:]:
                if token != ',':
                    names.append(canonical(token))
            for name in names:
                if width:
                    step = -1 if width[0] >= width[1] else 1
                    for bit in range(width[0], width[1] + step, step):
                        netlist['ports'][f'{name}[{bit}]'] = head
                else:
                    netlist['ports'][name] = head
            continue
        if head == 'assign':
            netlist['assigns'].append((canonical(tokens[1]), canonical(tokens[3])))
            continue
        if len(tokens) >= 3 and tokens[2] == '(':
            cell, name = tokens[0], canonical(tokens[1])
            pins = {}
            index = 3
            while index < len(tokens):
                if tokens[index] != '.':
                    index += 1
                    continue
                pin = tokens[index + 1]
                index += 3
                if tokens[index] == '{':
                    bits = []
                    index += 1
                    while tokens[index] != '}':
                        if tokens[index] != ',':
                            bits.append(canonical(tokens[index]))
                        index += 1
                    index += 2
                    for position, net in enumerate(bits):
                        pins[f'{pin}[{len(bits) - 1 - position}]'] = net
                    continue
                if tokens[index] == ')':
                    pins[pin] = None
                    index += 1
                    continue
                if tokens[index + 1] != ')':
                    raise SystemExit(f'cone: {path}: cannot read the connection of {name}/{pin}')
                pins[pin] = canonical(tokens[index])
                index += 2
            netlist['insts'][name] = {'cell': cell, 'pins': pins}
    return netlist


# Signatures

def leaf_value(key, salt):
    seed = int.from_bytes(hashlib.sha256(f'{salt}:{key}'.encode()).digest()[:8], 'little')
    generator = random.Random(seed)
    half = PATTERNS // 2
    uniform = generator.getrandbits(half)
    sparse = generator.getrandbits(half) & generator.getrandbits(half) & generator.getrandbits(half)
    # half the patterns uniform, half with ones one time in eight, so that address decodes fire
    return uniform | (sparse << half)


class Graph:
    """Drivers, loads and signatures of one netlist."""

    def __init__(self, netlist, cells, salt, constant_nets=()):
        self.netlist = netlist
        self.cells = cells
        self.salt = salt
        self.driver = {}
        self.loads = defaultdict(list)
        self.alias = {}
        for left, right in netlist['assigns']:
            self.alias[left] = right
        for name, inst in netlist['insts'].items():
            cell = cells.get(inst['cell'])
            for pin, net in inst['pins'].items():
                if net is None:
                    continue
                net = self.resolve(net)
                if cell is None or pin not in cell['pins']:
                    raise SystemExit(f'cone: no direction for {inst["cell"]}/{pin}')
                direction = cell['pins'][pin]['direction']
                if direction == 'output':
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.signature = {}
        self.mask = (1 << PATTERNS) - 1

    def resolve(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def kind(self, inst_name):
        inst = self.netlist['insts'][inst_name]
        cell = self.cells[inst['cell']]
        if cell.get('macro'):
            return 'macro'
        if cell['clock_gate']:
            return 'clock_gate'
        if cell['sequential']:
            return 'register'
        return 'logic'

    def value(self, net):
        net = self.resolve(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signature:
                stack.pop()
                continue
            if current in ("1'b0", "1'b1"):
                self.signature[current] = 0 if current.endswith('0') else self.mask
                stack.pop()
                continue
            if current not in self.driver:
                # a port, or a net that nothing drives (read as 0 by the proofs)
                if current in self.netlist['ports']:
                    self.signature[current] = leaf_value(f'port:{current}', self.salt)
                else:
                    self.signature[current] = 0
                stack.pop()
                continue
            inst_name, pin = self.driver[current]
            kind = self.kind(inst_name)
            if kind != 'logic':
                self.signature[current] = leaf_value(f'{kind}:{inst_name}:{pin}', self.salt)
                stack.pop()
                continue
            inst = self.netlist['insts'][inst_name]
            cell = self.cells[inst['cell']]
            inputs = {p: n for p, n in inst['pins'].items()
                      if p in cell['pins'] and cell['pins'][p]['direction'] == 'input'}
            pending = [self.resolve(n) for n in inputs.values()
                       if n is not None and self.resolve(n) not in self.signature]
            if pending:
                stack.extend(pending)
                continue
            values = {p: (self.signature[self.resolve(n)] if n is not None else 0) for p, n in inputs.items()}
            function = cell['pins'][pin]['function']
            if function is None:
                raise SystemExit(f'cone: no function for {inst["cell"]}/{pin}')
            code = cell.setdefault('compiled', {}).get(pin)
            if code is None:
                code = cell['compiled'][pin] = compile_function(function)
            self.signature[current] = eval(code, {'MASK': self.mask}, {'v': values}) & self.mask
            stack.pop()
        return self.signature[net]


def odb_name(name, escaped):
    # the database keeps a Verilog escaped name's bus brackets escaped
    if name in escaped:
        return name.replace('[', '\\[').replace(']', '\\]')
    return name


def tcl_word(text):
    return '{' + text + '}'


def read_def_locations(path):
    locations = {}
    in_components = False
    pattern = re.compile(r'^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)')
    with open(path) as handle:
        for line in handle:
            if line.startswith('COMPONENTS'):
                in_components = True
                continue
            if line.startswith('END COMPONENTS'):
                break
            if in_components:
                match = pattern.match(line)
                if match:
                    name = match.group(1).replace('\\', '')
                    locations[name] = (int(match.group(3)), int(match.group(4)))
    return locations


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--lef', action='append', default=[], help="macros' LEF, for their pins' directions")
    parser.add_argument('--base', required=True, help="the base's synthesized netlist")
    parser.add_argument('--patched', required=True, help="the patched RTL's synthesized netlist")
    parser.add_argument('--layout', required=True, help='the routed netlist to change')
    parser.add_argument('--def', dest='def_file', required=True, help='the routed layout, for places')
    parser.add_argument('--sibling', action='append', default=[],
                        help='NEW=OLD: a new register takes clock and scan enable from OLD, '
                             'and follows it on its scan chain')
    parser.add_argument('--scan-twin', action='append', default=[], help='CELL=SCANCELL')
    parser.add_argument('--chains', required=True, help="the base's scan chain list")
    parser.add_argument('--prefix', default='eco')
    parser.add_argument('--max-fanout', type=int, default=8)
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--record', required=True)
    parser.add_argument('--chains-out', required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    read_lef_macros(args.lef, cells)
    base = Graph(read_netlist(args.base), cells, 'rfc')
    patched = Graph(read_netlist(args.patched), cells, 'rfc')
    layout = Graph(read_netlist(args.layout), cells, 'rfc')
    locations = read_def_locations(args.def_file)

    # Registers whose next state or reset changed, and new and removed ones
    def registers(graph):
        return {name for name in graph.netlist['insts'] if graph.kind(name) == 'register'}

    base_registers = registers(base)
    patched_registers = registers(patched)
    layout_registers = registers(layout)
    added = sorted(patched_registers - base_registers)
    removed = sorted(base_registers - patched_registers)
    changed = []
    for name in sorted(patched_registers & base_registers):
        new_pins = patched.netlist['insts'][name]['pins']
        old_pins = base.netlist['insts'][name]['pins']
        for pin in sorted(new_pins):
            if pin in ('CLK', 'Q') or new_pins[pin] is None:
                continue
            if old_pins.get(pin) is None or patched.value(new_pins[pin]) != base.value(old_pins[pin]):
                changed.append((name, pin))
    if removed:
        raise SystemExit(f'cone: registers removed by the patch are not handled: {removed}')
    for name, _ in changed:
        if name not in layout_registers:
            raise SystemExit(f'cone: changed register {name} is not in the routed netlist')

    siblings = dict(item.split('=', 1) for item in args.sibling)
    twins = dict(item.split('=', 1) for item in args.scan_twin)
    for name in added:
        if name not in siblings:
            raise SystemExit(f'cone: new register {name} needs --sibling')

    # Routed nets by signature, constants and clocks left out
    by_signature = defaultdict(list)
    for net, (inst_name, pin) in layout.driver.items():
        kind = layout.kind(inst_name)
        if kind in ('clock_gate',):
            continue
        cell = layout.netlist['insts'][inst_name]['cell']
        if cell.startswith(('sg13g2_tie',)) or 'clkbuf' in inst_name or net.startswith('clknet'):
            continue
        signature = layout.value(net)
        if signature in (0, layout.mask):
            continue
        by_signature[signature].append(net)
    for port, direction in layout.netlist['ports'].items():
        if direction == 'input':
            by_signature[layout.value(port)].append(port)

    # A reused net takes one more load, so nets at the fanout limit are passed over.
    def fanout(net):
        return len([load for load in layout.loads.get(net, [])
                    if not layout.netlist['insts'][load[0]]['cell'].startswith('sg13g2_antenna')])
    for signature in list(by_signature):
        by_signature[signature] = [net for net in by_signature[signature] if fanout(net) < args.max_fanout]

    def place_of(net):
        if net in layout.driver:
            return locations.get(layout.driver[net][0])
        return None

    commands = []
    record = []
    new_cells = []
    reused = []
    counter = [0]
    resolved = {}
    new_register_q = {}

    def distance(a, b):
        if a is None or b is None:
            return float('inf')
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    def build(net, anchor):
        """The routed design's net for a net of the patched synthesis: reused, or built."""
        net = patched.resolve(net)
        if net in resolved:
            return resolved[net]
        driver = patched.driver.get(net)
        if driver and driver[0] in new_register_q:
            resolved[net] = ('new', new_register_q[driver[0]])
            return resolved[net]
        if driver and patched.kind(driver[0]) in ('register', 'macro'):
            inst_name, pin = driver
            if inst_name not in layout.netlist['insts']:
                raise SystemExit(f'cone: {inst_name} is not in the routed netlist')
            resolved[net] = ('pin', inst_name, pin)
            return resolved[net]
        if driver is None:
            if net in layout.netlist['ports']:
                resolved[net] = ('port', net)
                return resolved[net]
            raise SystemExit(f'cone: {net} has no driver in the patched netlist')
        signature = patched.value(net)
        candidates = by_signature.get(signature, [])
        if candidates:
            best = min(candidates, key=lambda n: (distance(place_of(n), anchor), n))
            if best in layout.netlist['ports']:
                resolved[net] = ('port', best)
            else:
                inst_name, pin = layout.driver[best]
                resolved[net] = ('pin', inst_name, pin)
            reused.append((net, best))
            return resolved[net]
        inst_name, out_pin = driver
        inst = patched.netlist['insts'][inst_name]
        counter[0] += 1
        name = f'{args.prefix}_{counter[0]}'
        net_name = f'{args.prefix}_net_{counter[0]}'
        resolved[net] = ('new', net_name)
        cell = cells[inst['cell']]
        inputs = []
        for pin, source in sorted(inst['pins'].items()):
            if source is None or cell['pins'].get(pin, {}).get('direction') != 'input':
                continue
            inputs.append((pin, build(source, anchor)))
        new_cells.append((name, inst['cell'], out_pin, net_name, inputs, inst_name))
        return resolved[net]

    # New registers first, so that cones that read them find their outputs
    for name in added:
        counter[0] += 1
        new_register_q[name] = f'{args.prefix}_net_{counter[0]}'

    targets = []
    for name in added:
        sibling = siblings[name]
        anchor = locations.get(sibling)
        pins = patched.netlist['insts'][name]['pins']
        targets.append((name, 'D', build(pins['D'], anchor)))
        if pins.get('RESET_B') is not None:
            targets.append((name, 'RESET_B', build(pins['RESET_B'], anchor)))
    for name, pin in changed:
        anchor = locations.get(name)
        net = patched.netlist['insts'][name]['pins'][pin]
        targets.append((name, pin, build(net, anchor)))

    # Old cones: gates left without loads once the changed pins are moved
    escaped = layout.netlist['escaped'] | patched.netlist['escaped']
    load_count = {net: len([l for l in loads if layout.kind(l[0]) != 'logic'
                            or not layout.netlist['insts'][l[0]]['cell'].startswith('sg13g2_antenna')])
                  for net, loads in layout.loads.items()}
    for net in layout.netlist['ports']:
        if layout.netlist['ports'][net] == 'output':
            load_count[net] = load_count.get(net, 0) + 1
    for left, right in layout.netlist['assigns']:
        load_count[layout.resolve(right)] = load_count.get(layout.resolve(right), 0) + 1
    reused_nets = {best for _, best in reused}
    dead = []
    work = []
    for name, pin, _ in targets:
        if name in layout.netlist['insts']:
            old = layout.netlist['insts'][name]['pins'].get(pin)
            if old is not None:
                old = layout.resolve(old)
                load_count[old] -= 1
                work.append(old)
    dead_set = set()
    while work:
        net = work.pop()
        if load_count.get(net, 0) > 0 or net in reused_nets or net not in layout.driver:
            continue
        inst_name, _ = layout.driver[net]
        if inst_name in dead_set or layout.kind(inst_name) != 'logic':
            continue
        cell = layout.cells[layout.netlist['insts'][inst_name]['cell']]
        outputs = [n for p, n in layout.netlist['insts'][inst_name]['pins'].items()
                   if n is not None and cell['pins'].get(p, {}).get('direction') == 'output']
        if any(load_count.get(layout.resolve(n), 0) > 0 for n in outputs):
            continue
        dead_set.add(inst_name)
        dead.append(inst_name)
        for pin, source in layout.netlist['insts'][inst_name]['pins'].items():
            if source is None or cell['pins'].get(pin, {}).get('direction') != 'input':
                continue
            source = layout.resolve(source)
            load_count[source] -= 1
            work.append(source)
    antennas = []
    for inst_name in dead:
        for pin, net in layout.netlist['insts'][inst_name]['pins'].items():
            if net is None:
                continue
            for load, load_pin in layout.loads.get(layout.resolve(net), []):
                if layout.netlist['insts'][load]['cell'].startswith('sg13g2_antenna') and load not in antennas:
                    antennas.append(load)

    # Database edits
    def net_expr(handle):
        if handle[0] == 'new':
            return f'[eco_net {tcl_word(handle[1])}]'
        if handle[0] == 'port':
            return f'[eco_port_net {tcl_word(odb_name(handle[1], escaped))}]'
        return f'[eco_pin_net {tcl_word(odb_name(handle[1], escaped))} {handle[2]}]'

    commands.append('# generated by flow/eco/cone.py: the patch\'s cones as database edits')
    commands.append('set eco_cells {}')
    chains = open(args.chains).read().splitlines()
    chains_out = list(chains)
    for name in added:
        sibling = siblings[name]
        master = twins.get(patched.netlist['insts'][name]['cell'], patched.netlist['insts'][name]['cell'])
        db_name = odb_name(name, escaped)
        sibling_db = odb_name(sibling, escaped)
        commands.append(f'eco_register {tcl_word(db_name)} {master} {tcl_word(sibling_db)} '
                        f'{tcl_word(new_register_q[name])}')
        record.append(f'register added {name} ({master}), clock leaf and scan enable of {sibling}')
        # next in the sibling's chain
        sibling_line = None
        for index, line in enumerate(chains_out):
            if line.strip().replace('\\', '') == sibling:
                sibling_line = index
        if sibling_line is None:
            raise SystemExit(f'cone: {sibling} is on no scan chain')
        indent = re.match(r'\s*', chains_out[sibling_line]).group(0)
        chains_out.insert(sibling_line + 1, indent + db_name)
        following = None
        if sibling_line + 2 < len(chains_out) and chains_out[sibling_line + 2].startswith(indent) \
                and not chains_out[sibling_line + 2].startswith('chain'):
            following = chains_out[sibling_line + 2].strip()
        commands.append(f'eco_stitch {tcl_word(db_name)} {tcl_word(sibling_db)} '
                        f'{tcl_word(following) if following else "{}"}')
    header = [i for i, line in enumerate(chains_out) if line.startswith('chain')]
    for position, index in enumerate(header):
        end = header[position + 1] if position + 1 < len(header) else len(chains_out)
        fields = chains_out[index].split()
        fields[-1] = str(end - index - 1)
        chains_out[index] = ' '.join(fields)

    for name, cell, out_pin, net_name, inputs, source in new_cells:
        commands.append(f'eco_cell {name} {cell} {out_pin} {tcl_word(net_name)}')
    for name, cell, out_pin, net_name, inputs, source in new_cells:
        for pin, handle in inputs:
            commands.append(f'eco_connect {name} {pin} {net_expr(handle)}')
        record.append(f'cell added {name} ({cell}), from {source}')
    for name, pin, handle in targets:
        if name in added:
            commands.append(f'eco_connect {tcl_word(odb_name(name, escaped))} {pin} {net_expr(handle)}')
            record.append(f'register {name} pin {pin} connected to the new cone')
        else:
            commands.append(f'eco_move {tcl_word(odb_name(name, escaped))} {pin} {net_expr(handle)}')
            record.append(f'register {name} pin {pin} moved to the new cone')
    for inst_name in dead + antennas:
        commands.append(f'eco_remove {tcl_word(odb_name(inst_name, escaped))}')
        record.append(f'cell removed {inst_name} ({layout.netlist["insts"][inst_name]["cell"]})')
    for net, best in reused:
        record.append(f'net reused {best} for {net}')

    with open(args.tcl, 'w') as handle:
        handle.write('\n'.join(commands) + '\n')
    with open(args.chains_out, 'w') as handle:
        handle.write('\n'.join(chains_out) + '\n')
    summary = [
        f'registers changed {len(changed)}: ' + ', '.join(f'{n}/{p}' for n, p in changed),
        f'registers added {len(added)}: ' + ', '.join(added),
        f'cells added {len(new_cells) + len(added)}',
        f'cells removed {len(dead) + len(antennas)}',
        f'nets reused {len(reused)}',
    ]
    with open(args.record, 'w') as handle:
        handle.write('\n'.join(summary + record) + '\n')
    print('\n'.join(summary))
    return 0


if __name__ == '__main__':
    sys.exit(main())
