#!/usr/bin/env python3
# =============================================================================
# eco_cones.py : fan-in cones of changed registers for a layout ECO
# =============================================================================
"""Reads the netlist of the changed RTL and writes, as a Tcl list, the cells
that a layout ECO must add so that the named registers get their new inputs.

usage: eco_cones.py NETLIST LIBERTY OUT.tcl REGISTER...

A REGISTER is a register's name without the synthesis suffix ($_DFF_...),
and may end in '*'. Cones stop at register and macro outputs, ports and
constants, which the layout already has, and at nets that also feed a
register outside the change, whose pin in the layout gives the net.
"""

import re
import sys
from fnmatch import fnmatchcase

# -----------------------------------------------------------------------------
# Liberty: pin directions and sequential cells
# -----------------------------------------------------------------------------


def read_liberty(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        depth = 1
        position = start
        while depth and position < len(text):
            character = text[position]
            if character == '{':
                depth += 1
            elif character == '}':
                depth -= 1
            position += 1
        body = text[start:position]
        pins = {}
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*"?(\w+)"?', body):
            pins[pin.group(1)] = pin.group(2)
        sequential = bool(re.search(r'\b(ff|latch|statetable)\s*\(', body))
        cells[name] = (pins, sequential)
    return cells


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

IDENTIFIER = r'(?:\\\S+|[A-Za-z_][\w$]*)'


def clean(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:]
    return name.strip()


def read_netlist(path):
    text = open(path).read()
    ports = {}
    for direction, body in re.findall(r'^\s*(input|output|inout)\s+([^;]+);', text, re.M):
        for name in re.sub(r'\[[^\]]*\]', '', body).split(','):
            ports[clean(name)] = direction
    instances = {}
    pattern = re.compile(r'^\s*(\w+)\s+(' + IDENTIFIER + r')\s*\((.*?)\);', re.M | re.S)
    for master, name, body in pattern.findall(text):
        if master in ('module', 'input', 'output', 'wire', 'inout'):
            continue
        pins = {}
        for pin, net in re.findall(r'\.(\w+)\s*\(\s*(' + IDENTIFIER + r'(?:\s*\[\d+\])?)?\s*\)', body):
            if net:
                pins[pin] = clean(net).replace(' [', '[')
        instances[clean(name)] = (master, pins)
    return ports, instances


def base_name(instance):
    return re.sub(r'\$_[A-Z0-9_]+_$', '', instance)


# -----------------------------------------------------------------------------
# Cones
# -----------------------------------------------------------------------------


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    netlist, liberty, output = sys.argv[1:4]
    patterns = sys.argv[4:]
    cells = read_liberty(liberty)
    ports, instances = read_netlist(netlist)

    def direction(master, pin):
        if master in cells:
            return cells[master][0].get(pin, 'input')
        return 'output' if pin.startswith(('Q', 'A_DOUT', 'B_DOUT')) else 'input'

    def sequential(master):
        return master not in cells or cells[master][1]

    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if direction(master, pin) == 'output':
                drivers[net] = (name, pin)

    targets = [name for name, (master, _) in instances.items()
               if sequential(master) and any(fnmatchcase(base_name(name), p) for p in patterns)]
    unmatched = [p for p in patterns if not any(fnmatchcase(base_name(t), p) for t in targets)]
    if unmatched:
        sys.exit(f"eco_cones: no register matches {' '.join(unmatched)}")

    # Loads of each net on registers that the change leaves alone: such a net
    # exists in the layout already, on the same register pin.
    kept_loads = {}
    for name, (master, pins) in instances.items():
        if sequential(master) and name not in targets:
            for pin, net in pins.items():
                if direction(master, pin) == 'input' and not pin.startswith('CLK'):
                    kept_loads.setdefault(net, (base_name(name), pin))

    copied = {}

    def reference(net):
        if net in ports:
            return f'port:{net}'
        if net not in drivers:
            sys.exit(f"eco_cones: net {net} has no driver")
        name, pin = drivers[net]
        master, pins = instances[name]
        if master.startswith('sg13g2_tiehi'):
            return 'tie:hi'
        if master.startswith('sg13g2_tielo'):
            return 'tie:lo'
        if sequential(master):
            return f'out:{base_name(name)}/{pin}'
        if net in kept_loads:
            register, load = kept_loads[net]
            return f'in:{register}/{load}'
        if name not in copied:
            copied[name] = None
            copied[name] = {p: (f'net:{n}' if direction(master, p) == 'output' else reference(n))
                            for p, n in pins.items()}
        return f'net:{net}'

    lines = ['# Cells and connections for the ECO, written by scripts/eco_cones.py',
             f'# from {netlist}', 'set eco_registers {']
    for name in sorted(targets):
        master, pins = instances[name]
        refs = []
        for pin, net in sorted(pins.items()):
            if direction(master, pin) == 'output':
                refs += [pin, f'net:{net}']
            elif pin.startswith('CLK'):
                refs += [pin, f'clock:{net}']
            else:
                refs += [pin, reference(net)]
        lines.append(f'    {{{{{name}}} {master} {{{" ".join("{" + r + "}" for r in refs)}}}}}')
    lines.append('}')
    lines.append('set eco_gates {')
    for name in sorted(copied):
        master = instances[name][0]
        refs = ' '.join(f'{{{p}}} {{{r}}}' for p, r in sorted(copied[name].items()))
        lines.append(f'    {{{{{name}}} {master} {{{refs}}}}}')
    lines.append('}')
    open(output, 'w').write('\n'.join(lines) + '\n')
    print(f'eco_cones: {len(targets)} registers, {len(copied)} gates in their cones')


if __name__ == '__main__':
    main()
