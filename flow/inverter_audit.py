"""Counts the cells of a flat netlist and the inverters that a register's inverted output drives, by register.

    python3 flow/inverter_audit.py NETLIST [ROWS]

A register group is the instance name without its bit index and cell suffix, with the indices of repeated lanes,
divider steps, store entries and channels folded into [*]. The script stops with an error when it finds no register
or no inverter, so that a netlist it can't read is never counted as clean.
"""
import collections
import re
import sys

INSTANCE = re.compile(r'^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\(([^()]*)\)')
FOLD = [(r'g_step\[\d+\]', 'g_step[*]'), (r'g_lane\[\d+\]', 'g_lane[*]'), (r'g_entry\[\d+\]', 'g_entry[*]'),
        (r'g_channel\[\d+\]', 'g_channel[*]')]


def group(name):
    name = name.lstrip('\\')
    name = re.sub(r'\[\d+\]\$_.*$', '', name)
    name = re.sub(r'\$_.*$', '', name)
    for pattern, text in FOLD:
        name = re.sub(pattern, text, name)
    return name


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    rows = int(sys.argv[2]) if len(sys.argv) == 3 else 20
    text = open(sys.argv[1]).read()
    cells = 0
    register_of = {}
    inverters = []
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if '_ASAP7_75t_' not in cell:
            continue
        cells += 1
        pins = dict((pin, net.strip()) for pin, net in PIN.findall(body))
        if cell.startswith(('DFFHQN', 'SDFH')) and 'QN' in pins:
            register_of[pins['QN']] = name
        elif cell.startswith('INVx'):
            inverters.append(pins.get('A'))
    if not register_of or not inverters:
        sys.exit(f"INVERTER AUDIT FAIL: {len(register_of)} registers and {len(inverters)} inverters in {sys.argv[1]}")
    by_group = collections.Counter(group(register_of[net]) for net in inverters if net in register_of)
    print(f"{cells} cells, {len(register_of)} registers, {len(inverters)} inverters, "
          f"{sum(by_group.values())} of them on a register's inverted output")
    for name, count in by_group.most_common(rows):
        print(f"{count:6d}  {name}")


if __name__ == '__main__':
    main()
