#!/usr/bin/env python3
"""Cells of the patch's kept module, from the resynthesized netlist, as a Tcl file for the ECO.

Writes three lists: the module's ports with their bit names and direction, its cells (name,
master, and pin-net pairs), and its inner nets. Kept modules inside it are flattened, their
cells and nets named with the instance's path. Net names are those of the module, so the ECO
prefixes the inner ones with the instance name and maps the port bits onto nets of the database.
"""
import argparse
import re
import sys

IDENT = r'(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)'


def strip(name):
    name = name.strip()
    return name[1:] if name.startswith('\\') else name


def tcl_word(text):
    if re.fullmatch(r'[A-Za-z0-9_.:/-]+', text):
        return text
    return '{' + text + '}'


class Module:
    def __init__(self, name, text):
        self.name = name
        self.ports = []      # (direction, name, [bits, LSB first])
        self.widths = {}     # name -> [bits, LSB first]
        self.cells = []      # (name, master, [(pin, expression)])
        body = text[text.index(';') + 1:]
        for statement in re.split(r';\s*\n', body):
            statement = re.sub(r'/\*.*?\*/', '', statement, flags=re.S).strip()
            if not statement or statement == 'endmodule':
                continue
            if re.match(r'(input|output|inout|wire)\b', statement):
                self.declare(statement)
            elif statement.startswith('assign'):
                sys.exit(f'patch_cells: an assign in {name} is not handled: {statement}')
            else:
                head = re.match(r'(' + IDENT + r')\s+(' + IDENT + r')\s*\((.*)\)$', statement, re.S)
                if not head:
                    sys.exit(f'patch_cells: unparsed statement in {name}: {statement[:120]}')
                master, cell, pins = head.groups()
                connections = re.findall(r'\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)', pins, re.S)
                self.cells.append((strip(cell), master, connections))

    def declare(self, statement):
        kind, _, msb, lsb, names = re.match(r'(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)', statement, re.S).groups()
        for name in [strip(n) for n in names.split(',') if n.strip()]:
            if msb is None:
                bits = [name]
            else:
                low, high = sorted((int(msb), int(lsb)))
                bits = [f'{name}[{i}]' for i in range(low, high + 1)]
            self.widths[name] = bits
            if kind != 'wire':
                self.ports.append((kind, name, bits))

    def bits(self, expression):
        """Bits of a connection, LSB first."""
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith('{'):
            parts = [p for p in re.split(r',(?![^\[]*\])', expression.strip('{} ')) if p.strip()]
            result = []
            for part in reversed(parts):
                result.extend(self.bits(part))
            return result
        if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", expression):
            sys.exit(f'patch_cells: a constant in {self.name} is not handled: {expression}')
        name = strip(expression) if expression.startswith('\\') else re.sub(r'\s+', '', expression)
        if name in self.widths:
            return self.widths[name]
        return [name]


def flatten(modules, module, path, net_of, cells, inner):
    for name, master, connections in module.cells:
        if master in modules:
            child = modules[master]
            mapping = {}
            for pin, expression in connections:
                outer = [net_of(b) for b in module.bits(expression)]
                port_bits = child.widths[pin]
                if len(outer) != len(port_bits):
                    sys.exit(f'patch_cells: {name}.{pin} has {len(outer)} bits for {len(port_bits)}')
                mapping.update(zip(port_bits, outer))
            prefix = f'{path}{name}.'
            for wire, bits in child.widths.items():
                if wire not in [p[1] for p in child.ports]:
                    for bit in bits:
                        mapping[bit] = prefix + bit
                        inner.append(prefix + bit)
            flatten(modules, child, prefix, lambda b, m=mapping: m[b], cells, inner)
        else:
            pairs = []
            for pin, expression in connections:
                bits = module.bits(expression)
                if len(bits) > 1:
                    sys.exit(f'patch_cells: {name}/{pin} joins {len(bits)} bits')
                if bits:
                    pairs.append((pin, net_of(bits[0])))
            cells.append((path + name, master, pairs))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('netlist')
    parser.add_argument('module')
    parser.add_argument('out')
    args = parser.parse_args()

    text = open(args.netlist).read()
    modules = {}
    for match in re.finditer(r'^module\s+(' + IDENT + r')\s*\(.*?^endmodule', text, re.S | re.M):
        modules[strip(match.group(1))] = Module(strip(match.group(1)), match.group(0))
    if args.module not in modules:
        sys.exit(f'patch_cells: module {args.module} is not in the netlist')
    top = modules[args.module]

    port_bits = {b for _, _, bits in top.ports for b in bits}
    inner = [b for name, bits in top.widths.items() if name not in [p[1] for p in top.ports] for b in bits]
    cells = []
    flatten(modules, top, '', lambda b: b, cells, inner)

    known = port_bits | set(inner)
    for name, _, pairs in cells:
        for pin, net in pairs:
            if net not in known:
                sys.exit(f'patch_cells: net {net} of {name}/{pin} is neither a port nor a wire of {args.module}')

    with open(args.out, 'w') as out:
        out.write(f'# Generated by eco/report_registers/layout/patch_cells.py from {args.netlist}\n')
        out.write('set patch_ports {\n')
        for kind, name, bits in top.ports:
            out.write(f'    {{{kind} {tcl_word(name)} {{{" ".join(tcl_word(n) for n in bits)}}}}}\n')
        out.write('}\nset patch_nets {\n')
        for net in inner:
            out.write(f'    {tcl_word(net)}\n')
        out.write('}\nset patch_cells {\n')
        for name, master, pairs in cells:
            connections = ' '.join(f'{pin} {tcl_word(net)}' for pin, net in pairs)
            out.write(f'    {{{tcl_word(name)} {master} {{{connections}}}}}\n')
        out.write('}\n')
    print(f'patch_cells: {len(cells)} cells, {len(inner)} inner nets, {len(port_bits)} port bits of {args.module}')


if __name__ == '__main__':
    main()
