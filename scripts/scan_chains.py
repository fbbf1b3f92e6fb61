#!/usr/bin/env python3
"""usage: scan_chains.py --top MODULE --report FILE --include FILE NETLIST..

Chains are traced from each scan output back to its scan input, through
buffers, inverters, isolation clamps, plain flops (data on D, such as the
top's chain ends) and hardened blocks, whose own chains are traced first. A
plain flop counts as one bit of its chain's length.

Timing repair renames some clamps and swaps their inputs, so a clamp is any
two-input AND on a chain, followed through the one input that comes from a
scan flop, a block's scan output or a scan input, directly or through another
clamp (the chain end's scan_en gate follows the isolation clamps of slices 4
to 7).
"""
import argparse
import re
import sys

OUTPUT_PINS = {'Y', 'Q', 'QN', 'GCLK', 'H', 'L', 'CON', 'SN', 'rd_out', 'rdata_out'}
SCAN_FLOP = re.compile(r'^SDFH')
PLAIN_FLOP = re.compile(r'^DFFHQN')
BUFFER = re.compile(r'^(BUFx|HB\dx)')
INVERTER = re.compile(r'^(INVx|CKINVDCx)')
LOCKUP = re.compile(r'^DLLx')
CLAMP = re.compile(r'^AND2x')


class Module:
    def __init__(self, name):
        self.name = name
        self.inputs = {}
        self.outputs = {}
        self.instances = []
        self.assigns = {}


def net_name(text):
    text = text.strip()
    if text.startswith('\\'):
        text = text[1:].strip()
    return text


def port_bits(ports, name):
    width = ports[name]
    if width is None:
        return [name]
    high, low = width
    step = 1 if high >= low else -1
    return [f'{name}[{bit}]' for bit in range(low, high + step, step)]


def parse(paths):
    modules = {}
    for path in paths:
        text = open(path).read()
        text = re.sub(r'//.*', '', text)
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        for match in re.finditer(r'\bmodule\s+(\\?\S+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);(.*?)\bendmodule', text, re.S):
            module = Module(net_name(match.group(1)))
            body = match.group(3)
            for statement in body.split(';'):
                statement = statement.strip()
                if not statement:
                    continue
                direction = re.match(r'^(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.*)$', statement, re.S)
                if direction:
                    width = (int(direction.group(2)), int(direction.group(3))) if direction.group(2) else None
                    for name in direction.group(4).split(','):
                        table = module.inputs if direction.group(1) == 'input' else module.outputs
                        table[net_name(name)] = width
                    continue
                if re.match(r'^(wire|reg|supply[01]|tri)\b', statement):
                    continue
                assign = re.match(r'^assign\s+(.*?)\s*=\s*(.*)$', statement, re.S)
                if assign:
                    module.assigns[net_name(assign.group(1))] = net_name(assign.group(2))
                    continue
                instance = re.match(r'^(\\?\S+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|\S+)\s*\((.*)\)$', statement, re.S)
                if instance:
                    pins = {}
                    for pin in re.finditer(r'\.(\w+)\s*\((.*?)\)\s*(?:,|$)', instance.group(3), re.S):
                        pins[pin.group(1)] = net_name(pin.group(2))
                    module.instances.append((net_name(instance.group(1)), net_name(instance.group(2)), pins))
            modules[module.name] = module
    return modules


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.summaries = {}

    def drivers(self, module):
        table = {}
        for cell, name, pins in module.instances:
            child = self.modules.get(cell)
            for pin, net in pins.items():
                if child is not None and pin in child.outputs:
                    for bit in port_bits(child.outputs, pin):
                        table[connection(pins, bit)] = (cell, name, pins, bit)
                elif child is None and pin in OUTPUT_PINS and not net.startswith('{'):
                    table[net] = (cell, name, pins, pin)
        return table

    def flops(self, module):
        count = 0
        for cell, _, _ in module.instances:
            if SCAN_FLOP.match(cell):
                count += 1
            elif cell in self.modules:
                count += self.flops(self.modules[cell])
        return count

    def summary(self, name):
        """Chains of one module, keyed by scan output bit."""
        if name in self.summaries:
            return self.summaries[name]
        module = self.modules[name]
        drivers = self.drivers(module)
        scan_inputs = set(port_bits(module.inputs, 'scan_in')) if 'scan_in' in module.inputs else set()
        chains = {}
        errors = []
        seen = {}
        if 'scan_out' not in module.outputs:
            errors.append(f'{name}: no scan_out port')
        else:
            for output in port_bits(module.outputs, 'scan_out'):
                chain = self.trace(module, drivers, scan_inputs, output, seen, errors)
                if chain is not None:
                    chains[output] = chain
        own = sum(1 for cell, _, _ in module.instances if SCAN_FLOP.match(cell))
        plain = {instance for cell, instance, _ in module.instances if PLAIN_FLOP.match(cell)}
        chained = len(set(seen) - plain)
        if not errors and chained != own:
            errors.append(f'{name}: {own - chained} of {own} scan flops are on no chain')
        self.summaries[name] = (chains, errors)
        return chains, errors

    def from_chain(self, module, drivers, scan_inputs, net):
        visited = set()
        while net and net not in visited:
            visited.add(net)
            while net in module.assigns:
                net = module.assigns[net]
            if net in scan_inputs:
                return True
            if net not in drivers:
                return False
            cell, _, pins, pin = drivers[net]
            if SCAN_FLOP.match(cell):
                return pin == 'QN'
            if cell in self.modules:
                return pin.startswith('scan_out')
            if CLAMP.match(cell):
                # a chain end's scan_en gate behind an isolation clamp
                return any(self.from_chain(module, drivers, scan_inputs, pins.get(input_pin, ''))
                           for input_pin in ('A', 'B'))
            if not (BUFFER.match(cell) or INVERTER.match(cell)):
                return False
            net = pins.get('A', '')
        return False

    def trace(self, module, drivers, scan_inputs, output, seen, errors):
        net = output
        length = 0
        invert = 0
        buffers = 0
        plain = 0
        clamps = 0
        first = last = None
        visited = set()
        while True:
            while net in module.assigns:
                net = module.assigns[net]
            if net in scan_inputs:
                if net.split('[')[-1] != output.split('[')[-1]:
                    errors.append(f'{module.name}: {output} comes from {net}')
                    return None
                return {'source': net, 'length': length, 'invert': invert, 'buffers': buffers, 'plain': plain,
                        'clamps': clamps, 'first': first, 'last': last}
            if net in visited:
                errors.append(f'{module.name}: {output} runs in a loop at {net}')
                return None
            visited.add(net)
            if not net:
                errors.append(f'{module.name}: {output} is open at the scan input of {first} after {length} flops')
                return None
            if net not in drivers:
                errors.append(f'{module.name}: {output} stops at {net}, which no cell drives, after {length} flops')
                return None
            cell, name, pins, pin = drivers[net]
            if SCAN_FLOP.match(cell) and pin == 'QN':
                if name in seen:
                    errors.append(f'{module.name}: {name} is on {seen[name]} and on {output}')
                    return None
                seen[name] = output
                last = last or name
                first = name
                length += 1
                invert ^= 1
                net = pins.get('SI', '')
            elif PLAIN_FLOP.match(cell) and pin == 'QN':
                if name in seen:
                    errors.append(f'{module.name}: {name} is on {seen[name]} and on {output}')
                    return None
                seen[name] = output
                last = last or name
                first = name
                length += 1
                plain += 1
                invert ^= 1
                net = pins.get('D', '')
            elif BUFFER.match(cell):
                buffers += 1
                net = pins.get('A', '')
            elif INVERTER.match(cell):
                buffers += 1
                invert ^= 1
                net = pins.get('A', '')
            elif LOCKUP.match(cell):
                net = pins.get('D', '')
            elif CLAMP.match(cell):
                data = [pins.get(input_pin, '') for input_pin in ('A', 'B')
                        if self.from_chain(module, drivers, scan_inputs, pins.get(input_pin, ''))]
                if len(data) != 1:
                    errors.append(f'{module.name}: {output} stops at {cell} {name}, with {len(data)} inputs from a chain, '
                                  f'after {length} flops')
                    return None
                clamps += 1
                net = data[0]
            elif cell in self.modules:
                chains, child_errors = self.summary(cell)
                errors.extend(child_errors)
                if pin not in chains:
                    errors.append(f'{module.name}: {output} reaches {name}.{pin}, which is no scan output')
                    return None
                inner = chains[pin]
                length += inner['length']
                invert ^= inner['invert']
                buffers += inner['buffers']
                plain += inner['plain']
                clamps += inner['clamps']
                last = last or f'{name}/{inner["last"]}'
                first = f'{name}/{inner["first"]}'
                source = inner['source']
                net = connection(pins, source)
                if net is None:
                    errors.append(f'{module.name}: {name}.{source} is not connected')
                    return None
            else:
                errors.append(f'{module.name}: {output} stops at {cell} {name} (pin {pin}) after {length} flops')
                return None


def connection(pins, port_bit):
    """Net on one bit of an instance's bus port, from a concatenation if needed."""
    port, _, bit = port_bit.partition('[')
    if port not in pins:
        return None
    text = pins[port]
    if not bit:
        return text
    bit = int(bit.rstrip(']'))
    if text.startswith('{'):
        parts = [net_name(part) for part in text.strip('{}').split(',')]
        return parts[len(parts) - 1 - bit]
    bus = re.match(r'^(\S+)\[(\d+):(\d+)\]$', text)
    if bus:
        return f'{bus.group(1)}[{int(bus.group(3)) + bit}]'
    return f'{text}[{bit}]'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--top', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--include', required=True)
    parser.add_argument('netlists', nargs='+')
    arguments = parser.parse_args()

    modules = parse(arguments.netlists)
    if arguments.top not in modules:
        sys.exit(f'scan_chains: no module {arguments.top} in {" ".join(arguments.netlists)}')
    tracer = Tracer(modules)
    chains, errors = tracer.summary(arguments.top)
    total = tracer.flops(modules[arguments.top])
    on_chains = sum(chain['length'] - chain['plain'] for chain in chains.values())
    ordered = sorted(chains.items(), key=lambda item: int(item[0].split('[')[1].rstrip(']')))
    if not ordered:
        errors.append(f'{arguments.top}: no scan chain found')
    elif not errors and on_chains != total:
        errors.append(f'{arguments.top}: {total - on_chains} of {total} scan flops are on no chain')
    errors = list(dict.fromkeys(errors))

    with open(arguments.report, 'w') as report:
        report.write(f'{"chain":<14} {"input":<14} {"flops":>6} {"plain":>6} {"buffers":>8} {"clamps":>7} {"inverts":>8}  '
                     f'first .. last\n')
        for output, chain in ordered:
            report.write(f'{output:<14} {chain["source"]:<14} {chain["length"]:>6} {chain["plain"]:>6} {chain["buffers"]:>8} '
                         f'{chain["clamps"]:>7} {chain["invert"]:>8}  {chain["first"]} .. {chain["last"]}\n')
        report.write(f'scan flops {total}, on chains {on_chains}\n')
        for error in errors:
            report.write(f'error: {error}\n')
    if errors:
        sys.exit(1)

    width = len(port_bits(modules[arguments.top].outputs, 'scan_out'))
    lengths = ', '.join(str(chain['length']) for _, chain in ordered)
    inverts = ', '.join(str(chain['invert']) for _, chain in ordered)
    with open(arguments.include, 'w') as include:
        include.write(f'localparam int CHAINS = {width};\n')
        include.write(f'localparam int LENGTH [CHAINS] = \'{{{lengths}}};\n')
        include.write(f'localparam bit INVERT [CHAINS] = \'{{{inverts}}};\n')


if __name__ == '__main__':
    main()
