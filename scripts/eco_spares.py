#!/usr/bin/env python3
# =============================================================================
# eco_spares.py : spare cells for the cells of a metal-only ECO
# =============================================================================
"""Assigns each cell that a metal-only ECO needs to a spare cell of the
layout, and writes the assignment, with the cone lists that it holds for,
as Tcl lists.

usage: eco_spares.py CONES.tcl DEF LIBERTY OUT.tcl [SPARE_PREFIX]

CONES.tcl is the output of eco_cones.py on the netlist of the changed RTL.
Registers that the layout lacks take spare flops on the same clock, gates
take spare gates of the same function, and a gate whose function no spare
has is first rebuilt from gates that the spares have. Buffers of the cones
are left out. A cell is placed where its connections to the layout and to
the other new cells pull it, and takes the nearest free spare that fits.
The script fails when a cell finds no spare.
"""

import re
import sys
from collections import defaultdict

sys.path.insert(0, __file__.rsplit('/', 1)[0])
from eco_cones import read_liberty  # noqa: E402

# -----------------------------------------------------------------------------
# Functions and their equivalents
# -----------------------------------------------------------------------------

# A cell's function is its name without the drive strength. Scan flops
# serve as plain ones with their scan enable left tied low, and flops with
# both outputs as flops with Q alone.
EQUIVALENT = {
    'dfrbpq': ['dfrbpq', 'dfrbp', 'sdfrbpq', 'sdfrbp'],
    'dfrbp': ['dfrbp', 'sdfrbp'],
}

# Wider gates stand in for narrower ones, the extra inputs tied to the value
# that leaves the function unchanged. Pin names are those of the kit.
WIDER = {
    'nand2': [('nand3', {'C': 'hi'}), ('nand4', {'C': 'hi', 'D': 'hi'})],
    'nand3': [('nand4', {'D': 'hi'})],
    'nor2': [('nor3', {'C': 'lo'}), ('nor4', {'C': 'lo', 'D': 'lo'})],
    'nor3': [('nor4', {'D': 'lo'})],
    'and2': [('and3', {'C': 'hi'}), ('and4', {'C': 'hi', 'D': 'hi'})],
    'and3': [('and4', {'D': 'hi'})],
    'or2': [('or3', {'C': 'lo'}), ('or4', {'C': 'lo', 'D': 'lo'})],
    'or3': [('or4', {'D': 'lo'})],
}


# A gate whose function no spare has is built from spare functions. Each
# step names its inputs by the gate's pins, or by '#N' for the output of
# step N, and the last step drives the gate's output.
EXPANSION = {
    'and2': [('nand2', {'A': 'A', 'B': 'B'}), ('inv', {'A': '#0'})],
    'and3': [('nand3', {'A': 'A', 'B': 'B', 'C': 'C'}), ('inv', {'A': '#0'})],
    'and4': [('nand3', {'A': 'A', 'B': 'B', 'C': 'C'}), ('inv', {'A': '#0'}),
             ('nand2', {'A': '#1', 'B': 'D'}), ('inv', {'A': '#2'})],
    'or2': [('nor2', {'A': 'A', 'B': 'B'}), ('inv', {'A': '#0'})],
    'or3': [('nor3', {'A': 'A', 'B': 'B', 'C': 'C'}), ('inv', {'A': '#0'})],
    'or4': [('nor4', {'A': 'A', 'B': 'B', 'C': 'C', 'D': 'D'}), ('inv', {'A': '#0'})],
    'nand4': [('nand3', {'A': 'A', 'B': 'B', 'C': 'C'}), ('inv', {'A': '#0'}),
              ('nand2', {'A': '#1', 'B': 'D'})],
    'nor4': [('nor3', {'A': 'A', 'B': 'B', 'C': 'C'}), ('inv', {'A': '#0'}),
             ('nor2', {'A': '#1', 'B': 'D'})],
    'nand2b': [('inv', {'A': 'A_N'}), ('nand2', {'A': '#0', 'B': 'B'})],
    'nand3b': [('inv', {'A': 'A_N'}), ('nand3', {'A': '#0', 'B': 'B', 'C': 'C'})],
    'nor2b': [('inv', {'A': 'B_N'}), ('nor2', {'A': 'A', 'B': '#0'})],
}

OUTPUT_PIN = {'inv': 'Y', 'nand2': 'Y', 'nand3': 'Y', 'nor2': 'Y', 'nor3': 'Y', 'nor4': 'Y'}


def function(master):
    return re.sub(r'^sg13g2_|_\d+$', '', master)


def candidates(master):
    """(function, extra pins tied) that can take a cell of this master"""
    name = function(master)
    found = [(kind, {}) for kind in EQUIVALENT.get(name, [name])]
    return found + WIDER.get(name, [])


# -----------------------------------------------------------------------------
# Cones
# -----------------------------------------------------------------------------


def read_cones(path):
    entries = {'eco_registers': [], 'eco_gates': []}
    current = None
    for line in open(path):
        match = re.match(r'set (eco_registers|eco_gates) \{', line)
        if match:
            current = entries[match.group(1)]
            continue
        match = re.match(r'\s*\{\{(.+?)\} (\S+) \{(.*)\}\}\s*$', line)
        if match and current is not None:
            pairs = re.findall(r'\{([^{}]*)\} \{([^{}]*)\}', match.group(3))
            current.append((match.group(1), match.group(2), dict(pairs)))
    return entries['eco_registers'], entries['eco_gates']


def base_name(name):
    return re.sub(r'\$_[A-Z0-9_]+_$', '', name.replace('\\', ''))


def collapse_buffers(registers, gates):
    """Cone lists without buffers, whose loads take the buffer's input"""
    alias = {}
    for name, master, refs in gates:
        if function(master) == 'buf':
            alias[refs['X']] = refs['A']

    def follow(ref):
        while ref in alias:
            ref = alias[ref]
        return ref

    def rewrite(entries):
        return [(name, master, {pin: follow(ref) if not pin.startswith(('X', 'Y', 'Q')) else ref
                                for pin, ref in refs.items()})
                for name, master, refs in entries if function(master) != 'buf']

    return rewrite(registers), rewrite(gates), len(alias)


def expand(gates, available, liberty):
    """Gates rewritten so that a spare function serves each"""
    result = []
    notes = []
    queue = list(gates)
    while queue:
        name, master, refs = queue.pop(0)
        if any(kind in available for kind, _ in candidates(master)):
            result.append((name, master, refs))
            continue
        kind = function(master)
        if kind not in EXPANSION:
            sys.exit(f"eco_spares: no spare serves {name} ({master}), and it has no expansion")
        pins = liberty[master][0]
        output = next(refs[pin] for pin, direction in pins.items() if direction == 'output')
        steps = EXPANSION[kind]
        parts = []
        for index, (step_kind, inputs) in enumerate(steps):
            step_name = f'{name}{index}'
            step_refs = {pin: (f'net:{name}{int(source[1:])}_y' if source.startswith('#') else refs[source])
                         for pin, source in inputs.items()}
            step_refs[OUTPUT_PIN[step_kind]] = output if index == len(steps) - 1 else f'net:{name}{index}_y'
            parts.append((step_name, f'sg13g2_{step_kind}_1', step_refs))
        notes.append(f'{name} ({master}) built as ' + ' + '.join(function(m) for _, m, _ in parts))
        queue = parts + queue
    return result, notes


# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------


def read_def(path):
    units = 1000
    cells = {}
    nets = {}
    section = None
    statement = ''
    for line in open(path):
        stripped = line.strip()
        if stripped.startswith('UNITS DISTANCE MICRONS'):
            units = int(stripped.split()[3])
            continue
        for name in ('COMPONENTS', 'NETS'):
            if stripped.startswith(name + ' '):
                section = name
            elif stripped.startswith('END ' + name):
                section = None
        if section is None or not stripped:
            continue
        statement += ' ' + stripped
        if not stripped.endswith(';'):
            continue
        text, statement = statement.strip(), ''
        if not text.startswith('- '):
            continue
        fields = text.split()
        name = fields[1].replace('\\', '')
        if section == 'COMPONENTS':
            place = re.search(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', text)
            if place:
                cells[name] = (fields[2], int(place.group(1)) / units, int(place.group(2)) / units)
        else:
            head = text.split(' + ')[0]
            nets[name] = [(inst.replace('\\', ''), pin) for inst, pin in re.findall(r'\( (\S+) (\S+) \)', head)]
    return cells, nets


# Pin that carries the clock through each kind of clock tree cell
CLOCK_THROUGH = {'buf': 'A', 'inv': 'A', 'lgcp': 'CLK', 'slgcp': 'CLK'}


def clock_roots(cells, nets, liberty):
    """Port at the root of each net's buffer tree, for nets that reach one"""
    driver = {}
    inputs = defaultdict(dict)
    for net, terms in nets.items():
        for inst, pin in terms:
            if inst == 'PIN':
                driver.setdefault(net, ('PIN', pin))
                continue
            master = cells.get(inst, ('',))[0]
            direction = liberty.get(master, ({}, False))[0].get(pin)
            if direction == 'output':
                driver[net] = (inst, pin)
            elif direction == 'input':
                inputs[inst][pin] = net
    roots = {}

    def root(net, depth=0):
        if net in roots:
            return roots[net]
        found = None
        if net in driver and depth < 64:
            inst, pin = driver[net]
            if inst == 'PIN':
                found = pin
            else:
                through = CLOCK_THROUGH.get(function(cells[inst][0]))
                if through in inputs[inst]:
                    found = root(inputs[inst][through], depth + 1)
        roots[net] = found
        return found

    return root


# -----------------------------------------------------------------------------
# Assignment
# -----------------------------------------------------------------------------


def main():
    if len(sys.argv) not in (5, 6):
        sys.exit(__doc__)
    cones_path, def_path, liberty_path, output = sys.argv[1:5]
    prefix = sys.argv[5] if len(sys.argv) == 6 else 'spare_'
    registers, gates = read_cones(cones_path)
    cells, nets = read_def(def_path)
    liberty = read_liberty(liberty_path)
    root_of = clock_roots(cells, nets, liberty)

    placed = {base_name(name): name for name in cells}
    spares = {name: value for name, value in cells.items() if name.startswith(prefix)}
    if not spares:
        sys.exit(f"eco_spares: the layout has no cell named {prefix}*")
    spare_clock = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            if inst in spares and pin == 'CLK':
                spare_clock[inst] = root_of(net)

    registers, gates, buffers = collapse_buffers(registers, gates)
    if buffers:
        print(f'eco_spares: {buffers} buffers of the cones left out')
    available = {function(master) for master, _, _ in spares.values()}
    gates, notes = expand(gates, available, liberty)
    for note in notes:
        print(f'eco_spares: {note}')

    # Cells to place: registers that the layout lacks, and every gate
    new = {}
    for name, master, refs in registers:
        if base_name(name) not in placed:
            clock = refs.get('CLK', '').split(':', 1)[-1]
            new[name] = (master, refs, clock)
    for name, master, refs in gates:
        new[name] = (master, refs, None)

    # Places that pull each new cell: registers of the layout that it reads
    # or feeds, and the other new cells that it is wired to. Ports and ties
    # are left out, since the layout step joins them at their nearest point.
    def place_of(reference):
        kind, _, target = reference.partition(':')
        if kind in ('out', 'in'):
            register = target.split('/')[0]
            if register in placed:
                _, x, y = cells[placed[register]]
                return (x, y)
        return None

    output_net = {}
    for name, (master, refs, _) in new.items():
        for pin, reference in refs.items():
            if reference.startswith('net:') and liberty.get(master, ({}, 0))[0].get(pin) == 'output':
                output_net[reference] = name
            if reference.startswith('net:') and pin == 'Q':
                output_net[reference] = name
                output_net[f'out:{base_name(name)}/Q'] = name
    fixed = defaultdict(list)
    links = defaultdict(set)
    for name, (master, refs, _) in new.items():
        for pin, reference in refs.items():
            if pin.startswith('CLK'):
                continue
            point = place_of(reference)
            if point:
                fixed[name].append(point)
            elif reference in output_net and output_net[reference] != name:
                links[name].add(output_net[reference])
                links[output_net[reference]].add(name)
    for name, master, refs in registers:
        if base_name(name) in placed:
            _, x, y = cells[placed[base_name(name)]]
            for pin, reference in refs.items():
                if reference in output_net:
                    fixed[output_net[reference]].append((x, y))

    anchors = [point for points in fixed.values() for point in points]
    if not anchors:
        sys.exit("eco_spares: no cell of the change connects to the layout")
    centre = (sum(x for x, _ in anchors) / len(anchors), sum(y for _, y in anchors) / len(anchors))
    target = {name: centre for name in new}
    for _ in range(50):
        for name in new:
            points = fixed[name] + [target[other] for other in links[name]]
            if points:
                target[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    # Flops first, then the rarest kinds, each to the nearest free spare
    def fits(name, spare):
        master, _, clock = new[name]
        spare_master = spares[spare][0]
        for kind, ties in candidates(master):
            if function(spare_master) == kind:
                if clock is not None and spare_clock.get(spare) != clock:
                    return None
                return ties
        return None

    def choices(name):
        return [spare for spare in spares if fits(name, spare) is not None]

    order = sorted(new, key=lambda name: (new[name][2] is None, len(choices(name)), name))
    taken = {}
    lines = ['# Spare cells for the ECO, written by scripts/eco_spares.py',
             f'# from {cones_path} and {def_path}']
    for variable, entries in (('eco_registers', registers), ('eco_gates', gates)):
        lines.append(f'set {variable} {{')
        for name, master, refs in entries:
            text = ' '.join(f'{{{pin}}} {{{ref}}}' for pin, ref in sorted(refs.items()))
            lines.append(f'    {{{{{name}}} {master} {{{text}}}}}')
        lines.append('}')
    lines.append('set eco_spares {')
    report = []
    for name in order:
        free = [spare for spare in choices(name) if spare not in taken]
        if not free:
            kind = function(new[name][0])
            clock = f' on {new[name][2]}' if new[name][2] else ''
            sys.exit(f"eco_spares: no free spare for {name} ({kind}{clock})")
        # A spare of the cell's own function goes before a wider gate or a
        # scan flop, whatever the distance.
        x, y = target[name]
        rank = [kind for kind, _ in candidates(new[name][0])]
        spare = min(free, key=lambda s: (rank.index(function(spares[s][0])),
                                         abs(spares[s][1] - x) + abs(spares[s][2] - y), s))
        taken[spare] = name
        ties = fits(name, spare)
        distance = abs(spares[spare][1] - x) + abs(spares[spare][2] - y)
        tie_text = ' '.join(f'{{{pin}}} {{tie:{value}}}' for pin, value in sorted(ties.items()))
        lines.append(f'    {{{{{name}}} {{{spare}}} {spares[spare][0]} {{{tie_text}}}}}')
        report.append(f'{name:48s} {new[name][0]:18s} {spare:32s} {spares[spare][0]:18s} '
                      f'{distance:8.1f} um from ({x:.1f}, {y:.1f})')
    lines.append('}')
    open(output, 'w').write('\n'.join(lines) + '\n')
    for line in report:
        print(f'eco_spares: {line}')
    print(f'eco_spares: {len(taken)} spares taken of {len(spares)}')


if __name__ == '__main__':
    main()
