#!/usr/bin/env python3
import argparse
import re
from collections import defaultdict, deque


# LIBERTY
GROUP = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clock_pin = None         # flip-flop or clock gate
        self.gate_output = None       # clock gate only
        self.flop = False

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == 'output']

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == 'input']

    def is_scan_flop(self):
        return self.flop and 'SCD' in self.directions and 'SCE' in self.directions


def bare(function):
    function = function.replace(' ', '')
    while function.startswith('(') and function.endswith(')'):
        function = function[1:-1]
    return function


def read_liberty(path, cells):
    stack = []
    with open(path) as handle:
        for line in handle:
            group = GROUP.match(line)
            if group:
                kind, name = group.groups()
                name = name.split(',')[0].strip().strip('"')
                stack.append((kind, name))
                if kind == 'cell':
                    cells[name] = Cell(name)
                elif kind == 'ff' and stack[-2][0] == 'cell':
                    cells[stack[-2][1]].flop = True
            else:
                attribute = ATTRIBUTE.match(line)
                if attribute and len(stack) >= 2:
                    key, value = attribute.groups()
                    kind, name = stack[-1]
                    parent = stack[-2]
                    if kind in ('pin', 'bus') and parent[0] == 'cell':
                        cell = cells[parent[1]]
                        if key == 'direction':
                            cell.directions[name] = value
                        elif key in ('function', 'state_function'):
                            cell.functions[name] = bare(value)
                        elif key == 'clock_gate_clock_pin' and value == 'true':
                            cell.clock_pin = name
                        elif key == 'clock_gate_out_pin' and value == 'true':
                            cell.gate_output = name
                    elif kind == 'ff' and parent[0] == 'cell' and key == 'clocked_on':
                        cells[parent[1]].clock_pin = bare(value)
            for _ in range(line.count('}')):
                if stack:
                    stack.pop()


def single_stage(cell):
    """Buffer or inverter: returns (input, output, inverting) or None."""
    if cell.flop or cell.gate_output or len(cell.inputs()) != 1 or len(cell.outputs()) != 1:
        return None
    source, = cell.inputs()
    output, = cell.outputs()
    function = cell.functions.get(output, '')
    if function == source:
        return source, output, False
    if function in ('!' + source, source + "'", '!(' + source + ')'):
        return source, output, True
    return None


# NETLIST
TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S", re.S)


class Netlist:
    def __init__(self):
        self.ranges = {}
        self.ports = {}
        self.instances = {}           # name: (cell type, {pin: [nets]})
        self.assigns = []             # (target net, source net)

    def bits(self, name, select=None):
        if select is not None:
            high, low = select
            step = -1 if high >= low else 1
            return [f'{name}[{index}]' for index in range(high, low + step, step)]
        if name in self.ranges:
            return self.bits(name, self.ranges[name])
        return [name]


def read_netlist(path):
    with open(path) as handle:
        tokens = [token for token in TOKEN.findall(handle.read()) if not token.startswith(('//', '/*'))]
    netlist = Netlist()
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression(stop):
        nets = []
        while tokens[position] not in stop:
            token = take()
            if token in ('{', '}', ','):
                continue
            if token[0].isdigit():
                continue
            select = None
            if position < len(tokens) and tokens[position] == '[':
                take()
                high = int(take())
                low = high
                if tokens[position] == ':':
                    take()
                    low = int(take())
                take()
                select = (high, low)
            nets.extend(netlist.bits(token, select))
        return nets

    while position < len(tokens):
        token = take()
        if token == 'module':
            while take() != ';':
                pass
        elif token == 'endmodule':
            continue
        elif token in ('input', 'output', 'inout', 'wire'):
            select = None
            if tokens[position] == '[':
                take()
                high = int(take())
                take()
                low = int(take())
                take()
                select = (high, low)
            while True:
                name = take()
                if select:
                    netlist.ranges[name] = select
                if token != 'wire':
                    netlist.ports[name] = token
                if take() == ';':
                    break
        elif token == 'assign':
            targets = expression(('=',))
            take()
            sources = expression((';',))
            take()
            netlist.assigns.extend(zip(targets, sources))
        else:
            cell_type = token
            name = take()
            take()
            pins = {}
            while tokens[position] != ')':
                if take() == '.':
                    pin = take()
                    take()
                    pins[pin] = expression((')',))
                    take()
            take()
            take()
            netlist.instances[name] = (cell_type, pins)
    return netlist


# CONNECTIVITY
class Graph:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.scan_outputs = set(netlist.bits('scan_out'))
        for name, direction in netlist.ports.items():
            for bit in netlist.bits(name):
                if direction == 'input':
                    self.drivers[bit].append(('port', bit))
        for target, source in netlist.assigns:
            self.drivers[target].append(('assign', source))
            self.loads[source].append(('assign', target))
        for name, (cell_type, pins) in netlist.instances.items():
            cell = cells.get(cell_type)
            for pin, nets in pins.items():
                direction = cell.directions.get(pin) if cell else None
                for net in nets:
                    if direction == 'output':
                        self.drivers[net].append((name, pin))
                    else:
                        self.loads[net].append((name, pin))

    def cell(self, instance):
        return self.cells.get(self.netlist.instances[instance][0])

    def net(self, instance, pin):
        nets = self.netlist.instances[instance][1].get(pin, [])
        return nets[0] if nets else None

    def forward(self, start):
        """Scan inputs and output ports reached through buffers, inverters and assigns."""
        parents = {start: None}
        queue = deque([start])
        ends = []
        while queue:
            net = queue.popleft()
            if net in self.scan_outputs:
                ends.append(('port', net, net))
            for instance, pin in self.loads[net]:
                if instance == 'assign':
                    step = (pin, None)
                else:
                    cell = self.cell(instance)
                    if cell is None:
                        continue
                    if cell.is_scan_flop() and pin == 'SCD':
                        ends.append(('flop', instance, net))
                        continue
                    stage = single_stage(cell)
                    if stage is None or stage[0] != pin:
                        continue
                    step = (self.net(instance, stage[1]), instance if stage[2] else None)
                target, inverter = step
                if target is not None and target not in parents:
                    parents[target] = (net, inverter)
                    queue.append(target)
        return ends, parents

    def path(self, parents, end):
        nets, inverters = [], []
        while end is not None:
            nets.append(end)
            if parents[end] is None:
                break
            end, inverter = parents[end]
            if inverter:
                inverters.append(inverter)
        return nets, inverters

    def clock_root(self, net, cache):
        seen = []
        root = None
        while root is None:
            if net in cache:
                root = cache[net]
                break
            if net in seen:
                root = f'a loop through {net}'
                break
            seen.append(net)
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                root = f'{len(drivers)} drivers on {net}'
                break
            instance, pin = drivers[0]
            if instance == 'port':
                root = net
            elif instance == 'assign':
                net = pin
            else:
                cell = self.cell(instance)
                stage = single_stage(cell) if cell else None
                if stage:
                    net = self.net(instance, stage[0])
                elif cell and cell.gate_output == pin and cell.clock_pin:
                    net = self.net(instance, cell.clock_pin)
                else:
                    root = f'{instance} ({cell.name if cell else "no model"})'
                if net is None:
                    root = f'unconnected clock input of {instance}'
        for net in seen:
            cache[net] = root
        return root


# CHAINS
def trace(graph, index, clock, owner, clock_cache, failures):
    start = f'scan_in[{index}]'
    port = f'scan_out[{index}]'
    flops = []
    inverters = []
    crossings = []
    sources = [(start, None)]
    while True:
        found = []
        for net, inverter in sources:
            ends, parents = graph.forward(net)
            found.extend((end, parents, inverter) for end in ends)
        net = ' and '.join(source[0] for source in sources)
        if not found:
            failures.append(f'chain {index} is broken after {len(flops)} flip-flops: {net} reaches no scan input and no scan_out port')
            return None
        if len(found) > 1:
            names = ', '.join(end[1] for end, _, _ in found[:4])
            failures.append(f'chain {index} forks after {len(flops)} flip-flops: {net} reaches {len(found)} scan inputs or ports ({names})')
            return None
        (kind, name, last), parents, inverter = found[0]
        nets, path_inverters = graph.path(parents, last)
        inverters.extend(path_inverters)
        if inverter:
            inverters.append(inverter)
        for path_net in nets:
            drivers = graph.drivers.get(path_net, [])
            if len(drivers) > 1:
                names = ', '.join(f'{driver[0]} {driver[1]}' for driver in drivers)
                failures.append(f'chain {index}: {path_net} has {len(drivers)} drivers ({names})')
        if kind == 'port':
            if name != port:
                failures.append(f'chain {index} ends on {name}, not {port}')
                return None
            break
        if name in owner:
            failures.append(f'chain {index} reaches {name}, which is already on chain {owner[name]}')
            return None
        owner[name] = index
        flops.append(name)
        clock_net = graph.net(name, graph.cell(name).clock_pin)
        root = graph.clock_root(clock_net, clock_cache) if clock_net else 'no clock net'
        if root != clock:
            crossings.append((name, root))
        cell = graph.cell(name)
        sources = [(graph.net(name, pin), None if cell.functions.get(pin) == 'IQ' else f'{name} {pin}')
                   for pin in cell.outputs() if graph.net(name, pin)]

    if len(inverters) % 2:
        failures.append(f'chain {index} inverts, at {", ".join(inverters[:4])}')
    if crossings:
        name, root = crossings[0]
        count = f'{len(crossings)} of its flip-flops are' if len(crossings) > 1 else 'one of its flip-flops is'
        failures.append(f'chain {index} crosses a clock: {count} not on {clock}, first {name} on {root}')
    return flops


def main():
    parser = argparse.ArgumentParser(description='Trace scan chains from scan_in[k] to scan_out[k] in a flat netlist.')
    parser.add_argument('netlist')
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--clocks', required=True, help='clock port of each chain, comma separated')
    parser.add_argument('--plusargs', help='file for the chain lengths')
    parser.add_argument('--cells', help='file for the cell types used')
    args = parser.parse_args()

    cells = {}
    for path in args.liberty:
        read_liberty(path, cells)
    netlist = read_netlist(args.netlist)
    graph = Graph(netlist, cells)

    used = sorted({cell_type for cell_type, _ in netlist.instances.values()})
    if args.cells:
        with open(args.cells, 'w') as handle:
            handle.write('\n'.join(used) + '\n')

    failures = []
    missing = [cell_type for cell_type in used if cell_type not in cells]
    if missing:
        failures.append(f'netlist: no Liberty view for {", ".join(missing)}')

    clocks = args.clocks.split(',')
    owner = {}
    clock_cache = {}
    lengths = []
    for index, clock in enumerate(clocks):
        flops = trace(graph, index, clock, owner, clock_cache, failures)
        lengths.append(len(flops) if flops else 0)
        shown = 'broken' if flops is None else f'{len(flops)} flip-flops'
        print(f'chain {index}  {clock:8} {shown}')

    scan_flops = [name for name, (cell_type, _) in netlist.instances.items()
                  if cell_type in cells and cells[cell_type].is_scan_flop()]
    unchained = [name for name in scan_flops if name not in owner]
    print(f'{len(scan_flops)} scan flip-flops, {len(owner)} on the chains')
    if len(unchained) == 1:
        failures.append(f'netlist: scan flip-flop {unchained[0]} is on no chain')
    elif unchained:
        failures.append(f'netlist: {len(unchained)} scan flip-flops are on no chain, first {unchained[0]}')

    if args.plusargs:
        with open(args.plusargs, 'w') as handle:
            handle.write(' '.join(f'+length{index}={length}' for index, length in enumerate(lengths)) + '\n')

    for failure in failures:
        print(f'FAIL {failure}')


if __name__ == '__main__':
    main()
