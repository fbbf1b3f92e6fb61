#!/usr/bin/env python3
"""usage: clamp_probes.py --top MODULE --upf FILE --report FILE --include FILE [--rtl] SOURCE..

Lists what the always-on logic reads from the switched domain of the UPF,
past the clamps, for the clamp simulation: the outputs of the first cell
that each switched slice output reaches through buffers and inverters in a
netlist, or the outputs of the voq_clamp instances that take them in the
RTL. The include also holds the force and release of every output port of
the switched slices, and their reset pins.

Timing repair renames some clamps, so a netlist is followed by connection
and not by instance name.
"""
import argparse
import re
import sys

OUTPUT_PINS = {'Y', 'Q', 'QN', 'GCLK', 'H', 'L', 'CON', 'SN'}
PASS_THROUGH = re.compile(r'^(BUFx|HB\dx|INVx)')


def strip_comments(text):
    text = re.sub(r'//.*', '', text)
    return re.sub(r'/\*.*?\*/', '', text, flags=re.S)


def reference(name):
    """A name as it must be written in a hierarchical reference."""
    if re.fullmatch(r'[A-Za-z_][A-Za-z0-9_$]*', name):
        return name
    return f'\\{name} '


def switched_elements(path, domain):
    text = strip_comments(open(path).read())
    match = re.search(r'create_power_domain\s+' + re.escape(domain) + r'\b[^\n]*-elements\s+\{([^}]*)\}', text)
    if not match:
        sys.exit(f'clamp_probes: no domain {domain} with elements in {path}')
    return match.group(1).split()


def bits(name, width):
    if width is None:
        return [name]
    high, low = width
    step = 1 if high >= low else -1
    return [f'{name}[{bit}]' for bit in range(low, high + step, step)]


# netlists

class Module:
    def __init__(self, name):
        self.name = name
        self.inputs = {}
        self.outputs = {}
        self.instances = []
        self.assigns = []


def token(text):
    """Net name of one connection item, without the escape."""
    text = text.strip()
    if text.startswith('\\'):
        return text[1:].strip()
    return re.sub(r'\s+', '', text)


def split_items(text):
    text = text.strip()
    if text.startswith('{') and text.endswith('}'):
        return [token(item) for item in text[1:-1].split(',')]
    return [token(text)]


def parse_netlist(paths):
    modules = {}
    for path in paths:
        text = strip_comments(open(path).read())
        for match in re.finditer(r'\bmodule\s+(\\?\S+?)\s*\((.*?)\);(.*?)\bendmodule', text, re.S):
            module = Module(token(match.group(1)))
            for statement in match.group(3).split(';'):
                statement = statement.strip()
                declaration = re.match(r'^(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.*)$', statement, re.S)
                if declaration:
                    width = (int(declaration.group(2)), int(declaration.group(3))) if declaration.group(2) else None
                    table = module.outputs if declaration.group(1) == 'output' else module.inputs
                    for name in declaration.group(4).split(','):
                        table[token(name)] = width
                    continue
                if not statement or re.match(r'^(wire|reg|supply[01]|tri)\b', statement):
                    continue
                assign = re.match(r'^assign\s+(.*?)\s*=\s*(.*)$', statement, re.S)
                if assign:
                    module.assigns.append((split_items(assign.group(1)), split_items(assign.group(2))))
                    continue
                instance = re.match(r'^(\\?\S+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+\s|\S+)\s*\((.*)\)$', statement, re.S)
                if instance:
                    pins = {}
                    for pin in re.finditer(r'\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)', instance.group(3), re.S):
                        pins[pin.group(1)] = split_items(pin.group(2))
                    module.instances.append((token(instance.group(1)), token(instance.group(2)), pins))
            modules[module.name] = module
    return modules


def pin_bits(child, pin, items):
    """(port bit, net) pairs of one pin of a block instance."""
    width = child.outputs.get(pin, child.inputs.get(pin))
    names = bits(pin, width)
    if len(items) != len(names):
        return []
    # a concatenation lists the most significant bit first
    if width is not None and width[0] >= width[1]:
        items = list(reversed(items))
    return list(zip(names, items))


def netlist_probes(modules, top, switched):
    design = modules[top]
    cells = {name: pins for _, name, pins in design.instances}
    readers = {}
    for cell, name, pins in design.instances:
        child = modules.get(cell)
        for pin, items in pins.items():
            if child is not None:
                if pin in child.inputs:
                    for port_bit, net in pin_bits(child, pin, items):
                        readers.setdefault(net, []).append((cell, name, port_bit))
            elif pin not in OUTPUT_PINS:
                for net in items:
                    readers.setdefault(net, []).append((cell, name, pin))
    for targets, sources in design.assigns:
        if len(targets) == len(sources):
            for target, source in zip(targets, sources):
                readers.setdefault(source, []).append(('assign', target, None))

    top_outputs = set()
    for port, width in design.outputs.items():
        top_outputs.update(bits(port, width))

    probes = {}
    origins = {}
    counts = {}
    unclamped = []
    ports = {}
    for slice_name in switched:
        found = [(cell, cells[name]) for cell, name, _ in design.instances if name == slice_name and cell in modules]
        if not found:
            sys.exit(f'clamp_probes: no block instance {slice_name} in {top}')
        cell, pins = found[0]
        ports[slice_name] = sorted(pin for pin in pins if pin in modules[cell].outputs)
        for pin in ports[slice_name]:
            for port_bit, net in pin_bits(modules[cell], pin, pins[pin]):
                pending = [net]
                seen = set()
                while pending:
                    net = pending.pop()
                    if net in seen:
                        continue
                    seen.add(net)
                    found = {}
                    if net in top_outputs:
                        unclamped.append(f'{slice_name}/{port_bit} reaches the port {net}')
                        found[net] = f'dut.{net}'
                    for reader, name, reader_pin in readers.get(net, []):
                        if reader == 'assign':
                            pending.append(name)
                        elif PASS_THROUGH.match(reader):
                            pending.extend(cells[name].get('Y', []))
                        elif reader in modules:
                            unclamped.append(f'{slice_name}/{port_bit} reaches {name}/{reader_pin}')
                            port, _, bit = reader_pin.partition('[')
                            found[f'{name}/{reader_pin}'] = f'dut.{reference(name)}.{port}' + (f'[{bit}' if bit else '')
                        else:
                            counts[reader] = counts.get(reader, 0) + 1
                            for output in sorted(OUTPUT_PINS & set(cells[name])):
                                found[f'{name}/{output}'] = f'dut.{reference(name)}.{output}'
                    probes.update(found)
                    for probe in found:
                        origins.setdefault(probe, set()).add(pin)
    return probes, origins, counts, unclamped, ports


# RTL

def rtl_modules(paths):
    modules = {}
    for path in paths:
        text = strip_comments(open(path).read())
        for match in re.finditer(r'\bmodule\s+(\w+)\b(.*?)\bendmodule', text, re.S):
            modules[match.group(1)] = match.group(2)
    return modules


def rtl_instances(body, module=None):
    """(module, instance, parameters, {port: expression}) of every instance in a body."""
    found = []
    pattern = r'\b(\w+)\s*(#\s*\((?:[^()]|\([^()]*\))*\))?\s+(\w+)\s*\(\s*\.'
    for match in re.finditer(pattern, body):
        if module is not None and match.group(1) != module:
            continue
        start = match.end() - 1
        depth = 1
        index = start
        while depth and index < len(body):
            index += 1
            depth += {'(': 1, ')': -1}.get(body[index], 0)
        connections = {}
        for pin in re.finditer(r'\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)', body[start - 1:index + 1]):
            connections[pin.group(1)] = re.sub(r'\s+', '', pin.group(2))
        found.append((match.group(1), match.group(3), match.group(2) or '', connections))
    return found


def rtl_ports(body, direction):
    ports = {}
    for match in re.finditer(r'\b' + direction + r'\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)', body):
        ports[match.group(3)] = (int(match.group(1)), int(match.group(2))) if match.group(1) else None
    return ports


def rtl_probes(modules, top, switched):
    body = modules[top]
    slices = {name: (module, connections) for module, name, _, connections in rtl_instances(body)
              if name in switched}
    probes = {}
    origins = {}
    counts = {}
    unclamped = []
    ports = {}
    for slice_name in switched:
        if slice_name not in slices:
            sys.exit(f'clamp_probes: no instance {slice_name} in {top}')
        module, connections = slices[slice_name]
        ports[slice_name] = sorted(rtl_ports(modules[module], 'output'))
        for port in ports[slice_name]:
            expression = connections.get(port)
            if not expression:
                continue
            readers = [(child, name, pin) for child, name, _, pins in rtl_instances(body)
                       if name != slice_name for pin, value in pins.items() if value == expression]
            if re.search(r'=[^;]*' + re.escape(expression), body.replace(' ', '')):
                unclamped.append(f'{slice_name}/{port} is read by an expression in {top}')
            for child, name, pin in readers:
                clamps = [(parameters, clamp) for _, clamp, parameters, pins in rtl_instances(modules[child], 'voq_clamp')
                          if pins.get('data_in') == pin]
                if not clamps:
                    unclamped.append(f'{slice_name}/{port} reaches {name}.{pin} and no clamp there')
                for parameters, clamp in clamps:
                    counts['voq_clamp'] = counts.get('voq_clamp', 0) + 1
                    width = re.search(r'\.WIDTH\s*\(\s*(\d+)\s*\)', parameters)
                    width = (int(width.group(1)) - 1, 0) if width else None
                    for bit in bits('data_out', width):
                        probes[f'{name}.{clamp}.{bit}'] = f'dut.{name}.{clamp}.{bit}'
                        origins.setdefault(f'{name}.{clamp}.{bit}', set()).add(port)
    return probes, origins, counts, unclamped, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--top', required=True)
    parser.add_argument('--upf', required=True)
    parser.add_argument('--domain', default='switched')
    parser.add_argument('--report', required=True)
    parser.add_argument('--include', required=True)
    parser.add_argument('--rtl', action='store_true')
    parser.add_argument('sources', nargs='+')
    arguments = parser.parse_args()

    switched = switched_elements(arguments.upf, arguments.domain)
    if arguments.rtl:
        modules = rtl_modules(arguments.sources)
        if arguments.top not in modules:
            sys.exit(f'clamp_probes: no module {arguments.top}')
        probes, origins, counts, unclamped, ports = rtl_probes(modules, arguments.top, switched)
    else:
        modules = parse_netlist(arguments.sources)
        if arguments.top not in modules:
            sys.exit(f'clamp_probes: no module {arguments.top}')
        probes, origins, counts, unclamped, ports = netlist_probes(modules, arguments.top, switched)

    # Scan chains end in flops that no reset reaches, so what comes from
    # scan_out is judged only while the switched slices are forced.
    scan = [origins[name] == {'scan_out'} for name in probes]

    with open(arguments.report, 'w') as report:
        report.write(f'switched instances: {" ".join(switched)}\n')
        for name in switched:
            report.write(f'{name}: {len(ports[name])} output ports forced\n')
        report.write(f'probes past the clamps: {len(probes)}, {sum(scan)} of them from scan_out\n')
        for cell, count in sorted(counts.items()):
            report.write(f'  first cell {cell}: {count}\n')
        for line in unclamped:
            report.write(f'not clamped: {line}\n')
    if not probes:
        sys.exit('clamp_probes: nothing reads the switched outputs')

    names = list(probes)
    with open(arguments.include, 'w') as include:
        include.write(f'localparam int PROBES = {len(names)};\n')
        include.write('localparam string PROBE_NAMES [PROBES] = \'{\n')
        include.write(',\n'.join(f'  "{name}"' for name in names))
        include.write('\n};\n\n')
        include.write('localparam logic [PROBES-1:0] SCAN_PROBES = ' + f"{len(names)}'b"
                      + ''.join('1' if scan[index] else '0' for index in reversed(range(len(names)))) + ';\n')
        include.write('wire [PROBES-1:0] probe;\n')
        for index, name in enumerate(names):
            include.write(f'assign probe[{index}] = {probes[name]};\n')
        include.write(f'\nlocalparam int SWITCHED = {len(switched)};\n')
        include.write('wire [SWITCHED-1:0] switched_reset_n;\n')
        for index, name in enumerate(switched):
            include.write(f'assign switched_reset_n[{index}] = dut.{reference(name)}.rst_core_n;\n')
        include.write('\ntask automatic force_switched();\n')
        for name in switched:
            for port in ports[name]:
                include.write(f'  force dut.{reference(name)}.{port} = \'x;\n')
        include.write('endtask\n\ntask automatic release_switched();\n')
        for name in switched:
            for port in ports[name]:
                include.write(f'  release dut.{reference(name)}.{port};\n')
        include.write('endtask\n\nfunction automatic int forced_known();\n  int count = 0;\n')
        for name in switched:
            for port in ports[name]:
                include.write(f'  count += dut.{reference(name)}.{port} !== \'x;\n')
        include.write('  return count;\nendfunction\n')


if __name__ == '__main__':
    main()
