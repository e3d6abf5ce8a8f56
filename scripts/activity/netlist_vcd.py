#!/usr/bin/env python3
# ==============================================================================
# netlist_vcd.py
# RTL waveform renamed onto a final netlist's pins
# ==============================================================================

"""Rename an RTL value-change dump onto the pins of a flat final netlist.

The timer reads a dump by pin name only, while an RTL dump names signals in
the RTL hierarchy. Three kinds of name survive synthesis, and each is mapped:

* a register bit NAME becomes the flip-flop instance NAME$_..., whose Q pin
  carries the bit;
* an instance named after its RTL path (memories, cells instantiated in the
  RTL) keeps its port names, so each dumped port becomes that pin;
* a port of the level keeps its name.

Every other net takes its activity from the timer, which propagates it
through the combinational logic.
"""

import argparse
import os
import re
import sys


def liberty_pins(files):
    """Pins of each cell in the given Liberty files."""
    pins = {}
    for file in files:
        cell = None
        with open(file) as stream:
            for line in stream:
                found = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if found:
                    cell = found.group(1)
                    pins.setdefault(cell, set())
                    continue
                found = re.match(r'\s*(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if found and cell:
                    pins[cell].add(found.group(2))
    return pins


def sta_name(name):
    """Timer's own spelling of a Verilog name: brackets inside an escaped
    name are escaped."""
    if name.startswith('\\'):
        return re.sub(r'([\[\]/])', r'\\\1', name[1:])
    return name


def read_netlist(file, module):
    """Instances (name, cell) and port bits of one module."""
    instances = {}
    ports = set()
    inside = False
    statement = ''
    with open(file) as stream:
        for line in stream:
            if not inside:
                if re.match(r'\s*module\s+%s\b' % re.escape(module), line):
                    inside = True
                continue
            if re.match(r'\s*endmodule\b', line):
                break
            statement += line
            if ';' not in line:
                continue
            text = ' '.join(statement.split())
            statement = ''
            found = re.match(r'(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+)\s*;', text)
            if found:
                name = found.group(5)
                if found.group(2):
                    high, low = int(found.group(3)), int(found.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports.add('%s[%d]' % (name, bit))
                else:
                    ports.add(name)
                continue
            found = re.match(r'(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(', text)
            if found and found.group(1) not in ('wire', 'assign', 'reg'):
                instances[found.group(2).lstrip('\\')] = found.group(1)
    if not inside:
        sys.exit('%s holds no module %s' % (file, module))
    return instances, ports


class Level:
    """One design level: its scope in the dump, its netlist and its output."""

    def __init__(self, scope, netlist, module, output, cell_pins):
        self.scope = scope.split('.')
        self.module = module
        self.output = output
        instances, self.ports = read_netlist(netlist, module)
        self.cell_pins = cell_pins
        self.instances = instances
        self.registers = {}
        for name, cell in instances.items():
            found = re.match(r'(.*)\$_[A-Z0-9_]*(DFF|DLATCH)[A-Z0-9_]*_$', name)
            if found and 'Q' in cell_pins.get(cell, ()):
                self.registers[found.group(1)] = name
        self.mapped = {}
        self.mapped_registers = set()
        self.mapped_instance_pins = 0
        self.mapped_ports = set()

    def pin_for(self, path, bit_name):
        """Pin for one dumped bit at a path below the scope, or None."""
        flat = '.'.join(path + [bit_name])
        if flat in self.registers:
            self.mapped_registers.add(flat)
            return sta_name('\\' + self.registers[flat]) + '/Q'
        instance = '.'.join(path)
        if path and instance in self.instances:
            cell = self.instances[instance]
            port = re.sub(r'\[\d+\]$', '', bit_name)
            if port in self.cell_pins.get(cell, ()):
                self.mapped_instance_pins += 1
                return sta_name('\\' + instance) + '/' + bit_name
        if not path and bit_name in self.ports:
            self.mapped_ports.add(bit_name)
            return bit_name
        return None


def bit_names(name, reference, width):
    """Names of a dumped variable's bits, most significant first."""
    if width == 1:
        found = re.match(r'\[(\d+)\]$', reference or '')
        return [name + (found and '[%s]' % found.group(1) or '')]
    found = re.match(r'\[(-?\d+):(-?\d+)\]$', reference or '')
    if not found:
        return [None] * width
    high, low = int(found.group(1)), int(found.group(2))
    step = -1 if high >= low else 1
    return ['%s[%d]' % (name, bit) for bit in range(high, low + step, step)]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--vcd', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--level', nargs=4, action='append', required=True,
                        metavar=('SCOPE', 'NETLIST', 'MODULE', 'OUTPUT'))
    options = parser.parse_args()

    cell_pins = liberty_pins(options.liberty)
    levels = [Level(*spec, cell_pins) for spec in options.level]

    # Header: each bit of a variable under a level's scope becomes a scalar
    # of that level's output, keyed by the input's code and bit position
    codes = {}
    timescale = '1ps'
    scope = []
    stream = open(options.vcd)
    header = ''
    for line in stream:
        header += line
        if '$enddefinitions' in header:
            break
        if '$end' not in header:
            continue
        words = header.split()
        header = ''
        if words[0] == '$timescale':
            timescale = ' '.join(words[1:-1])
        elif words[0] == '$scope':
            scope.append(re.sub(r'\((\d+)\)', r'[\1]', words[2]))
        elif words[0] == '$upscope':
            scope.pop()
        elif words[0] == '$var' and words[1] in ('wire', 'reg', 'logic', 'bit'):
            width = int(words[2])
            code = words[3]
            name = words[4]
            reference = words[5] if words[5] != '$end' else None
            for number, level in enumerate(levels):
                depth = len(level.scope)
                if scope[:depth] != level.scope:
                    continue
                path = scope[depth:]
                for position, bit_name in enumerate(bit_names(name, reference, width)):
                    if bit_name is None:
                        continue
                    pin = level.pin_for(path, bit_name)
                    if pin is None or pin in level.mapped:
                        continue
                    level.mapped[pin] = True
                    codes.setdefault(code, []).append((number, position, width, pin))

    # Short codes for the outputs
    outputs = []
    out_codes = {}
    for number, level in enumerate(levels):
        channel = open(level.output, 'w')
        channel.write('$timescale %s $end\n$scope module netlist $end\n' % timescale)
        outputs.append(channel)
    counter = 0
    for code, targets in codes.items():
        for number, position, width, pin in targets:
            short = ''
            value = counter
            while True:
                short += chr(33 + value % 94)
                value //= 94
                if value == 0:
                    break
            counter += 1
            out_codes.setdefault(code, []).append((number, position, width, short))
            outputs[number].write('$var wire 1 %s %s $end\n' % (short, pin))
    for channel in outputs:
        channel.write('$upscope $end\n$enddefinitions $end\n')

    # Value changes, written per level at each time with any change
    previous = {}
    time_line = None
    pending = [[] for _ in levels]

    def flush():
        for number, changes in enumerate(pending):
            if changes:
                outputs[number].write(time_line)
                outputs[number].write(''.join(changes))
                changes.clear()

    for line in stream:
        first = line[:1]
        if first == '#':
            flush()
            time_line = line
            continue
        if first in 'bB':
            value, code = line[1:].split()
        elif first in '01xXzZ':
            value, code = first, line[1:].strip()
        else:
            continue
        targets = out_codes.get(code)
        if not targets:
            continue
        value = value.lower()
        for number, position, width, short in targets:
            if len(value) < width:
                pad = value[0] if value[0] in 'xz' else '0'
                value = pad * (width - len(value)) + value
            bit = value[position]
            key = (number, short)
            if previous.get(key) != bit:
                previous[key] = bit
                pending[number].append(bit + short + '\n')
    flush()
    if time_line is None:
        sys.exit('%s holds no value changes' % options.vcd)
    for channel in outputs:
        channel.write(time_line)
        channel.close()

    failed = False
    for level in levels:
        registers = len(level.registers)
        if not level.mapped_registers:
            print('%s: no register of %s found in the dump' % (level.output, level.module), file=sys.stderr)
            failed = True
        share = 100.0 * len(level.mapped_registers) / registers if registers else 0.0
        with open(level.output + '.summary', 'w') as channel:
            channel.write('scope            %s\n' % '.'.join(level.scope))
            channel.write('registers        %d\n' % registers)
            channel.write('registers_mapped %d\n' % len(level.mapped_registers))
            channel.write('registers_pct    %.1f\n' % share)
            channel.write('instance_pins    %d\n' % level.mapped_instance_pins)
            channel.write('ports            %d\n' % len(level.ports))
            channel.write('ports_mapped     %d\n' % len(level.mapped_ports))
            unmapped = sorted(set(level.registers) - level.mapped_registers)
            for name in unmapped[:40]:
                channel.write('unmapped         %s\n' % name)
    if failed:
        for level in levels:
            os.remove(level.output)
        sys.exit(1)


if __name__ == '__main__':
    main()
