#!/usr/bin/env python3
# ==========================================================================
# cone_count.py
# Changed logic cones of a patched netlist against the base
# ==========================================================================

import argparse
import collections
import hashlib
import itertools
import re
import sys


class CountError(Exception):
    pass


# --------------------------------------------------------------------------
# Liberty
# --------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def liberty_tokens(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    return LIBERTY_TOKEN.findall(text)


def unquote(token):
    if token.startswith('"') and token.endswith('"'):
        return token[1:-1]
    return token


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.clocks = set()
        self.functions = {}
        self.kind = 'gate'
        self.identity = None
        self.symmetry = []

    @property
    def sequential(self):
        return self.kind != 'gate'

    def finish(self):
        if self.kind == 'gate' and (len(self.outputs) != 1 or self.outputs[0] not in self.functions):
            self.kind = 'unsupported'
        if self.kind != 'gate':
            return
        function = self.functions[self.outputs[0]]
        if function in self.inputs and len(self.inputs) == 1:
            self.identity = function
        self.evaluate = compile_function(function, self.inputs)
        self.symmetry = symmetric_classes(self.evaluate, self.inputs)


def read_liberty(paths):
    cells = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise CountError('cannot read the Liberty file %s: %s' % (path, error))
        tokens = liberty_tokens(text)
        stack = []
        cell = None
        pin = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == '}':
                kind, _ = stack.pop()
                if kind == 'cell':
                    cell.finish()
                    cells[cell.name] = cell
                    cell = None
                elif kind in ('pin', 'bus') and pin:
                    pin.pop()
                index += 1
                continue
            following = tokens[index + 1] if index + 1 < len(tokens) else ''
            if following == '(':
                close = tokens.index(')', index)
                arguments = [unquote(t) for t in tokens[index + 2:close] if t != ',']
                after = tokens[close + 1] if close + 1 < len(tokens) else ''
                if after == '{':
                    parent = stack[-1][0] if stack else None
                    stack.append((token, arguments))
                    if token == 'cell':
                        cell = Cell(arguments[0])
                    elif token in ('pin', 'bus') and cell is not None:
                        # pins of a bus and of a test_cell group repeat the cell's own
                        if parent == 'cell':
                            pin.append([arguments[0], token])
                        else:
                            pin.append([None, 'member'])
                    elif token in ('ff', 'ff_bank') and cell is not None:
                        cell.kind = 'flop'
                    elif token in ('latch', 'latch_bank', 'statetable') and cell is not None:
                        cell.kind = 'latch'
                    elif token == 'memory' and cell is not None:
                        cell.kind = 'macro'
                    index = close + 2
                else:
                    index = close + 1
                    if after == ';':
                        index += 1
                continue
            if following == ':':
                value = unquote(tokens[index + 2])
                if cell is not None and pin and pin[-1][0] is not None and stack[-1][0] in ('pin', 'bus'):
                    name = pin[-1][0]
                    if token == 'direction':
                        if value == 'input':
                            cell.inputs.append(name)
                        elif value in ('output', 'inout'):
                            cell.outputs.append(name)
                    elif token == 'function':
                        cell.functions[name] = value.replace(' ', '')
                    elif token == 'clock' and value == 'true':
                        cell.clocks.add(name)
                index += 3
                if index < len(tokens) and tokens[index] == ';':
                    index += 1
                continue
            index += 1
        if stack:
            raise CountError('unbalanced groups in the Liberty file %s' % path)
    if not cells:
        raise CountError('no cell read from the Liberty files')
    return cells


# --------------------------------------------------------------------------
# Boolean functions and input symmetry
# --------------------------------------------------------------------------

FUNCTION_TOKEN = re.compile(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()&*|+^]")


def compile_function(function, inputs):
    """Python form of a Liberty function over the values v[i] of the
    inputs, exact on integers used as bit vectors below mask."""
    tokens = FUNCTION_TOKEN.findall(function)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == '!':
            return '(~%s)' % primary()
        if token == '(':
            code = disjunction()
            if take() != ')':
                raise CountError('unbalanced function %s' % function)
        elif token == '0':
            code = '0'
        elif token == '1':
            code = 'mask'
        elif token in inputs:
            code = 'v[%d]' % inputs.index(token)
        else:
            raise CountError('the function %s names %s, which is no input' % (function, token))
        while peek() == "'":
            take()
            code = '(~%s)' % code
        return code

    def conjunction():
        code = primary()
        while peek() is not None and peek() not in ('|', '+', '^', ')'):
            if peek() in ('&', '*'):
                take()
            code = '(%s & %s)' % (code, primary())
        return code

    def exclusive():
        code = conjunction()
        while peek() == '^':
            take()
            code = '(%s ^ %s)' % (code, conjunction())
        return code

    def disjunction():
        code = exclusive()
        while peek() in ('|', '+'):
            take()
            code = '(%s | %s)' % (code, exclusive())
        return code

    code = disjunction()
    if position[0] != len(tokens):
        raise CountError('cannot parse the function %s' % function)
    return eval('lambda v, mask: (%s) & mask' % code)


def symmetric_classes(evaluate, inputs):
    table = {}
    for bits in itertools.product((0, 1), repeat=len(inputs)):
        table[bits] = evaluate(bits, 1)
    classes = []
    for index, name in enumerate(inputs):
        for members in classes:
            other = inputs.index(members[0])
            swapped = all(table[bits] == table[tuple(bits[other] if k == index else
                                                     bits[index] if k == other else bits[k]
                                                     for k in range(len(bits)))]
                          for bits in table)
            if swapped:
                members.append(name)
                break
        else:
            classes.append([name])
    return classes


# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(r"\(\*.*?\*\)|/\*.*?\*/|//[^\n]*|\\\S+|\d+'[bhdo][0-9a-fA-FxXzZ_]+"
                           r"|[A-Za-z_][A-Za-z0-9_$]*|\d+|[()\[\]{}:;,.=]", re.S)


class Instance:
    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.inputs = []
        self.outputs = []
        self.instances = []
        self.widths = {}
        self.read()

    def read(self):
        try:
            text = open(self.path).read()
        except OSError as error:
            raise CountError('cannot read the netlist %s: %s' % (self.path, error))
        tokens = [t for t in VERILOG_TOKEN.findall(text)
                  if not t.startswith('(*') and not t.startswith('/*') and not t.startswith('//')]
        modules = [i for i, t in enumerate(tokens) if t == 'module']
        if len(modules) != 1:
            raise CountError('%s holds %d modules, a flat netlist holds one' % (self.path, len(modules)))
        self.tokens = tokens
        self.position = tokens.index(';', modules[0]) + 1
        self.aliases = {}
        while True:
            token = self.take()
            if token == 'endmodule':
                break
            if token in ('input', 'output', 'wire', 'inout'):
                self.declaration(token)
            elif token == 'assign':
                target = self.expression()
                self.expect('=')
                source = self.expression()
                self.expect(';')
                if len(target) != len(source):
                    raise CountError('assignment of unequal widths in %s' % self.path)
                for left, right in zip(target, source):
                    self.aliases[left] = right
            else:
                self.instance(token)
        del self.tokens

    def take(self):
        if self.position >= len(self.tokens):
            raise CountError('%s ends inside its module' % self.path)
        self.position += 1
        return self.tokens[self.position - 1]

    def peek(self):
        return self.tokens[self.position]

    def expect(self, token):
        found = self.take()
        if found != token:
            raise CountError('%s: expected %s, found %s' % (self.path, token, found))

    def name(self, token):
        return token[1:] if token.startswith('\\') else token

    def declaration(self, kind):
        msb = lsb = None
        if self.peek() == '[':
            self.take()
            msb = int(self.take())
            self.expect(':')
            lsb = int(self.take())
            self.expect(']')
        while True:
            name = self.name(self.take())
            if msb is not None:
                self.widths[name] = (msb, lsb)
                bits = ['%s[%d]' % (name, i) for i in self.range(msb, lsb)]
            else:
                bits = [name]
            if kind == 'input':
                self.inputs.extend(bits)
            elif kind == 'output':
                self.outputs.extend(bits)
            if self.take() == ';':
                break

    @staticmethod
    def range(msb, lsb):
        step = -1 if msb >= lsb else 1
        return list(range(msb, lsb + step, step))

    def expression(self):
        token = self.take()
        if token == '{':
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take() == '}':
                    return bits
        match = re.fullmatch(r"(\d+)'([bhdo])([0-9a-fA-FxXzZ_]+)", token)
        if match:
            width = int(match.group(1))
            base = {'b': 2, 'h': 16, 'd': 10, 'o': 8}[match.group(2)]
            digits = match.group(3).replace('_', '')
            if re.search('[xXzZ]', digits):
                raise CountError('undefined constant %s in %s' % (token, self.path))
            value = int(digits, base)
            return ['1\'%d' % ((value >> i) & 1) for i in range(width - 1, -1, -1)]
        name = self.name(token)
        if self.peek() == '[':
            self.take()
            msb = int(self.take())
            lsb = msb
            if self.peek() == ':':
                self.take()
                lsb = int(self.take())
            self.expect(']')
            return ['%s[%d]' % (name, i) for i in self.range(msb, lsb)]
        if name in self.widths:
            msb, lsb = self.widths[name]
            return ['%s[%d]' % (name, i) for i in self.range(msb, lsb)]
        return [name]

    def instance(self, cell_name):
        if cell_name not in self.cells:
            raise CountError('%s uses the cell %s, which no Liberty file describes' % (self.path, cell_name))
        if self.cells[cell_name].kind == 'unsupported':
            raise CountError('%s uses the cell %s, which has no single output function'
                             % (self.path, cell_name))
        instance = Instance(self.name(self.take()), self.cells[cell_name])
        self.expect('(')
        while self.peek() != ')':
            self.expect('.')
            pin = self.take()
            self.expect('(')
            bits = self.expression() if self.peek() != ')' else []
            self.expect(')')
            instance.pins[pin] = bits
            if self.peek() == ',':
                self.take()
        self.expect(')')
        self.expect(';')
        self.instances.append(instance)


# --------------------------------------------------------------------------
# Graph
# --------------------------------------------------------------------------

REGISTER_SUFFIX = re.compile(r'\$_[A-Z0-9_]+_$')
DRIVE_SUFFIX = re.compile(r'_\d+$')


def digest(*parts):
    return hashlib.blake2b(repr(parts).encode(), digest_size=16).digest()


def register_name(name):
    return REGISTER_SUFFIX.sub('', name)


class Graph:
    """Drivers, registers and the gates in topological order."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.driver = {}
        self.sequential = {}
        self.keys = {}
        self.identities = 0
        gates = []
        for instance in netlist.instances:
            cell = instance.cell
            if cell.sequential:
                key = register_name(instance.name)
                if key in self.sequential:
                    key = instance.name
                if key in self.sequential:
                    raise CountError('two sequential instances named %s' % key)
                self.sequential[key] = instance
                self.keys[id(instance)] = key
            else:
                gates.append(instance)
                if cell.identity:
                    self.identities += 1
            for pin in cell.outputs:
                for bit, net in enumerate(instance.pins.get(pin, [])):
                    net = self.resolve(net)
                    if net in self.driver:
                        raise CountError('net %s has two drivers in %s' % (net, netlist.path))
                    self.driver[net] = (instance, pin, bit)
        self.inputs = set(netlist.inputs)
        self.order = self.sort(gates)

    def resolve(self, net):
        seen = 0
        while net in self.netlist.aliases:
            net = self.netlist.aliases[net]
            seen += 1
            if seen > 1000:
                raise CountError('assignment loop at %s' % net)
        return net

    def gate_driver(self, net):
        driver = self.driver.get(net)
        if driver and not driver[0].cell.sequential:
            return driver[0]
        return None

    def sort(self, gates):
        pending = {}
        users = collections.defaultdict(list)
        ready = []
        for instance in gates:
            sources = set()
            for pin in instance.cell.inputs:
                for net in instance.pins.get(pin, []):
                    net = self.resolve(net)
                    if self.gate_driver(net):
                        sources.add(net)
            # one entry for each source, however many pins it feeds
            for net in sources:
                users[net].append(instance)
            pending[id(instance)] = len(sources)
            if not sources:
                ready.append(instance)
        order = []
        while ready:
            instance = ready.pop()
            order.append(instance)
            for pin in instance.cell.outputs:
                for net in instance.pins.get(pin, []):
                    for user in users.get(self.resolve(net), []):
                        pending[id(user)] -= 1
                        if pending[id(user)] == 0:
                            ready.append(user)
        if len(order) != len(gates):
            raise CountError('%d gates of %s lie on combinational loops'
                             % (len(gates) - len(order), self.netlist.path))
        return order

    def leaf(self, net):
        """Name of a cone input: port, register or macro pin, or constant."""
        if net.startswith("1'"):
            return ('constant', net[2:])
        if net in self.driver:
            instance, pin, bit = self.driver[net]
            return ('register', self.keys[id(instance)], pin, bit)
        if net in self.inputs:
            return ('input', net)
        raise CountError('net %s of %s has no driver' % (net, self.netlist.path))

    def endpoint_nets(self, key):
        if key.startswith('output '):
            return [('output', [key[len('output '):]])]
        instance = self.sequential[key]
        return [(pin, instance.pins.get(pin, [])) for pin in sorted(instance.cell.inputs)
                if pin not in instance.cell.clocks]

    def endpoint_keys(self):
        return list(self.sequential) + ['output ' + port for port in self.netlist.outputs]

    def cone(self, key):
        """Gates in the input cone of one endpoint, buffers included."""
        found = {}
        stack = [self.resolve(net) for _, nets in self.endpoint_nets(key) for net in nets]
        while stack:
            instance = self.gate_driver(stack.pop())
            if instance is None or id(instance) in found:
                continue
            found[id(instance)] = instance
            for pin in instance.cell.inputs:
                for source in instance.pins.get(pin, []):
                    stack.append(self.resolve(source))
        return found


# --------------------------------------------------------------------------
# Cone signatures
# --------------------------------------------------------------------------

class Structural:
    """Hash of each net from the cell functions and the named cone inputs
    alone, so that gate and net names drop out. Buffers are transparent
    and the drive strength is ignored."""

    def __init__(self, graph):
        self.graph = graph
        self.values = {}
        for instance in graph.order:
            cell = instance.cell
            if cell.identity:
                value = self.net(instance.pins.get(cell.identity, []))
            else:
                groups = tuple(tuple(sorted(self.net(instance.pins.get(pin, [])) for pin in members))
                               for members in cell.symmetry)
                value = digest(DRIVE_SUFFIX.sub('', cell.name), groups)
            for net in instance.pins.get(cell.outputs[0], []):
                self.values[graph.resolve(net)] = value

    def net(self, nets):
        if not nets:
            return digest('unconnected')
        net = self.graph.resolve(nets[0])
        if net in self.values:
            return self.values[net]
        return digest(self.graph.leaf(net))

    def endpoint(self, key):
        return digest(tuple((pin, tuple(self.net([net]) for net in nets))
                            for pin, nets in self.graph.endpoint_nets(key)))


class Stimulus:
    """Pseudo-random bits of every cone input, the same in both netlists.
    Each vector draws its bits with its own bias from 0 to 1, so that rare
    conditions, such as equal path metrics or one state of a counter, occur
    often."""

    def __init__(self, vectors):
        import numpy
        self.numpy = numpy
        self.vectors = vectors
        self.mask = (1 << vectors) - 1
        self.bias = numpy.random.default_rng(1).random(vectors)
        self.bias[:vectors // 4] = 0.5
        self.cache = {}

    def value(self, leaf):
        if leaf[0] == 'constant':
            return self.mask if leaf[1] == '1' else 0
        if leaf not in self.cache:
            seed = int.from_bytes(digest(leaf)[:8], 'little')
            bits = self.numpy.random.default_rng(seed).random(self.vectors) < self.bias
            packed = self.numpy.packbits(bits, bitorder='little').tobytes()
            self.cache[leaf] = int.from_bytes(packed, 'little')
        return self.cache[leaf]

    def signature(self, value):
        return hashlib.blake2b(value.to_bytes(self.vectors // 8, 'little'), digest_size=16).digest()


class Functional:
    """Value of every net over the stimulus, evaluated bit-parallel. A
    register can be given the name of its twin in the other netlist."""

    def __init__(self, graph, stimulus, rename=None):
        self.graph = graph
        self.stimulus = stimulus
        self.rename = rename or {}
        self.leaves = set()
        self.values, _ = self.evaluate(graph.order, self.leaf)

    def leaf(self, net):
        leaf = self.graph.leaf(net)
        if leaf[0] == 'register' and leaf[1] in self.rename:
            leaf = (leaf[0], self.rename[leaf[1]]) + leaf[2:]
        self.leaves.add(leaf)
        return leaf

    def evaluate(self, order, leaf):
        values = {}
        mask = self.stimulus.mask

        def net(nets):
            if not nets:
                return 0
            name = self.graph.resolve(nets[0])
            if name in values:
                return values[name]
            return self.stimulus.value(leaf(name))

        for instance in order:
            cell = instance.cell
            if cell.identity:
                value = net(instance.pins.get(cell.identity, []))
            else:
                value = cell.evaluate([net(instance.pins.get(pin, [])) for pin in cell.inputs], mask)
            for name in instance.pins.get(cell.outputs[0], []):
                values[self.graph.resolve(name)] = value
        return values, net

    def net(self, nets):
        if not nets:
            return 0
        name = self.graph.resolve(nets[0])
        if name in self.values:
            return self.values[name]
        return self.stimulus.value(self.leaf(name))

    def endpoint(self, key, lookup=None):
        lookup = lookup or self.net
        return digest(tuple((pin, tuple(self.stimulus.signature(lookup([net])) for net in nets))
                            for pin, nets in self.graph.endpoint_nets(key)))

    def alone(self, key):
        """Endpoint signature with the register's own output as an anonymous
        input, to match a register that synthesis merged under another name."""
        cone = self.graph.cone(key)
        order = [instance for instance in self.graph.order if id(instance) in cone]

        def leaf(name):
            found = self.graph.leaf(name)
            if found[0] == 'register' and found[1] == key:
                return ('own',) + found[2:]
            return found

        _, lookup = self.evaluate(order, leaf)
        return self.endpoint(key, lookup)


def merged_twins(base, patched, base_values, patched_values, removed, new):
    """Registers that synthesis merged with an equal one, keeping a different
    name in each netlist: a removed base register and a new patched register
    of the same cell whose cones are equal apart from their own names."""
    twins = {}
    candidates = [key for key in new if not key.startswith('output ')]
    signatures = {key: patched_values.alone(key) for key in candidates}
    for key in removed:
        if key.startswith('output '):
            continue
        signature = base_values.alone(key)
        matches = [other for other in candidates
                   if signatures[other] == signature and other not in twins.values()
                   and patched.sequential[other].cell.name == base.sequential[key].cell.name]
        if len(matches) == 1:
            twins[key] = matches[0]
    return twins


# --------------------------------------------------------------------------
# Cell classes for the spare clusters
# --------------------------------------------------------------------------

CLASSES = ['flops', 'two-input gates', 'inverters', 'muxes', 'others']


def cell_class(cell):
    name = DRIVE_SUFFIX.sub('', cell.name)
    if cell.kind == 'flop':
        return 'flops'
    if cell.sequential:
        return 'others'
    if name.endswith('_inv'):
        return 'inverters'
    if re.search(r'_mux\d', name):
        return 'muxes'
    if len(cell.inputs) == 2:
        return 'two-input gates'
    return 'others'


def group_name(key):
    return re.sub(r'\[\d+\]', '', key)


# --------------------------------------------------------------------------
# Count
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', required=True, help='netlist of the base revision')
    parser.add_argument('--patched', required=True, help='netlist of the patched RTL')
    parser.add_argument('--liberty', required=True, action='append', help='Liberty file of the cells')
    parser.add_argument('--budget', type=float, default=2.0, help='limit in percent of the base instances')
    parser.add_argument('--compare', choices=('function', 'structure'), default='function',
                        help='what makes a cone changed')
    parser.add_argument('--vectors', type=int, default=16384, help='input vectors of the functional comparison')
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    base = Graph(Netlist(arguments.base, cells))
    patched = Graph(Netlist(arguments.patched, cells))

    # base instances, without the synthesis buffers that the floorplan removes
    base_instances = len(base.netlist.instances) - base.identities
    limit = base_instances * arguments.budget / 100.0

    # endpoints whose cone differs
    twins = {}
    if arguments.compare == 'function':
        stimulus = Stimulus(arguments.vectors)
        base_values = Functional(base, stimulus)
        patched_values = Functional(patched, stimulus)
    else:
        base_values = Structural(base)
        patched_values = Structural(patched)
    base_endpoints = {key: base_values.endpoint(key) for key in base.endpoint_keys()}
    patched_endpoints = {key: patched_values.endpoint(key) for key in patched.endpoint_keys()}
    new = sorted(key for key in patched_endpoints if key not in base_endpoints)
    removed = sorted(key for key in base_endpoints if key not in patched_endpoints)
    if arguments.compare == 'function' and new and removed:
        twins = merged_twins(base, patched, base_values, patched_values, removed, new)
        if twins:
            base_values = Functional(base, stimulus, twins)
            base_endpoints = {twins.get(key, key): base_values.endpoint(key) for key in base.endpoint_keys()}
            new = sorted(key for key in patched_endpoints if key not in base_endpoints)
            removed = sorted(key for key in base.endpoint_keys() if key not in twins
                             and key not in patched_endpoints)
    changed = sorted(key for key in patched_endpoints
                     if key in base_endpoints and patched_endpoints[key] != base_endpoints[key])
    touched = new + changed

    # union of the changed cones in the patched netlist, with their flops
    union = {}
    by_group = collections.defaultdict(dict)
    registers = collections.Counter()
    new_flops = []
    for key in touched:
        cone = patched.cone(key)
        group = group_name(key)
        if not key.startswith('output ') and patched.sequential[key].cell.kind != 'macro':
            instance = patched.sequential[key]
            cone[id(instance)] = instance
            registers[group] += 1
            if key in new:
                new_flops.append(instance)
        union.update(cone)
        by_group[group].update(cone)
    counted = [instance for instance in union.values() if not instance.cell.identity]

    # Gates between the changed endpoints and the nearest nets whose function
    # the base already has: what a patch on the base netlist would add.
    region = {}
    if arguments.compare == 'function':
        known = set()
        for value in itertools.chain(base_values.values.values(),
                                     (stimulus.value(leaf) for leaf in base_values.leaves)):
            known.add(stimulus.signature(value))
            known.add(stimulus.signature(value ^ stimulus.mask))
        stack = [net for key in touched for _, nets in patched.endpoint_nets(key) for net in nets]
        while stack:
            net = patched.resolve(stack.pop())
            instance = patched.gate_driver(net)
            if instance is None or id(instance) in region:
                continue
            if not instance.cell.identity:
                if stimulus.signature(patched_values.net([net])) in known:
                    continue
                region[id(instance)] = instance
            for pin in instance.cell.inputs:
                stack.extend(instance.pins.get(pin, []))

    patch = list(region.values()) + new_flops
    registers_changed = [key for key in changed if not key.startswith('output ')
                         and patched.sequential[key].cell.kind != 'macro']

    print('base     %s' % arguments.base)
    print('patched  %s' % arguments.patched)
    if arguments.compare == 'function':
        print('cones compared by function over %d input vectors' % arguments.vectors)
    else:
        print('cones compared by structure')
    print()
    print('base instances                       %7d  (%d with the synthesis buffers)'
          % (base_instances, len(base.netlist.instances)))
    print('budget, %.2f%%                        %7d' % (arguments.budget, int(limit)))
    print('sequential cells, base and patched   %7d %7d' % (len(base.sequential), len(patched.sequential)))
    print('registers merged under another name  %7d' % len(twins))
    for key, other in sorted(twins.items()):
        print('  %s is %s' % (key, other))
    print('registers changed                    %7d' % len(registers_changed))
    print('registers new                        %7d' % len(new_flops))
    print('other endpoints changed or new       %7d' % (len(touched) - len(registers_changed) - len(new_flops)))
    print('endpoints removed                    %7d' % len(removed))
    print()

    # the second column is what a patch on the base netlist would add
    print('%-36s %13s %15s' % ('cells', 'changed cones', 'patch on base'))
    union_classes = collections.Counter(cell_class(instance.cell) for instance in counted)
    patch_classes = collections.Counter(cell_class(instance.cell) for instance in patch)
    for name in CLASSES:
        print('  %-34s %13d %15s' % (name, union_classes[name],
                                     patch_classes[name] if arguments.compare == 'function' else '-'))
    print('  %-34s %13d %15s' % ('total', len(counted), len(patch) if arguments.compare == 'function' else '-'))
    print()
    print('%-36s %13s %15s' % ('cells by type', 'changed cones', 'patch on base'))
    union_types = collections.Counter(DRIVE_SUFFIX.sub('', instance.cell.name) for instance in counted)
    patch_types = collections.Counter(DRIVE_SUFFIX.sub('', instance.cell.name) for instance in patch)
    for name, count in sorted(union_types.items(), key=lambda item: (-item[1], item[0])):
        print('  %-34s %13d %15s' % (name, count, patch_types[name] if arguments.compare == 'function' else '-'))
    print()
    print('changed and new endpoints by group  (flops, cells of the group\'s cones)')
    for group in sorted(by_group, key=lambda name: (-len(by_group[name]), name)):
        cone_cells = sum(1 for instance in by_group[group].values() if not instance.cell.identity)
        print('  %-60s %5d %7d' % (group, registers[group], cone_cells))
    for key in removed:
        print('  removed %s' % key)
    print()

    if not touched:
        print('ECO CONE COUNT FAIL: no register, macro or output changed, so the netlists do not differ')
        return 1
    if len(counted) > limit:
        print('ECO CONE COUNT FAIL: %d cells in changed cones, over %.2f%% of %d instances (%d)'
              % (len(counted), arguments.budget, base_instances, int(limit)))
        return 1
    print('ECO CONE COUNT PASS: %d cells in changed cones, within %.2f%% of %d instances (%d)'
          % (len(counted), arguments.budget, base_instances, int(limit)))
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except CountError as error:
        print('ECO CONE COUNT FAIL: %s' % error)
        sys.exit(1)
