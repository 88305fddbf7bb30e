#!/usr/bin/env python3
# ==========================================================================
# cone_patch.py
# Changed cones of the patched netlist as a patch on a layout
# ==========================================================================

import argparse
import collections
import hashlib
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cone_count as count  # noqa: E402

SCAN_PINS = {'SCD', 'SCE'}
TIE_CELLS = {0: ('sg13g2_tielo', 'L_LO'), 1: ('sg13g2_tiehi', 'L_HI')}
INVERTER = ('sg13g2_inv_1', 'A', 'Y')

# scan outputs, which the layout's chains drive and the netlist ties low
INSERTED_OUTPUTS = 'scan_out['

# a net is rare when fewer than one vector in this many sets, or clears, it
RARE_SHARE = 64



class PatchError(Exception):
    pass


# --------------------------------------------------------------------------
# Netlist helpers
# --------------------------------------------------------------------------

def resolve(netlist, net):
    seen = 0
    while net in netlist.aliases:
        net = netlist.aliases[net]
        seen += 1
        if seen > 1000:
            raise PatchError('assignment loop at %s' % net)
    return net


def loads_of(netlist):
    loads = collections.defaultdict(list)
    for instance in netlist.instances:
        for pin in instance.cell.inputs:
            for net in instance.pins.get(pin, []):
                loads[resolve(netlist, net)].append((instance, pin))
    for port in netlist.outputs:
        loads[resolve(netlist, port)].append((None, port))
    return loads


def tcl(text):
    return '{%s}' % text


def gate_ties(netlist, value):
    """Tie cells of a value whose loads are all gates, spare cells aside,
    with their output nets and load counts."""
    cell, pin = TIE_CELLS[value]
    loads = loads_of(netlist)
    found = []
    for instance in netlist.instances:
        if instance.cell.name != cell:
            continue
        nets = instance.pins.get(pin, [])
        sinks = [sink for net in nets for sink in loads[resolve(netlist, net)]]
        if sinks and all(sink is not None and not sink.cell.sequential
                         and not sink.name.startswith('spare_') for sink, _ in sinks):
            found.append((instance, nets, len(sinks)))
    return found


# The tie-rule cells are the kit's tie-high cells that drive gates. Every
# other constant of the layout drives flip-flops, macros or spare cells,
# because synthesis folds constants into the logic.
def exchange_tie_rule(netlist, cells):
    exchanged = []
    for instance, nets, sinks in gate_ties(netlist, 1):
        instance.cell = cells[TIE_CELLS[0][0]]
        instance.pins = {TIE_CELLS[0][1]: nets}
        exchanged.append((instance, sinks))
    return exchanged


# the patched netlist's tie-rule cells under the RTL's instance names, by
# their top unit
def tie_rule_names(netlist):
    names = {}
    for instance, _, _ in gate_ties(netlist, 0):
        name = instance.name.strip('\\').strip()
        names.setdefault(name.split('.')[0], []).append(name)
    return names


def top_unit(netlist, loads, instance):
    """The top unit (the first part of the name) of the first flip-flops
    that the instance's output reaches through gates."""
    nets = [resolve(netlist, net) for pin in instance.cell.outputs
            for net in instance.pins.get(pin, [])]
    seen = set(nets)
    units = set()
    while nets and not units:
        following = []
        for net in nets:
            for sink, _ in loads[net]:
                if sink is None:
                    continue
                if sink.cell.sequential:
                    name = sink.name.strip('\\').strip()
                    if '.' in name:
                        units.add(name.split('.')[0])
                    continue
                for pin in sink.cell.outputs:
                    for out in sink.pins.get(pin, []):
                        out = resolve(netlist, out)
                        if out not in seen:
                            seen.add(out)
                            following.append(out)
        nets = following
    return units


# The exchanged cell takes the name of the RTL's tie-rule instance in its
# unit. The sign-off proof against the RTL reads the RTL's kit cell as a
# black box; on run 20's ECO revision, with the layout's name on the tie-low
# cell, it paired no registers of the add-compare-select and what they feed,
# and with the RTL's name (the patched synthesis) it proved them.
def name_tie_rule(base_netlist, patched_netlist, exchanged):
    names = tie_rule_names(patched_netlist)
    loads = loads_of(base_netlist)
    named = []
    for instance, sinks in exchanged:
        name = instance.name
        units = top_unit(base_netlist, loads, instance)
        if len(units) != 1:
            raise PatchError('tie-rule cell %s reaches the flip-flops of %s, not one unit'
                             % (name, ', '.join(sorted(units)) or 'no unit'))
        unit = units.pop()
        if len(names.get(unit, [])) != 1:
            raise PatchError('%d tie-rule cells of the patched netlist in %s'
                             % (len(names.get(unit, [])), unit))
        named.append((name, sinks, names[unit][0]))
    if len(set(new for _, _, new in named)) != len(named):
        raise PatchError('two exchanged tie-rule cells take one name')
    return named


class CheckStimulus(count.Stimulus):
    """Vectors of their own for the check of a finished patch, so that a
    net chosen by a chance match of the first vectors shows up."""

    def __init__(self, vectors):
        super().__init__(vectors)
        import numpy
        self.bias = numpy.random.default_rng(7).random(vectors)
        self.bias[:vectors // 4] = 0.5

    def value(self, leaf):
        return super().value(('check',) + tuple(leaf))


def pin_signatures(graph, values, key):
    found = {}
    for pin, nets in graph.endpoint_nets(key):
        if pin in SCAN_PINS:
            continue
        found[pin] = tuple(values.stimulus.signature(values.net([net])) for net in nets)
    return found


def compare_endpoints(base, patched, base_values, patched_values, rename):
    """Endpoints of the patched netlist that the base lacks, and the pins
    whose function differs on those that both have."""
    base_keys = {rename.get(key, key): key for key in base.endpoint_keys()}
    new = []
    changed = []
    for key in patched.endpoint_keys():
        if key.startswith('output ' + INSERTED_OUTPUTS):
            continue
        if key not in base_keys:
            new.append(key)
            continue
        ours = pin_signatures(patched, patched_values, key)
        theirs = pin_signatures(base, base_values, base_keys[key])
        for pin, signature in ours.items():
            if pin in theirs and theirs[pin] != signature:
                changed.append((key, base_keys[key], pin))
    return new, changed


def alone_signature(graph, values, key):
    """Data pins of a register with its own output as an anonymous input."""
    cone = graph.cone(key)
    order = [instance for instance in graph.order if id(instance) in cone]

    def leaf(name):
        found = values.leaf(name)
        if found[0] == 'register' and graph.leaf(name)[1] == key:
            return ('own',) + found[2:]
        return found

    _, lookup = values.evaluate(order, leaf)
    return tuple((pin, tuple(values.stimulus.signature(lookup([net])) for net in nets))
                 for pin, nets in graph.endpoint_nets(key) if pin not in SCAN_PINS)


# A register that synthesis merged with an equal one keeps a different name
# in each netlist. It is matched by cell function and cone.
def merged_twins(base, patched, base_values, patched_values, new):
    patched_keys = set(patched.sequential)
    removed = [key for key in base.sequential if key not in patched_keys
               and not base.sequential[key].name.startswith('spare_')
               and base.sequential[key].cell.kind == 'flop']
    candidates = [key for key in new if not key.startswith('output ')
                  and patched.sequential[key].cell.kind == 'flop']
    if not removed or not candidates:
        return {}
    signatures = {key: alone_signature(patched, patched_values, key) for key in candidates}
    twins = {}
    for key in removed:
        signature = dict(alone_signature(base, base_values, key))
        matches = [other for other in candidates if other not in twins.values()
                   and all(signature.get(pin) == value for pin, value in signatures[other])]
        if len(matches) == 1:
            twins[key] = matches[0]
    return twins


# --------------------------------------------------------------------------
# Patch
# --------------------------------------------------------------------------

class Patch:
    def __init__(self, base, patched, base_values, patched_values):
        self.base = base
        self.patched = patched
        self.base_values = base_values
        self.patched_values = patched_values
        self.stimulus = patched_values.stimulus
        self.cells = []
        self.nets = {}
        self.inverters = {}
        self.chosen = {}
        self.index = collections.defaultdict(list)
        self.complement = collections.defaultdict(list)
        self.new_registers = set()
        mask = self.stimulus.mask
        nets = set(base.driver) | set(base.inputs)
        for net in nets:
            driver = base.driver.get(net)
            if driver and driver[0].cell.name in (TIE_CELLS[0][0], TIE_CELLS[1][0]):
                continue
            if driver and driver[0].name.startswith('spare_'):
                continue
            value = base_values.net([net])
            self.index[self.stimulus.signature(value)].append(net)
            self.complement[self.stimulus.signature(value ^ mask)].append(net)

    # A gate output that the vectors rarely set or rarely clear, such as an
    # equality of two sums, is built from its gate. Matched on its few
    # differing vectors, it could take a net of another function.
    def rare(self, value):
        ones = bin(value).count('1')
        return min(ones, self.stimulus.vectors - ones) < self.stimulus.vectors // RARE_SHARE

    # Every equal net of the layout, so that the change script can take
    # the one nearest to the new load.
    def candidates(self, nets):
        return '{base {%s}}' % ' '.join(sorted(nets))

    def reference(self, net):
        """Net of the layout that carries a net of the patched netlist, as
        {base NAME}, {new NAME} or {flop KEY}."""
        net = self.patched.resolve(net)
        if net in self.nets:
            return self.nets[net]
        value = self.patched_values.net([net])
        signature = self.stimulus.signature(value)
        driver = self.patched.driver.get(net)
        gate = driver is not None and not driver[0].cell.sequential and bool(driver[0].cell.inputs)
        if value in (0, self.stimulus.mask) and not gate:
            constant = 1 if value else 0
            master, pin = TIE_CELLS[constant]
            name = 'eco_tie_%d' % len(self.cells)
            self.cells.append((name, master, [], pin, name + '_net'))
            return '{new %s}' % (name + '_net')
        if signature in self.index and not (gate and self.rare(value)):
            return self.candidates(self.index[signature])
        if driver is None:
            raise PatchError('net %s of the patched netlist has no driver' % net)
        instance, pin, _ = driver
        if instance.cell.sequential:
            key = self.patched.keys[id(instance)]
            if key not in self.new_registers or pin != 'Q':
                raise PatchError('register output %s/%s has no twin in the layout' % (key, pin))
            self.nets[net] = '{flop %s}' % key
            return self.nets[net]
        if instance.cell.identity:
            self.nets[net] = self.reference(instance.pins[instance.cell.identity][0])
            return self.nets[net]
        if signature in self.complement and not self.rare(value):
            if signature not in self.inverters:
                name = 'eco_inv_%d' % len(self.cells)
                self.cells.append((name, INVERTER[0], [(INVERTER[1], self.candidates(self.complement[signature]))],
                                   INVERTER[2], name + '_net'))
                self.inverters[signature] = '{new %s}' % (name + '_net')
            self.nets[net] = self.inverters[signature]
            return self.nets[net]

        # a gate of the patch, named after its instance in the patched netlist
        name = 'eco_' + instance.name.strip('\\').replace(' ', '')
        output = name + '_net'
        self.nets[net] = '{new %s}' % output
        inputs = []
        for input_pin in instance.cell.inputs:
            for source in instance.pins.get(input_pin, []):
                inputs.append((input_pin, self.reference(source)))
        self.cells.append((name, instance.cell.name, inputs, pin, output))
        return self.nets[net]


def clock_source(graph, instance):
    """Instance that drives a register's clock, through buffers."""
    clocks = sorted(instance.cell.clocks)
    if not clocks or not instance.pins.get(clocks[0]):
        return ''
    net = graph.resolve(instance.pins[clocks[0]][0])
    for _ in range(100):
        driver = graph.driver.get(net)
        if driver is None:
            return net
        gate = driver[0]
        if not gate.cell.identity:
            return gate.name.strip('\\')
        net = graph.resolve(gate.pins[gate.cell.identity][0])
    return ''


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def read(arguments, base_path, stimulus_class):
    cells = count.read_liberty(arguments.liberty)
    base_netlist = count.Netlist(base_path, cells)
    exchanged = exchange_tie_rule(base_netlist, cells) if arguments.exchange else []
    base = count.Graph(base_netlist)
    patched = count.Graph(count.Netlist(arguments.patched, cells))
    stimulus = stimulus_class(arguments.vectors)
    return cells, base, patched, stimulus, exchanged


def write_patch(arguments):
    cells, base, patched, stimulus, exchanged = read(arguments, arguments.base, count.Stimulus)
    if not exchanged:
        raise PatchError('no tie-rule cell (a tie-high cell that drives gates) in %s' % arguments.base)
    exchanged = name_tie_rule(base.netlist, patched.netlist, exchanged)
    print('tie-rule cells exchanged         %6d' % len(exchanged))
    for name, sinks, new_name in exchanged:
        print('  %s  (%d gates) as %s' % (name, sinks, new_name))

    base_values = count.Functional(base, stimulus)
    patched_values = count.Functional(patched, stimulus)
    new, changed = compare_endpoints(base, patched, base_values, patched_values, {})
    twins = merged_twins(base, patched, base_values, patched_values, new)
    print('registers merged under another name %3d' % len(twins))
    for key, other in sorted(twins.items()):
        print('  %s is %s' % (key, other))
    if twins:
        base_values = count.Functional(base, stimulus, twins)
        new, changed = compare_endpoints(base, patched, base_values, patched_values, twins)
    new_registers = [key for key in new if not key.startswith('output ')
                     and patched.sequential[key].cell.kind == 'flop']
    others = [key for key in new if key not in new_registers]
    if others:
        raise PatchError('new endpoints that are no flip-flops: %s' % ', '.join(others[:5]))
    if not new and not changed:
        raise PatchError('the netlists do not differ')

    patch = Patch(base, patched, base_values, patched_values)
    patch.new_registers = set(new_registers)

    flops = []
    for key in sorted(new_registers):
        instance = patched.sequential[key]
        inputs = []
        for pin, nets in patched.endpoint_nets(key):
            for net in nets:
                inputs.append((pin, patch.reference(net)))
        flops.append((key, instance.name.strip('\\').strip(), instance.cell.name,
                      clock_source(patched, instance), inputs))
    rewires = []
    for key, base_key, pin in sorted(changed):
        print('  changed %s %s' % (key, pin))
    for key in new_registers:
        print('  new %s' % key)
    for key, base_key, pin in sorted(changed):
        if key.startswith('output '):
            raise PatchError('the output %s changed' % key[len('output '):])
        nets = dict(patched.endpoint_nets(key))[pin]
        if len(nets) != 1:
            raise PatchError('pin %s of %s is a bus' % (pin, key))
        rewires.append((base.sequential[base_key].name.strip('\\'), pin, patch.reference(nets[0])))

    by_master = collections.Counter(master for _, master, _, _, _ in patch.cells)
    print('registers new                    %6d' % len(flops))
    print('register pins changed            %6d' % len(rewires))
    print('cells of the patch               %6d' % len(patch.cells))
    for master, number in sorted(by_master.items(), key=lambda item: (-item[1], item[0])):
        print('  %-30s %6d' % (master, number))
    choices = collections.Counter(len(ref.split()) - 1 for _, _, inputs, _, _ in patch.cells
                                  for _, ref in inputs if ref.startswith('{base '))
    print('cell inputs with a choice of nets %5d' % sum(number for size, number in choices.items() if size > 1))

    with open(arguments.out, 'w') as out:
        out.write('# generated by eco/cone_patch.py from %s and %s\n' % (arguments.base, arguments.patched))
        out.write('set patch_exchange {\n')
        for name, _, new_name in exchanged:
            out.write('  {%s %s}\n' % (tcl(name), tcl(new_name)))
        out.write('}\n')
        out.write('set patch_cells {\n')
        for name, master, inputs, output_pin, output_net in patch.cells:
            pins = ' '.join('%s %s' % (pin, ref) for pin, ref in inputs)
            out.write('  {%s %s {%s} %s %s}\n' % (tcl(name), master, pins, output_pin, tcl(output_net)))
        out.write('}\n')
        out.write('set patch_flops {\n')
        for key, name, master, clock, inputs in flops:
            pins = ' '.join('%s %s' % (pin, ref) for pin, ref in inputs)
            out.write('  {%s %s %s %s {%s}}\n' % (tcl(key), tcl(name), master, tcl(clock), pins))
        out.write('}\n')
        out.write('set patch_rewires {\n')
        for name, pin, ref in rewires:
            out.write('  {%s %s %s}\n' % (tcl(name), pin, ref))
        out.write('}\n')
    print('ECO PATCH WRITTEN: %d cells, %d flip-flops, %d register pins to %s'
          % (len(patch.cells), len(flops), len(rewires), arguments.out))
    return 0


# The patched layout's netlist against the patched netlist, on vectors of
# their own: every endpoint pin must match. The spare flip-flops that took
# the new registers carry those registers' names, and one that still has
# its spare name is compared under the register's.
def check_patch(arguments):
    cells, layout, patched, stimulus, _ = read(arguments, arguments.check, CheckStimulus)
    rename = {}
    if arguments.flops:
        for line in open(arguments.flops):
            fields = line.split()
            if len(fields) >= 2 and fields[1] in layout.sequential:
                rename[fields[1]] = fields[0]
    layout_values = count.Functional(layout, stimulus, rename)
    patched_values = count.Functional(patched, stimulus)
    new, changed = compare_endpoints(layout, patched, layout_values, patched_values, rename)
    twins = merged_twins(layout, patched, layout_values, patched_values, new)
    if twins:
        rename.update(twins)
        layout_values = count.Functional(layout, stimulus, rename)
        new, changed = compare_endpoints(layout, patched, layout_values, patched_values, rename)
    print('layout   %s' % arguments.check)
    print('patched  %s' % arguments.patched)
    print('registers under another name         %6d' % len(rename))
    print('endpoints missing from the layout    %6d' % len(new))
    for key in new[:20]:
        print('  %s' % key)
    print('endpoint pins that differ            %6d' % len(changed))
    for key, _, pin in changed[:20]:
        print('  %s %s' % (key, pin))
    if new or changed:
        print('ECO PATCH CHECK FAIL: %d endpoints missing, %d pins differ' % (len(new), len(changed)))
        return 1
    print('ECO PATCH CHECK PASS: %d endpoints of the patched netlist match on %d vectors'
          % (len(patched.endpoint_keys()), arguments.vectors))
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', help='netlist of the routed base layout')
    parser.add_argument('--check', help='netlist of the patched layout, to check')
    parser.add_argument('--patched', required=True, help='netlist of the patched RTL')
    parser.add_argument('--liberty', required=True, action='append', help='Liberty file of the cells')
    parser.add_argument('--out', help='patch, as Tcl lists')
    parser.add_argument('--flops', help='new register, its spare flip-flop and that cell\'s new name, a line each')
    parser.add_argument('--vectors', type=int, default=16384)
    arguments = parser.parse_args()
    if arguments.base:
        arguments.exchange = True
        return write_patch(arguments)
    arguments.exchange = False
    return check_patch(arguments)


if __name__ == '__main__':
    sys.setrecursionlimit(100000)
    try:
        sys.exit(main())
    except (PatchError, count.CountError) as error:
        print('ECO PATCH FAIL: %s' % error)
        sys.exit(1)
