import glob
import gzip
import json
import random
import re
import sys
import zlib

# Changed fan-in cones between two synthesised netlists of the top, for an
# ECO on a database that was not built from the first of them.
#
# Every endpoint (a register's input, a macro's or kept module's input, an
# output port) is simulated in both netlists from the same random values at
# the leaves (ports, register outputs, outputs of macros and kept modules),
# which are matched by name. Yosys numbers its gates anew on every run, so
# an unchanged module can come back restructured: only endpoints whose
# values differ count as changed. Their cones are read from the new
# netlist, down to the leaves, and written as a patch for the database:
# new gates and registers, the endpoints they drive, and the leaves they
# read.
#
# Release 1.1's database was built from release 1.0's synthesis and 1.1's
# patch, so the gate names of the 1.1 resynthesis mean other gates there.
# No gate of the old netlist is therefore shared: each cone is copied
# whole, down to leaves that the database names alike, ports, registers
# and macros. An output of a kept module is read at the gate that drives
# it inside the module, which the database names with the module
# instance's path (u_back/_3377_ for u_back's warp_released).

PLATFORM = sys.argv[1]
OLD = sys.argv[2]
NEW = sys.argv[3]
MACRO_LIBS = sys.argv[4].split()
PATCH = sys.argv[5]
REPORT = sys.argv[6]

WORDS = 16
TOP_WORDS = 320
MASK = (1 << 64) - 1


# cell functions and pin directions from Liberty

def liberty_cells(text, cells):
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        depth = 1
        index = start
        while depth:
            brace = text.find('{', index)
            close = text.find('}', index)
            if brace != -1 and brace < close:
                depth += 1
                index = brace + 1
            else:
                depth -= 1
                index = close + 1
        body = text[start:index]
        sequential = bool(re.search(r'\n\s*(ff|latch|clock_gating_integrated_cell|statetable)\b', body))
        pins = {}
        for pin in re.finditer(r'\n\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
            pin_body = body[pin.end():pin.end() + 4000]
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body.split('\n    pin')[0])
            pins[pin.group(1)] = (direction.group(1) if direction else 'input',
                                  function.group(1) if function else None)
        for bus in re.finditer(r'\n\s*bus\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            bus_body = body[bus.end():bus.end() + 3000]
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', bus_body)
            pins[bus.group(1)] = (direction.group(1) if direction else 'input', None)
        cells[name] = {'sequential': sequential, 'pins': pins}


def read_libraries():
    cells = {}
    for vt in ('RVT', 'LVT', 'SLVT'):
        for path in sorted(glob.glob(f'{PLATFORM}/lib/NLDM/asap7sc7p5t_*_{vt}_SS_nldm_*.lib*')):
            opener = gzip.open if path.endswith('.gz') else open
            with opener(path, 'rt') as handle:
                liberty_cells(handle.read(), cells)
    for path in MACRO_LIBS:
        with open(path) as handle:
            text = handle.read()
        liberty_cells(text, cells)
        for name in re.findall(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', text):
            cells[name]['macro'] = True
    return cells


# boolean functions of Liberty, compiled to Python on 64-bit words

def compile_function(expression):
    tokens = re.findall(r'[A-Za-z_]\w*|[!()*+^&|\']|1|0', expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == '!':
            return f'(~{primary()} & M)'
        if token == '(':
            value = expr_or()
            take()
            result = value
        elif token == '1':
            result = 'M'
        elif token == '0':
            result = '0'
        else:
            result = f'v["{token}"]'
        while peek() == "'":
            take()
            result = f'(~{result} & M)'
        return result

    def expr_and():
        value = primary()
        while peek() in ('*', '&') or (peek() not in (None, '+', '|', '^', ')')):
            if peek() in ('*', '&'):
                take()
            value = f'({value} & {primary()})'
        return value

    def expr_xor():
        value = expr_and()
        while peek() == '^':
            take()
            value = f'({value} ^ {expr_and()})'
        return value

    def expr_or():
        value = expr_xor()
        while peek() in ('+', '|'):
            take()
            value = f'({value} | {expr_xor()})'
        return value

    body = expr_or()
    return eval(f'lambda v, M={MASK}: {body}')


# structural Verilog as Yosys writes it

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []


def split_connection(text, widths):
    text = text.strip()
    if text.startswith('{'):
        bits = []
        for part in re.findall(r"\\\S+\s|[^\s,{}]+", text[1:-1]):
            bits += split_connection(part, widths)
        return bits
    constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxX]+)", text)
    if constant:
        width = int(constant.group(1))
        value = int(constant.group(3).replace('x', '0').replace('X', '0'), 2 if constant.group(2) == 'b' else 16)
        return [f'const:{(value >> i) & 1}' for i in reversed(range(width))]
    name = text[1:].strip() if text.startswith('\\') else text
    select = re.fullmatch(r'(.+?)\[(\d+):(\d+)\]', name)
    if select and not text.startswith('\\'):
        high, low = int(select.group(2)), int(select.group(3))
        step = -1 if high >= low else 1
        return [f'{select.group(1)}[{i}]' for i in range(high, low + step, step)]
    if name in widths and widths[name] is not None:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f'{name}[{i}]' for i in range(high, low + step, step)]
    return [name]


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'\(\*.*?\*\)', '', text)
    modules = {}
    for match in re.finditer(r'^module\s+(\\\S+|\w+)\s*\((.*?)\);(.*?)^endmodule', text, re.M | re.S):
        name = match.group(1).lstrip('\\')
        module = Module(name)
        body = match.group(3)
        for declaration in re.finditer(r'^\s*(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;', body, re.M):
            net = declaration.group(5).lstrip('\\')
            width = (int(declaration.group(3)), int(declaration.group(4))) if declaration.group(2) else None
            module.widths[net] = width
            if declaration.group(1) != 'wire':
                module.ports[net] = declaration.group(1)
        for instance in re.finditer(r'^\s*(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*?)\n\s*\);', body, re.M | re.S):
            master = instance.group(1).lstrip('\\')
            if master in ('input', 'output', 'wire', 'assign', 'module'):
                continue
            pins = {}
            for connection in re.finditer(r'\.(\w+)\((.*?)\)(?=,\s*\n|\s*$)', instance.group(3), re.S):
                pins[connection.group(1)] = split_connection(connection.group(2), module.widths)
            module.instances.append((master, instance.group(2).lstrip('\\'), pins))
        modules[name] = module
    return modules


def port_bits(module, name):
    width = module.widths.get(name)
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f'{name}[{i}]' for i in range(high, low + step, step)]


def register_key(instance):
    return re.sub(r'\$_\w+$', '', instance)


class Graph:
    """One module as leaves, gates and endpoints."""

    def __init__(self, module, modules, cells):
        self.module = module
        self.driver = {}
        self.gates = {}
        self.leaves = {}
        self.endpoints = {}
        for port, direction in module.ports.items():
            for bit in port_bits(module, port):
                if direction == 'input':
                    self.leaves[bit] = f'port:{bit}'
                else:
                    self.endpoints[f'out:{bit}'] = bit
        for master, name, pins in module.instances:
            if master in modules:
                child = modules[master]
                for pin, bits in pins.items():
                    direction = child.ports.get(pin, 'input')
                    for index, bit in enumerate(bits):
                        key = f'inst:{name}:{pin}:{len(bits) - 1 - index}'
                        if direction == 'output':
                            self.leaves[bit] = key
                        else:
                            self.endpoints[key] = bit
                continue
            cell = cells.get(master)
            if cell is None:
                raise SystemExit(f'cones: no Liberty for {master} ({name})')
            outputs = [pin for pin in pins if cell['pins'].get(pin, ('input', None))[0] == 'output']
            inputs = [pin for pin in pins if pin not in outputs]
            if cell['sequential'] or cell.get('macro'):
                for pin in outputs:
                    for index, bit in enumerate(pins[pin]):
                        self.leaves[bit] = f'reg:{register_key(name)}:{pin}:{len(pins[pin]) - 1 - index}'
                for pin in inputs:
                    for index, bit in enumerate(pins[pin]):
                        self.endpoints[f'reg:{register_key(name)}:{pin}:{len(pins[pin]) - 1 - index}'] = bit
                continue
            if len(outputs) != 1:
                raise SystemExit(f'cones: {master} ({name}) has {len(outputs)} outputs')
            output = outputs[0]
            function = cell['pins'][output][1]
            if function is None:
                raise SystemExit(f'cones: {master} has no function on {output}')
            self.gates[name] = (master, {pin: pins[pin][0] for pin in inputs}, output, pins[output][0],
                                compile_function(function))
            self.driver[pins[output][0]] = name

    def simulate(self, seed_words):
        values = {'const:0': 0, 'const:1': MASK}
        for bit, key in self.leaves.items():
            values[bit] = seed_words(key)
        done = set()

        def value(bit):
            if bit in values:
                return values[bit]
            stack = [bit]
            while stack:
                top = stack[-1]
                if top in values:
                    stack.pop()
                    continue
                gate = self.driver.get(top)
                if gate is None:
                    values[top] = seed_words(f'undriven:{top}')
                    stack.pop()
                    continue
                master, inputs, output, net, function = self.gates[gate]
                missing = [b for b in inputs.values() if b not in values]
                if missing:
                    stack += missing
                    continue
                values[top] = function({pin: values[b] for pin, b in inputs.items()})
                stack.pop()
            return values[bit]

        endpoints = {key: value(bit) for key, bit in self.endpoints.items()}
        for net in self.driver:
            value(net)
        return endpoints, values

    def cone(self, bit, reused):
        gates = []
        stack = [bit]
        seen = set()
        while stack:
            net = stack.pop()
            gate = self.driver.get(net)
            if gate is None or gate in seen or (net != bit and net in reused):
                continue
            seen.add(gate)
            gates.append(gate)
            stack += list(self.gates[gate][1].values())
        return gates


# Leaves take biased values in some words (1 with a probability of 1/2,
# 1/4, 3/4, 1/16 or 15/16), so that a condition on several leaves at
# once, such as a ring write to one address, is met often enough: a cone
# that differs from an old net only in such a case must not be taken for
# that net
BIAS = (0, 1, -1, 3, -3)


def biased(generator, bias):
    value = generator.getrandbits(64)
    for _ in range(abs(bias)):
        if bias > 0:
            value &= generator.getrandbits(64)
        else:
            value |= generator.getrandbits(64)
    return value


def signatures(graph, words):
    result = {}
    nets = {}
    for word in range(words):
        def seed_words(key):
            return biased(random.Random(zlib.crc32(f'{word}:{key}'.encode())), BIAS[word % len(BIAS)])
        endpoints, values = graph.simulate(seed_words)
        for key, value in endpoints.items():
            result.setdefault(key, []).append(value)
        for net, value in values.items():
            nets.setdefault(net, []).append(value)
    return result, {net: tuple(value) for net, value in nets.items()}


def kept_output(module, modules, key, bit):
    """A kept module's output as the gate inside it that drives the port."""
    _, instance, port, index = key.split(':')
    masters = [master for master, name, pins in module.instances if name == instance]
    child = modules[masters[0]]
    bits = port_bits(child, port)
    net = bits[len(bits) - 1 - int(index)]
    for master, name, pins in child.instances:
        cell = cells.get(master)
        if cell is None or cell['sequential'] or cell.get('macro'):
            continue
        for pin, connected in pins.items():
            if connected == [net] and cell['pins'].get(pin, ('input', None))[0] == 'output':
                return {'kept_gate': f'{instance}/{name}', 'kept_pin': pin, 'net': bit}
    raise SystemExit(f'cones: no gate drives {port} in {instance}')


cells = read_libraries()
old_modules = read_netlist(OLD)
new_modules = read_netlist(NEW)
report = []
patch = {'gates': [], 'registers': [], 'endpoints': [], 'removed_registers': []}

for name, new_module in new_modules.items():
    old_module = old_modules.get(name)
    if old_module is None:
        raise SystemExit(f'cones: module {name} is new')
    old_graph = Graph(old_module, old_modules, cells)
    new_graph = Graph(new_module, new_modules, cells)
    words = TOP_WORDS if name == 'tmu' else WORDS
    old_values, old_nets = signatures(old_graph, words)
    new_values, new_nets = signatures(new_graph, words)
    changed = sorted(key for key in new_values if old_values.get(key) != new_values[key])
    dropped = sorted(key for key in old_values if key not in new_values)
    report.append(f'{name}: {len(new_values)} endpoints, {len(changed)} changed or new, {len(dropped)} gone')
    for key in dropped:
        report.append(f'  gone: {key}')
        if key.startswith('reg:'):
            patch['removed_registers'].append(key.split(':')[1])
    if not changed:
        continue
    if name != 'tmu':
        raise SystemExit(f'cones: endpoints of {name} changed: {changed[:5]}')

    # the new registers of the top and the changed cones
    old_registers = {key.split(':')[1] for key in old_graph.leaves.values() if key.startswith('reg:')}
    new_gates = []
    for master, instance, pins in new_module.instances:
        key = register_key(instance)
        cell = cells.get(master)
        if cell and cell['sequential'] and not cell.get('macro') and key not in old_registers:
            patch['registers'].append({'name': instance, 'key': key, 'master': master,
                                       'pins': {pin: bits[0] for pin, bits in pins.items()}})
            report.append(f'  new register: {instance} ({master})')
    reused = {}
    for key in changed:
        bit = new_graph.endpoints[key]
        cone = new_graph.cone(bit, reused)
        report.append(f'  changed: {key} (cone of {len(cone)} gates)')
        patch['endpoints'].append({'key': key, 'net': bit, 'old_net': old_graph.endpoints.get(key)})
        for gate in cone:
            if gate not in new_gates:
                new_gates.append(gate)

    # gates, with each input as a new net or a leaf that the database has
    for gate in new_gates:
        master, inputs, output, net, function = new_graph.gates[gate]
        pins = {}
        for pin, bit in inputs.items():
            if bit in new_graph.driver:
                pins[pin] = {'net': bit}
            elif bit.startswith('const:'):
                pins[pin] = {'const': int(bit[-1])}
            elif new_graph.leaves.get(bit, '').startswith('inst:'):
                pins[pin] = kept_output(new_module, new_modules, new_graph.leaves[bit], bit)
            else:
                pins[pin] = {'leaf': new_graph.leaves.get(bit, f'undriven:{bit}'), 'net': bit}
        patch['gates'].append({'name': gate, 'master': master, 'inputs': pins, 'output': output, 'net': net})

    patch['old_loads'] = {}

# new registers' own inputs are endpoints too: their nets come from the cones
for register in patch['registers']:
    report.append(f"  register pins: {register['name']}: {register['pins']}")

with open(PATCH, 'w') as handle:
    json.dump(patch, handle, indent=1)
with open(REPORT, 'w') as handle:
    handle.write('\n'.join(report) + '\n')
print('\n'.join(report))
