#!/usr/bin/env python3
import collections
import re
import sys

# spare cells by their connections, the other added cells by the names that the flow's steps give them (the first
# match wins)
SPARE_KINDS = ['spare cells used by a change', 'spare cells unused']
TIES = ('TIEHI', 'TIELO')
KINDS = [
    ('hold buffers', lambda name, master: re.match(r'hold\d+$', name)),
    ('lock-up latches', lambda name, master: name.startswith('scan_lockup_')),
    ('port buffers', lambda name, master: re.match(r'(input|output)\d+$', name)),
    ('clock tree buffers', lambda name, master: name.startswith('clkbuf_') or re.search(r'_clock_buffer\d*$', name)),
    ('tie cells', lambda name, master: master.startswith(TIES)),
    ('repair buffers', lambda name, master: re.match(r'(rebuffer|load_slew|split|wire|max_length)\d+$', name)),
    ('logic rebuilt by repair', lambda name, master: re.match(r'remap\d+$', name)),
]
PHYSICAL = ('FILLER', 'TAPCELL', 'DECAP')
MACROS = ('fakeram', 'fakeregfile')


def instances(path):
    """instance name -> (master, {pin: net}) of the first module in a structural netlist"""
    text = open(path).read()
    body = text[text.index(';') + 1:text.index('endmodule')]
    cells = {}
    for statement in body.split(';'):
        statement = statement.strip()
        match = re.match(r'(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$', statement, re.S)
        if not match or match.group(1) in ('input', 'output', 'inout', 'wire', 'assign'):
            continue
        master, name, pins = match.groups()
        name = name.lstrip('\\')
        connections = {}
        for pin, nets in re.findall(r'\.(\w+)\s*\(\s*\{?((?:\\\S+\s|[^(){}])*?)\}?\s*\)', pins):
            # a bus pin takes a list of nets, most significant first
            for index, net in enumerate(reversed([net.strip() for net in nets.split(',') if net.strip()])):
                connections[f'{pin}[{index}]' if ',' in nets else pin] = net.lstrip('\\')
        cells[name] = (master, connections)
    return cells


def output_ports(path):
    """names of the output ports of the first module, without their bit ranges"""
    text = open(path).read()
    body = text[text.index(';') + 1:text.index('endmodule')]
    names = set()
    for declaration in re.findall(r'^\s*output\s+(?:\[[^\]]*\]\s*)?([^;]+);', body, re.M):
        names.update(name.strip().lstrip('\\') for name in declaration.split(','))
    return names


def standard(cells):
    return {name: cell for name, cell in cells.items()
            if not cell[0].startswith(PHYSICAL) and not cell[0].startswith(MACROS)}


def kind_of(name, master, used=frozenset()):
    if name.startswith('spare_'):
        return SPARE_KINDS[0] if name in used else SPARE_KINDS[1]
    for kind, rule in KINDS:
        if rule(name, master):
            return kind
    return 'other cells new to the netlist'


ENDS = ['SRAM inputs', 'scan inputs', 'reset inputs', 'register and clock gate inputs', 'output ports']
SEQUENTIAL = ('SDF', 'DFF', 'DLL', 'DHL', 'ICG')
OUTPUTS = ('Y', 'Q', 'QN', 'GCLK', 'CON', 'SN')


def used_spares(cells, outputs):
    """spare cells that a change has joined to the design: an input on a net that no tie cell drives, or an output with
    a load; a tie cell counts when it holds a pin of a cell that is not a spare"""
    pins_on = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            pins_on[net].append((name, pin))
    used = set()
    for name, (master, pins) in cells.items():
        if not name.startswith('spare_'):
            continue
        for pin, net in pins.items():
            others = [other for other in pins_on[net] if other != (name, pin)]
            if master.startswith(TIES):
                joined = any(not other[0].startswith('spare_') for other in others)
            elif pin in OUTPUTS:
                joined = bool(others) or re.sub(r'\[\d+\]$', '', net) in outputs
            else:
                joined = not any(cells[other[0]][0].startswith(TIES) for other in others)
            if joined:
                used.add(name)
    return used


def hold_endpoints(final):
    """hold buffers by the pins that their paths end on, through buffers and logic, each buffer counted once under
    the first class in ENDS that it reaches"""
    loads = collections.defaultdict(list)
    for name, (master, pins) in final.items():
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                loads[net].append((name, master, pin))
    classes = collections.Counter()
    for name, (master, pins) in final.items():
        if not re.match(r'hold\d+$', name):
            continue
        # the nearest ends, level by level
        ends = set()
        frontier = [pins.get('Y')]
        seen = set()
        while frontier and not ends:
            following = []
            for net in frontier:
                if not loads.get(net):
                    ends.add('output ports')
                for load, load_master, pin in loads.get(net, []):
                    if load_master.startswith(MACROS):
                        ends.add('SRAM inputs')
                    elif pin == 'SI':
                        ends.add('scan inputs')
                    elif pin in ('RESETN', 'SETN'):
                        ends.add('reset inputs')
                    elif load_master.startswith(SEQUENTIAL):
                        ends.add('register and clock gate inputs')
                    elif load not in seen:
                        seen.add(load)
                        following.extend(net for pin, net in final[load][1].items() if pin in OUTPUTS)
            frontier = following
        classes[min(ends, key=ENDS.index)] += 1
    return classes


def repair_sources(final):
    """repair buffers by what drives the tree that they belong to"""
    driver = {}
    for name, (master, pins) in final.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = name
    classes = collections.Counter()
    for name, (master, pins) in final.items():
        if kind_of(name, master) != 'repair buffers':
            continue
        net = pins.get('A')
        while net in driver and kind_of(driver[net], final[driver[net]][0]) == 'repair buffers':
            net = final[driver[net]][1].get('A')
        source = driver.get(net)
        if source is None:
            classes['the scan_en tree' if net == 'scan_en' else 'other input ports'] += 1
            continue
        source_master = final[source][0]
        before = driver.get(final[source][1].get('A'))
        if source_master.startswith(('SDF', 'DFF')):
            classes['register outputs'] += 1
        elif source_master.startswith('INV') and before and final[before][0].startswith(('SDF', 'DFF')):
            classes['inverters after registers'] += 1
        else:
            classes['logic'] += 1
    return classes


def main():
    if len(sys.argv) != 3:
        sys.exit('usage: flow/additions.py SYNTHESIZED.v FINAL.v')
    synthesized = standard(instances(sys.argv[1]))
    final = instances(sys.argv[2])
    placed = standard(final)
    used = used_spares(placed, output_ports(sys.argv[2]))

    added = collections.Counter()
    masters = collections.defaultdict(collections.Counter)
    for name, (master, _) in placed.items():
        if name not in synthesized:
            kind = kind_of(name, master, used)
            added[kind] += 1
            masters[kind][re.sub(r'_ASAP7_75t_\w+$', '', master)] += 1
    removed = collections.Counter()
    for name, (master, _) in synthesized.items():
        if name not in placed:
            removed[re.sub(r'x\w*_ASAP7_75t_\w+$', '', master)] += 1

    width = 34
    print(f'{"synthesized standard cells":<{width}} {len(synthesized):>7,}')
    for kind in SPARE_KINDS + [kind for kind, _ in KINDS] + ['other cells new to the netlist']:
        if added[kind]:
            common = ', '.join(f'{master} {count}' for master, count in masters[kind].most_common(4))
            print(f'{"+ " + kind:<{width}} {added[kind]:>7,}   {common}')
    common = ', '.join(f'{master} {count}' for master, count in removed.most_common(4))
    print(f'{"- synthesized cells removed":<{width}} {sum(removed.values()):>7,}   {common}')
    print(f'{"placed standard cells":<{width}} {len(placed):>7,}   without taps, end caps and fill')
    print()
    print('hold buffers by the pins that they lead to')
    for end, count in hold_endpoints(final).most_common():
        print(f'  {end:<{width - 2}} {count:>7,}')
    print()
    print('repair buffers by the driver of their tree')
    for source, count in repair_sources(final).most_common():
        print(f'  {source:<{width - 2}} {count:>7,}')


if __name__ == '__main__':
    main()
