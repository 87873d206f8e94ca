#!/usr/bin/env python3
"""Functional ECO patch from two synthesized netlists onto the routed one."""

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)


# Liberty: pin directions, and which cells hold state

def read_liberty(paths):
    outputs = defaultdict(set)
    sequential = set()
    functions = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    pin = None
                    continue
                match = re.match(r'\s*(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
                if match and cell:
                    pin = match.group(2)
                    continue
                if cell and re.match(r'\s*(ff|latch|statetable)\s*\(', line):
                    sequential.add(cell)
                if cell and re.match(r'\s*clock_gating_integrated_cell\s*:', line):
                    sequential.add(cell)
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if match and cell and pin and match.group(1) == 'output':
                    outputs[cell].add(pin)
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions[(cell, pin)] = match.group(1)
    return outputs, sequential, functions


# Gate-level Verilog, one flat module

NET = r'(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+\'[bh][0-9a-fA-F]+)'


def split_nets(text):
    text = text.strip()
    if text.startswith('{'):
        return re.findall(NET, text[1:-1])
    return re.findall(NET, text)


def constant_value(net):
    """Value of a constant such as 1'b0 or 4'hF."""
    digits = net.split("'")[1]
    return int(digits[1:], 16 if digits[0] == 'h' else 2)


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith('\\') else name


class Netlist:
    def __init__(self, path, outputs, sequential):
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.sinks = defaultdict(list)
        self.inputs = set()
        self.output_ports = set()
        self.sequential = sequential
        text = open(path).read()
        body = text[text.index(');', text.index('module ')) + 2:text.rindex('endmodule')]
        for statement in body.split(';'):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head in ('input', 'output', 'inout'):
                self.declare(head, statement)
                continue
            if head in ('wire', 'reg'):
                continue
            if head == 'assign':
                raise SystemExit('unsupported assign in %s: %s' % (path, statement[:80]))
            match = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$', statement, re.S)
            if not match:
                raise SystemExit('unparsed statement in %s: %s' % (path, statement[:80]))
            master, name, ports = match.group(1), clean(match.group(2)), match.group(3)
            self.cells[name] = master
            connections = {}
            for pin_match in re.finditer(r'\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)', ports):
                pin, expression = pin_match.group(1), pin_match.group(2)
                nets = [clean(net) for net in split_nets(expression)]
                if len(nets) == 1 and not expression.strip().startswith('{'):
                    connections[pin] = nets[0]
                else:
                    for index, net in enumerate(reversed(nets)):
                        connections['%s[%d]' % (pin, index)] = net
            self.pins[name] = connections
            for pin, net in connections.items():
                base_pin = pin.split('[')[0]
                if base_pin in outputs.get(master, ()) or pin in outputs.get(master, ()):
                    self.drivers[net] = (name, pin)
                else:
                    self.sinks[net].append((name, pin))

    def declare(self, kind, statement):
        match = re.match(r'\w+\s*(\[(\d+):(\d+)\])?\s*(.*)$', statement, re.S)
        names = [clean(n) for n in match.group(4).split(',')]
        bits = []
        for name in names:
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                bits += ['%s[%d]' % (name, i) for i in range(min(high, low), max(high, low) + 1)]
            else:
                bits.append(name)
        if kind == 'input':
            self.inputs.update(bits)
        else:
            self.output_ports.update(bits)

    def is_state(self, name):
        master = self.cells[name]
        return master in self.sequential or master.startswith('RM_')


# Register names without the synthesis suffix, so that the netlists pair

def register_base(name):
    return name.split('$', 1)[0]


def register_kind(name):
    return name.split('$', 1)[1] if '$' in name else ''


def function_of(master):
    return re.sub(r'_\d+$', '', master)


def is_spare(instance):
    """Spare cells of the layout are kept for metal-only changes and never taken here."""
    return instance.startswith('spare_')


class Signatures:
    """Structural signature of every net: gates by function and pin, buffers
    seen through, registers, macros, ports and constants as leaves. Equal
    signatures in the two netlists mean equal logic."""

    def __init__(self, netlist, table):
        self.netlist = netlist
        self.table = table
        self.memo = {}

    def intern(self, key):
        return self.table.setdefault(key, len(self.table))

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        netlist = self.netlist
        if re.match(r"\d+'", net):
            key = ('const', constant_value(net))
        elif net not in netlist.drivers:
            key = ('port', net) if net in netlist.inputs else ('undriven', net)
        else:
            instance, pin = netlist.drivers[net]
            master = netlist.cells[instance]
            function = function_of(master)
            if netlist.is_state(instance):
                key = ('state', register_base(instance), register_kind(instance), pin)
            elif function in ('sg13g2_tiehi', 'sg13g2_tielo'):
                key = ('const', 1 if function == 'sg13g2_tiehi' else 0)
            elif function == 'sg13g2_buf':
                self.memo[net] = self.of(netlist.pins[instance]['A'])
                return self.memo[net]
            else:
                inputs = sorted((p, n) for p, n in netlist.pins[instance].items() if netlist.drivers.get(n) != (instance, p))
                key = ('gate', function, pin, tuple((p, self.of(n)) for p, n in inputs))
        self.memo[net] = self.intern(key)
        return self.memo[net]

    def endpoints(self):
        """Every register and macro input pin, and every output port."""
        netlist = self.netlist
        result = {}
        for instance, connections in netlist.pins.items():
            if not netlist.is_state(instance):
                continue
            for pin, net in connections.items():
                if netlist.drivers.get(net) == (instance, pin):
                    continue
                result[('pin', register_base(instance), pin)] = (self.of(net), register_kind(instance))
        for port in netlist.output_ports:
            result[('port', port)] = (self.of(port), '')
        return result


# Liberty functions as SMT-LIB terms

def function_term(text, pins):
    tokens = re.findall(r'[A-Za-z_]\w*|[01]|[!()*&+|^\']', text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == '!':
            term = '(not %s)' % primary()
        elif token == '(':
            term = expression()
            take()
        elif token in ('0', '1'):
            term = 'true' if token == '1' else 'false'
        else:
            term = pins[token]
        while peek() == "'":
            take()
            term = '(not %s)' % term
        return term

    def product():
        terms = [primary()]
        while peek() in ('*', '&') or (peek() is not None and peek() not in ('+', '|', '^', ')')):
            if peek() in ('*', '&'):
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else '(and %s)' % ' '.join(terms)

    def exclusive():
        terms = [product()]
        while peek() == '^':
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else '(xor %s)' % ' '.join(terms)

    def expression():
        terms = [exclusive()]
        while peek() in ('+', '|'):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else '(or %s)' % ' '.join(terms)

    term = expression()
    if position[0] != len(tokens):
        raise SystemExit('unparsed function %s' % text)
    return term


def resets_high(kind):
    return re.match(r'_S?DFFE?_[PN][PN]1', kind) is not None


class Logic:
    """SMT-LIB definitions of one netlist's nets, over shared leaf variables.
    A register leaf is its RTL value, so a flop that holds the complement
    (one that resets to 1) reads as its negation."""

    def __init__(self, netlist, functions, prefix, leaves, lines):
        self.netlist = netlist
        self.functions = functions
        self.prefix = prefix
        self.leaves = leaves
        self.lines = lines
        self.memo = {}

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = 'v%d' % len(self.leaves)
            self.lines.append('(declare-const %s Bool)' % self.leaves[key])
        return self.leaves[key]

    def term(self, net):
        if net in self.memo:
            return self.memo[net]
        netlist = self.netlist
        if re.match(r"\d+'", net):
            self.memo[net] = 'true' if constant_value(net) else 'false'
            return self.memo[net]
        if net not in netlist.drivers:
            if net not in netlist.inputs:
                raise SystemExit('undriven net %s' % net)
            self.memo[net] = self.leaf(('port', net))
            return self.memo[net]
        instance, pin = netlist.drivers[net]
        master = netlist.cells[instance]
        if netlist.is_state(instance):
            variable = self.leaf(('state', register_base(instance), pin))
            result = '(not %s)' % variable if resets_high(register_kind(instance)) else variable
        else:
            pins = {p: self.term(n) for p, n in netlist.pins[instance].items() if netlist.drivers.get(n) != (instance, p)}
            name = '%s%d' % (self.prefix, len(self.memo))
            self.lines.append('(define-fun %s () Bool %s)' % (name, function_term(self.functions[(master, pin)], pins)))
            result = name
        self.memo[net] = result
        return result


def solve(lines, pairs, workdir, name):
    """For each pair of SMT terms, True where z3 proves them equal."""
    script = os.path.join(workdir, name)
    checks = ['(push)\n(assert (distinct %s %s))\n(check-sat)\n(pop)' % pair for pair in pairs]
    with open(script, 'w') as handle:
        handle.write('\n'.join(lines + checks) + '\n')
    result = subprocess.run(['z3', '-smt2', script], capture_output=True, text=True)
    answers = result.stdout.split()
    if len(answers) != len(pairs) or any(a not in ('sat', 'unsat') for a in answers):
        raise SystemExit('z3 gave %d answers for %d checks: %s %s' % (len(answers), len(pairs),
                                                                      result.stdout[:200], result.stderr[:200]))
    return [answer == 'unsat' for answer in answers]


def next_state_terms(logic, netlist, instance, pin):
    term = logic.term(netlist.pins[instance][pin])
    if pin == 'D' and resets_high(register_kind(instance)):
        term = '(not %s)' % term
    return term


def support(netlist, net, memo, allowed):
    """Leaves of a net's cone, or None if one lies outside the allowed set."""
    if net in memo:
        return memo[net]
    memo[net] = None
    if re.match(r"\d+'", net):
        result = frozenset()
    elif net not in netlist.drivers:
        key = ('port', net)
        result = frozenset([key]) if key in allowed else None
    else:
        instance, pin = netlist.drivers[net]
        if netlist.is_state(instance):
            key = ('state', register_base(instance), pin)
            result = frozenset([key]) if key in allowed else None
        else:
            result = frozenset()
            for input_pin, input_net in netlist.pins[instance].items():
                if netlist.drivers.get(input_net) == (instance, input_pin):
                    continue
                below = support(netlist, input_net, memo, allowed)
                if below is None:
                    result = None
                    break
                result = result | below
    memo[net] = result
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--old', required=True, help='netlist synthesized from the frozen RTL')
    parser.add_argument('--new', required=True, help='netlist synthesized from the patched RTL')
    parser.add_argument('--routed', required=True, help='routed netlist of the frozen layout')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--patch', required=True, help='Tcl patch for the layout stage')
    parser.add_argument('--report', required=True)
    parser.add_argument('--max-fanout', type=int, default=8, help="the library's fanout limit")
    args = parser.parse_args()

    outputs, sequential, functions = read_liberty(args.liberty)
    output_pins = {(cell, pin) for cell, pins in outputs.items() for pin in pins}
    old = Netlist(args.old, outputs, sequential)
    new = Netlist(args.new, outputs, sequential)
    routed = Netlist(args.routed, outputs, sequential)
    table = {}
    old_sigs = Signatures(old, table)
    new_sigs = Signatures(new, table)
    old_state = {register_base(i): i for i in old.cells if old.is_state(i)}
    new_state = {register_base(i): i for i in new.cells if new.is_state(i)}
    routed_state = {}
    for instance in routed.cells:
        if routed.is_state(instance) and not is_spare(instance):
            routed_state.setdefault(register_base(instance), instance)
    if set(old_state) != set(new_state):
        raise SystemExit('registers differ: %s' % sorted(set(old_state) ^ set(new_state))[:10])

    # Candidates by structure, then the real changes by z3
    old_ends = old_sigs.endpoints()
    new_ends = new_sigs.endpoints()
    for end in new_ends:
        if end[0] == 'port' and old_ends.get(end) != new_ends[end]:
            raise SystemExit('output port %s differs in structure; the patch handles register pins only' % end[1])
    candidates = sorted(end for end in new_ends if end[0] == 'pin' and old_ends.get(end, (None,))[0] != new_ends[end][0])
    for end in candidates:
        if end[2] != 'D' and not new.cells[new_state[end[1]]].startswith('RM_'):
            raise SystemExit('pin %s of %s differs in structure; the patch handles data pins only' % (end[2], end[1]))
    workdir = os.path.dirname(os.path.abspath(args.patch))
    lines = []
    leaves = {}
    old_logic = Logic(old, functions, 'o', leaves, lines)
    new_logic = Logic(new, functions, 'n', leaves, lines)
    pairs = [(next_state_terms(old_logic, old, old_state[base], pin), next_state_terms(new_logic, new, new_state[base], pin))
             for _, base, pin in candidates]
    equal = solve(lines, pairs, workdir, 'eco_endpoints.smt2')
    changed = [end for end, same in zip(candidates, equal) if not same]
    flipped = sorted(base for base in new_state
                     if resets_high(register_kind(old_state[base])) != resets_high(register_kind(new_state[base])))
    reset_changed = sorted(base for base in new_state if register_kind(old_state[base]) != register_kind(new_state[base]))
    rewired = sorted(set(changed) | {('pin', base, 'D') for base in flipped})

    # Logic of the frozen netlist that the routed one still holds, by signature
    reusable = {}
    for net, (instance, pin) in old.drivers.items():
        if old.is_state(instance) or is_spare(instance):
            continue
        function = function_of(old.cells[instance])
        if function in ('sg13g2_buf', 'sg13g2_tiehi', 'sg13g2_tielo'):
            continue
        if instance in routed.cells and function_of(routed.cells[instance]) == function:
            reusable.setdefault(old_sigs.of(net), (instance, pin))

    # Gates of the layout with the same function as a gate of the new cones.
    # Candidates have exactly the same leaves, and z3 decides each pair.
    def cone_nets(net, seen):
        if net in seen or net not in new.drivers:
            return
        instance, _ = new.drivers[net]
        if new.is_state(instance):
            return
        seen.add(net)
        for input_pin, input_net in new.pins[instance].items():
            if new.drivers.get(input_net) != (instance, input_pin):
                cone_nets(input_net, seen)

    cone = set()
    for _, base, pin in rewired:
        cone_nets(new.pins[new_state[base]][pin], cone)
    new_support = {}
    everything = frozenset(leaves)
    for net in cone:
        new_support[net] = support(new, net, {}, everything)
    allowed = frozenset().union(*new_support.values()) if new_support else frozenset()
    old_memo = {}
    by_support = defaultdict(list)
    for net, (instance, pin) in old.drivers.items():
        if old.is_state(instance) or instance not in routed.cells or is_spare(instance):
            continue
        function = function_of(old.cells[instance])
        if function in ('sg13g2_buf', 'sg13g2_tiehi', 'sg13g2_tielo') or function_of(routed.cells[instance]) != function:
            continue
        leaf_set = support(old, net, old_memo, allowed)
        if leaf_set:
            by_support[leaf_set].append((net, instance, pin))
    trials = []
    for net in sorted(cone):
        if new_sigs.of(net) in reusable:
            continue
        for old_net, instance, pin in by_support.get(new_support[net], [])[:20]:
            trials.append((net, instance, pin, old_logic.term(old_net), new_logic.term(net)))
    proved = solve(lines, [(t[3], t[4]) for t in trials], workdir, 'eco_matches.smt2') if trials else []
    matches = {}
    for trial, same in zip(trials, proved):
        if same:
            matches.setdefault(trial[0], (trial[1], trial[2]))

    # Copy the cones of the rewired pins
    # A gate of the layout is reused only while its output stays within the
    # fanout limit with the new sinks; past it, its copy is made instead.
    def build(barred):
        copied = {}
        cells = []
        nets = {}
        reused = set()

        def reference(net):
            if net in nets:
                return nets[net]
            if re.match(r"\d+'", net):
                ref = ['const', '1' if constant_value(net) else '0']
            elif net not in new.drivers:
                ref = ['port', net]
            else:
                instance, pin = new.drivers[net]
                function = function_of(new.cells[instance])
                signature = new_sigs.of(net)
                if new.is_state(instance):
                    base = register_base(instance)
                    if base not in routed_state:
                        raise SystemExit('register %s is not in the routed netlist' % base)
                    ref = ['pin', routed_state[base], pin]
                    if (ref[1], ref[2]) in tapped:
                        ref = list(tapped[(ref[1], ref[2])])
                elif function in ('sg13g2_tiehi', 'sg13g2_tielo'):
                    ref = ['const', '1' if function == 'sg13g2_tiehi' else '0']
                elif function == 'sg13g2_buf':
                    ref = reference(new.pins[instance]['A'])
                elif signature in reusable and tuple(reusable[signature]) not in barred:
                    ref = ['pin'] + list(reusable[signature])
                    reused.add(reusable[signature][0])
                elif net in matches and tuple(matches[net]) not in barred:
                    ref = ['pin'] + list(matches[net])
                    reused.add(matches[net][0])
                else:
                    if instance not in copied:
                        copied[instance] = 'eco_net_%d' % len(copied)
                        connections = []
                        for pin_name, pin_net in sorted(new.pins[instance].items()):
                            if new.drivers.get(pin_net) == (instance, pin_name):
                                connections.append([pin_name, ['new', copied[instance]]])
                            else:
                                connections.append([pin_name, reference(pin_net)])
                        cells.append(['eco_cell_%d' % len(cells), new.cells[instance], connections, instance])
                    ref = ['new', copied[instance]]
            nets[net] = ref
            return ref

        rewires = []
        for _, base, pin in rewired:
            if base not in routed_state:
                raise SystemExit('register %s is not in the routed netlist' % base)
            rewires.append([routed_state[base], pin, reference(new.pins[new_state[base]][pin]), new_state[base]])
        return cells, rewires, reused

    # A register's output that would pass the fanout limit gives its new
    # loads to a buffer of the layout that it already drives and that has
    # room. Without one, a new buffer on the output takes one of its loads
    # and the new ones.
    def buffer_with_room(instance, pin, count):
        for sink, sink_pin in routed.sinks[routed.pins[instance][pin]]:
            if function_of(routed.cells[sink]) != 'sg13g2_buf' or is_spare(sink):
                continue
            if len(routed.sinks[routed.pins[sink]['X']]) + count <= args.max_fanout:
                return ['pin', sink, 'X']
        return None

    splits = {}

    def split(instance, pin, count):
        if count + 1 > args.max_fanout:
            return None
        net = 'eco_split_%d' % len(splits)
        moved = sorted(routed.sinks[routed.pins[instance][pin]])[0]
        splits[(instance, pin)] = (net, moved)
        return ['new', net]

    barred = set()
    tapped = {}
    while True:
        cells, rewires, reused = build(barred)
        added = defaultdict(int)
        for cell in cells:
            for pin_name, ref in cell[2]:
                if ref[0] == 'pin' and (cell[1], pin_name.split('[')[0]) not in output_pins:
                    added[(ref[1], ref[2])] += 1
        for rewire in rewires:
            if rewire[2][0] == 'pin':
                added[(rewire[2][1], rewire[2][2])] += 1
        over = []
        for (instance, pin), count in added.items():
            fanout = len(routed.sinks[routed.pins[instance][pin]]) + count
            if fanout > args.max_fanout:
                if routed.is_state(instance):
                    buffer = buffer_with_room(instance, pin, count) or split(instance, pin, count)
                    if buffer is None:
                        raise SystemExit('%s/%s would drive %d pins, over the limit of %d'
                                         % (instance, pin, fanout, args.max_fanout))
                    tapped[(instance, pin)] = buffer
                    print('%s/%s is at its fanout limit, so its new loads take %s' % (instance, pin, buffer))
                    over.append(None)
                    continue
                over.append((instance, pin))
        if not over:
            break
        barred.update(item for item in over if item is not None)
    for (instance, pin), (net, moved) in splits.items():
        cells.append(['eco_cell_%d' % len(cells), 'sg13g2_buf_2',
                      [['A', ['pin', instance, pin]], ['X', ['new', net]]], 'fanout split of %s/%s' % (instance, pin)])
        rewires.append([moved[0], moved[1], ['new', net], moved[0]])
    inversions = [routed_state[base] for base in flipped]

    # Tcl lists for the layout stage
    def tcl(value):
        if isinstance(value, list):
            return '{' + ' '.join(tcl(v) for v in value) + '}'
        return '{%s}' % value

    with open(args.patch, 'w') as handle:
        handle.write('# Generated by flow/eco_netlist.py from %s and %s\n' % (args.old, args.new))
        handle.write('set eco_cells {\n')
        for cell in cells:
            handle.write('    %s\n' % tcl(cell[:3]))
        handle.write('}\nset eco_rewires {\n')
        for rewire in rewires:
            handle.write('    %s\n' % tcl(rewire[:3]))
        handle.write('}\nset eco_inversions {\n')
        for instance in inversions:
            handle.write('    %s\n' % tcl(instance))
        handle.write('}\n')

    with open(args.report, 'w') as handle:
        handle.write('endpoints compared %d, different in structure %d, in function %d\n'
                     % (len(new_ends), len(candidates), len(changed)))
        for end in changed:
            handle.write('  next state differs: %s/%s\n' % (end[1], end[2]))
        for base in reset_changed:
            handle.write('  reset value differs: %s (%s -> %s)\n'
                         % (base, register_kind(old_state[base]), register_kind(new_state[base])))
        for base in flipped:
            handle.write('  holds its value instead of the complement: %s; its readers in the layout get an inverter\n' % base)
        handle.write('pins rewired %d\n' % len(rewires))
        for rewire in rewires:
            handle.write('  %s/%s\n' % (rewire[0], rewire[1]))
        handle.write('cells copied %d, inverters added %d, gates of the layout reused %d\n'
                     % (len(cells), len(inversions), len(reused)))
        for instance, pin in sorted(barred):
            handle.write('  not reused, its output would pass %d sinks: %s/%s\n' % (args.max_fanout, instance, pin))
        for cell in cells:
            handle.write('  %s %s (as %s)\n' % (cell[0], cell[1], cell[3]))
        for instance in sorted(reused):
            handle.write('  reused %s\n' % instance)
    print(open(args.report).read())


if __name__ == '__main__':
    main()
